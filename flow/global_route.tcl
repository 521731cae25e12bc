# Global routing and timing on the routed estimate
# Environment: OUT, SDC, TOP_LAYER, HOLD_MARGIN in ps (default 10), and at the top
# EXTRA_LIBS_SS and EXTRA_LIBS_FF
set out $::env(OUT)
source build/kit/kit.tcl
source flow/common.tcl
set_thread_count 6

read_db $out/5_cts.odb

read_corners

set flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
flow_slew_limit
set_propagated_clock [all_clocks]
read_wire_rc

# Layers
# GRT_ADJUST holds the capacity reductions per layer. Pin access and the
# rails' vias crowd M2 most in the slice, so it gets the largest reduction
# there. The straps on M5 and M6 are already counted as blockages. The global
# router takes its highest layer as blocked over any macro whose obstructions
# reach the layer below, which would close M7 over every slice at the top
# (R19). The top therefore routes up to GRT_TOP_LAYER (M8) with that layer's
# capacity at zero, so no signal is put on it, and M7 keeps its tracks.
set grt_top [expr {[info exists ::env(GRT_TOP_LAYER)] ? $::env(GRT_TOP_LAYER) : $::env(TOP_LAYER)}]
set_routing_layers -signal M2-$grt_top -clock M4-$grt_top
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock rules
# With CLOCK_NDR=0 the clock nets lose the clock tree's non-default rule
# (double width and spacing) before the route. Where the overflow stays after
# its repair rounds, the router drops that rule from one clock net and repeats
# all ten rounds: R33's first global route did so for four of the top's 84
# clock nets in 52 minutes, with the overflow still there, where R31's had
# needed it once.
# The rule's name stays on the net as the property flow_clock_ndr, so that
# the detailed route can put it back (flow/detail_route.tcl).
if {[info exists ::env(CLOCK_NDR)] && !$::env(CLOCK_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      odb::dbStringProperty_create $net flow_clock_ndr [$rule getName]
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::report "clock rules: cleared the non-default rule of $cleared nets"
}

# Route
# Ten rounds of overflow repair, not the default fifty. In R6 the longer run
# detoured clock leaf nets by up to 250 um (700 ps of clock slew). The repair
# rounds below may leave some overflow, which their reports show.
# GRT_ARGS adds options of the router. The top asks for resistance-aware
# layer assignment with a tenth of the nets critical, since without them long
# nets went onto M2 (R20). Its worst slack did not improve with them (R21).
file mkdir $out/reports
set grt_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : {}}]
global_route -congestion_iterations 10 -allow_congestion -verbose {*}$grt_args \
  -congestion_report_file $out/reports/grt_congestion.rpt

# Repair on the routes
# Each round re-routes only the nets that it changed. REPAIR_ESTIMATE chooses
# the parasitics that the repairs see. The slice repairs on its global routes.
# At the top, where the wires over the slices run up to 200 um, every repeater
# that repair_design put on the global routes re-routed its nets through the
# overflow repair, and it had not got through a tenth of the nets after 20
# minutes (R20). The top therefore repairs on the placement estimate and
# re-routes the changed nets once afterwards. The router must then watch the
# repair itself, or it fails on the first moved buffer whose net it has never
# seen (R20).
set estimate [expr {[info exists ::env(REPAIR_ESTIMATE)] ? $::env(REPAIR_ESTIMATE) : "global_routing"}]
set_dont_use $kit_dont_use
set_dont_use {SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*}
unset_dont_use $kit_hold_cells
if {$estimate eq "placement"} {
  global_route -start_incremental
}
estimate_parasitics -$estimate
repair_design
if {$estimate ne "placement"} {
  global_route -start_incremental
}
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_design.rpt

# TIMING_ESTIMATE (default REPAIR_ESTIMATE) chooses the parasitics of the
# timing repair. On the global routes' estimate the router's incremental mode
# starts after the repair, as in the slice: started before, it leaves no
# routes to estimate from (EST-0005). The top's timing repair on the global
# routes found 1,171 endpoints to mend and had not finished its first pass
# after 25 minutes (R22), so the top repairs its timing on the placement
# estimate as well.
# The top repairs hold on the placement estimate with a margin of its own.
# Repaired on the global routes instead (R31), every hold buffer re-routed its
# nets through the congested channel, and the repair of 1,844 endpoints showed
# no progress in 35 minutes.
# HOLD_SETUP_MARGIN (ps, default 0) keeps that much setup slack on the estimate
# wherever a hold buffer goes. The repair puts its buffers at the first driver
# of a short path whose loads miss hold, often a register's output that also
# starts long paths: with no margin, R31's global routes showed four delay
# cells (345 ps) after g_trunk[1].u_trunk.left_pixel[5]_reg on a path into the
# row sequencer's work counters that missed setup by 161 ps, and delay cells
# on the feature inputs' paths, which missed by 110 to 117 ps.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set hold_setup_margin [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? $::env(HOLD_SETUP_MARGIN) : 0}]
set timing_estimate [expr {[info exists ::env(TIMING_ESTIMATE)] ? $::env(TIMING_ESTIMATE) : $estimate}]
if {$timing_estimate eq "placement"} {
  global_route -start_incremental
}
estimate_parasitics -$timing_estimate
# With KEEP_BUFFERS set, the setup repair removes no buffer: in R33 the
# router's incremental mode failed on the first buffer that the repair took
# out (GRT-0013, a merged net missing from the router's structures).
set setup_args [expr {[info exists ::env(KEEP_BUFFERS)] ? {-skip_buffer_removal} : {}}]
repair_timing -setup -repair_tns 100 -max_utilization 85 {*}$setup_args

# Hold margin of the request inputs
# The request inputs' first registers hang on leaves of the central channel's
# tree that the detailed routes made up to 52 ps later than the registers'
# mean, which neither estimate shows, and their paths from the pins missed
# hold by 54 ps at FF (R61, R62). HOLD_PORT_MARGIN gives the registers behind
# HOLD_PORTS that much more hold uncertainty (ps) for this repair only. A
# pin's uncertainty replaces the clock's, so it is added to the clock's 8 ps.
set margin_pins {}
if {[info exists ::env(HOLD_PORT_MARGIN)]} {
  foreach pin [get_fanout -from [get_ports $::env(HOLD_PORTS)] -endpoints_only -flat] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> register]} continue
    set clock_pin [get_pins -quiet $register/CLK]
    if {[llength $clock_pin] && [lsearch -exact $margin_pins $clock_pin] < 0} {
      lappend margin_pins $clock_pin
    }
  }
  set_clock_uncertainty -hold [expr {8 + $::env(HOLD_PORT_MARGIN)}] $margin_pins
  utl::report "hold margin: $::env(HOLD_PORT_MARGIN) ps more at [llength $margin_pins] registers behind $::env(HOLD_PORTS)"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_utilization 85
if {[llength $margin_pins]} {
  unset_clock_uncertainty -hold $margin_pins
}
if {$timing_estimate ne "placement"} {
  global_route -start_incremental
}
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_timing.rpt

# Setup repair on the routes
# With SETUP_ON_ROUTES the top repairs setup once more on the global routes'
# own parasitics, after the hold repair. On the placement estimate the
# trunk's nets to the east slices kept a BUFx2 and a BUFx3 of the placer's on
# wires that took 282 and 343 ps on the routes (R57).
# SETUP_ON_ROUTES is the setup margin (ps) that this repair keeps: R60 met
# setup on its global routes by 6.2 ps and missed by 78.3 ps in sign-off.
if {[info exists ::env(SETUP_ON_ROUTES)]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_ON_ROUTES) -repair_tns 100 -max_utilization 85 {*}$setup_args
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_setup.rpt
}

# Clock pads for the detailed routes
# Neither estimate sees what the detailed routes add to the clock: on R60's
# routed top the south strip's registers came 65 ps earlier than the plan and
# the central channel's 68 ps later. CLOCK_LATENESS gives each group's figure
# (ps at SS), and each group's branch input gets delay cells worth the latest
# group's lateness less its own. They go in after every repair, which thus
# works on the balanced tree that the routed top will have.
if {[info exists ::env(CLOCK_LATENESS)]} {
  set lateness $::env(CLOCK_LATENESS)
  # cfg_clk's tree starts at the loads of its port's net
  set cfg_loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm cfg_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cfg_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set branch_inputs [list strip clkspine_strip/A notch clkbuf_notch/A gated clkbuf_gates/A \
    channel clkbuf_channel/A slices clkbuf_slices/A cfg $cfg_loads]
  set latest [tcl::mathfunc::max {*}[lmap {tag loads} $branch_inputs {
    expr {$tag in {slices cfg} ? -1e9 : [dict get $lateness $tag]}}]]
  global_route -start_incremental
  foreach {tag loads} $branch_inputs {
    if {![dict exists $lateness $tag]} continue
    set pad [expr {$latest - [dict get $lateness $tag]}]
    set pin [lindex $loads 0]
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
    set start [get_property [get_pins $pin] arrival_max_rise]
    set added 0.0
    set stages 0
    while {$pad - $added > 5.0 && $stages < 12} {
      incr stages
      set cell [expr {$pad - $added > 75.0 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
        -buffer_name clkpad_${tag}_$stages -net_name clknet_pad_${tag}_$stages
      estimate_parasitics -placement
      set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $start}]
    }
    utl::report [format "clock pads: %s by %.1f ps in %d cells, for %.1f ps" $tag $added $stages $pad]
  }
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_pads.rpt
}

check_placement
global_connect
write_guides $out/5_1_grt.guide

# Timing on the routes
estimate_parasitics -global_routing
report_stage $out grt

write_db $out/5_1_grt.odb
