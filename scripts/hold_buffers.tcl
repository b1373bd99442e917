# Hold buffers of a database by the class of the pin that they delay and by where the launching and
# capturing registers sit on the clock tree
#
# Run in openroad from the project's root. DB names the database (default build/lce/4_cts.odb).
# A hold buffer is a cell that OpenROAD's hold repair inserted (its name starts with "hold"). Each
# one is followed forward through buffers to the pins that it delays:
#   scan   - a scan flop's SI
#   sram   - an SRAM input
#   data   - any other register or gate input
#   chain  - counted again apart: the buffer drives a further hold buffer
# For the head of each buffer chain that ends on a register, the register that launches into it is
# found back through buffers and inverters (the registers have only QN), and the two are compared on the tree: the same leaf buffer, the same
# branch (the driver of the leaf buffer's input), or neither. A chain whose source is logic is "logic".

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set source [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lce/4_cts.odb"}]
if {![file readable $source]} {
  fail "cannot read $source"
}
read_db $source
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $source"
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}
proc is_buffer {inst} {
  regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}
proc is_single_input {inst} {
  regexp {^(BUF|HB|INV)[^_]*_ASAP7} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# End pins reached forward through buffers
proc end_pins {inst} {
  set ends {}
  set queue [list [output_net $inst]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [output_net $load]
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  return data
}

proc leaf_and_branch {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  set leaf [driver_inst [$clock getNet]]
  if {$leaf eq "NULL"} {
    return {}
  }
  list $leaf [driver_inst [input_net $leaf]]
}

set total 0
set chained 0
set classes [dict create scan 0 sram 0 data 0]
set relations [dict create leaf 0 branch 0 neither 0 logic 0]
set by_class_relation {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set ends [end_pins $inst]
  if {[llength $ends] == 0} {
    fail "hold buffer [$inst getName] reaches no pin"
  }
  set class data
  foreach end $ends {
    set this [pin_class $end]
    if {$this eq "scan" || ($this eq "sram" && $class eq "data")} {
      set class $this
    }
  }
  dict incr classes $class
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      incr chained
      break
    }
  }

  # Launch and capture, counted once for each buffer
  set launch [driver_inst [input_net $inst]]
  while {$launch ne "NULL" && [is_single_input $launch]} {
    set launch [driver_inst [input_net $launch]]
  }
  set relation logic
  if {$launch ne "NULL" && [[$launch getMaster] isSequential]} {
    set from [leaf_and_branch $launch]
    set to [leaf_and_branch [[lindex $ends 0] getInst]]
    if {[llength $from] == 2 && [llength $to] == 2} {
      if {[lindex $from 0] eq [lindex $to 0]} {
        set relation leaf
      } elseif {[lindex $from 1] eq [lindex $to 1]} {
        set relation branch
      } else {
        set relation neither
      }
    } else {
      set relation neither
    }
  }
  dict incr relations $relation
  dict incr by_class_relation "$class $relation"
}

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
  }
}
puts "hold buffers of $source: $total, of $cells cells (fill, taps and end caps left out)"
puts "by the pin that they delay: scan [dict get $classes scan], sram [dict get $classes sram], data [dict get $classes data]"
puts "driving a further hold buffer: $chained"
puts "launch and capture registers: same leaf [dict get $relations leaf], same branch [dict get $relations branch], neither [dict get $relations neither], launched from logic [dict get $relations logic]"
foreach key [lsort [dict keys $by_class_relation]] {
  puts "  $key: [dict get $by_class_relation $key]"
}
