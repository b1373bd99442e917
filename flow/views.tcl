# Hand-off views of lce from the final database and sign-off's extraction
# STEP=abstract writes the shapes for the LEF and both netlists, STEP=model one corner's Liberty model,
# STEP=sdc one mode's constraints.

set step $::env(STEP)
set build $::env(BUILD)
set views $build/views
file mkdir $views

if {$step eq "model"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {ss}
}
source flow/common.tcl
source flow/rvt.tcl
read_rvt_libraries
read_db $build/6_final.odb
set block [ord::get_db_block]

if {$step eq "abstract"} {
  set shapes [open $views/abstract.txt w]
  set die [$block getDieArea]
  puts $shapes "units [$block getDbUnitsPerMicron]"
  puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

  # Signal pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  # Supply straps on M8 and M9, where the top's grid lands
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    foreach swire [$db_net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M8 M9}} {
          puts $shapes [join [list strap $net [$db_net getSigType] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
      }
    }
  }
  close $shapes

  # Netlists
  # Fill, taps and decaps are dropped from the simulation netlist afterwards (flow/views.py), since
  # write_verilog removes only cells that have a timing view.
  write_verilog $views/lce_all.v
  write_verilog -include_pwr_gnd $views/lce_pg.v
  stage_done views_abstract
} elseif {$step eq "model"} {
  # Timing model
  # One corner a session, since with several loaded the fast model takes the slow clock-to-output. The
  # constraints have no driving cell on clk_core, which would otherwise add its delay to every arc.
  set corner $::env(CORNER)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints flow/constraints/lce_view.sdc
  write_timing_model -library_name lce_$corner -cell_name lce $views/lce_${corner}_raw.lib

  # Shortest clock to output
  # The model's output arcs follow the longest path. The shortest, for hold at the top, is read here at
  # each load of the model's table and becomes the -min model (flow/views.py). With the outputs
  # required at the ideal clock edge, an output's hold slack is its earliest arrival.
  set model [open $views/lce_${corner}_raw.lib]
  regexp {index_1\("([^"]+)"\)} [read $model] -> loads
  close $model
  set_output_delay 0 -clock clk_core [all_outputs]
  set arrivals [open $views/lce_${corner}_min_arrivals.txt w]
  foreach load [split $loads ","] {
    set load [string trim $load]
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      if {[llength [find_timing_paths -to $port -path_delay min]] == 0} {
        continue
      }
      puts $arrivals [join [list [get_full_name $port] $load \
        [get_property $port slack_min_rise] [get_property $port slack_min_fall] \
        [get_property $port slew_min_rise] [get_property $port slew_min_fall]]]
    }
  }
  close $arrivals
  stage_done views_model_$corner
} elseif {$step eq "sdc"} {
  # Constraints of one mode as the top reads them, with the port budgets resolved on this layout
  set mode $::env(MODE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints flow/constraints/lce_$mode.sdc
  write_sdc -no_timestamp -digits 4 $views/lce_${mode}_raw.sdc
  stage_done views_sdc_$mode
} else {
  die_with "unknown STEP $step"
}
