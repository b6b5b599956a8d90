# Ginan-GC sign-off settings of every variant

# Lane slices, hardened and signed off on their own, and simulated as their RTL
[[macro]]
name = "ginan_slice"
lef = "build/ginan_slice/views/ginan_slice.lef"
gds = "build/ginan_slice/views/ginan_slice.gds"
lib = { slow = "build/ginan_slice/views/ginan_slice_ss.lib", typical = "build/ginan_slice/views/ginan_slice_tt.lib", fast = "build/ginan_slice/views/ginan_slice_ff.lib" }

# SRAM macros, with the behavioural models that also serve the testbench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ginan_gc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ginan_gc_shift.sdc"]

# Port drive and load, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in shift mode gets 4 ns of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains are swapped in and stitched during layout
[[inserted]]
hold = { scan_en = 0, "scan_in[0]" = 0, "scan_in[1]" = 0, "scan_in[2]" = 0, "scan_in[3]" = 0, "scan_in[4]" = 0, "scan_in[5]" = 0, "scan_in[6]" = 0, "scan_in[7]" = 0, "scan_in[8]" = 0, "scan_in[9]" = 0, "scan_in[10]" = 0, "scan_in[11]" = 0, "scan_in[12]" = 0, "scan_in[13]" = 0, "scan_in[14]" = 0, "scan_in[15]" = 0, "scan_in[16]" = 0, "scan_in[17]" = 0, "scan_in[18]" = 0, "scan_in[19]" = 0, "scan_in[20]" = 0, "scan_in[21]" = 0, "scan_in[22]" = 0, "scan_in[23]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the 32 chains are stitched by location after placement; scan inputs 0 to 23 feed the slices' chain inputs, which the RTL ties to 0 and which the slice reads only with scan_en high, so functional mode holds them at 0"

# Raw resets into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside reset pins, each synchronized in its own domain before use"

# APB toggle handshake and the reset flags that travel with it
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_register_file.apb_acknowledge"]
reason = "request toggle from pclk to clk and acknowledge toggle back, each through ginan_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.stage2", "u_apb_bridge.bridge_reset", "u_register_file.u_bridge_reset_sync.stage2"]
reason = "core reset flag to the bridge, bridge reset flag to the core and its echo back, each through ginan_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_data", "u_apb_bridge.request_write"]
to = ["u_register_file.access_address", "u_register_file.access_data", "u_register_file.access_write"]
reason = "the bridge holds address, write data and direction from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.apb_read_data", "u_register_file.apb_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "the register file holds read data and error from before the acknowledge toggles until the next request"

# Static drop runs on the functional workload
[power]
mode = "func"

# Outputs and inputs that the protocols fix but the design never varies
[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "the longest burst is the 8-beat block list, so the upper bits of AXI4's 8-bit length are always zero"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each transfer in its setup phase and follows the access phase from its own state, which APB allows because the master holds address, data and direction through both phases"
