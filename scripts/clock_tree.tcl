# Clock tree figures of one level at one corner
# Environment: ODB (database with a built tree), CORNER (SS or FF), OUT, and
# optionally SPEF to time a routed database on that file instead of a fresh extraction
# Each corner runs in a session of its own, because pin properties give the
# worst over every corner loaded.
set corner $::env(CORNER)

# Limits in ps. The clock-pin slew is sign-off's bar at the typical corner,
# held here at the slow and fast corners as well. Insertion delay is judged
# at the slow corner, where the tree is planned.
set slew_limit 60
set skew_limit 50
array set insertion_limit {corr_slice 300 jarrah_corr 550}

source build/kit/kit.tcl
suppress_message STA 1212
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
if {$design eq "jarrah_corr"} {
  read_liberty $::env(SLICE_LIB)
}

proc plain {name} {
  return [string map [list \\ ""] $name]
}

proc sink_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "corr_slice"} {
    return block
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffer
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  return register
}

# A built tree leaves nothing but buffers on the clock port's own net. The
# list has a name of its own: the top's SDC, which read_sdc runs in this
# scope, sets clock_ports to its port objects (R30).
set tree_ports {}
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  lappend tree_ports $port
  set unbuffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[sink_kind [$iterm getInst]] ne "buffer"} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    puts "CLOCK $corner FAIL: $design: no clock tree yet, $unbuffered clock pins on the $port port net"
    exit 1
  }
}

# Timing
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics on a routed database, else the flow's placement estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction is written beside the log and read back, because
  # extract_parasitics alone leaves every driver unannotated in this OpenROAD.
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef eq ""} {
    set spef $::env(OUT)/$corner.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  utl::redirectStringBegin
  set status [catch {read_spef $spef} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    regexp {\[ERROR [^\n]*} $log message
    puts "CLOCK $corner FAIL: $design: SPEF not read: $message"
    exit 1
  }
  if {[regexp {WARNING[^\n]*} $log warning]} {
    puts "CLOCK $corner FAIL: $design: $spef: $warning"
    exit 1
  }
  set parasitics "parasitics from $spef"
} else {
  source $kit_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock network pins, walked from each port through buffers and gates
set network_pins {}
set clock_drivers {}
set register_pins {}
set block_pins {}
foreach port $tree_ports {
  lappend clock_drivers $port
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      lappend network_pins $pin
      switch [sink_kind $inst] {
        buffer -
        gate {
          if {[$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
              set output_net [$output getNet]
              if {[$output isOutputSignal] && $output_net ne "NULL"} {
                set driver "[plain [$inst getName]]/[[$output getMTerm] getName]"
                lappend network_pins $driver
                lappend nets $output_net
                # A buffer that drives nothing is left out of the annotation
                # check, because its net has no wire to extract
                # (clkspine_channel_6 in R36).
                if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
                  lappend clock_drivers $driver
                }
              }
            }
          }
        }
        block {
          lappend block_pins [list $port $pin]
        }
        register {
          lappend register_pins [list $port $pin]
        }
      }
    }
  }
}

# Annotation of the clock nets
if {$routed} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "CLOCK $corner FAIL: $design: no annotation figures for $spef"
    exit 1
  }
  set listed {}
  foreach line [split [string trim $report] \n] {
    if {![string match Found* $line]} {
      dict set listed [plain [string trim $line]] 1
    }
  }
  set clock_drivers [lsort -unique $clock_drivers]
  set bare {}
  foreach driver $clock_drivers {
    if {[dict exists $listed $driver]} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    puts "CLOCK $corner FAIL: $design: [llength $bare] of [llength $clock_drivers] clock nets not fully annotated from $spef ([join [lrange $bare 0 4] {, }])"
    exit 1
  }
  append parasitics [format " on all %d clock nets, %d drivers unannotated" \
    [llength $clock_drivers] [expr {$unannotated + $partial}]]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set faults {}
set figures {}

# Insertion delay and skew at the registers of each clock
foreach port $tree_ports {
  set balanced {}
  foreach item $register_pins {
    lassign $item source pin
    if {$source ne $port} continue
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} {
      lappend faults "$pin has no clock arrival"
      continue
    }
    lappend balanced $arrival
  }
  if {[llength $balanced] == 0} {
    lappend faults "$port reaches no register"
    continue
  }
  lassign [spread $balanced] least mean most
  set top_mean($port) $mean
  set skew [expr {$most - $least}]
  lappend figures [format "%s insertion %.0f/%.0f/%.0f ps, skew %.0f ps at %d sinks" \
    $port $least $mean $most $skew [llength $balanced]]
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.0f ps" $port $skew]
  }
  if {$corner eq "SS" && $most > $insertion_limit($design)} {
    lappend faults [format "%s insertion %.0f ps" $port $most]
  }
}

# cfg_clk meets core_clk at the crossing registers
if {[info exists top_mean(cfg_clk)] && [info exists top_mean(core_clk)]} {
  set offset [expr {$top_mean(cfg_clk) - $top_mean(core_clk)}]
  lappend figures [format "cfg_clk mean %.0f ps from core_clk's" $offset]
  if {abs($offset) > $skew_limit} {
    lappend faults [format "cfg_clk mean %.0f ps from core_clk's" $offset]
  }
}

# Slice clock pins at the top
# Each slice's registers lie the slice's mean latency (from its views) behind
# its clock pin, and must meet the top's balanced registers within the skew limit.
if {[llength $block_pins]} {
  set text [exec cat $::env(SLICE_CLOCK)]
  if {![regexp {mean_ps\s+([0-9.]+)} $text -> slice_latency]} {
    lappend faults "no mean_ps in $::env(SLICE_CLOCK)"
    set slice_latency 0.0
  }
  # The timer gives no usable arrival on a block's clock pin, so each slice is
  # timed at the output of the buffer that drives its pin.
  set arrivals {}
  foreach item $block_pins {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $item 1]]]
    set driver [[$iterm getNet] getFirstOutput]
    lappend arrivals [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  }
  lassign [spread $arrivals] least mean most
  lappend figures [format "slice clock pins %.0f to %.0f ps, slice registers at %.0f ps" \
    $least $most [expr {$mean + $slice_latency}]]
  if {[info exists top_mean(core_clk)]} {
    foreach arrival $arrivals {
      set offset [expr {$arrival + $slice_latency - $top_mean(core_clk)}]
      if {abs($offset) > $skew_limit} {
        lappend faults [format "slice registers %.0f ps from the top's mean" $offset]
        break
      }
    }
  }
}

# Slew at every pin of the clock network
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [lsort -unique $network_pins] {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew eq ""} {
    lappend faults "$pin has no slew"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
lappend figures [format "clock slew up to %.1f ps at %s (%d pins)" $worst_slew $worst_pin [llength [lsort -unique $network_pins]]]
if {$over} {
  lappend faults "$over clock pins over $slew_limit ps"
}

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "CLOCK $corner $verdict: $design, $parasitics: [join $figures {, }]"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
exit [expr {[llength $faults] ? 1 : 0}]
