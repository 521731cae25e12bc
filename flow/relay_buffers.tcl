# Relay buffers on the outputs of hardened blocks that face another row of blocks
# Environment: none. Sourced by place.tcl at the top, after global placement.
#
# The north row's pins face the middle channel, and its outputs end at the
# column registers in the south strip, 52 um further east (the north row is
# shifted west against the south row). A net from the pin to its loads can make
# that jog in the 12 um channel, beside the north trunk that runs along it, or
# in the 45 um strip. In R22 the global router made it in the channel for so
# many nets that all of the top's overflow lay there, and moving the repair's
# buffers to the pins did not change that in a trial route. Each such output
# therefore gets two buffers: one on the row just beyond its pin, and one on
# the strip's top row. The slice's 576 result pins stand in two groups of 15
# and 26 um, up to 24 pins a micron, while M7 offers about 13 tracks a micron
# between the top's straps: in a trial route with the second buffer straight
# below the first, M7 overflowed over the south row instead (R25). So the
# second buffers are spread evenly, in pin order, over the block's width: the
# net between the two then makes a jog of at most about 40 um, in the channel
# or in the strip as the router finds room, and comes down over the south row
# at about five nets a micron.
# Scan outputs are left alone, since the chains are stitched again after the
# clock tree.
# In the central-channel floorplan every block's pins face the channel, no
# block stands within reach across them, and only the relay registers act.

proc relay_facing_row {inst reach} {
  # The blocks within reach across the block's south edge that overlap it in x
  set box [$inst getBBox]
  set facing {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox yMax] > [$box yMin] || [$box yMin] - [$obox yMax] > $reach} continue
    if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
    lappend facing $other
  }
  return $facing
}

proc relay_insert {block name master driver_iterm x y} {
  # A buffer between driver_iterm and the rest of its net, at (x, y)
  set net [$driver_iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set input_net [odb::dbNet_create $block ${name}_in]
  $driver_iterm disconnect
  $driver_iterm connect $input_net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc relay_remove_buffer {block buffer} {
  # The buffer's loads go back onto its input net, and the buffer and its
  # output net are deleted
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc relay_block_outputs {near_master far_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set near [$db findMaster $near_master]
  set far [$db findMaster $far_master]
  if {$near eq "NULL" || $far eq "NULL"} {
    error "relay buffers: no master $near_master or $far_master"
  }
  # Buffers that the global placer's timing mode left on these outputs are
  # taken out first. They stand along the net's old path, which in R31's
  # first placement led from the second relay in the strip back up to the
  # middle channel and down again (u_slice_1/result_data[420]: five stages of
  # about 100 ps of wire each). The repairs buffer the nets again from the
  # second relay on.
  set chains {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [relay_facing_row $inst [ord::microns_to_dbu 20.0]] eq {}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [string match scan_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1} break
        set load_inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUFx|HB)} [[$load_inst getMaster] getName]]} break
        lappend chains [$load_inst getName]
        set net [[$load_inst findITerm Y] getNet]
      }
    }
  }
  # remove_buffers is not used here: called from this stage with a list, it
  # took out every buffer of the design (33,016 where the list held 4,810).
  foreach name $chains {
    relay_remove_buffer $block [$block findInst $name]
  }
  utl::report "relay buffers: [llength $chains] placer buffers taken off the relayed outputs"

  set count 0
  set relays {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set facing [relay_facing_row $inst [ord::microns_to_dbu 20.0]]
    if {$facing eq {}} continue
    set far_y {}
    foreach other $facing {
      set bottom [[$other getBBox] yMin]
      if {$far_y eq {} || $bottom < $far_y} {
        set far_y $bottom
      }
    }
    set near_y [expr {[[$inst getBBox] yMin] - [$near getHeight]}]
    set far_y [expr {$far_y - [$far getHeight]}]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [string match scan_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "relay buffers: no position for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend outputs [list $pin_x $iterm]
    }
    set box [$inst getBBox]
    set slot [expr {double([$box getDX]) / max([llength $outputs], 1)}]
    set index 0
    foreach entry [lsort -integer -index 0 $outputs] {
      lassign $entry pin_x iterm
      set net [$iterm getNet]
      set far_x [expr {int([$box xMin] + ($index + 0.5) * $slot) - [$far getWidth] / 2}]
      incr index
      set name relay_[$inst getName]_[incr count]
      # A buffer that already stands alone on the output serves as the first,
      # at the first relay's size: the global placer's timing mode leaves a
      # BUFx3 there, which in R30 drove the wire across the south row (51 fF
      # at the median and up to 92 fF extracted) with up to 1.78 ns of slew.
      set loads [$net getITerms]
      set first {}
      if {[llength $loads] == 2 && [llength [$net getBTerms]] == 0} {
        foreach load $loads {
          set load_inst [$load getInst]
          if {$load_inst ne $inst && [string match BUFx* [[$load_inst getMaster] getName]]} {
            set first $load_inst
            if {[$first getMaster] ne $near} {
              $first swapMaster $near
            }
            $first setLocation [expr {$pin_x - [$near getWidth] / 2}] $near_y
          }
        }
      }
      if {$first eq {}} {
        set first [relay_insert $block ${name}_near $near $iterm \
          [expr {$pin_x - [$near getWidth] / 2}] $near_y]
      }
      set second [relay_insert $block ${name}_far $far [$first findITerm Y] $far_x $far_y]
      lappend relays $first $second
    }
  }
  # The nets into both buffers are kept from the repairs, which would otherwise
  # buffer them along their estimate or take the relays out again. The
  # buffers themselves may still be resized.
  foreach buffer $relays {
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
  utl::report "relay buffers: $count block outputs relayed"
  return $count
}

proc relay_source_walk {iterm} {
  # From a register's data input back to the block output that feeds it,
  # through plain buffers and at most one gate (the register's reset). Returns
  # {source buffers gates}, where source is the block's output pin or the far
  # relay buffer's output, or {} when no block output is found.
  set buffers {}
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match relay_*_far [$inst getName]]} {
      return [list $driver $buffers $gates]
    }
    if {[regexp {^(BUFx|HB)} [$master getName]]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[llength $gates] > 0 || [$master isSequential]} {
      return {}
    }
    # A gate: go on along the input whose net a block output or a buffer
    # drives, which the reset's input is not
    lappend gates $inst
    set next "NULL"
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach candidate [[$input getNet] getITerms] {
        if {![$candidate isOutputSignal]} continue
        set from [$candidate getInst]
        if {[[$from getMaster] isBlock] || [regexp {^(BUFx|HB)} [[$from getMaster] getName]]} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

proc relay_place_registers {pattern} {
  # Relay registers of block outputs go to the row beside their block's
  # output, so that each splits its path where the RTL meant it to:
  # the global placer put seven of the eight build_done relays of R33's first
  # placement beside the row sequencer in the west notch, up to 450 um from
  # their slices. A register fed from a far relay buffer goes beside that
  # buffer; one fed straight from a block's pin goes beside the pin, and the
  # global placer's buffers between the pin and the register are taken out.
  # The register's reset gate goes beside it.
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      error "relay registers: [$inst getName] has no data input D"
    }
    set walk [relay_source_walk $data]
    if {$walk eq {}} {
      error "relay registers: no block output feeds [$inst getName]/D"
    }
    lassign $walk source buffers gates
    set source_inst [$source getInst]
    set master [$inst getMaster]
    if {[[$source_inst getMaster] isBlock]} {
      foreach buffer $buffers {
        relay_remove_buffer $block $buffer
      }
      lassign [$source getAvgXY] found pin_x pin_y
      if {!$found} {
        error "relay registers: no position for [$source_inst getName]/[[$source getMTerm] getName]"
      }
      # Beside the block's edge that holds the pin, which is the north edge in
      # a mirrored row
      set x [expr {$pin_x - [$master getWidth] / 2}]
      set source_box [$source_inst getBBox]
      if {$pin_y - [$source_box yMin] > [$source_box yMax] - $pin_y} {
        set y [$source_box yMax]
      } else {
        set y [expr {[$source_box yMin] - [$master getHeight]}]
      }
    } else {
      set box [$source_inst getBBox]
      set x [$box xMax]
      set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach gate $gates {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set x [expr {$x + [[$gate getMaster] getWidth]}]
    }
    incr count
  }
  if {$count == 0} {
    error "relay registers: no register matches $pattern"
  }
  utl::report "relay registers: $count placed below their blocks' outputs"
  return $count
}
