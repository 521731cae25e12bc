# jarrah_corr, scan shift mode (times in ps, loads in fF)

# Clocks
# Both clock pins run at the shift rate and drive their own trees.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM ships a typical view only, so its arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift mode
# scan_enable is held at 1 while the chains shift
set_case_analysis 1 [get_ports scan_enable]
# test_mode is 1 throughout scan test and bypasses both reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both reset pins inactive while the chains shift. No flop
# captures its D pin with scan_enable at 1, but the scan flop's Liberty keeps
# the D pin's hold check, and from cfg_rst_n into its synchronizer's first
# stage, clocked late on the cfg_clk tree, that check missed by 82 ps (R62).
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# Drivers and loads
if {![info exists ::sdc_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
}
set_load 4 [all_outputs]

# Port budgets
# Every port gets 40% of the shift period outside, against its own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready scan_in[19]}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid scan_out[19]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $cfg_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $cfg_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
