# huchen_vrs ECO round

source flow/top/setup.tcl
set start [clock seconds]
set corners $repair_corners
open_stage $build/route.odb $flow_sdc
read_tile_views
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Time on the routed stage's extraction, or on the sign-off's parasitics
# (ECO_SPEF, its folder with one file for each corner)
foreach corner $corners {
  if {[info exists ::env(ECO_SPEF)]} {
    read_spef -corner $corner [file join $::env(ECO_SPEF) $corner.spef]
  } else {
    read_spef -corner $corner $build/route.spef
  }
}
puts [setup_summary Routed]
puts [join [hold_summary Routed] \n]

# Note each cell's master, to find what the round adds or resizes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Open the routing only where the routed timing or a file of edits asks for it
set edits [info exists ::env(ECO_EDITS)]
set worst_hold [tcl::mathfunc::min {*}[lmap line [hold_summary Routed] { lindex $line end-1 }]]
set repair [expr {$worst_hold < $eco_hold_margin || [sta::worst_slack -max] < $setup_margin}]
if {$edits || $repair} {
  remove_fillers
  global_route -start_incremental

  # Apply the file's edits, which name the nets they touch in eco_nets
  set eco_nets {}
  if {$edits} {
    source $::env(ECO_EDITS)
  }
  if {$repair} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -few_cells -skip_buffer_removal
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -warn_on_max_buffer_count
    set_dont_use $hold_cells
  }

  # Legalize the new and resized cells with every other cell locked
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Route again every net on a new or resized cell, and those of the edits
  set touched [dict create]
  foreach name $eco_nets {
    dict set touched $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  set violations [route_violations $build/eco_drc.rpt]
  set antennas [check_antennas -report_file $build/eco_antenna.rpt]
  puts "ECO: $violations violations, $antennas antenna violations"
  if {$violations || $antennas} {
    error "the ECO's routing left $violations violations and $antennas antenna violations"
  }
} else {
  puts "ECO: the routed timing meets its margins, so the routes stay as they are"
}

# Move each hold cell in front of a tile input that is short of the margin
# rule at SS to the fastest threshold twin that keeps the input's hold at FF
# over its target. Repair keeps the first cell that meets hold, which at the
# tag inputs was an RVT delay cell with over 15 ps of hold to spare. The twins
# share their footprint, so no wire moves.
set swapped 0
foreach inst [get_cells -quiet hold*] {
  set pin ""
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set load_cell [get_cells -of_objects $loads]
    if {[get_property $load_cell ref_name] eq "vrs_tile"} {
      set pin $loads
      break
    }
    if {![string match BUF* [get_property $load_cell ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
  }
  if {$pin eq ""} continue
  set setup [get_property [find_timing_paths -through $pin -path_delay max -scene SS] slack]
  if {$setup >= $recovery_setup_target} continue
  set original [get_property $inst ref_name]
  set best $original
  set best_setup $setup
  foreach threshold {L SL} {
    if {![regsub {_ASAP7_75t_\w+$} $original _ASAP7_75t_$threshold twin] || $twin eq $original} continue
    replace_cell $inst $twin
    set twin_setup [get_property [find_timing_paths -through $pin -path_delay max -scene SS] slack]
    set twin_hold [get_property [find_timing_paths -through $pin -path_delay min -scene FF] slack]
    if {$twin_hold >= $recovery_hold_target && $twin_setup > $best_setup} {
      set best $twin
      set best_setup $twin_setup
    }
  }
  replace_cell $inst $best
  if {$best ne $original} {
    incr swapped
    puts [format "ECO: %s before %s from %s to %s, setup at SS %+.1f to %+.1f ps" [get_full_name $inst] \
      [get_full_name $pin] $original $best $setup $best_setup]
  }
}
puts "ECO: $swapped hold cells moved to a faster threshold"

puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
save_stage eco
puts "ECO: [expr {[clock seconds] - $start}] s"
