# Second router session of the top
# Environment: OUT, TOP_LAYER, THREADS (default 8) and ACCESS_PINS (patterns
# of pins whose nets lose their wires before the route)
#
# Reads $OUT/5_4_size.odb and writes $OUT/5_5_reroute.odb. The router reads
# the routed nets' wires and runs its passes from the first until no marker
# is left: it draws the nets without wires from their guides and reroutes
# round the markers that the first session left. A session on a routed top
# computes the pins' access points with the other nets' wires in place, and
# stops with DRT-1231 at a pin where those leave no access point; the net of
# each such pin is drawn again from its guides as well. A route with markers
# is kept as 5_5_reroute_markers.odb for inspection, and the stage fails.
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $out/5_4_size.odb
set block [ord::get_db_block]

# ACCESS_PINS holds patterns INSTANCE/PIN, the instance name a glob pattern
set access_pins [expr {[info exists ::env(ACCESS_PINS)] ? [split [string trim $::env(ACCESS_PINS)]] : {}}]
set access_nets [dict create]
foreach pattern $access_pins {
  if {$pattern eq ""} continue
  if {![regexp {^(.*)/([^/]+)$} $pattern -> inst_pattern term]} {
    error "access pins: $pattern is no instance pin"
  }
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} continue
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr found
    set net [$iterm getNet]
    dict set access_nets [$net getName] $net
  }
  if {$found == 0} {
    error "access pins: no connected pin matches $pattern"
  }
  utl::report "access pins: $found pins match $pattern"
}
dict for {name net} $access_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "access pins: [dict size $access_nets] nets drawn again from their guides"

file mkdir $out/reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $out/reports/5_reroute_drc.rpt -drc_report_iter_step 1 -verbose 1
set markers [detailed_route_num_drvs]

utl::redirectFileBegin $out/reports/5_reroute_summary.txt
report_design_area
utl::report "drc $markers"
utl::redirectFileEnd
if {$markers > 0} {
  write_db $out/5_5_reroute_markers.odb
  error "route: $markers markers left after the second session"
}
write_db $out/5_5_reroute.odb
