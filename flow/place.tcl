# Global and detailed placement with a first timing repair at the SS corner
# Environment: OUT, SDC, TOP_LAYER, PLACE_DENSITY, SCAN_CHAINS, SCAN_EDGE, and at the top EXTRA_LIBS
# (the slice's model), SCAN_LAST (flops on the early clock branch) and
# SCAN_BLOCK_ENDS (the clock whose flops end the slices' chains); MAX_SLEW
# (flow_slew_limit), THREADS (default 8), RELAY_BLOCK_OUTPUTS, RELAY_REGISTERS (a pattern
# of the relay registers on block outputs) and, through
# legalize, SNAP_TO_ROWS and ALIGN_BLOCK_BUFFERS
set out $::env(OUT)
source build/kit/kit.tcl
source flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $out/3_pdn.odb
# The kit's Liberty has timing groups on output pins, which are ignored
suppress_message STA 1212
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}]
foreach lib [concat $kit_libs(SS) $kit_macro_libs $extra_libs] {
  read_liberty $lib
}

# Constraints
# Scan controls stay free in the flow, so that shift paths are repaired too.
# The run stops on a constraint that matches nothing.
set flow_scan_free 1
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

flow_slew_limit

# Wires
read_wire_rc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set_dont_use $kit_dont_use
set_dont_use {SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*}

# Every endpoint must be constrained. Scan inputs are open until the chains
# are stitched, so they are left out here and checked again after stitching.
proc check_endpoints {allow_scan} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  set faults {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
    if {$allow_scan && [string match */SI $line]} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    puts $report
    error "check_setup is not clean: [lrange $faults 0 4]"
  }
}
check_endpoints 1

# Global placement
set density $::env(PLACE_DENSITY)
# At the top the routability mode inflates the south strip round after round
# until the placer diverges (GPL-0305), so ROUTABILITY=0 leaves it out there.
set modes {-timing_driven}
if {![info exists ::env(ROUTABILITY)] || $::env(ROUTABILITY)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $density

# Scan chains
set scan_chains $::env(SCAN_CHAINS)
set scan_last [expr {[info exists ::env(SCAN_LAST)] ? $::env(SCAN_LAST) : {}}]
set scan_edge $::env(SCAN_EDGE)
set scan_block_ends [expr {[info exists ::env(SCAN_BLOCK_ENDS)] ? $::env(SCAN_BLOCK_ENDS) : {}}]
source flow/scan_stitch.tcl
write_db $out/4_1_global.odb

check_endpoints 0

# Relay buffers on the outputs of blocks that face another row (flow/relay_buffers.tcl)
if {[info exists ::env(RELAY_BLOCK_OUTPUTS)]} {
  source flow/relay_buffers.tcl
  relay_block_outputs BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  if {[info exists ::env(RELAY_REGISTERS)]} {
    relay_place_registers $::env(RELAY_REGISTERS)
  }
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
legalize
estimate_parasitics -placement

# First setup repair
repair_timing -setup -repair_tns 100 -max_utilization 80
legalize
optimize_mirroring
check_placement

connect_supplies

# Reports
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/reports/place_setup.txt
report_checks -path_delay max -format end -group_path_count 200 > $out/reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_drv.txt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
utl::redirectFileBegin $out/reports/place_summary.txt
report_design_area
report_wns
report_tns
utl::report "cells $cells"
utl::report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
utl::redirectFileEnd

write_db $out/4_place.odb
