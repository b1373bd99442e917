# ECO stage: the last setup, hold and slew misses, mended on the routed design, one corner a session
#
# Sign-off times each corner in a session of its own, with that corner's parasitics, and the port
# budgets of the SDC then follow that corner's clock arrivals (the register nearest the mean arrival
# is chosen for each corner alone). With two corners in one session, as the ECO first ran, the
# budgets followed a register chosen for both, and port paths read up to 1.2 ps off sign-off's. So
# every session here loads one corner, reads the SPEF that the extract step wrote from the routed
# database with the kit's rules (the same rules and the same figures as sign-off's extraction), and
# the same SDC as sign-off.
#
# STEP selects the session:
#   extract  extraction of the routed database into reports/eco.spef (no timing)
#   setup    at CORNER (ss): data-path cells on paths under the setup margin to their SLVT twins,
#            round after round, and the driver of every pin over its slew limit
#   hold     at CORNER (ff or ss): swaps of the earlier steps that leave a hold path under the hold
#            margin are taken back; a miss still left is mended by clocking its launching register
#            later (its SLVT leaf buffer, then the branch above it, to LVT), then by the launching
#            register's RVT twin; the endpoints still under the margin are listed for hold buffers
#   check    at CORNER, in the mode of SDC: worst slack of each clock and check, and the worst paths
# Each session first applies, in order, the swap lists named in LISTS (reports/eco_*.txt), and
# writes its own list to OUT. DB and SPEF name the database and its extraction, by default the routed
# database and reports/eco.spef; the second round reads the database with the hold buffers.
# TAG tells the check files of the two rounds apart. flow/eco_apply.tcl applies the lists to the routed database, since
# extraction drops the router's patches and no database of these sessions is written.
# The kit's LVT, SLVT and RVT cells of one function share size and pin shapes, so a swap changes no
# wire.

set step $::env(STEP)
if {$step ni {extract setup hold check}} {
  puts "Error: unknown STEP $step"
  exit 1
}
set corners [expr {$step eq "extract" ? "ss" : $::env(CORNER)}]
set corner [lindex $corners 0]
source flow/common.tcl
source flow/rvt.tcl
source flow/route_reports.tcl
read_rvt_libraries

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$reports/eco.spef"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
set summary_path [expr {$out eq "" ? "$reports/eco_${step}_summary.txt" : "[file rootname $out]_summary.txt"}]
open_summary $summary_path

read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/5_route.odb"}]
read_rvt_views

# Net names
# The clock tree gives each of its buffers and that buffer's output net the same name. Read back
# from SPEF, such a name is not taken for the net, and the clock nets were left without their
# parasitics. The nets are renamed first, as the finishing stage does for the netlist, in every
# session alike, so that the SPEF's names match.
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

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef
  stage_done eco_extract
  exit 0
}
if {![file readable $spef]} {
  die_with "no extraction in $spef: run the extract step first"
}
read_spef $spef

# Instance names: the timer's full names carry brackets, which get_cells reads as a pattern and the
# database keeps escaped with a backslash.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc cell_of {name} {
  get_cells [escaped $name]
}

# Margins in ps (the SDC's unit, and the timer's here). The sessions time each corner as sign-off does; the margins cover what is left
# between them (stated in the run record, measured by the check step against sign-off's figures).
set setup_margin 3.0
set hold_margin 1.5
set rounds 10

# Earlier lists, in order. A cell that a hold step took back from SLVT is not swapped again.
set applied {}
set taken_back {}
set eco_slvt {}
set lists [expr {[info exists ::env(LISTS)] ? $::env(LISTS) : ""}]
foreach path $lists {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name former cell]} {
      die_with "cannot read the line '$line' of $path"
    }
    set inst [cell_of $name]
    if {$inst eq ""} {
      die_with "no instance $name of $path"
    }
    if {[get_property $inst ref_name] ne $former} {
      die_with "$name is [get_property $inst ref_name], not $former as $path says"
    }
    replace_cell $inst $cell
    dict incr applied $path
    if {[string match *_SL $former] && ![string match *_SL $cell]} {
      dict set taken_back $name 1
    }
    if {[string match *_SL $cell]} {
      dict set eco_slvt $name 1
    }
  }
}
foreach path $lists {
  figure applied_[file tail $path] [expr {[dict exists $applied $path] ? [dict get $applied $path] : 0}]
}

# This session's swaps: name {former new}
set swaps {}
proc swap_to {name cell} {
  global swaps
  set inst [cell_of $name]
  set now [get_property $inst ref_name]
  if {$now eq $cell} {
    return 0
  }
  if {[dict exists $swaps $name]} {
    set former [lindex [dict get $swaps $name] 0]
  } else {
    set former $now
  }
  replace_cell $inst $cell
  if {$former eq $cell} {
    dict unset swaps $name
  } else {
    dict set swaps $name [list $former $cell]
  }
  return 1
}

proc write_list {path comment} {
  global swaps
  set file [open $path.part w]
  puts $file "# $comment"
  puts $file "# written by flow/eco.tcl: instance, former cell, new cell"
  dict for {name pair} $swaps {
    puts $file "$name [lindex $pair 0] [lindex $pair 1]"
  }
  close $file
  file rename -force $path.part $path
}

# Slack of each clock and check at this corner
proc corner_figures {tag} {
  global corner
  foreach clock {clk_core clk_cfg} {
    foreach {kind delay} {setup max hold min} {
      set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
      if {[llength $worst] == 0} {
        die_with "no $kind path found for $clock at $corner"
      }
      set wns [get_property [lindex $worst 0] slack]
      set tns 0.0
      set count 0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr count
      }
      figure ${tag}_${kind}_${clock}_${corner}_ps [format "%.2f %.1f %d" $wns $tns $count]
    }
  }
}

# The SLVT twin of an LVT cell of the data path, or "" where the cell is not to be swapped
proc slvt_twin {inst} {
  global taken_back
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $cell] || [dict exists $taken_back $name]} {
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

proc hold_ends {margin} {
  find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
}
proc worst_hold {} {
  set worst 1e6
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

corner_figures before

if {$step eq "setup"} {
  # Clock insertion
  # The specification bounds clk_core's insertion delay (350 ps at SS, read as the own clock check
  # reads it: the latest rising arrival at a register's clock pin, with the SDC's derates). Balance
  # pads that legalization spread apart can leave a branch later than the tree stage estimated; in
  # run closure-1 one branch of three pads set the insertion at 350.7 ps. Registers later than the
  # aim get a faster clock: the first LVT pad above each goes to its SLVT twin, in rounds. The hold
  # steps after this one take back nothing of it, but mend what it costs.
  set insertion_aim 344.0
  proc latest_clock {pin} {
    set latency ""
    foreach vertex [sta::Pin_vertices $pin] {
      if {$vertex eq "NULL"} {
        continue
      }
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \^max clk_core \^ \(clock prop\)} [$path tag]]} {
          set latency [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    return $latency
  }
  proc late_registers {aim} {
    set late {}
    sta::find_timing_cmd 1
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set latency [latest_clock $pin]
      if {$latency ne "" && $latency > $aim} {
        lappend late [list $inst $latency]
      }
    }
    return $late
  }
  set pad_swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set late [late_registers $insertion_aim]
    set chosen {}
    foreach entry $late {
      set inst [lindex $entry 0]
      for {set steps 0} {$steps < 30} {incr steps} {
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
        set cell [[$inst getMaster] getName]
        if {[string match clk_pad_* [$inst getName]] && [string match *_ASAP7_75t_L $cell]} {
          dict set chosen [$inst getName] $cell
          break
        }
      }
    }
    puts [format "eco insertion round %d: %d registers over %.1f ps, %d pads to SLVT" $round [llength $late] \
      $insertion_aim [dict size $chosen]]
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name cell} $chosen {
      swap_to $name [string range $cell 0 end-1]SL
      incr pad_swaps
    }
  }
  figure late_registers_left [llength [late_registers $insertion_aim]]
  figure pad_swaps $pad_swaps

  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    set count 0
    foreach path_end $ends {
      foreach name [path_cells $path_end] {
        set twin [slvt_twin [cell_of $name]]
        if {$twin ne ""} {
          incr count [swap_to $name $twin]
        }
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
    tee -variable text {report_check_types -max_slew -violators}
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
      set inst [get_cells -of_objects $driver]
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        incr count [swap_to [get_full_name $inst] $twin]
      }
    }
  }
  puts "eco slew: $count drivers swapped"
  figure slew_violations_after [llength [slew_violators]]
  figure swaps [dict size $swaps]
  corner_figures after
  write_list $out "setup and slew at $corner"
  stage_done eco_setup
  exit 0
}

if {$step eq "hold"} {
  # Earlier SLVT swaps of the ECO on hold paths under the margin go back to LVT.
  set reverted 0
  foreach path_end [hold_ends $hold_margin] {
    foreach name [path_cells $path_end] {
      set inst [cell_of $name]
      set cell [get_property $inst ref_name]
      if {[dict exists $eco_slvt $name] && [string match *_ASAP7_75t_SL $cell]} {
        swap_to $name [string range $cell 0 end-2]L
        dict set taken_back $name 1
        incr reverted
      }
    }
  }
  figure reverted_for_hold $reverted

  # Launching clock later: the way back from the launching register's clock pin through the database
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
  proc hold_misses {margin} {
    set misses {}
    foreach path_end [hold_ends $margin] {
      lappend misses [list [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    return $misses
  }
  set misses [hold_misses $hold_margin]
  figure hold_misses_before [llength $misses]
  for {set round 0} {$round < 4 && [llength $misses] > 0} {incr round} {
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
      swap_to $name [string range $cell 0 end-2]L
    }
    set after [worst_hold]
    if {[dict size $chosen] == 0 || $after < $before} {
      dict for {name cell} $chosen {
        swap_to $name $cell
      }
      puts [format "eco hold round %d: %d misses, %d clock buffers tried, worst %.1f -> %.1f ps, taken back" \
        $round [llength $misses] [dict size $chosen] $before $after]
      break
    }
    set misses [hold_misses $hold_margin]
    puts [format "eco hold round %d: %d clock buffers to LVT, worst %.1f -> %.1f ps, %d misses left" \
      $round [dict size $chosen] $before $after [llength $misses]]
  }

  # Launching register to RVT, where its own setup paths keep the margin (read from the pins'
  # setup slack at this corner; at FF that bound is loose, and the setup step after this one
  # checks SS again).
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
  set register_swaps 0
  foreach miss [hold_misses $hold_margin] {
    set name [lindex $miss 0]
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
    swap_to $name $twin
    set after [worst_hold]
    set setup [register_setup $name]
    if {$after < $before || $setup < 50.0} {
      swap_to $name $cell
      continue
    }
    incr register_swaps
  }
  figure register_swaps $register_swaps

  # Endpoints still under the margin, for hold buffers on the routed database (flow/eco_buffers.tcl)
  set file [open [file rootname $out]_ends.txt.part w]
  puts $file "# hold endpoints under the margin of $hold_margin ps at $corner after the swaps, written by flow/eco.tcl:"
  puts $file "# endpoint pin, slack in ps"
  set ends 0
  foreach miss [hold_misses $hold_margin] {
    puts $file [format "%s %.2f" [lindex $miss 1] [lindex $miss 2]]
    incr ends
  }
  close $file
  file rename -force [file rootname $out]_ends.txt.part [file rootname $out]_ends.txt
  figure hold_ends_left $ends
  figure swaps [dict size $swaps]
  corner_figures after
  write_list $out "hold at $corner"
  stage_done eco_hold
  exit 0
}

# check
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : ""}]
set file $reports/eco${tag}_check_${corner}_[file rootname [file tail $::env(SDC)]]_paths.txt
file delete -force $file
foreach delay {max min} {
  tee -append -file $file [list report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1]
}
stage_done eco_check
