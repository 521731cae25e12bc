# Flat timing of jarrah_corr with its eight slices at one mode and corner
# Environment: MODE, CORNER, ROLE, LIBERTY, TOP_DIR, SLICE_DIR, OUT
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set out $::env(OUT)
set slices 8
set srams_per_slice 10

proc fail {reason} {
  puts "FLAT $::mode $::corner FAIL: $reason"
  exit 1
}

set start [clock seconds]
proc progress {step} {
  puts [format "%4d s  %s" [expr {[clock seconds] - $::start}] $step]
}

# Inputs
set top_netlist $::env(TOP_DIR)/layout/final.v
set slice_netlist $::env(SLICE_DIR)/layout/final.v
set top_spef $::env(TOP_DIR)/parasitics/$corner.spef
set slice_spef $::env(SLICE_DIR)/parasitics/$corner.spef
set sdc constraints/jarrah_corr.$mode.sdc
foreach file [concat $::env(LIBERTY) $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}

# Libraries
# The kit's Liberty warns about timing groups on output pins, which are ignored
suppress_msg 1212
foreach lib $::env(LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
progress "read [llength $::env(LIBERTY)] Liberty files"

# Netlists
foreach netlist [list $slice_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes jarrah_corr} message] && [string is true -strict $message]}]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
  set reason [lindex [regexp -inline -line {^.*not found.*$} $link_log] 0]
  fail "jarrah_corr does not link: [expr {$reason eq {} ? $message : $reason}]"
}

set leaves 0
set unlinked {}
set srams 0
foreach instance [sta::network_leaf_instances] {
  incr leaves
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  } elseif {[get_name $cell] eq "fakeram_256x64"} {
    incr srams
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}
for {set index 0} {$index < $slices} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {$slice eq "" || [get_property $slice ref_name] ne "corr_slice" || ![get_property $slice is_hierarchical]} {
    fail "u_slice_$index is not a linked corr_slice"
  }
}
if {$srams != $slices * $srams_per_slice} {
  fail "$srams SRAM instances, expected [expr {$slices * $srams_per_slice}]"
}
progress "linked jarrah_corr: $leaves leaf instances, $srams SRAMs"

# Parasitics
# Each copy of the slice gets its own SPEF under its instance path. The timer
# takes the hierarchy divider from the file, so it is set from each file's
# header and put back afterwards.
proc read_parasitics {} {
  set files [list $::top_spef {}]
  for {set index 0} {$index < $::slices} {incr index} {
    lappend files $::slice_spef u_slice_$index
  }
  foreach {file path} $files {
    set divider /
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
      if {[string match {\*D_NET*} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    set arguments [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$arguments $file} message] || $message eq "0"} {
      fail "cannot read $file[expr {$path eq {} ? {} : " for $path"}]: $message"
    }
    sta::set_path_divider /
  }
}
read_parasitics
progress "read [expr {$slices + 1}] SPEF files"

# Constraints
# Sign-off sources its clock-arrival procedures and then the SDC from the project root, with the
# tree marked as built, so that port delays count from the mean arrival.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
sta::redirect_string_begin
set sourced [expr {![catch {source $sdc} message]}]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {!$sourced} {
  fail "$sdc: $message"
}

# Names are the top's, so every object that the SDC names must be found flat too
set unmatched [lindex [regexp -inline -line {^.*not found.*$} $sdc_log] 0]
if {$unmatched ne ""} {
  fail "$sdc: $unmatched"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "read $sdc"

# Read the parasitics again, as sign-off does. Once the SDC has asked for a
# clock arrival, the timer keeps each net's reduced model, which a load set
# after that point would not reach.
read_parasitics
progress "read the SPEF files again"

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
if {[regexp -all {Found \d+ } $annotation] != 2} {
  fail "cannot read report_parasitic_annotation"
}

# Unused input bits (the request's reserved bits, for example) drive nothing,
# so no extraction gives them parasitics. They are counted apart, as sign-off
# skips nets with fewer than two pins. Every other driver listed fails.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[$connected next] ne $pin} {
      incr count
    }
  }
  $connected finish
  return $count
}

set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} continue
  if {[load_count $name] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0] (annotation.rpt)"
}

# Clocks and constrained endpoints
# A register behind a clock gate that passes no edge still shows a clock at
# its pin, but its data pins are left unconstrained, so both counts must be zero.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
set channel [open $out/check_setup.rpt w]
puts $channel $unchecked
close $channel
foreach {match count kind} [regexp -all -inline {There (?:is|are) (\d+) (unclocked|unconstrained)} $unchecked] {
  if {$count > 0} {
    fail "$count $kind pins or endpoints (check_setup.rpt)"
  }
}

# Slack
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# The figures come first. Path ends found before them would not survive the
# searches that they start, and the report of such ends crashed the timer.
set figures {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-6} {
    fail "no finite $check slack"
  }
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  lappend figures $check [ps $worst] [ps $total] $count

  # Five worst paths over every group
  set ends [lrange [sta::find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
  set options [list -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  sta::parse_report_path_options report_checks options full 1
  sta::redirect_file_begin $out/$check.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
  progress "timed $check"
}

# Worst slack between the two clocks, which bounds how far apart their pins
# may be clocked (integration notes, Clocks)
set crossings {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {side check} {max setup min hold} {
    if {[catch {
      set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
      set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    } message]} {
      set slack "not timed ($message)"
    }
    lappend crossings "$check $from to $to $slack"
  }
}
progress "timed the paths between the clocks"

# Reference pins that the port delays count from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references [string map {, " at "} $key]
}

set channel [open $out/report.txt w]
puts $channel "Flat timing of jarrah_corr, mode $mode, corner $corner ($role)"
puts $channel "Netlists: $top_netlist, $slice_netlist at u_slice_0 to u_slice_[expr {$slices - 1}]"
puts $channel "Parasitics: $top_spef, $slice_spef"
puts $channel "Constraints: $sdc"
puts $channel "Leaf instances: $leaves, SRAMs: $srams (typical view at every corner, so paths through them are estimates)"
puts $channel "Drivers without parasitics: 0, besides $unloaded unused inputs"
foreach reference $references {
  puts $channel "Port delays from: $reference"
}
puts $channel ""
puts $channel [format "%-6s %12s %16s %10s" check "worst (ps)" "TNS (ps)" violating]
foreach {check worst total count} $figures {
  puts $channel [format "%-6s %12s %16s %10d" $check $worst $total $count]
}
puts $channel ""
puts $channel "Between the clocks (worst slack, ps): [join $crossings {, }]"
puts $channel ""
puts $channel "The five worst paths of each check are in setup.rpt and hold.rpt."
close $channel

puts "FLAT $mode $corner RESULT [join $figures { }]"
