# Detailed routing
# Environment: OUT, TOP_LAYER, THREADS (default 8), END_ITER (the number of
# the last pass, counted from 0; the router's own default when unset)
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $out/5_1_grt.odb
if {![grt::have_routes]} {
  error "no global routes in $out/5_1_grt.odb"
}

file mkdir $out/reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set passes [expr {[info exists ::env(END_ITER)] ? [list -droute_end_iter $::env(END_ITER)] : {}}]
detailed_route -output_drc $out/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$passes

# The kit's LEF has no antenna rules, so this reports the nets it checked
check_antennas -report_file $out/reports/5_route_antennas.txt

utl::redirectFileBegin $out/reports/5_route_summary.txt
report_design_area
utl::report "drc [detailed_route_num_drvs]"
utl::redirectFileEnd

write_db $out/5_2_route.odb
