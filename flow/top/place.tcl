# huchen_vrs placement

source flow/top/setup.tcl
set start [clock seconds]
read_liberty $tile_lib($corner)
open_stage $build/floorplan.odb $flow_sdc
set block [ord::get_db_block]

# Place once to learn where the flops lie
global_placement -density $place_density

# Stitch the top's chains by location. The flops are cut into columns of
# equal count from west to east, and each chain runs up the west half of its
# column and back down the east half, so both ends face the west edge.
# The tile reset registers of groups 1 to 3 shift on their groups' clocks,
# which pulse after group 0's in each shift cycle. A flop must pulse after the
# flop that it feeds, so they lead chain 0, latest group first.
set flops {}
set late_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[regexp {^u_clock_ctrl\.group([1-3])_reset_n} [$inst getName] -> group]} {
    lappend late_flops [list $group $inst]
  } else {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set late_flops [lmap entry [lsort -integer -decreasing -index 0 $late_flops] { lindex $entry 1 }]
set total [expr {[llength $flops] + [llength $late_flops]}]
if {$total > $scan_chains * $scan_chain_limit} {
  error "$total scan flops do not fit $scan_chains chains of $scan_chain_limit"
}
set band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set lead [expr {$chain == 0 ? $late_flops : {}}]
  set own [expr {$length - [llength $lead]}]
  set column [lrange $flops $first [expr {$first + $own - 1}]]
  incr first $own
  set half [expr {$own / 2}]
  set order [concat $lead \
    [serpentine [lrange $column 0 [expr {$half - 1}]] $band north] \
    [serpentine [lrange $column $half end] $band south]]
  set port [expr {$scan_first_chain + $chain}]
  set previous [scan_port_net scan_in\[$port\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain${port}_[$flop getName]]
    }
    set previous [$output getNet]
  }
  drive_scan_out scan_out\[$port\] $previous
  puts "Scan: chain $port holds $length flops"
}

# Buffer every port, also those with budgets, and place again for timing and
# routes with the buffers in the strips
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -routability_driven -density $place_density

# Route the shader nets that cross a neighbouring tile to the die's side on
# M6 and M7, whose wider tracks have a third of M4's resistance
set crossing_nets {}
foreach tile $crossing_tiles {
  foreach net [get_nets -of_objects [get_pins u_tile$tile/shd_*]] {
    lappend crossing_nets $net
  }
}
route_on_layers $crossing_nets $crossing_layers
puts "Place: [llength $crossing_nets] shader nets of tiles [join $crossing_tiles {, }] on $crossing_layers"

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# Add the spare clusters beside the logic that they may serve
insert_spares $spare_clusters $spare_reach

# Repair setup on placed wires with ideal clocks. Buffer removal is left out,
# since it also takes away port buffers and leaves ports straight on logic.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# Buffer again each input that the rebuilt logic cones left straight on logic
set bare_inputs 0
foreach port [get_ports -filter "direction == input && name != clk"] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net]
  incr bare_inputs
}
puts "Place: $bare_inputs inputs buffered again after repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
puts [join [cell_mix] \n]
puts [join [channel_use] \n]
puts [setup_summary Place]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place_timing.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt
save_stage place
puts "Place: [expr {[clock seconds] - $start}] s"
