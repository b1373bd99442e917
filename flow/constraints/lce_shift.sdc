# lce scan shift mode (times in ps, capacitance in fF)

# clk_core
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# scan_en holds the divider's clock gate open, so clk_cfg follows clk_core edge for edge. It is still created on the
# gate output, because the timer passes no rising edge through a gate whose test enable is held high.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 3} \
  [get_pins u_clk_div.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset pins bypass their synchronizers and act directly.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Configuration port
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid s_axil_bready
  s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 4000 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 4000 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Every other port
# The reset pins act directly in test mode, so they are timed as ordinary inputs here.
set core_in [get_ports {rst_core_n rst_cfg_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[*]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid m_axis_tlast cfg_phase
  scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
