# Timing ECO on the routed database
# Environment: OUT, SDC, and at the top EXTRA_LIBS_SS and EXTRA_LIBS_FF
#
# Only LVT cells are exchanged for their SLVT twins, so every routed wire
# stays where it is and no net is routed again.
set out $::env(OUT)
source build/kit/kit.tcl
source flow/common.tcl
set_thread_count 8

read_db $out/5_2_route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_rc

# Extracted parasitics, as in the final stage
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_3_eco_before.spef
read_spef -corner ss $out/5_3_eco_before.spef
read_spef -corner ff $out/5_3_eco_before.spef

file mkdir $out/reports
utl::redirectFileBegin $out/reports/eco_before.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
utl::redirectFileEnd

# Swap
# Each LVT cell on a setup path at SS with less than 5 ps of slack becomes its
# SLVT twin, which has the same outline and pin shapes. The timer's own swap
# also offers other cells of the same Liberty footprint (BUFx4 for HB4xp67),
# whose pins lie elsewhere, so it is not used. Hold cells (HB*) keep their
# threshold, since they are there for the fast corner. Rounds repeat until no path is
# left under the margin or no cell is left to swap. The swaps here serve the
# timer only, and are written to a clean copy of the database at the end.
# A path starts at its clock pin, and the tree's buffers stay as built
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The global router's callbacks fail on a swap unless its routes are loaded
global_route -start_incremental
set swaps [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 5.0 \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_ASAP7_75t_L $master] && ![string match HB* $master]
          && ![[$inst getMaster] isSequential] && ![on_clock_net $inst]} {
        dict set candidates [$inst getName] [list [get_cells -of_objects $pin] $master]
      }
    }
  }
  if {[dict size $candidates] == 0} break
  dict for {name swap} $candidates {
    lassign $swap cell master
    set twin [string range $master 0 end-1]SL
    replace_cell $cell $twin
    dict set swaps $name [list $cell $master $twin]
  }
  utl::report "eco: round $round swapped [dict size $candidates] cells"
}

# A swapped cell on a path that now misses hold at FF goes back to LVT
foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max 0.0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set name [[$iterm getInst] getName]
    if {[dict exists $swaps $name]} {
      lassign [dict get $swaps $name] cell master twin
      replace_cell $cell $master
      dict unset swaps $name
      utl::report "eco: $name back to $master for hold"
    }
  }
}
utl::report "eco: [dict size $swaps] cells swapped"

utl::redirectFileBegin $out/reports/eco_after.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::redirectFileEnd
# The swaps are made on a second copy of the routed database, which no tool
# watches. Swapping in the timer's own copy also triggers the global router,
# which dropped wires and their patches (R16's first ECO: 125 open nets, and
# 14,122 M2 minimum-area markers once the reroute was left out).
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/5_2_route.odb
set copy_block [[$copy getChip] getBlock]
dict for {name swap} $swaps {
  set twin [$copy findMaster [lindex $swap 2]]
  [$copy_block findInst $name] swapMaster $twin
}
odb::write_db $copy $out/5_3_eco.odb
