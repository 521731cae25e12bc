# Clock plan of jarrah_corr
# Environment: SLICE_LATENCY (file with the slice's mean register latency at SS)
#
# The builder makes a tree for each group of the top's registers behind a
# branch buffer of its own: the clock gates, and the plain registers of the
# south strip, the west notch and the central channel. The slices' clock pins get a hand-built spine.
# Every group is then delayed until it meets the latest, which is the slices'
# registers, and cfg_clk is delayed to meet them too.

proc plain {name} {
  return [string map [list \\ ""] $name]
}

# Regions
# The slice rows fix the south strip, the west notch beside the south row and
# the central channel between the rows.
set clock_net [[$block findBTerm core_clk] getNet]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "corr_slice"} {
    lappend slice_clocks $iterm
  }
}
if {[llength $slice_clocks] != 8} {
  error "expected 8 slice clock pins on core_clk, found [llength $slice_clocks]"
}
set row_bottoms {}
foreach iterm $slice_clocks {
  lappend row_bottoms [[[$iterm getInst] getBBox] yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set south_bottom [lindex $row_bottoms 0]
set north_bottom [lindex $row_bottoms end]
set south_top 0
set west_edge [[$block getDieArea] xMax]
foreach iterm $slice_clocks {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] == $south_bottom} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set west_edge [expr {min($west_edge, [$box xMin])}]
  }
}

proc region_of {inst} {
  global south_bottom south_top north_bottom west_edge
  lassign [$inst getLocation] x y
  if {$y >= $south_top && $y < $north_bottom} {
    return channel
  }
  if {$x < $west_edge && $y >= $south_bottom && $y < $south_top} {
    return notch
  }
  return strip
}

# Sinks
# Gated registers are listed by the gate's region-free branch, plain ones by
# region, so that each group's mean arrival can be measured after the tree.
set gate_clocks {}
set groups [dict create gated {} strip {} notch {} channel {}]
set branch_sinks [dict create strip {} notch {} channel {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "corr_slice" || ![$iterm isInputSignal]} continue
  if {[string match ICG* $master]} {
    lappend gate_clocks $iterm
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        dict lappend groups gated [[$sink getInst] getName]/[[$sink getMTerm] getName]
      }
    }
    continue
  }
  set region [region_of $inst]
  dict lappend groups $region [$inst getName]/[[$iterm getMTerm] getName]
  dict lappend branch_sinks $region $iterm
}
dict set branch_sinks gates $gate_clocks
dict for {tag pins} $groups {
  utl::report "clock plan: [llength $pins] $tag registers"
  if {[llength $pins] == 0} {
    dict unset groups $tag
  }
}
dict for {tag sinks} $branch_sinks {
  if {[llength $sinks] == 0} {
    dict unset branch_sinks $tag
  }
}

# Branches
# The builder balances neither the clock gates' own trees against the plain
# registers, nor the west notch against the south strip, once the slices
# stand in the way of its H-tree: in R14 the gated registers came 330 ps after
# the plain ones, and the notch 140 ps after the strip. Each such group gets a
# buffer on the clock port's net. The builder takes the buffer for a clock
# gate, builds the group's own tree behind it and hangs its input on a leaf of
# a tree of its own on the port's net. Once the tree is built, the input goes
# back to the port's net and the leaf chain that fed it is removed. A second run of the builder
# in the same session stops on CTS-0065, so all are built in one run.
# The south strip's registers, the result output registers among them, lie
# 200 um below the clock pin with a slice row in between, where the builder's
# tree could only cross on long unbuffered wires (a 328 ps stage at FF and
# 461 ps of skew among the output registers in R42's global routes). Their
# branch buffer therefore stands in the strip at the middle of its registers,
# and is fed after the tree by a repeated run down the notch and along the
# strip.
set box [[lindex [$clock_net getBTerms] 0] getBBox]
dict for {tag sinks} $branch_sinks {
  set net [odb::dbNet_create $block core_clk_$tag]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$tag]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set x_sum 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    set x_sum [expr {$x_sum + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  if {$tag eq "strip"} {
    set strip_x [expr {$x_sum / [llength $sinks]}]
    $buffer setLocation $strip_x [expr {$south_bottom / 2}]
  } else {
    $buffer setLocation [expr {[$box xMax] + 2000}] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
}

# The slices' clock pins stay off the builder's trees and get the spine below
foreach iterm $slice_clocks {
  $iterm disconnect
}
global_connect
legalize

# The slices' views carry their own latency as insertion delay, which the
# builder would balance every tree against with thousands of delay buffers,
# so the balance is made by hand. Long wires get repeaters, and a buffer
# every 50 um keeps the trees from being mostly wire, whose delay does not
# scale between corners as the buffers' does. The builder is asked for its
# non-default rule (double spacing) on every level, but it gives the rule to
# its roots and input nets only (101 of the top's 930 clock nets in R60,
# against 91 with the root alone in R59). The global route clears it, and the
# top's detailed route does not put it back (Makefile, R60).
set tree_args {-no_insertion_delay -repair_clock_nets -distance_between_buffers 50 -apply_ndr full}

set slice_latency_ps [lindex [regexp -inline {mean_ps\s+([0-9.]+)} \
  [exec cat $::env(SLICE_LATENCY)]] 1]
if {$slice_latency_ps eq ""} {
  error "no mean_ps in $::env(SLICE_LATENCY)"
}

# Arrivals
proc pin_arrival_ps {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival_ps {clock} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set sum [expr {$sum + [dict get $corners ss] * 1e12}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

proc group_arrivals_ps {{corner ss}} {
  if {![info exists ::group_of]} {
    dict for {tag pins} $::groups {
      foreach name $pins {
        dict set ::group_of [plain $name] $tag
      }
    }
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [plain [sta::get_full_name $pin]]
    if {[dict exists $::group_of $name]} {
      set tag [dict get $::group_of $name]
      set delay [expr {[dict get $corners $corner] * 1e12}]
      if {[dict exists $sums $tag]} {
        set delay [expr {$delay + [dict get $sums $tag]}]
      }
      dict set sums $tag $delay
      dict incr counts $tag
    }
  }
  set means [dict create]
  foreach tag [dict keys $::groups] {
    if {![dict exists $counts $tag]} {
      error "no arrival found for the $tag registers"
    }
    dict set means $tag [expr {[dict get $sums $tag] / [dict get $counts $tag]}]
  }
  return $means
}

proc latest_group_ps {} {
  return [tcl::mathfunc::max {*}[dict values [group_arrivals_ps]]]
}

# The timer gives no usable arrival on a block's clock pin, so each slice is
# timed at the output of the buffer that drives its pin.
proc slice_pins_ps {} {
  global slice_clocks
  set sum 0.0
  foreach iterm $slice_clocks {
    set driver [[$iterm getNet] getFirstOutput]
    set sum [expr {$sum + [pin_arrival_ps [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $slice_clocks]}]
}

# Delay ahead of a tree
# The delay stands beside the loads' driver, and a strong buffer after it
# drives the wire to the loads, so that no delay cell drives a long wire.
# Cells go in one at a time until the measured arrival at SS is within 5 ps
# of the target. HB4xp67 gives about 65 ps a stage, BUFx2 about 20.
proc delay_loads {load_pins measure target_ps tag} {
  estimate_parasitics -placement
  set arrival [eval $measure]
  utl::report [format "clock plan: %s at %.1f ps, target %.1f ps" $tag $arrival $target_ps]
  if {$target_ps - $arrival < 5.0} {
    return 0
  }
  set net [[sta::sta_to_db_pin [get_pins [lindex $load_pins 0]]] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {[$box xMax] + 2000}]
    set y [$box yMin]
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $load_pins] \
    -location $location -buffer_name clkdrive_$tag -net_name clknet_drive_$tag
  set drive [[[[sta::sta_to_db_pin [get_pins [lindex $load_pins 0]]] getNet] getFirstOutput] getInst]
  set stages 0
  while {1} {
    estimate_parasitics -placement
    set arrival [eval $measure]
    set gap [expr {$target_ps - $arrival}]
    utl::report [format "clock plan: %s at %.1f ps, target %.1f ps" $tag $arrival $target_ps]
    if {$gap < 5.0 || $stages >= 16} break
    set cell [expr {$gap > 75.0 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    incr stages
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$drive getName]/A] -location $location \
      -buffer_name clkdelay_${tag}_$stages -net_name clknet_delay_${tag}_$stages
  }
  return $stages
}

# Slice clock spine
# The slices' clock pins all face the central channel, so one trunk runs east
# along the channel's middle from the clock pin at its west end. Repeaters
# stand every 70 um and each pin gets a tap buffer of its own. The builder's
# tree for these eight pins took 444 ps and spread them over 90 ps (R14),
# because it gave the long wires few stages.
set spine_spacing 70.0

proc spine_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along a straight run, returned as {position net} pairs, where
# the net carries the clock from that position onwards
proc spine_run {tag input from to fixed horizontal} {
  global spine_spacing
  set points [list $from $input]
  set step [expr {$to > $from ? $spine_spacing : -$spine_spacing}]
  set count [expr {int(abs($to - $from) / $spine_spacing)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set at [expr {$from + $index * $step}]
    if {$horizontal} {
      set net [spine_buffer clkspine_${tag}_$index BUFx12f_ASAP7_75t_L $at $fixed $net]
    } else {
      set net [spine_buffer clkspine_${tag}_$index BUFx12f_ASAP7_75t_L $fixed $at $net]
    }
    lappend points $at $net
  }
  return $points
}

proc spine_net_at {points position} {
  set start [lindex $points 0]
  set chosen [lindex $points 1]
  foreach {at net} $points {
    if {abs($at - $start) <= abs($position - $start)} {
      set chosen $net
    }
  }
  return $chosen
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc build_slice_spine {} {
  global clock_net slice_clocks spine_taps south_top north_bottom
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set port_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}]
  set port_y [ord::dbu_to_microns [$port_box yMin]]
  set channel_y [expr {[ord::dbu_to_microns [expr {$south_top + $north_bottom}]] / 2.0}]
  set east 0.0
  foreach iterm $slice_clocks {
    set east [expr {max($east, [lindex [pin_xy $iterm] 0])}]
  }

  # Root at the port, then the trunk
  set root [spine_buffer clkbuf_slices BUFx12f_ASAP7_75t_L $port_x $port_y $clock_net]
  set trunk [spine_run channel $root $port_x $east $channel_y 1]

  # Taps
  set spine_taps {}
  foreach iterm $slice_clocks {
    set x [lindex [pin_xy $iterm] 0]
    set name clkbuf_tap_[[$iterm getInst] getName]
    $iterm connect [spine_buffer $name BUFx8_ASAP7_75t_L $x $channel_y [spine_net_at $trunk $x]]
    lappend spine_taps $name
  }
}

# Feed of the strip's branch: down the notch and east along the strip
proc build_strip_feed {} {
  global clock_net south_bottom west_edge strip_x
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set port_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}]
  set port_y [ord::dbu_to_microns [$port_box yMin]]
  set notch_x [expr {[ord::dbu_to_microns $west_edge] / 2.0}]
  set strip_y [expr {[ord::dbu_to_microns $south_bottom] / 2.0}]
  set root [spine_buffer clkspine_strip BUFx12f_ASAP7_75t_L $port_x $port_y $clock_net]
  set drop [spine_run strip_drop $root $port_y $strip_y $notch_x 0]
  set corner [spine_buffer clkspine_strip_corner BUFx12f_ASAP7_75t_L $notch_x $strip_y [lindex $drop end]]
  set run [spine_run strip_run $corner $notch_x [ord::dbu_to_microns $strip_x] $strip_y 1]
  return [lindex $run end]
}

# The taps are padded to the latest, so that the eight slices meet
proc balance_slice_taps {} {
  global spine_taps
  estimate_parasitics -placement
  set latest 0.0
  foreach tap $spine_taps {
    set latest [expr {max($latest, [pin_arrival_ps $tap/Y])}]
  }
  foreach tap $spine_taps {
    delay_loads $tap/A [list pin_arrival_ps $tap/Y] $latest tap_$tap
  }
}

proc clock_plan_after {} {
  global block clock_net branch_sinks slice_latency_ps

  # Branches back on the port's net
  foreach tag [dict keys $branch_sinks] {
    set input [[$block findInst clkbuf_$tag] findITerm A]
    set net [$input getNet]
    $input disconnect
    if {$tag eq "strip"} {
      $input connect [build_strip_feed]
    } else {
      $input connect $clock_net
    }
    while {$net ne $clock_net && [llength [$net getITerms]] == 1} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      utl::report "clock plan: removed [$driver getName] ahead of clkbuf_$tag"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  # Spine
  build_slice_spine
  global_connect
  legalize
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  balance_slice_taps

  # Balance
  # The slices' registers lie the slice's own latency behind its clock pins.
  # Every group that is early is delayed to the latest.
  set slices [expr {[slice_pins_ps] + $slice_latency_ps}]
  utl::report [format "clock plan: slices registers at %.1f ps" $slices]
  dict for {tag arrival} [group_arrivals_ps] {
    utl::report [format "clock plan: %s registers at %.1f ps" $tag $arrival]
  }

  # The delay that every group of the top needs goes ahead of them all, so
  # that paths between the groups share it and lose no margin to derating.
  set loads [dict create]
  dict for {tag sinks} $branch_sinks {
    set load [expr {$tag eq "strip" ? "clkspine_strip/A" : "clkbuf_$tag/A"}]
    dict set loads [expr {$tag eq "gates" ? "gated" : $tag}] $load
  }
  set target [expr {max($slices, [latest_group_ps])}]
  delay_loads [concat {*}[dict values $loads]] latest_group_ps $target common
  dict for {tag load} $loads {
    delay_loads $load "dict get \[group_arrivals_ps\] $tag" $target $tag
  }
  # SLICE_CLOCK_OFFSET (ps, default 0) sets the slices' registers that much
  # after the top's. In R33 the slices' pins came out at 408 ps at SS after the
  # tree against the 449.5 ps that this plan measured, and the top's registers
  # rose from a mean of 754 ps after the tree to 788 ps on the global routes,
  # so the slices' registers ended about 80 ps before the top's, and the top's
  # inputs into the slices were its worst paths after the lookup copies.
  set slice_offset [expr {[info exists ::env(SLICE_CLOCK_OFFSET)] ? $::env(SLICE_CLOCK_OFFSET) : 0}]
  delay_loads clkbuf_slices/A {expr {[slice_pins_ps] + $::slice_latency_ps}} [expr {$target + $slice_offset}] slices
  dict for {tag arrival} [group_arrivals_ps ff] {
    utl::report [format "clock plan: %s registers at %.1f ps at FF" $tag $arrival]
  }

  set cfg_loads {}
  foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cfg_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  delay_loads $cfg_loads [list mean_arrival_ps cfg_clk] [mean_arrival_ps core_clk] cfg
}
