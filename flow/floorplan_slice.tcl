# Floorplan of corr_slice
# Environment: OUT (build folder holding 1_synth.v)
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count 8

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
# The kit's Liberty has timing groups on output pins, which are ignored
suppress_message STA 1212
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design corr_slice

# Outline
# Sized at RTL freeze for 53% utilization of the synthesized cells and the ten
# macros (11,775 um2) and for a 1.2:1 top die (section Slice outline of the
# floorplan document): 113.238 x 196.83 um, 2,097 sites by 729 rows. The pins
# sit on the outline and the macros stand flush with it. The rows stop one row
# short of the south and north edges, where the rails would lie half outside
# and get no vias to the straps.
set width 113.238
set height 196.830
set row 0.270
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row $width [expr {$height - $row}]]
source $kit_tracks

# Macros
# The banks stand in two columns of four, flush with the west and east edges
# and with the north edge of the rows. Group A (banks 0-3) is mirrored so that
# both columns face the centre. The left-feature pair stands in the middle,
# flush with the north edge of the rows, pins facing west onto the MAC array.
# place_macro moves a macro by up to half an M4 pitch to put its pins on
# tracks, so the stacks start 24 nm below the rows. Stacked macros stand
# 0.576 um (twelve M4 tracks) apart. Abutted, each macro's lowest pin lay
# within M4 spacing of the obstruction of the macro below, which left seven
# markers that the router could not clear (R13).
set macro_width 16.720
set macro_height 42.000
set macro_gap 0.576
set top [expr {$height - $row - 0.024}]

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map [list \\ ""] [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp $pattern $name]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set banks [macros_matching {gen_bank\[\d\]}]
set left_store [concat [macros_matching {u_left_store\.u_ram_lo}] [macros_matching {u_left_store\.u_ram_hi}]]
if {[llength $banks] != 8 || [llength $left_store] != 2} {
  error "expected 8 bank and 2 left-feature macros, found [llength $banks] and [llength $left_store]"
}

foreach name $banks {
  regexp {gen_bank\\?\[(\d)} $name -> bank
  set y [expr {$top - ($bank % 4 + 1) * $macro_height - ($bank % 4) * $macro_gap}]
  if {$bank < 4} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$width - $macro_width}] $y] -orientation R0
  }
}

foreach name $left_store row {0 1} {
  set y [expr {$top - ($row + 1) * $macro_height - $row * $macro_gap}]
  place_macro -macro_name $name -location [list [expr {$width / 2}] $y] -orientation R0
}

# Pins
# Their positions are frozen, so that the top's routing holds across later
# runs of the slice.
source flow/pins_slice.tcl

# Pin escape band
# The four rows along the pin edge are removed, so that the 890 pins reach
# their registers without crowding the cells' own pin access. A placement
# blockage would leave taps and end caps inside it, which check_placement
# rejects.
set band [ord::microns_to_dbu 1.35]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] <= $band} {
    odb::dbRow_destroy $row
  }
}

# Scan flops replace plain ones before the rows are tapped
source flow/scan_swap.tcl

# Taps and end caps
# Rows stop 2 um short of every macro. There is no density screen along the
# pin edges, because the detailed placer takes every placement blockage as a
# hard one.
set halo 2.0
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $out/2_floorplan.odb
