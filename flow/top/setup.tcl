# huchen_vrs flow settings

foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source tools/layout_hooks.tcl
source flow/top/channels.tcl
source flow/top/reports.tcl

set design huchen_vrs
set build build/huchen_vrs
set flow_sdc constraints/huchen_vrs_flow.sdc
set tile vrs_tile

# Views of the hardened tile; TILE_VIEW_DIR points elsewhere for trials
set tile_views build/vrs_tile
if {[info exists ::env(TILE_VIEW_DIR)] && $::env(TILE_VIEW_DIR) ne ""} {
  set tile_views $::env(TILE_VIEW_DIR)
}
set tile_lef $tile_views/vrs_tile.lef
foreach view_corner {SS TT FF} {
  set tile_lib($view_corner) $tile_views/vrs_tile_$view_corner.lib
}

# Read the tile's timing views after the kit's, one for each corner of the session
proc read_tile_views {} {
  if {[info exists ::corners] && [llength $::corners] > 1} {
    foreach corner $::corners {
      read_liberty -corner $corner $::tile_lib($corner)
    }
  } else {
    read_liberty $::tile_lib($::corner)
  }
}

# Libraries: setup is repaired at SS, hold at SS and FF from the clock tree
# on. FF comes first, because the tree builder balances at the first corner.
# Balanced at SS, the tiles' registers, behind long clock wires, fell 6 to
# 23 ps after the top's at FF, and hold at the tile-buffer inputs took 3,100
# buffers, 10.8% of the top's cell area, against 1,560 so.
set corner SS
set repair_corners {FF SS}
set dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan: tiles in a 2x4 array about the spine, tile n in column n % 4,
# with tiles 0 to 3 in the north row
set tile_orientations {R0 R0 MY MY MX MX R180 R180}
set gap_least 5.4
set edge_least 6.0
set spine 10.8
set tile_pitch_grid 0.432
set edge_grid 2.16
set tile_halo 0.27
set max_channel 12.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins: the tile-buffer pins keep the tile's own layers, the rest alternate
# on these at this pitch
set side_pin_layers {M4 M6}
set side_pin_pitch 0.096
set side_group_gap 1.0
set pin_length 0.3

# Grid: M1 and M2 rails, M7 straps over the channels and onto the tiles' M6
# pins, M8 and M9 for power only
set supply_pin_layer M9
set tile_supply_layer M6
set strap_offset 0.864

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7
set route_passes 4

# Fill of every threshold, since a filler must match the implant of the
# cells beside it
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Placement
set place_density 0.55

# Spare clusters at the spine's west end, beside the descriptor, combiner
# and register logic, and along the spine every 40 um: name, place and kits
# of 17 gates
set spare_clusters {
  descriptor  {registers u_desc_in.}   4
  west_end    {spine u_desc_in.}       4
}
for {set x 60} {$x <= 300} {incr x 40} {
  lappend spare_clusters spine_$x [list spine $x] 2
}
set spare_reach 10

# Shader nets of the tiles that lie between another tile and their die side
set crossing_tiles {1 2 5 6}
set crossing_layers M6-M7

# Scan: the top's chains 32 to 35
set scan_first_chain 32
set scan_chains 4
set scan_chain_limit 1200
set scan_skip {u_clock_ctrl.u_core_reset_sync.* u_clock_ctrl.u_axi_reset_sync.* u_clock_ctrl.shift_phase*}

# Clock tree, from SLVT buffers like the tile's own tree, so that the top's
# latency scales with the tile's from SS to FF. With RVT buffers the tiles'
# registers fell 10 ps early at SS and 12 ps late at FF, and hold at the
# tile-buffer inputs failed at FF.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_skew 10

# Build the top's own registers 3 ps before the tree's balance at FF. At
# 1.0 GHz every port class keeps over 20 ps of setup, and what binds is hold
# at the tiles' tag inputs, which the top's repair counts from the mean
# arrival of the top's own registers through the tile's view. The builder
# does not build a lag as asked, so the value is the one whose tree needed
# the fewest hold cells on the first routed build with the tile at 54%
# (Specification, section Timing): -6, -3, 0 and +3 ps took 1,119, 752,
# 2,021 and 1,105, and all but -3 ps missed flat setup, by 1.9, 3.2 and
# 8.0 ps. The flat ECO stage answers what the tree leaves.
set top_register_lag -3

# Repair behind the tree: setup and hold margins and the cap on hold buffers,
# a share of the top's cells. The setup margin covers the spread between the
# flow's parasitics and the sign-off's extraction and the margin rule's
# 10 ps. A wider one took the top to 36% SLVT. Hold keeps 1 ps in hand: the
# tiles keep the margin for flat timing on their own inputs, and the flat
# ECO stage slows the few tile inputs that still miss. With 2 ps the top's
# repair slowed the credit inputs by a further 5 ps at SS.
set setup_margin 20
set hold_margin 1
set hold_buffer_percent 8
set route_hold_margin 1
set eco_hold_margin 1

# Hold cells before tile inputs under 12 ps of setup in the flow (the margin
# rule's 10 ps and the 1 ps by which the flow reads better than the
# sign-off) move to a faster threshold where the input keeps 4 ps of hold at
# FF: the top's 1 ps and the 2.7 ps by which the tile's view reads a tile
# input's hold better than flat timing
set recovery_setup_target 12
set recovery_hold_target 4

# Free the delay cells for hold repair alone, since the top's rows are far
# from full
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
