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

puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
save_stage eco
puts "ECO: [expr {[clock seconds] - $start}] s"
