# vrs_tile placement

source flow/tile/setup.tcl
set start [clock seconds]
open_stage $build/floorplan.odb $flow_sdc

# Price the peak workload's power in placement and repair
price_test_power $::env(WORKLOAD_VCD) $workload_scope

# Place once to learn where the flops lie, then stitch the chains by location
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit

# Place again with the chains, for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# Add the spare clusters beside the logic that they may serve
insert_spares $spare_clusters $spare_reach

# Repair setup on placed wires with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed design and save it
estimate_parasitics -placement
puts [join [cell_mix] \n]
puts [setup_summary Place]
save_stage place
puts "Place: [expr {[clock seconds] - $start}] s"
