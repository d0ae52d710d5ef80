# vrs_tile clock tree

source flow/tile/setup.tcl
set start [clock seconds]
set corners $hold_corners
open_stage $build/place.odb $flow_sdc

# Price the peak workload's power in repair
price_test_power $::env(WORKLOAD_VCD) $workload_scope

# Estimate the tree's wires on M5, where it is routed, in place of the
# platform's clock value, which is over twice M5's resistance
set_wire_rc -clock -layer M5

# Build the tree from strong low-threshold buffers for the 150 ps latency
# budget. Bound the skew to the port registers' window, since the builder
# otherwise spends skew on timing.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -apply_ndr none \
  {*}[tree_skew_options $clock_skew]
repair_clock_nets
detailed_placement

# Keep every net above the leaf level a free track from other wires
route_trunks_apart clk

# Count the port budgets from the built tree, as the sign-off does
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners with margin for flat timing at the top
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the tree and the design, and save it
estimate_parasitics -placement
report_clock_latency -clock clk
puts [join [cell_mix] \n]
puts [setup_summary Clock]
puts [hold_summary Clock]
check_cell_shares $hold_buffer_limit $slvt_limit
save_stage cts
puts "Clock: [expr {[clock seconds] - $start}] s"
