# Share of SLVT cells among the standard cells of a database or a netlist
#
# Run in openroad from the project's root. DB names a database (default build/lce/6_final.odb); NETLIST
# names a Verilog netlist of lce instead, read against the kit's LEF views.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit_pct 28.0

set corners ss
source flow/common.tcl
source flow/rvt.tcl
read_rvt_libraries
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set source $::env(NETLIST)
  if {![file readable $source]} {
    fail "cannot read $source"
  }
  read_views
  read_rvt_views
  read_verilog $source
  link_design lce
} else {
  set source [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lce/6_final.odb"}]
  if {![file readable $source]} {
    fail "cannot read $source"
  }
  read_db $source
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $source"
}

# Count by flavour
# Fill, tap and decap cells are physical only and are left out, as are the SRAMs.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts RVT
  } else {
    fail "cell [$inst getName] has master $name of no known flavour"
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $source"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]

puts "SLVT share of $source"
puts [format "%-28s %8d" "standard cells" $total]
dict for {flavour count} $counts {
  puts [format "%-28s %8d  %5.2f%%" "  $flavour" $count [expr {100.0 * $count / $total}]]
}
puts [format "%-28s %8d" "fill, tap and decap (left out)" $physical]
puts [format "%-28s %8d" "macros (left out)" $macros]
if {$share > $limit_pct} {
  puts [format "FAIL: SLVT share %.2f%% is over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS: SLVT share %.2f%% is within %.0f%%" $share $limit_pct]
exit 0
