# Clock insertion delay and skew of clk_core and clk_cfg at one corner
#
# Run in openroad from the project's root, one session per corner: CORNER (ss, tt or ff), DB (default
# build/lce/6_final.odb), SPEF (optional, {corner} and {CORNER} stand for the corner's name), SDC
# (default the functional SDC, which needs LCE_GRADE) and REPORTS (default build/lce/reports).
#
# The skew limit of clk_core holds over all of its sinks, the registers and the SRAM clock pins, whose
# arrivals are listed. A miss fails the check unless signoff/pending (PENDING names another file) lists it
# under the key clock_skew_CLOCK or clock_insertion_CLOCK (own checks' keys have no colon); the check then
# ends OPEN, and exits 0, as the signoff command does with its own open items.
# Bad inputs: PENDING=tests/cases/checks/clock_pending_none must fail on any miss, and
# PENDING=tests/cases/checks/clock_pending_skew must fail on a missed insertion delay and leave a missed
# clk_core skew OPEN.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {ss tt ff}} {
  fail "unknown corner $corner"
}
set db_path [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lce/6_final.odb"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/lce/reports"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/lce_func.sdc"}]
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [string map [list "{corner}" $corner "{CORNER}" [string toupper $corner]] $::env(SPEF)]
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
}
foreach path [list $db_path $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Limits in ps
set limits {
  clk_core {insertion 350 skew 80}
  clk_cfg  {insertion 420 skew 80}
}

set corners [list $corner]
source flow/common.tcl
source flow/rvt.tcl
read_rvt_libraries
read_db $db_path
set block [ord::get_db_block]

# Built tree
# Before clock tree synthesis the port drives the register clock pins itself, and any latency read
# from that net would be meaningless.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk_core port net in $db_path"
}
set direct 0
foreach iterm [[$port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  fail "no clock tree in $db_path: the clk_core port drives $direct register, gate or SRAM clock pins directly (use 4_cts.odb or later)"
}

# Timing
set_parasitics
set ::clock_tree_built 1
read_constraints $sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing_cmd 1

# Latest arrival of the clock's rising edge at a pin, in ps
# The arrivals at a pin are told apart only by their tag, a string such as
# "20 ss ^max clk_core ^ (clock prop) clk_src clk_core crpr_pin null", so the tag is matched as text.
proc pin_latency {pin clock} {
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    set latency ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\^max $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set latency [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {$latency ne ""} {
      return $latency
    }
  }
  return ""
}

# Sinks by domain
# clk_core reaches the registers behind the divider's gate too, so those count for clk_cfg alone.
# The SRAM clock pins are sinks of clk_core.
proc domain_pins {clock want_macros} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set is_macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    if {$is_macro == $want_macros} {
      lappend pins $pin
    }
  }
  return $pins
}

set cfg_pins [domain_pins clk_cfg 0]
set cfg_names {}
foreach pin $cfg_pins {
  dict set cfg_names [get_full_name $pin] 1
}
set core_pins {}
foreach pin [domain_pins clk_core 0] {
  if {![dict exists $cfg_names [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}
set sram_pins [domain_pins clk_core 1]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}
if {$sram_count == 0 || [llength $sram_pins] != $sram_count} {
  fail "[llength $sram_pins] SRAM clock pins found on clk_core for $sram_count SRAMs"
}

# Pending rows of this check: key clock_KIND_CLOCK, then the reason
set pending_path [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {![file readable $pending_path]} {
  fail "cannot read $pending_path"
}
set pending_keys {}
set channel [open $pending_path r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*clock_(skew|insertion)_([A-Za-z0-9_]+)(\s|$)} $line -> kind clock]} {
    lappend pending_keys "clock_${kind}_$clock"
  }
}
close $channel

# Arrivals at a list of pins: {values earliest latest}, each end as {latency name}
proc arrivals {pins clock} {
  set values {}
  set earliest ""
  set latest ""
  foreach pin $pins {
    set latency [pin_latency $pin $clock]
    if {$latency eq ""} {
      fail "no propagated $clock arrival at [get_full_name $pin]"
    }
    lappend values $latency
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  return [list $values $earliest $latest]
}

# Rows: clk_core's registers alone (for comparison, no limit), clk_core over all its sinks, clk_cfg
set misses {}
set open_items {}
set rows {}
foreach {label clock pins judged} [list "clk_core registers" clk_core $core_pins 0 \
    "clk_core all sinks" clk_core [concat $core_pins $sram_pins] 1 "clk_cfg registers" clk_cfg $cfg_pins 1] {
  if {[llength $pins] == 0} {
    fail "no registers found on $clock"
  }
  lassign [arrivals $pins $clock] values earliest latest
  set maximum [lindex $latest 0]
  set minimum [lindex $earliest 0]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$maximum - $minimum}]
  set insertion_limit [dict get $limits $clock insertion]
  set skew_limit [dict get $limits $clock skew]
  set verdict pass
  set limit_text "$insertion_limit/$skew_limit"
  if {!$judged} {
    set verdict -
    set limit_text -
  } else {
    foreach kind {insertion skew} value [list $maximum $skew] limit [list $insertion_limit $skew_limit] {
      if {$value > $limit} {
        set text [format "%s %s %.1f ps over %d ps" $clock $kind $value $limit]
        if {"clock_${kind}_$clock" in $pending_keys} {
          set verdict OPEN
          lappend open_items $text
        } else {
          set verdict MISS
          lappend misses $text
        }
      }
    }
  }
  lappend rows [format "%-18s %6d %9.1f %9.1f %9.1f %9.1f %9s %6s" $label [llength $values] $maximum $mean \
    $minimum $skew $limit_text $verdict]
  lappend rows [format "                   latest   %7.1f ps  %s" {*}$latest]
  lappend rows [format "                   earliest %7.1f ps  %s" {*}$earliest]
}

# SRAM clock pins of clk_core
set sram_rows {}
foreach pin $sram_pins {
  lappend sram_rows [list [pin_latency $pin clk_core] [get_full_name $pin]]
}
set sram_rows [lsort -real -index 0 $sram_rows]

# Table
set lines {}
lappend lines "Clock insertion delay and skew, corner [string toupper $corner]"
lappend lines "database: $db_path"
lappend lines "constraints: $sdc"
lappend lines "clk_core period: [get_property [get_clocks clk_core] period] ps"
lappend lines "parasitics: $parasitics"
lappend lines "latency: latest arrival of the rising edge from the clk_core port, with the SDC's derates"
lappend lines ""
lappend lines [format "%-18s %6s %9s %9s %9s %9s %9s %6s" sinks count max_ps mean_ps min_ps skew_ps limit_ps result]
lappend lines {*}$rows
lappend lines ""
lappend lines "SRAM clock pins of clk_core, arrival in ps"
foreach row $sram_rows {
  lappend lines [format "  %7.1f  %s" {*}$row]
}
lappend lines ""
foreach item $open_items {
  lappend lines "OPEN: $item (listed in $pending_path)"
}
foreach miss $misses {
  lappend lines "MISS: $miss"
}
foreach key $pending_keys {
  regexp {^clock_(skew|insertion)_(.+)$} $key -> kind clock
  if {[lsearch -glob $open_items "$clock $kind *"] < 0} {
    lappend lines "NOTE: $key is listed in $pending_path but not missed at [string toupper $corner]"
  }
}
if {[llength $misses] > 0} {
  lappend lines "FAIL: [llength $misses] limits missed at [string toupper $corner] and not listed in $pending_path"
} elseif {[llength $open_items] > 0} {
  lappend lines "OPEN: [llength $open_items] limits missed at [string toupper $corner], each listed in $pending_path"
} else {
  lappend lines "PASS: insertion and skew within limits at [string toupper $corner]"
}

file mkdir $reports
set channel [open $reports/clock_$corner.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $misses] > 0}]
