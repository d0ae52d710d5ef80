# huchen_vrs routing

source flow/top/setup.tcl
set start [clock seconds]
set corners $repair_corners
open_stage $build/cts.odb $flow_sdc
read_tile_views
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Route globally, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/route_congestion.rpt

# Repair on the global routes, then route the changes again. Setup repair
# keeps to the failing paths and leaves the buffers in place, so that the
# clock stage's hold repair stands.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -few_cells -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
puts [trunk_capacitance clk]
puts [setup_summary Global]
puts [join [hold_summary Global] \n]

# Fill the rows ahead of the router, which then sees the fill's metal, and
# join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail, going on from what is left while the count falls
set violations -1
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  set left [route_violations $build/route_drc.rpt]
  puts "Route: pass $pass leaves $left violations"
  if {$left == 0 || ($violations >= 0 && $left >= $violations)} {
    set violations $left
    break
  }
  set violations $left
}
set antennas [check_antennas -report_file $build/route_antenna.rpt]
puts "Route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "routing left $violations violations and $antennas antenna violations"
}

# Save before extraction, which drops the router's patches
save_stage route

# Extract the wires for the ECO round, and report on them
extract_parasitics -ext_model_file [file join [kit_dir] rcx_patterns.rules]
write_spef $build/route.spef
puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
puts [setup_summary Route]
puts [join [hold_summary Route] \n]
puts "Route: [expr {[clock seconds] - $start}] s"
