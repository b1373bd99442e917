# ECO stage: the last setup, hold and slew misses, mended on the routed design by threshold swaps alone
#
# The routed database is extracted with the kit's rules, which gave the same slack as sign-off in
# the first full pass, and read for SS and FF. Extraction drops the router's patches, so this
# session writes no database: it lists its swaps in reports/eco_swaps.txt, and flow/eco_apply.tcl
# applies them to the routed database in a session of its own. Cells of the data path are then swapped from LVT to
# their SLVT twins. The kit's LVT and SLVT cells have the same size and the same pin shapes (only the
# threshold layer in the cell differs), so the wiring stays as it is and no net is routed again.
# The swaps cover:
#   - every cell on each functional path whose setup slack at SS is under the margin, round after
#     round until no such path is left or no swap is possible;
#   - the driver of every pin over its slew limit at SS.
# Clock gates keep their cells, and a data-path swap that leaves a functional hold path negative at SS
# or FF is taken back. Hold misses are mended first, by clocking the launching register later: its
# SLVT leaf buffer, then the branch above it, goes to LVT (below); a miss still left then moves the
# launching register itself to its RVT twin, whose views flow/rvt.tcl adds. Misses that need a new
# cell (hold buffers, larger drivers) are reported and left to sign-off.

set corners {ss ff}
source flow/common.tcl
source flow/rvt.tcl
source flow/route_reports.tcl
read_rvt_libraries

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
open_summary $reports/eco_summary.txt

read_db $build/5_route.odb
read_rvt_views

# Net names
# The clock tree gives each of its buffers and that buffer's output net the same name. Read back
# from SPEF, such a name is not taken for the net, and the clock nets were left without their
# parasitics: the routing stage's own figures were up to 18 ps off sign-off's for that reason. The
# nets are renamed first, as the finishing stage does for the netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
figure renamed_nets $renamed

set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)

set parasitics [extracted_parasitics $build/5_eco.spef]
figure parasitics $parasitics
if {$parasitics ne "extracted"} {
  die_with "extraction failed; the ECO works only on extracted parasitics"
}
timing_figures before
file delete -force $reports/eco_before_paths.txt
worst_paths $reports/eco_before_paths.txt

# Instance names: the timer's full names carry brackets, which get_cells reads as a pattern and the
# database keeps escaped with a backslash.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc cell_of {name} {
  get_cells [escaped $name]
}

# Setup margin in ps, and the bound on rounds
set setup_margin 2.0
set rounds 10

# The SLVT twin of an LVT cell of the data path, or "" where the cell is not to be swapped
proc slvt_twin {inst} {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $cell]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $cell] || [string match clk_* $name]} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$::block findNet [escaped [get_full_name [get_nets -of_objects $pin]]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [string range $cell 0 end-1]SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Cells on a path's data part
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [get_full_name $inst] ni $cells} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

set swapped {}
proc swap {name} {
  global swapped
  set inst [cell_of $name]
  set twin [slvt_twin $inst]
  if {$twin eq "" || [dict exists $swapped $name]} {
    return 0
  }
  dict set swapped $name [get_property $inst ref_name]
  replace_cell $inst $twin
  return 1
}

# Hold, by the launching clock
# A hold miss left after routing is mended by clocking its launching register a little later: the
# SLVT leaf buffer ahead of it goes to its LVT twin, which is slower, and in a later round, if the
# miss is still there, the branch buffer above that leaf. The way is traced from the launching
# register's clock pin back towards the port through the database. A swap that leaves any hold path
# worse than before the round is taken back, and setup is mended afterwards by the data-path swaps.
set hold_rounds 4
set clock_swaps {}
proc clock_way {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [escaped $name]]
  set way {}
  if {$inst eq "NULL"} {
    return $way
  }
  for {set steps 0} {$steps < 40} {incr steps} {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq ""} {
      break
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend way [$inst getName]
  }
  return $way
}
proc hold_misses {} {
  set misses {}
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0] {
      lappend misses [list [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] \
        [get_full_name [get_property $path_end endpoint]] $corner [get_property $path_end slack]]
    }
  }
  return $misses
}
proc worst_hold {} {
  set worst 0.0
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
set misses [hold_misses]
figure hold_misses_before [llength $misses]
for {set round 0} {$round < $hold_rounds && [llength $misses] > 0} {incr round} {
  set before [worst_hold]
  set chosen {}
  foreach miss $misses {
    foreach db_name [clock_way [lindex $miss 0]] {
      set name [string map {\\ ""} $db_name]
      if {![string match clk_leaf_* $name] && ![string match clk_branch_* $name]} {
        continue
      }
      set cell [get_property [cell_of $name] ref_name]
      if {[string match *_SL $cell]} {
        dict set chosen $name $cell
        break
      }
    }
  }
  dict for {name cell} $chosen {
    replace_cell [cell_of $name] [string range $cell 0 end-2]L
  }
  set after [worst_hold]
  if {[dict size $chosen] == 0 || $after < $before} {
    dict for {name cell} $chosen {
      replace_cell [cell_of $name] $cell
    }
    puts [format "eco hold round %d: %d misses, %d clock buffers tried, worst %.1f -> %.1f ps, taken back" \
      $round [llength $misses] [dict size $chosen] $before $after]
    break
  }
  set clock_swaps [dict merge $clock_swaps $chosen]
  set misses [hold_misses]
  puts [format "eco hold round %d: %d clock buffers to LVT, worst %.1f -> %.1f ps, %d misses left" \
    $round [dict size $chosen] $before $after [llength $misses]]
}
figure eco_clock_swaps [dict size $clock_swaps]

# Hold, by the launching register
# A miss that the clock swaps leave is mended by moving its launching register to its RVT twin,
# which has the same size and pin shapes and a clock-to-output some 10 ps longer at FF. A scan input
# wired straight from the register before it in the chain has no cell of its own on the path, so
# this is the only swap that reaches it. The swap stands only where the worst hold slack does not
# fall and every setup path from or to the register keeps the margin at SS.
proc register_setup {name} {
  set worst 1e9
  set pins 0
  foreach pin [get_pins [escaped $name]/*] {
    if {[string match */CLK [get_full_name $pin]]} {
      continue
    }
    incr pins
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$pins == 0} {
    die_with "no data pins found on $name"
  }
  return $worst
}
set register_swaps {}
foreach miss [hold_misses] {
  set name [lindex $miss 0]
  if {[dict exists $register_swaps $name]} {
    continue
  }
  set inst [cell_of $name]
  set cell [get_property $inst ref_name]
  if {![regexp {^(SDFH|DFFH)\S*_ASAP7_75t_L$} $cell]} {
    continue
  }
  set twin [string range $cell 0 end-1]R
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    die_with "no RVT twin $twin of the launching register $name"
  }
  set before [worst_hold]
  replace_cell $inst $twin
  set after [worst_hold]
  set setup [register_setup $name]
  if {$after < $before || $setup < $setup_margin} {
    replace_cell [cell_of $name] $cell
    puts [format "eco hold: %s to RVT taken back (worst hold %.1f -> %.1f ps, setup %.1f ps)" \
      $name $before $after $setup]
    continue
  }
  dict set register_swaps $name $cell
  puts [format "eco hold: %s to RVT, worst hold %.1f -> %.1f ps, its worst setup %.1f ps" \
    $name $before $after $setup]
}
figure eco_register_swaps [dict size $register_swaps]

# Setup
for {set round 0} {$round < $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      incr count [swap $name]
    }
  }
  puts [format "eco setup round %d: %d paths under %.1f ps, %d cells swapped" $round [llength $ends] \
    $setup_margin $count]
  if {$count == 0} {
    break
  }
}

# Slew
# The report's violators are read line by line; a line that names a violation but cannot be read
# stops the stage.
proc slew_violators {} {
  tee -variable text {report_check_types -max_slew -violators -corner ss}
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      die_with "cannot read the slew report line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}
set slew_before [slew_violators]
figure slew_violations_before [llength $slew_before]
set count 0
foreach pin_name $slew_before {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr count [swap [get_full_name [get_cells -of_objects $driver]]]
  }
}
puts "eco slew: $count drivers swapped"

# Hold
# Any swapped cell on a functional hold path that is now negative at SS or FF goes back to LVT.
set reverted 0
foreach corner {ss ff} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0] {
    foreach name [path_cells $path_end] {
      if {[dict exists $swapped $name]} {
        replace_cell [cell_of $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
}

# Record
# The swaps go to a file that flow/eco_apply.tcl applies to the routed database in a session of its
# own, since this session's database has lost the router's patches to extraction and is not written.
set file [open $reports/eco_swaps.txt.part w]
puts $file "# Cells swapped by the ECO stage (flow/eco.tcl), applied by flow/eco_apply.tcl: instance, former cell,"
puts $file "# new cell (data cells and drivers to SLVT, clock buffers to LVT, registers to RVT)"
foreach swaps [list $swapped $clock_swaps $register_swaps] {
  dict for {name cell} $swaps {
    puts $file "$name $cell [get_property [cell_of $name] ref_name]"
  }
}
close $file
file rename -force $reports/eco_swaps.txt.part $reports/eco_swaps.txt
figure eco_vt_swaps [dict size $swapped]
figure eco_reverted_for_hold $reverted
figure slew_violations_after [llength [slew_violators]]
timing_figures after
file delete -force $reports/eco_worst_paths.txt
worst_paths $reports/eco_worst_paths.txt
cell_figures

stage_done eco
