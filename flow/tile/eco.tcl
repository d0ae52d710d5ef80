# vrs_tile ECO round

source flow/tile/setup.tcl
set start [clock seconds]
set corners $hold_corners
open_stage $build/route.odb $flow_sdc

# Price the peak workload's power in repair
price_test_power $::env(WORKLOAD_VCD) $workload_scope

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Time on the routed stage's extracted wires
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
puts [setup_summary "Routed"]
puts [hold_summary "Routed"]

# Note each cell's master, to find what the round adds or resizes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Open the routing only if the routed timing or a file of edits asks for it
set edits [info exists ::env(ECO_EDITS)]
set repair [expr {[sta::worst_slack -min] < $eco_hold_margin || [sta::worst_slack -max] < $setup_margin}]
if {$edits || $repair} {
  remove_fillers
  global_route -start_incremental

  # Apply the file's edits, which list the nets that they touch in eco_nets
  set eco_nets {}
  if {$edits} {
    source $::env(ECO_EDITS)
  }
  if {$repair} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Keep every unchanged cell where it stands while the new ones are legalized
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
  filler_placement $fill_cells
  global_connect

  # Reroute every net on an added or resized cell, and those of the edits
  set touched [dict create]
  foreach name $eco_nets {
    dict set touched $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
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
  detailed_route -output_drc $build/final_drc.rpt -droute_end_iter 64 -verbose 1
  check_route_violations $build/final_drc.rpt
} else {
  puts "ECO: routed timing meets its margins, so the routes stay as they are"
}

puts [join [cell_mix] \n]
check_cell_shares $hold_buffer_limit $slvt_limit
save_stage final
puts "ECO: [expr {[clock seconds] - $start}] s"
