# vrs_tile floorplan

source flow/tile/setup.tcl

read_kit $corner
read_verilog $build/synth.v
link_design $design

# Size the square core for the starting utilization, counting every flop as
# its scan twin
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_height 0.27
set cell_area [scan_cell_area]
set side [expr {$row_height * ceil(sqrt($cell_area / $utilization) / $row_height - 1e-6)}]
set side [expr {round($side * $dbu) / double($dbu)}]
set die [expr {$side + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source [file join [kit_dir] openRoad make_tracks.tcl]
puts [format "Floorplan: %.1f um2 of cells in a %.2f um core (%.1f%% utilization), die %.2f um" \
  $cell_area $side [expr {100 * $cell_area / ($side * $side)}] $die]

# Swap the flops for scan flops before anything is placed
swap_scan_flops scan_en

# Place the tile-buffer pins on the north edge pixel by pixel from west to
# east, with the block addresses and handshakes in the middle
set tags [bus_bits tbuf_rd_data]
set colors [bus_bits tbuf_wr_data]
set enables [bus_bits tbuf_wr_en]
set control [concat tbuf_rd_valid [bus_bits tbuf_rd_addr] tbuf_wr_credit tbuf_wr_valid [bus_bits tbuf_wr_addr]]
set north {}
for {set pixel 0} {$pixel < 16} {incr pixel} {
  if {$pixel == 8} {
    lappend north {*}$control
  }
  lappend north {*}[lrange $tags [expr {16 * $pixel}] [expr {16 * $pixel + 15}]]
  lappend north {*}[lrange $colors [expr {32 * $pixel}] [expr {32 * $pixel + 31}]]
  lappend north [lindex $enables $pixel]
}
if {[llength $north] != [llength [get_ports tbuf_*]]} {
  error "the north pin order holds [llength $north] of [llength [get_ports tbuf_*]] tile-buffer ports"
}
place_edge_pins $north north 0.01 0.99 $pin_layers(north)
write_pin_order tbuf_* north $build/tbuf_pin_order.txt

# Place the shader pins on the north half of the west edge, the requests from
# the issue stage lowest and the returns, read by the writeback under the
# north band, highest
set west [concat \
  [bus_bits shd_req_data] shd_req_valid shd_req_ready shd_ret_ready \
  [bus_bits shd_ret_valid] [bus_bits shd_ret_slot] [bus_bits shd_ret_color]]
if {[llength $west] != [llength [get_ports shd_*]]} {
  error "the west pin order holds [llength $west] of [llength [get_ports shd_*]] shader ports"
}
place_edge_pins $west west 0.52 0.98 $pin_layers(west)

# Place the pins toward the top's spine on the south edge, the clock in the
# middle, block commands and test controls west of it, credits and events east
# of it, and each scan chain's ends under the column that it runs through
place_edge_pins clk south 0.5 0.5 M5
place_edge_pins [concat blk_valid [bus_bits blk_addr] [bus_bits blk_rate] rst_n test_mode scan_en] south 0.40 0.495 $pin_layers(south)
place_edge_pins [concat blk_credit evt_request [bus_bits evt_color] evt_write evt_stall evt_dropped] south 0.505 0.56 $pin_layers(south)
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {(2 * $chain + 1) / (2.0 * $scan_chains)}]
  place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] south [expr {$middle - 0.01}] [expr {$middle + 0.01}] $pin_layers(south)
}
check_pins_placed

# Hold the tag capture and tile-buffer write flops in a band along the north
# edge, sized for their own area at the band density
set band_flops [port_registers tbuf_*]
set core [[ord::get_db_block] getCoreArea]
set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {$row_height * ceil([instance_area $band_flops] / ($width * $band_density) / $row_height)}]
guide_region north_band $band_flops [list [$core xMin] [expr {[$core yMax] - round($height * $dbu)}] [$core xMax] [$core yMax]]
puts [format "Floorplan: %d tile-buffer flops in a band %.2f um deep" [llength $band_flops] $height]

# Add the taps and the power grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source flow/tile/grid.tcl

save_stage floorplan
