# Repair of a detailed route that ended with markers
# Environment: OUT, TOP_LAYER, THREADS (default 8) and END_ITER (the number of
# the last pass, counted from 0)
# Reads $OUT/5_2_route.odb and writes $OUT/5_2_repair.odb. The router reads
# the routed nets' wires and reroutes around its markers, in a session of its
# own, so that its passes start again from the first pass's small clips.
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $out/5_2_route.odb
if {![grt::have_routes]} {
  error "no global routes in $out/5_2_route.odb"
}

file mkdir $out/reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $out/reports/5_repair_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(END_ITER)

utl::redirectFileBegin $out/reports/5_repair_summary.txt
report_design_area
utl::report "drc [detailed_route_num_drvs]"
utl::redirectFileEnd

write_db $out/5_2_repair.odb
