include = "signoff/jarrah_corr.limits.toml"
design = "designs/jarrah_corr.json"
# The top holds eight slices of about 34,000 cells and ten SRAMs each, so
# every tool gets four times its default time.
patience = 4

[files]
synth = "build/jarrah_corr/1_synth.v"
odb = "build/jarrah_corr/6_final.odb"
gds = "build/jarrah_corr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jarrah_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jarrah_corr.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "corr_slice"
lef = "build/corr_slice/views/corr_slice.lef"
gds = "build/corr_slice/6_final.gds"
lib = { slow = "build/corr_slice/views/corr_slice_slow.lib", typical = "build/corr_slice/views/corr_slice_typical.lib", fast = "build/corr_slice/views/corr_slice_fast.lib" }

# Drivers, loads and the budgets that the locked limits leave to the implementation
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan is added after synthesis. The ports stand in the RTL with scan_out tied
# low, and functional mode holds both controls at 0.
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched by location in placement"

# Both resets are asynchronous outside pins, taken in by three-flop
# synchronizers. In test mode the synchronizers are bypassed, so that scan
# controls the resets directly. Sign-off does not search the shift mode, which
# only shifts the scan flops' chains, so the bypass needs no entry of its own:
# one for the shift mode matched no crossing and failed (R30).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by a three-flop reset_sync"

# AXI4-Lite bits that the register map does not decode
[[allow]]
what = "unread_input"
# Names go bit by bit: sign-off reads no ranges, and "axil_wdata[31:4]"
# matched nothing (R30).
names = ["axil_awaddr[1]", "axil_awaddr[0]", "axil_araddr[1]", "axil_araddr[0]", "axil_wdata[4]",
  "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]",
  "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]",
  "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
  "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
  "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
  "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]",
  "lookup_req_data[22]", "lookup_req_data[23]"]
reason = "word addresses ignore the byte offset, the registers hold at most four bits, and the request's two top bits are reserved (interface document)"

# AXI4-Lite responses are OKAY (0) or SLVERR (2), so their low bits are 0
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, whose codes share a low bit of 0 (Jarrah-CORR interface, Ports)"
