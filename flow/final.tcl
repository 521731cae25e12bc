# Fill, extraction and final reports
# Environment: OUT, SDC, SOURCE (the stage's input database in OUT, default
# 5_3_eco.odb), and at the top EXTRA_LIBS_SS and EXTRA_LIBS_FF (the slice's views)
set out $::env(OUT)
source build/kit/kit.tcl
source flow/common.tcl
set_thread_count 8

read_db $out/[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "5_3_eco.odb"}]

# Fill
# Decaps first where they fit, plain fillers in the gaps left
set fill {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill
check_placement
connect_supplies

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extraction and timing
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

report_stage $out final
