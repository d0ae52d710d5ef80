# vrs_tile flow settings

foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source tools/layout_hooks.tcl

set design vrs_tile
set build build/vrs_tile
set flow_sdc constraints/vrs_tile_flow.sdc

# Libraries: setup at SS, and hold at SS and FF from the clock tree on
set corner SS
set hold_corners {SS FF}
set dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan: a square core at 54% starting utilization, its side rounded up
# to whole rows
set utilization 0.54
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers(north) {M3 M5}
set pin_layers(south) {M3 M5}
set pin_layers(west) {M4 M6}
set supply_pin_layer M6

# Clock tree and repair. The tree is balanced to 10 ps, because each tag bit
# feeds a flop behind each of two pixel gates and one hold cell must serve
# both. Hold keeps 6 ps in hand for flat timing at the top, which reads up
# to 5 ps less hold at the tags than the tile alone (Specification, section
# Timing), and the top's flat ECO stage mends a credit input that needs
# more. The ECO round lets 1 ps go before it reroutes. Setup repair keeps
# 20 ps, the margin rule's 10 ps and 10 ps for the spread between the
# flow's parasitics and the sign-off's extraction.
set clock_skew 10
set setup_margin 20
set hold_margin 6
set eco_hold_margin 5
set hold_buffer_limit 8
set slvt_limit 35

# Routing
set signal_layers M2-M6
set route_adjustments {M2 0.3 M3 0.15}
set clock_layers M4-M6

# Fill each threshold's rows with its own filler and decap cells, since the
# filler placement keeps every implant to its own cells
set fill_cells {}
foreach tag {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}

# Placement
set place_density 0.62
set band_density 0.45

# Power: placement and repair price the peak workload on the RTL as tile 0's
# ports see it, and keep the registers of one clock gate together. Placed by
# timing and area alone, the tile at 54% took 0.09 mW over its power goal,
# most of it in the leaves of the clock tree.
set workload_scope huchen_vrs_tb/dut/u_tile0

# Spare clusters beside the units whose control is most likely to change:
# name, place and kits of 17 gates
set spare_clusters {
  fetch       {registers u_block_fetch.}        3
  elect       {registers u_group_elect.}        3
  issue       {registers u_request_issue.}      3
  table_west  {registers u_group_table. west}   3
  table_east  {registers u_group_table. east}   3
  write_west  {registers u_writeback. west}     3
  write_east  {registers u_writeback. east}     3
}
set spare_reach 10

# Scan
set scan_chains 4
set scan_chain_limit 1200
