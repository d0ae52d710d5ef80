# huchen_vrs clock tree

source flow/top/setup.tcl
set start [clock seconds]
set corners $repair_corners
open_stage $build/place.odb $flow_sdc
read_tile_views
read_sdc $flow_sdc

# Estimate the tree's wires on M5, where it is routed, in place of the
# platform's clock value, which is over twice M5's resistance
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree through the five gates. Each tile's clock pin is a sink that
# carries the tile's own tree from its Liberty view (max_clock_tree_path), so
# the tile's registers land on the same mean arrival as the top's. Bound the
# skew to the port registers' window, since the builder otherwise spends it on
# timing and leaves the tiles' registers over 100 ps early. The top's own
# register clock pins carry top_register_lag as latency, which the builder
# builds as skew and then takes off.
set top_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend top_clock_pins $pin
  }
}
set_clock_latency $top_register_lag $top_clock_pins
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  {*}[tree_latency_options] {*}[tree_skew_options $clock_skew]
repair_clock_nets
detailed_placement

# Keep every net above the leaf level a free track from other wires
route_trunks_apart clk

# Count the port budgets from the built tree, as the sign-off does
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners, on placed wires behind the tree.
# Setup repair leaves the tree as built, which keeps the tiles balanced.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Report the arrivals and the repair
estimate_parasitics -placement
puts [join [clock_arrivals] \n]
puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
puts [setup_summary Clock]
puts [join [hold_summary Clock] \n]
save_stage cts
puts "Clock: [expr {[clock seconds] - $start}] s"
