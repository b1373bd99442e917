# Sign-off configuration of lce, following the implementation
# The locked limits, and the settings that differ between the grades
include = ["signoff/lce.limits.toml", "signoff/lce_grade$grade.toml"]
design = "design.json"

# Speed grades of one layout: lce at 1.0 GHz, and lce-1g1 (-D grade=-1g1) at 1.1 GHz
name = "lce$grade"

# A flat block of about 50,000 cells with nine SRAMs: every tool gets three times its usual time.
patience = 3

[vars]
grade = ""

[files]
synth = "build/lce/1_synth.v"
odb = "build/lce/6_final.odb"
gds = "build/lce/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lce_func.sdc"]
vars = { LCE_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lce_shift.sdc"]

# Scan data ports in functional mode
# The specification gives them only a driver and a load. They carry nothing while scan_en is low, but the SDC gives
# them half a clk_core period each way so that no scan path is left untimed; these entries state that budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAMs
# The kit's model ORs a write into the old word, so simulation uses the project's own.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enables and the 16 chains are added after placement; the RTL declares the scan ports and ties scan_out low"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins, asynchronous to clk_core; each enters the first stage of its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode scan_mode bypasses the synchronizers and the tester drives the pins in step with clk_core"

# Ports that the AXI4-Lite protocol carries but the block does not use
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, and the byte offset within it is ignored"

# Hand-off views, committed under views/ and built by make views
[[rebuilt]]
committed = "views/lce.lef"
built = "build/lce/views/lce.lef"

[[rebuilt]]
committed = "views/lce_ss.lib"
built = "build/lce/views/lce_ss.lib"

[[rebuilt]]
committed = "views/lce_ff.lib"
built = "build/lce/views/lce_ff.lib"

[[rebuilt]]
committed = "views/lce_ss_min.lib"
built = "build/lce/views/lce_ss_min.lib"

[[rebuilt]]
committed = "views/lce_ff_min.lib"
built = "build/lce/views/lce_ff_min.lib"
