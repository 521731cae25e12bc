# Floorplan of jarrah_corr
# Environment: OUT (build folder holding 1_synth.v), VIEWS (the slice's views)
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count 8

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(VIEWS)/corr_slice.lef] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design jarrah_corr

# Outline
# A row of four slices is 4 x 113.238 + 3 x 12 um, and the north row is shifted
# west by the keep-out width plus a channel (52 um), so the die is 540.756 um
# wide. The south strip (12 um), two slices of 196.83 um and the central
# channel (45 um) make 450.9 um, a 1.2:1 outline. As in the slice, the rows
# stop one row short of the south and north edges.
set width 540.756
set height 450.900
set row 0.270
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row $width [expr {$height - $row}]]
source $kit_tracks

# Slices
# Floorplan column j holds u_slice_2j in the south row and u_slice_2j+1 in the
# north row. The south row is mirrored about the x axis, so that the pins of
# both rows face the central channel, where dispatch, collection and both
# broadcast trunks stand. place_macro moves each slice onto a 0.144 um grid,
# so the positions are on that grid already: slices 125.136 um apart,
# channels of 11.90 um.
set slice [[ord::get_db] findMaster corr_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set pitch 125.136
set south_x 51.984
set south_y 12.150
set north_y [expr {$height - $row - $slice_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$south_x + $column * $pitch}]
  place_macro -macro_name u_slice_[expr {2 * $column}] -location [list $x $south_y] -orientation MX
  set x [expr {$column * $pitch}]
  place_macro -macro_name u_slice_[expr {2 * $column + 1}] -location [list $x $north_y] -orientation R0
}

# Keep-out of the process and thermal monitor
# No cells and no wires below M8 in the north-east 40 x 40 um of the core.
set keep_x0 [expr {$width - 40.0}]
set keep_y0 [expr {$height - $row - 40.0}]
set keep_x1 $width
set keep_y1 [expr {$height - $row}]
create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]
}

# Rows
# Beside the slices, rows remain only in the west notch and in the north row's
# east column below the keep-out. The channels between the slices of a row get
# no cells: in R17 the placer filled them with collection registers and
# buffers, and the results crowded into 12 um. Rows also stop at the
# keep-out, so no tap, end cap or rail lands in it.
set keep_left [ord::microns_to_dbu $keep_x0]
set keep_bottom [ord::microns_to_dbu $keep_y0]
set south_bottom [ord::microns_to_dbu $south_y]
set south_top [ord::microns_to_dbu [expr {$south_y + $slice_height}]]
set north_bottom [ord::microns_to_dbu $north_y]
set notch_right [ord::microns_to_dbu $south_x]
set column_left [ord::microns_to_dbu [expr {3 * $pitch + $slice_width}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] x y
  set left $x
  set right [$box xMax]
  if {[$box yMax] > $south_bottom && [$box yMin] < $south_top} {
    set right $notch_right
  } elseif {[$box yMax] > $north_bottom} {
    set left $column_left
  }
  if {[$box yMax] > $keep_bottom} {
    set right [expr {min($right, $keep_left)}]
  }
  if {$left == $x && $right == [$box xMax]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set first [expr {$x + (($left - $x + $spacing - 1) / $spacing) * $spacing}]
  set sites [expr {($right - $first) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $spacing
  }
}

# Pins
# West edge, on M4 and M6: the resets lowest, then scan, AXI4-Lite and the
# feature streams beside the notch, and the clocks at the central channel's
# mouth, where the slices' clock spine starts. The core reset's synchronizer
# gates the lookup port's valid and ready outputs, so it stays near the south
# strip: with the reset pins beside the clocks, that path ran about 500 um
# and missed by 149 ps on the placement estimate (R43). South edge: the
# request on M3 and M5 in the middle of the span of the slices' lookup pins,
# and the result on M5 on both sides of it.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set_io_pin_constraint -region left:10-20 -pin_names [ports {core_rst_n cfg_rst_n}]
set_io_pin_constraint -region left:22-42 -pin_names [ports {scan_* test_mode}]
set_io_pin_constraint -region left:42-95 -pin_names [ports {axil_*}]
set_io_pin_constraint -region left:95-205 -pin_names [ports {left_feat_* right_feat_*}]
set_io_pin_constraint -region left:222-240 -pin_names [ports {core_clk cfg_clk}]
set_io_pin_constraint -region bottom:255-275 -pin_names [ports {lookup_req_*}]

# Result pins
# The result pins are spread evenly over their two spans on M5, in bit order:
# lookup_res_data[287:0] and then the column from x 150 um, and the valid
# and tag and then lookup_res_data[575:288] from x 280 um, so that the
# control pins stand on both sides of the request.
# Left to place_pins, which drew each pin to the nearest end of its span, 479
# of the 593 pins stood in 40 um (x 230 to 250 and 280 to 300 um) on M3 and
# M5. The collection's transfer registers and their repeaters followed them
# to the mouth of the channel between slices 2 and 4, where the detailed
# route left 761 of its 2,216 markers in 20 x 20 um (R59), and 280 more
# stood among the packed pins, where the pins' M3 met the strip's supply
# rails.
set results [ports {lookup_res_data*}]
set half [expr {[llength $results] / 2}]
set west [concat [lrange $results 0 [expr {$half - 1}]] [ports {lookup_res_column*}]]
set east [concat [ports {lookup_res_valid}] [ports {lookup_res_tag*}] [lrange $results $half end]]
if {[llength $west] + [llength $east] != [llength [ports {lookup_res_*}]]} {
  error "result pins: [llength [ports {lookup_res_*}]] ports, [expr {[llength $west] + [llength $east]}] placed"
}
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
proc place_result_span {names left right} {
  global m5_origin m5_pitch
  set left [ord::microns_to_dbu $left]
  set right [ord::microns_to_dbu $right]
  set step [expr {(($right - $left) / [llength $names]) / $m5_pitch}]
  if {$step < 2} {
    error "result pins: [llength $names] pins do not fit between [ord::dbu_to_microns $left] and [ord::dbu_to_microns $right] um"
  }
  set track [expr {($left - $m5_origin + $m5_pitch - 1) / $m5_pitch}]
  foreach name $names {
    set x [expr {$m5_origin + $track * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] 0.042] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    incr track $step
  }
}
place_result_span $west 150 250
place_result_span $east 280 380
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# Scan flops replace plain ones before the rows are tapped
source flow/scan_swap.tcl

# Taps and end caps
set halo 2.0
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $halo -halo_width_y $halo

# Lookup dispatch
# The request queue, its head and the slices' busy counts are pinned in the
# central channel before global placement, at the middle of the slices'
# lookup pins, so that the dispatch logic gathers round them. Left free, the
# queue and its head went to the south strip beside the request pins and the
# buffer check to the notch, and the loop from the head through the buffer
# check back to head_valid crossed the south row twice (-160 ps on the
# placement estimate).
#
# The core reset's synchronizer and the two registers behind it join them,
# since the port enable gates lookup_req_ready, whose value the dispatch
# reads back. Left free, the synchronizer stood at the west edge, and the
# enable ran down to the ready output's gate in the strip and from there
# 220 um up to the queue's head, crossing the south row twice (R55: -146.4 ps
# after the tree).
set anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^(u_lookup_dispatch\.(u_queue|head|busy|ready)|lookup_(buffer|disparity|pixel)|u_core_reset\.stage|core_rst_(delay|top)_n)} [$inst getName]]} {
    lappend anchors $inst
  }
}
if {[llength $anchors] == 0} {
  error "lookup dispatch: no registers found"
}
set lookup_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_slice"} continue
  lassign [[$inst findITerm lookup_valid] getAvgXY] found x y
  lappend lookup_x $x
}
set centre_x [expr {([tcl::mathfunc::min {*}$lookup_x] + [tcl::mathfunc::max {*}$lookup_x]) / 2}]
set centre_y [expr {($south_top + $north_bottom) / 2}]

# Every other row round the channel's middle, three flop widths apart, clear
# of the taps. At sixteen a row two flop widths apart (R59), the 100
# registers stood in 42 x 4 um, and the detailed route left 213 of its
# markers among them.
set per_row 12
set spacing [expr {3 * [[[lindex $anchors 0] getMaster] getWidth]}]
set anchor_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {abs($y - $centre_y) < [ord::microns_to_dbu 6.0] && [[$row getBBox] xMin] < $centre_x && [[$row getBBox] xMax] > $centre_x} {
    lappend anchor_rows [list $y $row]
  }
}
set anchor_rows [lsort -integer -index 0 $anchor_rows]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    lappend taps [$inst getBBox]
  }
}
proc free_at {x y width height} {
  global taps
  foreach box $taps {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return 0
    }
  }
  return 1
}
set index 0
foreach entry [lrange $anchor_rows 0 end] {
  if {$index >= [llength $anchors]} break
  lassign $entry y row
  if {([lsearch -exact $anchor_rows $entry] % 2) == 1} continue
  set site [[$row getSite] getWidth]
  set x [expr {$centre_x - $per_row * $spacing / 2}]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  set placed 0
  while {$placed < $per_row && $index < [llength $anchors]} {
    set inst [lindex $anchors $index]
    set width [[$inst getMaster] getWidth]
    if {[free_at $x $y $width [[$inst getMaster] getHeight]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr index
      incr placed
    }
    set x [expr {$x + $spacing}]
  }
}
if {$index < [llength $anchors]} {
  error "lookup dispatch: [expr {[llength $anchors] - $index}] registers found no place"
}
utl::report "lookup dispatch: [llength $anchors] registers pinned round x [ord::dbu_to_microns $centre_x] um"

# Result-valid register
# The register behind lookup_res_valid stands in the strip beside its pin,
# since the output passes an AND with the core reset's enable on the way and
# has 455 ps outside. Left free, it went to the channel's west end, 300 um from
# its pin, and the output missed by 391.7 ps after the tree (R50); beside the
# pin it missed by 181.0 ps (R51). The ready register stays with the dispatch
# anchors: beside its pin, its input from the queue's full flag missed by
# 256.7 ps (R51).
set inst [$block findInst u_result_collect.res_valid_q_reg]
set bterm [$block findBTerm lookup_res_valid]
if {$inst eq "NULL" || $bterm eq "NULL"} {
  error "result-valid register: no u_result_collect.res_valid_q_reg or lookup_res_valid"
}
set pin_x [[$bterm getBBox] xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < 2 * [$box dy] && [$box xMin] < $pin_x && [$box xMax] > $pin_x} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site) * $site}]
    while {![free_at $x [$box yMin] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
      set x [expr {$x + $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}
if {[$inst getPlacementStatus] ne "FIRM"} {
  error "result-valid register: no row beside lookup_res_valid"
}
utl::report "result-valid register at x [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"

report_design_area
write_db $out/2_floorplan.odb
