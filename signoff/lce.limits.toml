# Discovery-LCE block targets, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, from the specification
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# latent stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# byte stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite on clk_cfg, south edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# phase of clk_cfg for the AXI4-Lite master, on clk_core
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port in functional mode: clock, resets and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port while shifting, at 40% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained throughput: 8K60 needs 1.49 G latents/s, so 1,490 latents per 1,000 cycles at 1 GHz
[[goal]]
figure = "bench_latents_per_kcycle"
min = 1490

# outline, fixed at RTL freeze: the 2.5:1 die whose core holds the frozen netlist and the SRAMs at 54%
# (313.2 x 125.28 um, 39,238 um2)
[[goal]]
figure = "die_area_um2"
max = 39300
