# Abstract of a level's final stage

source flow/$::env(FLOW)/setup.tcl
open_stage $::env(DATABASE) $flow_sdc

# Keep the supply pins on the supply pin layer alone. The rail and strap ends
# at the die edge are pin shapes in the database too, and a parent must not
# connect there. The abstract blocks those layers over the die anyway, and
# the database is not saved.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    error "[$bterm getName] has no pin on $supply_pin_layer"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "Abstract: [$bterm getName] keeps [llength $kept] pin shapes on $supply_pin_layer"
}

# Block every used layer over the die
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "Abstract: $design in $::env(LEF)"
