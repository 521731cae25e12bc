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
# controls the resets directly.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by a three-flop reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the reset pins reach the registers directly while scan runs"

# AXI4-Lite bits that the register map does not decode
[[allow]]
what = "unread_input"
names = ["axil_awaddr[1]", "axil_awaddr[0]", "axil_araddr[1]", "axil_araddr[0]", "axil_wdata[31:4]", "axil_wstrb[3:1]", "lookup_req_data[23:22]"]
reason = "word addresses ignore the byte offset, the registers hold at most four bits, and the request's two top bits are reserved (interface document)"
