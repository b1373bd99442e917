# Synthesis of lce for ASAP7 at the SS corner
yosys -import
package require json

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/lce"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Speed grade
# ABC's delay target is the clk_core period of the grade in LCE_GRADE, which the make recipe sets to the flow's
# grade. The periods are the functional SDC's.
set core_periods {{} 1000 -1g1 909}
if {![info exists ::env(LCE_GRADE)] || ![dict exists $core_periods $::env(LCE_GRADE)]} {
  error "synth.tcl: LCE_GRADE must be set, empty for the 1.0 GHz grade or -1g1 for the 1.1 GHz grade"
}
set core_period [dict get $core_periods $::env(LCE_GRADE)]
set lib_dir $platform/lib/NLDM
file mkdir $build/lib

# Liberty, unpacked at run time
# LVT only. SLVT is left to the repair after placement, because ABC given both flavours put about a third of the
# cells in SLVT, over the limit of 28%.
set flavours {LVT}
set base [lindex $flavours 0]
set tag [string map {VT ""} $base]
set logic_libs {}
foreach flavour $flavours {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    set name asap7sc7p5t_[format $group $flavour].lib
    if {![file exists $build/lib/$name]} {
      exec gzip -dc $lib_dir/$name.gz > $build/lib/$name
    }
    lappend logic_libs $build/lib/$name
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${base}_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# Sources
set channel [open design.json]
set design [::json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
# No unpacked array is taken for a memory: the SRAMs are macros, and Yosys's memory passes had mapped the
# quantizer's shift arrays into rows of another width, whose flops then matched no RTL register by name
# (the rtl check of the sign-off command, 568 registers). As flops they keep their RTL names.
read_slang --top $top --ignore-assertions --no-implicit-memories {*}[dict get $design files]
hierarchy -check -top $top

# Elaborate and flatten
# Every register is kept until mapping, because flat synthesis would otherwise merge equal registers of different
# lanes into one flop that drives the whole die.
yosys proc
flatten
opt_expr
opt_clean
setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce

# Coarse synthesis
# State registers keep their RTL encoding, and registers after a memory array stay registers, so that every flop
# keeps its RTL name.
synth -top $top -run coarse:fine -booth -nofsm -nordff

# Generic mapping
# Adders get a parallel-prefix carry and no further ABC pass here, so the final ABC run sees the whole structure.
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Clock gating
# A flop whose reset wins over its enable gets the reset ORed into the enable, so that it can be gated as well.
# SE is tied low here and joined to scan_en at the scan step. Groups under 16 flops save little power and would each
# add a branch for the tree builder to balance, so they keep their enable logic.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01
opt_merge
opt_clean

# Port enables
# A flop whose enable comes straight from a clk_core input port keeps its enable as a mux. A clock gate sits near the
# root of the tree, about 180 ps ahead of the flops, so a port's budget into its enable would be 180 ps shorter than
# into a flop's D pin.
set gates {$_NOT_ $_BUF_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_ $_AOI3_ $_OAI3_
  $_AOI4_ $_OAI4_}
set enable_flops {$_DFFE_PP_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_}
set flop_types [lmap type $enable_flops {string cat t: $type}]
select -set port_enabled w:s_axis_tvalid w:s_axis_tlast w:s_axis_tdata w:m_axis_tready %u %u %u \
  %co*:+[join $gates ,] %co1:+[join $enable_flops ,]\[E\] {*}$flop_types %u %u %i
tee -o $build/1_synth_port_enables.txt select -count @port_enabled
dffunmap -ce-only @port_enabled
clockgate -pos ICGx1_ASAP7_75t_$tag ENA:CLK:GCLK -tie_lo SE -min_net_size 16

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
# Only DFFHQNx1 is allowed, since the scan step swaps it one for one with SDFHx1.
set flop_dont_use {}
foreach cell {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* ASYNC* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
setattr -unset keep t:DFF*
opt_clean -purge

# Logic mapping
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$tag"
# Four BUFx2 inputs
puts $channel "set_load 3.898"
close $channel
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* ASYNC*} {
  lappend abc_dont_use -dont_use $cell
}
setundef -zero
abc -script $abc_script {*}$abc_libs {*}$abc_dont_use -constr $constraints -D $core_period

# Clean-up and ties
# One tie cell for each constant bit, so that the placer puts each beside its load. A single tie cell for the whole
# block (hilomap -singleton) drove every constant output's port buffer along the south edge, and its net's slew reached
# 0.33 ns at those buffers, over the limit of 0.32 (run 1g1-b, electrical check). The clock gates' ties are removed
# again at the scan step, when their SE pins move to scan_en.
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# Reports and netlist
tee -o $build/1_synth.check check -assert -mapped
set stat_libs {}
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build/1_synth.stat stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
