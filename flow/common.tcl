# Shared steps of the flow's stages

# Slow and fast corners, with the slice's views at the top
# The SRAM has a typical view only, which both corners share.
proc read_corners {} {
  global kit_libs kit_macro_libs
  suppress_message STA 1212
  define_corners ss ff
  foreach corner {ss ff} {
    set name [string toupper $corner]
    set extra [expr {[info exists ::env(EXTRA_LIBS_$name)] ? $::env(EXTRA_LIBS_$name) : {}}]
    foreach lib [concat $kit_libs($name) $kit_macro_libs $extra] {
      read_liberty -corner $corner $lib
    }
  }
}

# New cells get their supplies, and none may be left without
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}

# Wire estimates before routing
# Clock nets are estimated as M5, which has about a third of the resistance of
# the kit's average clock wire. The top's signal nets are mostly long and run
# on M4 to M7, so it gives their mean in SIGNAL_WIRE_RC instead of the kit's
# average, which M2 and M3 dominate.
proc read_wire_rc {} {
  global kit_rc
  source $kit_rc
  set_wire_rc -clock -layer M5
  if {[info exists ::env(SIGNAL_WIRE_RC)]} {
    set_wire_rc -signal {*}$::env(SIGNAL_WIRE_RC)
  }
}

# Flow slew limit
# The slice's timing model gives its pins no slew limit, so a top net that
# runs to four slices could end in 2,300 ps of slew with nothing for the repair
# to see (R19's placement on trial global routes). With MAX_SLEW (ps) the flow
# holds every pin of the level to that limit. Sign-off keeps the libraries'
# own limits.
proc flow_slew_limit {} {
  if {[info exists ::env(MAX_SLEW)]} {
    set_max_transition $::env(MAX_SLEW) [current_design]
  }
}

# Legalization
# At the top, rows stand only outside the slices, and a cell that the repair
# puts over a slice may lie 98 um from the nearest row, far beyond the
# legalizer's reach. With SNAP_TO_ROWS set, such a cell is first moved to the
# nearest point of a row.
proc legalize {} {
  if {[info exists ::env(SNAP_TO_ROWS)]} {
    snap_to_rows
  }
  if {[info exists ::env(ALIGN_BLOCK_BUFFERS)]} {
    align_block_buffers
  }
  detailed_placement
}

# Buffers on the outputs of hardened blocks
# The repairs place a buffer along the net's estimated route, which knows
# nothing of the slices in its way. In R22 the buffers on the north row's
# outputs stood up to 50 um from their pins along the middle channel, and their
# nets made the 52 um jog towards the strip inside the 12 um channel: all of
# R22's overflow lay around those clusters. With ALIGN_BLOCK_BUFFERS set, a
# block output whose only load is a buffer gets that buffer moved to the row
# just beyond the pin, straight across the block's edge, so that its net leaves
# the channel at once on M7 and makes its jog in the strip.
proc align_block_buffers {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1} continue
      set buffer [[lindex $loads 0] getInst]
      set master [$buffer getMaster]
      if {[$buffer isFixed] || ![regexp {^(BUFx|HB)} [$master getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} continue
      set width [$master getWidth]
      set height [$master getHeight]
      # The edge nearest the pin decides the side
      set sides [list \
        [expr {$pin_y - [$box yMin]}] [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $height}]] \
        [expr {[$box yMax] - $pin_y}] [list [expr {$pin_x - $width / 2}] [$box yMax]] \
        [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $width}] [expr {$pin_y - $height / 2}]] \
        [expr {[$box xMax] - $pin_x}] [list [$box xMax] [expr {$pin_y - $height / 2}]]]
      set target [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
      lassign $target to_x to_y
      lassign [$buffer getLocation] x y
      if {abs($x - $to_x) + abs($y - $to_y) <= $reach} continue
      $buffer setLocation $to_x $to_y
      incr moved
    }
  }
  utl::report "moved $moved buffers to their block pins"
}

proc snap_to_rows {} {
  set block [ord::get_db_block]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set row_base [lindex [lsort -integer [dict keys $spans]] 0]
  set reach [ord::microns_to_dbu 20.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y

    # Cells within reach of a row stay for the legalizer
    set near 0
    foreach step {0 -1 1} {
      set row_y [expr {$row_base + (($y - $row_base) / $row_height + $step) * $row_height}]
      if {![dict exists $spans $row_y]} continue
      foreach range [dict get $spans $row_y] {
        lassign $range left right
        if {$x >= $left - $reach && $x <= $right + $reach} {
          set near 1
        }
      }
    }
    if {$near} continue

    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y ranges} $spans {
      foreach range $ranges {
        lassign $range left right
        set to_x [expr {min(max($x, $left), $right - $width)}]
        set distance [expr {abs($to_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $to_x $row_y]
        }
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  utl::report "moved $moved cells from over the slices to the nearest row"
}

# Clock tree of the stock builder with the flow's buffers
# Dummy loads are left out because the builder stops on CTS-0118, finding no
# physical master for INVx3_ASAP7_75t_SL with two corners loaded.
proc build_clock_tree {args} {
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load {*}$args
}

# Timing reports of a stage at both corners, and its summary
proc report_stage {out stage} {
  file mkdir $out/reports
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner > $out/reports/${stage}_skew_$corner.txt
    report_clock_skew -hold -scenes $corner >> $out/reports/${stage}_skew_$corner.txt
    report_clock_latency -scenes $corner > $out/reports/${stage}_latency_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -format full_clock_expanded > $out/reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -format full_clock_expanded > $out/reports/${stage}_hold_$corner.txt
  }
  report_checks -path_delay max -format end -group_path_count 200 > $out/reports/${stage}_setup_ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_drv.txt

  # Register arrivals, for the clock plan's lateness figures
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set file [open $out/reports/${stage}_arrivals.txt w]
  dict for {pin corners} $arrivals {
    puts $file [format "%s %.1f %.1f" [sta::get_full_name $pin] \
      [expr {[dict get $corners ss] * 1e12}] [expr {[dict get $corners ff] * 1e12}]]
  }
  close $file

  utl::redirectFileBegin $out/reports/${stage}_summary.txt
  report_design_area
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $arrivals {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set times [lsort -real $times]
    utl::report [format "registers_%s %d min %.1f mean %.1f max %.1f ps" $corner [llength $times] \
      [lindex $times 0] [mean_clock_arrival core_clk $corner] [lindex $times end]]
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  utl::redirectFileEnd
}
