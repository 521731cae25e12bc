# Power grid of jarrah_corr
set out $::env(OUT)
source build/kit/kit.tcl
set_thread_count 8

read_db $out/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 in the top's own rows, upright M7 straps joined to them
# through stacked vias, and the M8 and M9 mesh over the whole die. The die is
# fed through bumps on the M9 straps. The keep-out's obstructions stop the M7
# straps, so only M8 and M9 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M7 straps get V6 cuts at the deck's 45 nm
# spacing, as over the slices; pdngen's own array leaves 34 nm, which the
# technology LEF allows and the sign-off deck does not. Two cuts a layer keep
# each stack's M3 and M4 pads 0.1 um wide: at the strap's full width (seven
# cuts, 0.5 um) they closed 14 M3 tracks under every strap, and 458 of R60's
# 740 routing markers lay there, signal wires on M3 against the pads.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants more space between V8 cuts than pdngen leaves
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# M7 straps run over every slice and land on each of its M6 supply straps.
# V6 cuts are spread to the deck's 45 nm spacing.
define_pdn_grid -name slice -macro -cells corr_slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# pdngen also makes pins of the rail and strap ends on the outline. The die is
# fed through bumps on M9 alone, so each supply's pin is made again from the M9
# straps.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $pin $m9 {*}$strap
  }
  $pin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/3_pdn.odb
