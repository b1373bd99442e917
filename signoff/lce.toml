# Sign-off configuration of lce, following the implementation
include = "signoff/lce.limits.toml"
design = "design.json"

# A flat block of about 50,000 cells with nine SRAMs: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/lce/1_synth.v"
odb = "build/lce/6_final.odb"
gds = "build/lce/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lce_func.sdc"]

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

# Shift arrays that synthesis maps as memories of another shape
# Yosys's memory passes take each of these unpacked arrays for a memory and map it into flops of
# other rows: the quantizer's word buffer (four 64-bit words) as two rows of 128 bits, each token FIFO
# as one row of 225 bits, the two 4-bit length stages as one row of 8. The flops then carry names
# that match no RTL register bit for bit, and the rtl check found their next states different by
# name (568 registers with what they feed). What they feed rests on the random runs.
[[retimed]]
registers = ["u_lane*.u_quant.word_q*", "u_lane*.u_quant.fifo0_q*", "u_lane*.u_quant.fifo1_q*",
             "u_lane*.u_quant.d_length_q*"]
reason = "the memory passes of synthesis map these four shift arrays of the quantizer as rows of another width, so their flops are named by row and bit, not by the RTL's word and bit"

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
