# Routed sizing of the top: cell sizing on setup paths of the routed database
# Environment: OUT, SDC, EXTRA_LIBS_SS and EXTRA_LIBS_FF (the slice's views)
# and SETUP_MARGIN (ps, default 0)
#
# Reads $OUT/5_3_eco.odb and writes $OUT/5_4_size.odb.
#
# On the flow's extraction, the setup repair may only size cells up or
# exchange them for their SLVT twins, with every buffer where it stands, so
# that every other wire keeps its place. A resized cell on a path that then
# misses hold at FF goes back to its first master. The legalizer moves only
# the resized cells. As in the ECO stage, the changes are made on a second
# copy of the routed database, which no tool watches: the timer's copy has the
# global router's incremental mode on, and a router session that followed it
# in the same session took every net's guides as work (372,479 markers a tenth
# into its first pass, and 1.2 million at a fifth). In the copy, the resized
# cells' nets lose their wires, which the second router session
# (flow/route_repair.tcl) draws again from their guides.
set out $::env(OUT)
source build/kit/kit.tcl
source flow/common.tcl
set_thread_count 8

read_db $out/5_3_eco.odb
set block [ord::get_db_block]
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_rc

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_4_size_before.spef
read_spef -corner ss $out/5_4_size_before.spef
read_spef -corner ff $out/5_4_size_before.spef

file mkdir $out/reports
utl::redirectFileBegin $out/reports/size_before.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end
utl::redirectFileEnd

# Sizing
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $kit_dont_use
set_dont_use {SDF* ICG* DFFL* DFFASRHQN* DHL* DLL* HB*}
# Hold cells keep their master, since they are there for the fast corner (a
# trial sized two of them up to BUFx4)
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set_dont_touch [get_cells $hold_cells]
global_route -start_incremental
set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down
unset_dont_touch [get_cells $hold_cells]

proc resized_cells {block masters} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "sizing: new cell $name, where the repair may only size"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
set resized [resized_cells $block $masters]

set reverted 0
foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max 0.0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $resized $inst] >= 0} {
      set first [dict get $masters [$inst getName]]
      if {[[$inst getMaster] getName] ne $first} {
        replace_cell [get_cells -of_objects $pin] $first
        incr reverted
        utl::report "sizing: [$inst getName] back to $first for hold"
      }
    }
  }
}
set resized [resized_cells $block $masters]
utl::report "sizing: [llength $resized] cells resized, $reverted put back for hold"
foreach inst $resized {
  utl::report "sizing: [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}

# Legalization of the resized cells, every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst $resized {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $resized {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
utl::report "sizing: $moved resized cells moved by the legalizer"

utl::redirectFileBegin $out/reports/size_after.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end
utl::redirectFileEnd

# The clean copy: each resized cell's master and place, and its nets' wires
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/5_3_eco.odb
set copy_block [[$copy getChip] getBlock]
set nets [dict create]
foreach inst $resized {
  set twin [$copy_block findInst [$inst getName]]
  $twin swapMaster [$copy findMaster [[$inst getMaster] getName]]
  # The orientation first: setOrient moves the origin of a cell that it flips
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  foreach iterm [$twin getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "sizing: the wires of [dict size $nets] nets taken off for the second router session"
foreach inst $resized {
  set twin [$copy_block findInst [$inst getName]]
  if {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
    error "sizing: [$inst getName] stands at [$twin getLocation] [$twin getOrient] in the copy, not at [$inst getLocation] [$inst getOrient]"
  }
}
odb::write_db $copy $out/5_4_size.odb
