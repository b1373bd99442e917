`verilator_config

// The scan inputs are joined to the chains after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lce.sv" -match "*'scan_in'"

// AXI4-Lite addresses are word addresses, so bits 1:0 are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lce_cfg_regs.sv" -match "*'s_axil_awaddr'\[1:0\]"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lce_cfg_regs.sv" -match "*'s_axil_araddr'\[1:0\]"
