# vrs_tile routing

source flow/tile/setup.tcl
set start [clock seconds]
set corners $hold_corners
open_stage $build/cts.odb $flow_sdc

# Price the peak workload's power in repair
price_test_power $::env(WORKLOAD_VCD) $workload_scope

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Route globally, keeping part of M2 and M3 for the way into the cell pins.
# Larger shares overflowed M3 under the north band, where the tile-buffer
# pins take its tracks.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Repair on the global routes, then route globally again in full, so that
# the congestion report before detailed routing counts the repairs too
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [trunk_capacitance clk]
puts [setup_summary "Global route"]
puts [hold_summary "Global route"]
check_cell_shares $hold_buffer_limit $slvt_limit

# Fill the rows before detailed routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail and stop if anything is left
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
check_route_violations $build/route_drc.rpt

# Check antennas, although the kit's LEF has no antenna rules
check_antennas

puts [join [cell_mix] \n]
save_stage route
puts "Route: [expr {[clock seconds] - $start}] s"
