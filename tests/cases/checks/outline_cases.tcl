# Two empty floorplans for scripts/outline.tcl: a 2.5:1 die and a 2.4:1 die
#
# Run in openroad from the project's root; the databases go to build/checks/outline/.

set folder build/checks/outline
file mkdir $folder
set cases {die_2p5 {250.0 100.0} die_2p4 {240.0 100.0}}

foreach {name size} $cases {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  set chip [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip lce]
  set dbu [$block getDbUnitsPerMicron]
  lassign $size width height
  $block setDieArea [odb::new_Rect 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  odb::write_db $db $folder/$name.odb
  puts "$folder/$name.odb: die $width x $height um"
}
