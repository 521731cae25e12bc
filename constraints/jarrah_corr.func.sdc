# jarrah_corr, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]

# cfg_clk
# The divider is outside the block, so the divided clock is defined on its own
# port, in phase with every other core_clk edge.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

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

# Scan controls are held by case analysis in sign-off. The flow sets
# flow_scan_free to leave them timed, so that shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
  # scan_enable is 0 in functional use
  set_case_analysis 0 [get_ports scan_enable]
  # test_mode is 0 in functional use, which also takes the reset bypass away
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_enable and test_mode are static in functional use and timed at the
  # 10 ns shift clock in shift mode. Ten cycles keep their fan-out trees out of
  # setup repair here, while the scan data paths keep their hold checks.
  # The hold move counts capture cycles (-end), since cfg_clk registers
  # capture too: counted in core_clk cycles it asked for 5.7 ns of hold.
  set_multicycle_path -setup 10 -from [get_ports {scan_enable test_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_enable test_mode}]

  # With scan_enable free, scan_in reaches only the chains' first SI pins,
  # which shift at 10 ns. Sign-off holds scan_enable at 0 and times none of it.
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold -end 9 -from [get_ports scan_in*]

  # A slice's scan_in pin keeps the setup check of its first flop's SI, which
  # sign-off times in functional mode, so those paths keep one cycle here.
  set_multicycle_path -setup 1 -from [get_ports scan_in*] -to [get_pins u_slice_*/scan_in*]
  set_multicycle_path -hold -end 0 -from [get_ports scan_in*] -to [get_pins u_slice_*/scan_in*]
}

# Drivers and loads
set clock_ports [get_ports {core_clk cfg_clk}]
if {![info exists ::sdc_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Feature streams
set inputs [get_ports {left_feat_tdata* left_feat_tvalid left_feat_tlast right_feat_tdata* right_feat_tvalid right_feat_tlast}]
set outputs [get_ports {left_feat_tready right_feat_tready}]
set_input_delay {*}$core -max 365 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 365 $outputs
set_output_delay {*}$core -min 0 $outputs

# Lookup request
set inputs [get_ports {lookup_req_valid lookup_req_data*}]
set outputs [get_ports lookup_req_ready]
set_input_delay {*}$core -max 410 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 410 $outputs
set_output_delay {*}$core -min 0 $outputs

# Lookup result
set outputs [get_ports lookup_res_*]
set_output_delay {*}$core -max 455 $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite
set inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$cfg -max 730 $inputs
set_input_delay {*}$cfg -min 0 $inputs
set_output_delay {*}$cfg -max 730 $outputs
set_output_delay {*}$cfg -min 0 $outputs

# Scan
# The controls get 60% of the period outside, as the slice ports do. The
# scan data carry nothing in functional use, where no tester samples them,
# so they get 100 ps outside, and shift mode times them with their real
# budget. Chains 0 to 18 are on core_clk, chain 19 on cfg_clk.
set_input_delay {*}$core -max 545 [get_ports {scan_enable test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_enable test_mode}]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
  lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core -max 100 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 100 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[19]}]

# Each slice's scan_out pin feeds only the SI of the top flop that ends its
# chain beside the west pins, up to 650 um away. scan_enable is 0 in
# functional use, so nothing on that wire is captured, but the SDFH Liberty
# keeps one setup check on SI that no condition on SE turns off. Its setup is
# therefore timed in shift mode only, and its hold is still checked here. On a
# layout where a slice pin still drove its port, this would hide the port's
# path too, and the floorplan check fails such a chain.
set_false_path -setup -through [get_pins {u_slice_*/scan_out*}]

# Resets
# Both reset pins are asynchronous and only sampled as data by the first stage
# of their synchronizer. One period of the domain's clock bounds that path, and
# it has no hold check. The input delay of 0 only makes the path a timed one,
# so it is counted from the clock's edge at the pin: counted from the
# registers' mean arrival like the other ports, it left 38 ps of the period to
# the wire from the pin to the synchronizer (R22).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset.stage\[0\]_reg/D}]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins {u_cfg_reset.stage\[0\]_reg/D}]
set_false_path -hold -from [get_ports cfg_rst_n]

# With test_mode free in the flow, each reset pin also reaches past its
# synchronizer through the test-mode bypass, to the port enables and the
# logic behind them. Sign-off's func mode holds test_mode at 0, which takes
# the bypass away, and its shift mode times it at 10 ns, so the flow gives
# those paths the shift clock's ten cycles as it does for test_mode itself.
# Timed at 909 ps, core_rst_n's bypass pulled the lookup ready's logic away
# from the dispatch (R56: -377 ps at placement).
if {[info exists ::flow_scan_free]} {
  foreach {port first} {core_rst_n u_core_reset.stage\[0\]_reg/D cfg_rst_n u_cfg_reset.stage\[0\]_reg/D} {
    set first_pin [get_pins $first]
    set bypass [all_outputs]
    foreach pin [all_registers -data_pins] {
      if {$pin ne $first_pin} {
        lappend bypass $pin
      }
    }
    set_multicycle_path -setup 10 -from [get_ports $port] -to $bypass
  }
}
