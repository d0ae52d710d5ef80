Runs
====

The resolver was closed at two levels. The tile ``vrs_tile`` was taken from
synthesis to GDS once and is placed eight times under the top
``huchen_vrs``, whose own logic, pins and clock tree were then placed and
routed around the tile's abstract and timing views. Every run of either level
that reached a stage or failed is listed below in the order in which it was
made, and each run that decided something has a record after the table.
The runs of release 1.1's ECO on the released top (``eco-*``) follow those
of release 1.0, and their record is ``runs/eco_release_1_1.rst``. An ECO row's
WNS and hold are the ECO stage's own timing of its last round, on the flow
constraints, and its area is the top's own cells as the stage reports them.

Run table
---------

The columns are read as follows.

- WNS and TNS are setup figures at SS in ps. A flow row gives the flow's own
  figure at the stage reached, timed with the flow constraints. These also
  time ``scan_en`` and ``test_mode`` as data at 40% of the period, which the
  sign-off modes hold constant, so at the top the flow figure can fall below
  the func report, and the note then gives the func report. A sign-off row
  gives the sign-off command's setup slack over every mode with extracted
  parasitics. TNS is 0 wherever WNS is positive.
- Hold is the worse of SS and FF in ps, where the stage has a clock tree.
- Overflow is the global router's count of gcell edges with more wires than
  tracks. Edges over the adjusted capacity that still have free tracks are
  not counted.
- Violations are the detailed router's count at the end of the run, or the
  result of the sign-off command's routing and DRC checks.
- Area is the placed standard-cell area in um2 without taps, as the placer
  reports it after legalization, which equals the sign-off's cell area. At
  the top it covers the top's own cells without the tiles. A row that gives
  the area with taps says so. The core is 5,080.8 um2 in the tile and
  55,213.6 um2 in the top (top-standin excepted).

A note names the log or report that the figures were read from, by its file
name in the build tree, or the record that gives them where no log was kept.
Rows that left no log stand where their record puts them. Change gives the
commit that was checked out and what the run changed. Where a run used flow
changes not yet committed, the commit that later took them is named.

Trial runs of the tool wrappers, made before the flow was first committed
(under ``tools_check``), are left out except tile-64, which sized the group
table. Testbench, equivalence and own-check runs are described in
Verification, sections Runs and Own checks. Timing reports rerun on a stored
database are not listed. The Tile back end and Top back end records tell the
same runs at more length. Where a figure there differs from the run's log,
the table gives the log's figure and the note says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Violations
     - Area
     - Note
   * - top-standin
     - huchen_vrs
     - Stand-in top RTL, before 1b95a49
     - place
     - -51.7
     - -160.8
     - n/a
     - n/a
     - n/a
     - 1,557.3
     - exp/build/huchen_vrs/place.log under top_scratch. A trial of the floorplan on a stand-in netlist in a 48,440.2 um2 core.
   * - tile-64
     - vrs_tile
     - 44961dc RTL with GROUP_ENTRIES at 64, before that commit
     - place
     - +44.8
     - 0
     - n/a
     - n/a
     - n/a
     - 2,668.7
     - final.log under tools_check. 15,121 cells (2,690.7 um2 with taps). Synthesis gave 12,918 cells and 2,193.9 um2.
   * - tile-64-early
     - vrs_tile
     - Same placement, sign-off configuration before 0a122f7
     - early sign-off, FAIL (sdc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff/vrs_tile.early/report.json. 12 of the 29 sdc items failed because no port entry gave delays, drivers or loads.
   * - tile-80
     - vrs_tile
     - a56bde3
     - place
     - +57.7
     - 0
     - n/a
     - n/a
     - n/a
     - 2,931.9
     - tile_run1.log. 16,459 cells (2,955.0 um2 with taps). The floorplan check passed.
   * - tile-80-early
     - vrs_tile
     - a56bde3 with the configuration of 0a122f7
     - early sign-off, PARTIAL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile_early.log. Lock, placement, exceptions, constrained and sdc passed on 28,662 timed endpoints.
   * - top-place0
     - huchen_vrs
     - 1b95a49, top flow before 8a8e72d, early tile views (top_scratch/tile_views)
     - place
     - -106.2
     - -387.7
     - n/a
     - n/a
     - n/a
     - 1,538.9
     - make_huchen_vrs.log. The func report gave +19.2 and shift +681.0. The floorplan check passed.
   * - top-cts0
     - huchen_vrs
     - As top-place0, tile views with a clock tree (top_scratch/tile_views_cts)
     - cts
     - -128.2
     - -525.5
     - +9.8 (SS only)
     - n/a
     - n/a
     - 1,721.7
     - make_cts.log. 2,365 hold buffers. The worst path ran from scan_en to u_tile7/scan_en. The func report gave +18.6.
   * - top-early
     - huchen_vrs
     - As top-place0, configuration of 0a122f7
     - early sign-off, FAIL (sdc, constrained)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - early_place.log and signoff/huchen_vrs.early/report.json. 24 shader-request endpoints were unconstrained and the scan ports had no delays.
   * - tile-place
     - vrs_tile
     - fc205df, netlist of 14,351 cells (tile RTL later committed in dfdcbbc)
     - place
     - +55.7
     - 0
     - n/a
     - n/a
     - n/a
     - 2,933.6
     - tile_run2.log. 16,660 cells (2,956.8 um2 with taps).
   * - tile-cts1
     - vrs_tile
     - Clock stage loading SS alone (flow before 19a84e2)
     - cts
     - +56.9
     - 0
     - +8.7 (SS only)
     - n/a
     - n/a
     - 3,068 with taps
     - Tile back end, first table and section Hold. 17,262 cells, 342 hold buffers. No log was kept.
   * - tile-cts2
     - vrs_tile
     - SS and FF hold with 5 ps margin, skew bound 30 ps
     - cts
     - +56.8
     - 0
     - +5.3
     - n/a
     - n/a
     - 3,087.2
     - Tile back end. The clock stages in run_route3.log and tile_signoff2.log give the same figures, 17,810 cells and 3,110.4 um2 with taps.
   * - tile-groute1
     - vrs_tile
     - No layer adjustment
     - global route
     - +46.4
     - 0
     - +4.6
     - 0, hot spot 111%
     - n/a
     - not recorded
     - Tile back end, section Congestion. No log was kept.
   * - tile-groute2
     - vrs_tile
     - Adjustment M2 0.5, M3 0.3, M4 0.2
     - global route
     - +45.8
     - 0
     - +3.6
     - 171 edges on M3
     - n/a
     - not recorded
     - Tile back end, section Congestion. No log was kept.
   * - tile-groute3
     - vrs_tile
     - Adjustment M2 0.3, M3 0.15
     - global route
     - +46.4
     - 0
     - +3.5
     - 0
     - n/a
     - not recorded
     - Tile back end, section Congestion. No log was kept.
   * - tile-route1
     - vrs_tile
     - Fill list of one threshold
     - fill, FAIL
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Tile back end, section Fill and repair. The fill step found no LVT filler. No log was kept.
   * - top-place1
     - huchen_vrs
     - 8a8e72d
     - place
     - -79.6
     - -256.9
     - n/a
     - n/a
     - n/a
     - 1,520.7
     - top_run1.log. The func report gave +55.3 and shift -1,151.4.
   * - top-place2
     - huchen_vrs
     - a0b5713 (shift constraints)
     - place
     - -69.8
     - -320.7
     - n/a
     - n/a
     - n/a
     - 1,522.1
     - top_run2.log. The func report gave +52.6 and shift +688.4.
   * - top-cts1
     - huchen_vrs
     - b0572b9, RVT clock tree, tile views from the tile clock-tree database
     - cts, FAIL at the hold-buffer cap
     - -113.8
     - -484.0
     - -43.3
     - n/a
     - n/a
     - not recorded
     - run_cts1.log. 1,641 hold buffers, hold TNS -26,465.9. A trial report written after the run (hold_FF.rpt) gave -34.2 at FF.
   * - top-cts2
     - huchen_vrs
     - Tile final views
     - floorplan, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - run_cts2.log. The list of tile views was read as one file name, so no view was found.
   * - top-cts3
     - huchen_vrs
     - SLVT clock buffers
     - cts
     - +13.8
     - 0
     - +5.8
     - n/a
     - n/a
     - 1,595.1
     - run_cts3.log. SS hold +32.7. 16,008 top cells, 1,070 hold buffers (4.2%).
   * - top-route1
     - huchen_vrs
     - Route stage on top-cts3
     - detailed route, FAIL at pin access
     - +3.4 (global route)
     - 0
     - +6.7
     - 1 edge
     - not reached
     - not recorded
     - run_route1.log. 3,624 tile pins had no access point. The Top back end gives 0 overflow.
   * - top-cts4
     - huchen_vrs
     - M3 and M5 tracks by tile column, M4 and M6 by row
     - cts
     - +18.7
     - 0
     - +6.6
     - n/a
     - n/a
     - 1,548.0
     - run_cts4.log. 15,507 top cells, 1,099 hold buffers (4.4%).
   * - top-route2
     - huchen_vrs
     - Route stage on top-cts4
     - route, FAIL
     - +28.7 (global route)
     - 0
     - +9.6
     - 1 edge
     - 4,794
     - not recorded
     - run_route2.log. Off-grid markers at the die-edge pins. The Top back end gives 0 overflow.
   * - tile-route2
     - vrs_tile
     - Fill of every threshold before detailed routing, incremental global route after repair
     - final (ECO, views)
     - +55.9
     - 0
     - +7.0
     - 21
     - 0
     - 3,105.9
     - run_route3.log. Extracted timing at the ECO stage. Global route +46.4, hold +7.8. 17,994 cells (3,129.1 um2 with taps).
   * - top-place3
     - huchen_vrs
     - Die-edge pins moved onto the track pattern under them
     - place, clock stage stopped
     - +57.8
     - 0
     - n/a
     - n/a
     - n/a
     - 1,526.3
     - run_route3.log, in the same make run as tile-route2. The clock stage was terminated.
   * - top-route3
     - huchen_vrs
     - Clock and route stages on top-place3
     - route, FAIL
     - +16.8 (global route)
     - 0
     - +6.8
     - 1 edge
     - 1,077
     - not recorded
     - run_route4.log. Clock stage +18.4, FF hold +7.3, 1,087 hold buffers. The Top back end gives 0 overflow.
   * - top-route4
     - huchen_vrs
     - M7 strap offset 0.864 um
     - route, FAIL
     - +20.4 (global route)
     - 0
     - +9.4
     - 0
     - 310
     - not recorded
     - run_route5.log. Clock stage +19.0, 1,053 hold buffers.
   * - top-route4b
     - huchen_vrs
     - Second detailed-routing pass
     - route, FAIL
     - +20.4 (global route)
     - 0
     - +9.4
     - 0
     - 310
     - not recorded
     - run_route6.log. Both passes left 310 violations.
   * - top-route5a
     - huchen_vrs
     - M6 tracks by row, top netlist of 4,448 cells
     - route, FAIL at fill
     - +11.9 (global route)
     - 0
     - +7.5
     - 0
     - 0
     - not recorded
     - run_route7.log. Detailed routing ended clean, then fill found no SLVT filler. Clock stage +8.0, 1,449 hold buffers (5.7%).
   * - top-route5b
     - huchen_vrs
     - Fill cells of all three thresholds before detailed routing
     - route
     - +11.9
     - 0
     - +7.5
     - 0
     - 0
     - 1,813.3
     - run_route8.log. 19,173 top cells, 2,989 hold buffers (10.6%).
   * - top-route5c
     - huchen_vrs
     - Route stage again (change not recorded)
     - route
     - +11.9
     - 0
     - +7.5
     - 0
     - 0
     - 1,831.1
     - run_route9.log. 19,585 top cells, 3,064 hold buffers (10.7%).
   * - top-route5
     - huchen_vrs
     - Full rebuild, tree balanced at SS
     - route
     - +11.9
     - 0
     - +2.5
     - 0
     - 0
     - 1,832.8
     - run_route10.log. SS hold +46.3. 19,634 top cells, 3,113 hold buffers (10.8%). The Top back end gives +7.5 at FF, the figure of top-route5c.
   * - top-finish5
     - huchen_vrs
     - ECO stage and GDS on top-route5
     - GDS, FAIL at the picture
     - +10.5
     - 0
     - +8.8
     - n/a
     - 0
     - 1,832.8
     - run_finish1.log. Extracted timing at the ECO stage, routes kept. The make rule of the picture was missing.
   * - top-signoff1
     - huchen_vrs
     - 622792a, layout of top-finish5
     - sign-off, FAIL
     - +9.0
     - 0
     - +10.0
     - n/a
     - 0
     - 1,832.8
     - signoff1.log. Failed gatesim, structure, crossings, levels and record. 8.05 mW with the tiles counted by their views alone.
   * - top-ff
     - huchen_vrs
     - Tree balanced at FF first
     - route
     - +14.8
     - 0
     - +5.7
     - 0
     - 0
     - 1,744.6
     - exp1/cts.log and exp1/route.log. Clock stage +15.1, 942 hold buffers. 18,156 top cells, 1,564 hold buffers (5.9%).
   * - top-final2
     - huchen_vrs
     - Same flow from synthesis (later committed in 14fc714)
     - GDS and picture
     - +14.8
     - 0
     - +5.7
     - 0
     - 0
     - 1,744.6
     - run_final2.log. Extracted timing at the ECO stage +15.3, FF hold +8.7.
   * - tile-route3
     - vrs_tile
     - 19a84e2, full global route after repair
     - final (GDS, views)
     - +55.0
     - 0
     - +5.5
     - 0
     - 0
     - 3,105.9
     - tile_signoff2.log. Detailed routing went from 2,095 violations after its first iteration to 0 after its seventh.
   * - top-signoff2
     - huchen_vrs
     - Layout of top-final2, allow and crossing entries
     - sign-off, FAIL
     - +14.9
     - 0
     - +9.2
     - n/a
     - 0
     - 1,744.6
     - signoff2.log. Failed gatesim, levels and record. 7.93 mW with the tiles counted by their views alone.
   * - top-shift1
     - huchen_vrs
     - Shift-power configuration on top-final2
     - power and ir, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff_shift1.log. 1.35 mW with the tiles not counted. The Top back end as committed in 92c4cf8 gives a 0.49% drop on VDD.
   * - top-eco
     - huchen_vrs
     - ECO round, one hold buffer resized
     - ECO
     - +15.3 (before the edit)
     - 0
     - +8.7
     - n/a
     - 0
     - 1,744.6
     - exp_eco/eco.log. 2 nets were routed again with 0 violations. Timing after the edit was not reported.
   * - tile-signoff1
     - vrs_tile
     - Sign-off on tile-route3
     - sign-off, FAIL
     - +64.6
     - 0
     - +6.1
     - n/a
     - 0
     - 3,105.9
     - tile_signoff2.log. gatesim failed on the shift-power test, bench, coverage and mutants on stale pending rows, and record stayed open.
   * - top-final3
     - huchen_vrs
     - Rebuild from the floorplan
     - GDS and picture
     - +14.8
     - 0
     - +5.7
     - 0
     - 0
     - 1,744.6
     - run_final3.log.
   * - top-decks
     - huchen_vrs
     - DRC and LVS alone on top-final3
     - drc and lvs, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - signoff_decks.log and signoff/huchen_vrs_decks/report.json. 165,933 markers in 15 rules that stock blocks also break were not judged.
   * - tile-shift
     - vrs_tile
     - c433975
     - power and ir, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile_shift.log and signoff/vrs_tile_shift/report.json. 4.99 mW, drop 0.145% (1.02 mV).
   * - tile-signoff2
     - vrs_tile
     - 06aa01c, rebuilt from synthesis
     - sign-off, FAIL (record)
     - +64.6
     - 0
     - +6.1
     - n/a
     - 0
     - 3,105.9
     - tile_signoff3.log. The flow gave the figures of tile-route3. runs/signoff.csv had no tile row yet.
   * - top-final4
     - huchen_vrs
     - 06aa01c from synthesis
     - GDS and picture
     - +14.8
     - 0
     - +5.7
     - 0
     - 0
     - 1,744.6
     - run_final4.log.
   * - top-signoff3
     - huchen_vrs
     - Layout of top-final4
     - sign-off, FAIL (gatesim), levels and record open
     - +14.9
     - 0
     - +9.2
     - n/a
     - 0
     - 1,744.6
     - signoff3.log. gatesim failed on stale pending rows alone. 72.7 mW with each tile at the 8.098 mW of its own run.
   * - tile-record
     - vrs_tile
     - 06aa01c, recording run (recorded in 9f2253e)
     - sign-off, PASS
     - +64.6
     - 0
     - +6.1
     - n/a
     - 0
     - 3,105.9
     - tile_signoff4.log and signoff/vrs_tile/report.json. 8.098 mW, drop 0.437% (3.06 mV).
   * - top-levels
     - huchen_vrs
     - levels check alone
     - levels, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff/huchen_vrs_check/report.json. The tile report says PASS.
   * - top-final
     - huchen_vrs
     - 14fc714
     - GDS and picture
     - +14.8
     - 0
     - +5.7
     - 0
     - 0
     - 1,744.6
     - top_signoff.log, flow part. The floorplan check passed.
   * - top-recording
     - huchen_vrs
     - 14fc714, recording run
     - sign-off, FAIL (record)
     - +14.9
     - 0
     - +9.2
     - n/a
     - 0
     - 1,744.6
     - top_signoff.log. 29 checks passed and record failed on its pending row.
   * - top-shift
     - huchen_vrs
     - 92c4cf8
     - power and ir, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_shift.log and signoff/huchen_vrs_shift/report.json. 66.1 mW, drop 0.68% (4.77 mV).
   * - top-record
     - huchen_vrs
     - 92c4cf8, pending row removed
     - sign-off, PASS
     - +14.9
     - 0
     - +9.2
     - n/a
     - 0
     - 1,744.6
     - top_signoff2.log and signoff/huchen_vrs/report.json. 72.7 mW, drop 0.90% (6.3 mV), 18,203 placed cells.
   * - clean-clone
     - both
     - make signoff from a clean clone
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Named in the earlier run table with the figures of the recording runs. No log of it was found in the build tree.
   * - tile-tag-80
     - vrs_tile
     - RTL of 880c628 with GROUP_ENTRIES at 80
     - place, floorplan check
     - +60.5
     - 0
     - n/a
     - n/a
     - n/a
     - 3,095.9 with taps
     - tile_place.log. Die 75.06 um square, 5,634 um2, over the 5,600 um2 goal.
   * - tile-tag-sizing
     - vrs_tile
     - GROUP_ENTRIES at 78, 77 and 76
     - synthesis and floorplan size
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,844.8 at 78 (scan cell area)
     - Synthesis logs under ge78 to ge76. Dies of 5,594, 5,553 and 5,513 um2 (Choice of GROUP_ENTRIES).
   * - tile-tag
     - vrs_tile
     - 880c628, GROUP_ENTRIES at 78
     - GDS and views
     - +45.0
     - 0
     - +8.1
     - 0
     - 0
     - 3,184
     - tile_flow.log. Placement +65.5, clock tree +40.2, global route +33.5. 18,058 cells. The ECO round found nothing to repair.
   * - tile-tag-layout
     - vrs_tile
     - 880c628
     - sign-off without the bench checks, PASS
     - +50.4
     - 0
     - +5.9
     - n/a
     - 0
     - 3,184
     - tile_pre.log. 19 checks passed, the die-area goal among them (5,593.5 um2).
   * - top-tag-1
     - huchen_vrs
     - 880c628 with the new tile views
     - GDS
     - +14.3
     - 0
     - +7.8
     - 17
     - 0
     - not recorded
     - top_flow.log. Sign-off without the bench checks failed electrical: s_axi_araddr[5] reached logic with no buffer.
   * - top-tag-2
     - huchen_vrs
     - port buffers held by dont_touch
     - GDS
     - +4.8
     - 0
     - +7.4
     - not recorded
     - 0
     - not recorded
     - top_flow2.log. The counters' carry path set the WNS. Hold buffers reached 8.5% of cell area (own cell-mix check).
   * - top-tag-3
     - huchen_vrs
     - 15 ps setup margin in every repair
     - GDS
     - +27.0
     - 0
     - +7.4
     - not recorded
     - 0
     - not recorded
     - top_flow3.log. Hold buffers still above 8% from the dont_touch.
   * - top-tag-4
     - huchen_vrs
     - dont_touch dropped, buffer removal left out at placement and behind the tree
     - GDS
     - -2.0
     - not recorded
     - +8.6
     - not recorded
     - 0
     - not recorded
     - top_flow4.log. Global route -35.4, routed -24.4 before the ECO round. -2.0 after it, at scan_out[27] and shd2_req_data[13] (worst-path report).
   * - top-tag-5
     - huchen_vrs
     - ECO round repairs to the setup margin
     - ECO
     - +15.0
     - 0
     - +8.6
     - not recorded
     - 0
     - not recorded
     - top_eco5.log. Flat timing -4.7 ps at scan_out[23] in func at SS, hold +0.1 ps at FF.
   * - top-tag-6
     - huchen_vrs
     - 35 ps setup margin
     - GDS
     - +10.5 flat
     - 0
     - -0.0 flat
     - not recorded
     - 0
     - not recorded
     - top_flow6.log, own_flat6.log. Routed -9.7 before the ECO round. Flat hold at FF missed at the descriptor inputs.
   * - top-tag-7
     - huchen_vrs
     - 10 ps hold margin at every stage
     - GDS
     - +21.6
     - 0
     - +12.5
     - not recorded
     - 0
     - 1,767.7
     - top_flow7.log, top_so1.log. Flat +17.9 and +5.9 ps. Sign-off failed electrical (s_axi_araddr[5] bare again), levels (the tile's run had failed its bench) and faults (the IR split read a report that the run had emptied).
   * - top-tag-8
     - huchen_vrs
     - inputs buffered again after the setup repair
     - GDS
     - +25.5
     - 0
     - +12.5
     - 17
     - 0
     - not recorded
     - top_flow8.log, own_flat8.log. Flat +22.1 ps setup at SS, +6.0 ps hold at FF. Hold buffers 4.1% of cell area.
   * - tile-record
     - vrs_tile
     - f51df4a, signoff run --record
     - sign-off, PASS
     - +50.4
     - 0
     - +5.9
     - n/a
     - 0
     - 3,184.0
     - tile_rec.log. 28 checks passed. 7.37 mW, drop 0.38% (2.67 mV), die 5,593.5 um2.
   * - tile-shift-record
     - vrs_tile
     - f51df4a
     - power and ir, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile_shift_rec.log. 5.13 mW, drop 0.13% (0.90 mV).
   * - top-record
     - huchen_vrs
     - f51df4a, signoff run --record
     - sign-off, PASS
     - +34.5
     - 0
     - +14.8
     - 17
     - 0
     - 1,758.4
     - top_rec.log. 30 checks passed. 67.0 mW, drop 0.89%, 18,342 placed cells, die 56,995 um2.
   * - top-shift-record
     - huchen_vrs
     - f51df4a
     - power, ir and faults, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_shift_rec.log. 60.3 mW, drop 0.69%. Both IR split faults caught.
   * - ci-clone
     - both
     - make ci on a clean clone of a7c8721
     - CI, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clone.log. 11 min 44 s on 6 threads with an empty home.
   * - release-1.0-first
     - both
     - make signoff on a clean clone of f1e4e37
     - sign-off, FAIL (top faults)
     - +34.5
     - 0
     - +14.8
     - 17
     - 0
     - 1,758.4
     - release_signoff.log. The tile passed. The top's fault check failed on its clean copy, because the chain check could not write its log into a missing build/own.
   * - tile-release
     - vrs_tile
     - signoff run --release on that clone
     - release sign-off, PASS
     - +50.4
     - 0
     - +5.9
     - n/a
     - 0
     - 3,184.0
     - tile_release.log. 28 checks passed, the R-14 fault caught.
   * - top-release
     - huchen_vrs
     - signoff run --release in the working checkout, same final DEF
     - release sign-off, PASS
     - +34.5
     - 0
     - +14.8
     - n/a
     - 0
     - 1,758.4
     - top_release.log. 31 checks passed, faults 9 of 9 with R-1 and R-12.
   * - release-1.0
     - both
     - make signoff on a clean clone of 8d417ea
     - sign-off and own checks, PASS
     - +34.5
     - 0
     - +14.8
     - 17
     - 0
     - 1,758.4
     - release2_signoff.log. Both levels SIGNOFF PASS, all own checks passed. The final DEFs match the record runs'.
   * - eco-1
     - huchen_vrs
     - ECO stage, first form (before 581ee1c): standard legalizing of the new cells, the router works freely
     - final
     - +35.0
     - 0
     - +15.7
     - n/a
     - 0
     - 1,768.9
     - eco_run1.log. 106 cells added. The sign-off could not read the netlist: each new cell and its output net had one name.
   * - eco-2
     - huchen_vrs
     - Nets of new cells named with _y
     - final
     - +35.0
     - 0
     - +15.7
     - n/a
     - 0
     - 1,768.9
     - eco_run2.log. Sign-off frozen, equiv and rtl passed; 295 nets rerouted, 54 of them not in the edit (clk and a clock leaf among them).
   * - eco-3
     - huchen_vrs
     - Every other net held as special wires during detailed routing
     - detailed route, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_run3.log. DRT-0073: 8 pins of new cells without access.
   * - eco-4
     - huchen_vrs
     - The 368 nets with M1 to M3 metal over a new cell left free
     - final
     - +32.0
     - 0
     - +15.7
     - n/a
     - 0
     - 1,768.9
     - eco_run4.log. 27 of the freed nets moved.
   * - eco-5
     - huchen_vrs
     - Own site search clear of held M1 and M2 metal, first form
     - fill, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_run5.log. DPL-0033: 30 new cells over released ones, the rows indexed by height while they are split about the tiles.
   * - eco-6
     - huchen_vrs
     - Site search by row level and segment
     - final
     - +31.9
     - 0
     - +15.5
     - n/a
     - 0
     - 1,769.0
     - eco_run6.log. Only the edit's nets changed. Sign-off electrical failed: two field nets at 332 and 322 ps of slew (limit 320).
   * - eco-7
     - huchen_vrs
     - Repair rounds on extracted wires, 20% slew margin in every round
     - final, FAIL
     - +32.9
     - 0
     - +15.6
     - n/a
     - 0
     - n/a
     - eco_run7.log. Round 2 added 77 buffers; still repairing after three rounds.
   * - eco-8
     - huchen_vrs
     - New cells start at the middle of all cells on their nets (four passes); no margin after round 1
     - final, FAIL
     - +31.6
     - 0
     - +15.6
     - n/a
     - 0
     - n/a
     - eco_run8.log. Round 1 -7.0 ps, round 2 added 80 buffers; still repairing after three rounds.
   * - eco-9
     - huchen_vrs
     - Later rounds place and route only the cells they change
     - final, FAIL
     - +31.6
     - 0
     - +15.7
     - n/a
     - 0
     - n/a
     - eco_run9.log. One or two cells changed in every round; still repairing after four rounds.
   * - eco-10
     - huchen_vrs
     - Design repair on extracted wires only where a limit is broken; one to four start passes (four runs)
     - final
     - -20.8 to +31.1
     - -36.7 to 0
     - +15.7
     - n/a
     - 0
     - 1,768.7 to 1,774.5
     - eco_pass1.log to eco_pass4.log. One pass: 76 buffers in round 2. Two: +22.5 ps, 103 cells. Three and four: round 1 short by 7 to 8 ps, which held cells could not mend.
   * - eco-11
     - huchen_vrs
     - Cells that drive released loads start at those loads
     - final
     - +31.4
     - 0
     - +15.6
     - n/a
     - 0
     - 1,774.5
     - eco_run10.log. Round 1 +6.5 ps; round 2 added 78 buffers.
   * - eco-12
     - huchen_vrs
     - x2 drive for rate and field cells (scratch build, round 1 only)
     - final
     - +30.3
     - 0
     - +15.7
     - n/a
     - 0
     - 1,772.5
     - eco_r1.log. Timing repair on the estimates took the x2 cells down to x1 and added 39 buffers.
   * - eco-13
     - huchen_vrs
     - Timing repair on extracted wires only
     - final
     - +20.2
     - 0
     - +15.7
     - n/a
     - 0
     - 1,772.9
     - eco_run11.log. 107 cells, 3 rounds; ten released nets changed, five released buffers moved by the repair's legalizing.
   * - eco-14
     - huchen_vrs
     - Other nets held before global routing
     - fill, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_run12.log. DPL-0033: the placement check counts held special wires over cells.
   * - eco-15
     - huchen_vrs
     - Placement check before the hold
     - detailed route, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - 18
     - n/a
     - eco_run13.log. 18 violations on the ten nets of the moved buffers.
   * - eco-16
     - huchen_vrs
     - Released cells locked during repair (581ee1c)
     - final
     - +24.3
     - 0
     - +15.7
     - n/a
     - 0
     - 1,773.0
     - eco_run14.log. 107 cells added, 135 released and 107 new nets routed, 3 rounds, no other net or cell changed.
ECO_SIGNOFF_ROWS

Records
-------

Group-table size
~~~~~~~~~~~~~~~~

The first placement at the planned 64 group-table entries (tile-64) came to
15,121 cells against the plan's estimate of 22,000. The table was raised to
80 entries, its largest accepted value, and the 80-entry placement (tile-80)
met timing with more slack. Choice of GROUP_ENTRIES gives the cell budget
behind the choice.

=======  =======  ============  ======  =========
Run      Entries  Placed cells  WNS     Area
=======  =======  ============  ======  =========
tile-64  64       15,121        +44.8   2,668.7
tile-80  80       16,459        +57.7   2,931.9
=======  =======  ============  ======  =========

Port entries for the early runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early sign-off judges a placement with ideal clocks and no parasitics.
On the 64-entry placement it failed sdc in every mode, because the sign-off
configuration gave no port budgets, drivers or loads:

.. code-block:: text

   FAIL  sdc          17 of 29 items passed, 62 s
           fail input_delay/func: blk_addr[0], blk_addr[1], blk_addr[2] and 94 more:
           no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

The configuration committed in 0a122f7 holds those entries, and the early run
on tile-80 passed all five of its checks. The top's early run (top-early)
failed sdc and constrained. Bits 46 and 47 of each shader request were
unconstrained and the scan ports had no delays. In a0b5713 the configuration
gained port entries for the scan ports and for the drivers of the clock,
reset and test ports, and dfdcbbc drives the reserved request bits low at the
top. The top's early run was not repeated. Its sdc and constrained checks
passed in every full sign-off run from top-signoff1 on.

Shift constraints at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first committed top placement (top-place1) met func timing but failed
shift on a single endpoint, its TNS being equal to its WNS. In a0b5713 the
shift constraints hold ``axi_clk_en`` low by case analysis, as the tester
keeps it in shift, instead of timing it against ``clk``. The next placement
met shift.

==========  ===========  ===========
Run         func WNS     shift WNS
==========  ===========  ===========
top-place1  +55.3        -1,151.4
top-place2  +52.6        +688.4
==========  ===========  ===========

Hold at both corners in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's first clock stage (tile-cts1) loaded the slow corner alone, so
hold was repaired at SS only and FF was never timed. A second fast library
of another release had also been read and redefined the cells, and the
kit's files are now named by release. The clock, route, ECO and report stages
time SS and FF together with a 5 ps hold margin. The tree builder spent skew
on timing until the skew was bounded to 30 ps, the port registers' window.
The clock stage in ``run_route3.log`` reports a latency of 141.3 to 151.0 ps
and 9.7 ps of skew for that tree.

=========  =========  ======  =============  ============  ======
Run        Hold at    WNS     Hold           Hold buffers  Cells
=========  =========  ======  =============  ============  ======
tile-cts1  SS         +56.9   +8.7 (SS)      342           17,262
tile-cts2  SS and FF  +56.8   +5.3           838 (2.7%)    17,810
=========  =========  ======  =============  ============  ======

No log of tile-cts1 was kept, so its figures and both buffer counts rest on
the Tile back end record alone.

Congestion in the tile
~~~~~~~~~~~~~~~~~~~~~~

Global routing with no layer adjustment fitted, but its hot spot in the north
band reached 111% of what detailed routing can fill. That band holds the
tile-buffer pins on M3. Heavy adjustments on M2 to M4 took the M3 tracks that
the pins need and left 171 overflowed edges on M3. Adjusting M2 by 0.3 and M3
by 0.15 kept room for pin access and ended with no overflow.

============  ======================  ========  ======  =====
Run           Adjustment              Overflow  WNS     Hold
============  ======================  ========  ======  =====
tile-groute1  none                    0 (111%)  +46.4   +4.6
tile-groute2  M2 0.5, M3 0.3, M4 0.2  171 (M3)  +45.8   +3.6
tile-groute3  M2 0.3, M3 0.15         0         +46.4   +3.5
============  ======================  ========  ======  =====

These three runs left no log. The later full global routes of tile-route3
report no overflow, with their tightest areas at 113% and 114% of what
detailed routing can fill.

Fill and the global route after repair in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route 1 (tile-route1) stopped at fill, because the fill list held the cells
of one threshold and no LVT filler was found. The list now holds the filler
and decap cells of every threshold, and fill runs before detailed routing, so
that the router sees the decap cells' metal. Route 2 (tile-route2) routed
without violations, but the incremental global route after timing repair
left an overflow of 21 that the stage did not report. Route 3 (tile-route3)
runs a full global route after repair. Its lines in ``tile_signoff2.log``:

.. code-block:: text

   Global route: WNS 44.7 ps, TNS 0.0 ps
   Global route: worst hold 7.5 ps, hold TNS 0.0 ps
   Shares: hold buffers 2.7% of cell area (limit 8%), SLVT 2.2% of cells (limit 35%)
   Route: 0 violations after detailed routing
   final func: WNS 55.0 ps, TNS 0.0 ps
   final func: worst hold 5.5 ps, hold TNS 0.0 ps

===========  ===============================  ========  ==========  ======  =====
Run          Global route after repair        Overflow  Violations  WNS     Hold
===========  ===============================  ========  ==========  ======  =====
tile-route1  not reached (fill failed)        n/a       n/a         n/a     n/a
tile-route2  incremental                      21        0           +55.9   +7.0
tile-route3  full                             0         0           +55.0   +5.5
===========  ===============================  ========  ==========  ======  =====

Route 1 left no log. Its failure rests on the Tile back end record.

Clock tree at the top
~~~~~~~~~~~~~~~~~~~~~

The top's first tree (top-cts1) was built of RVT buffers on tile views
written from the tile's clock-tree database. Setup repair ended at -113.8 ps
on the path from ``scan_en`` to ``u_tile7/scan_en``, and hold repair stopped
at the buffer cap after 1,641 buffers with -43.3 ps left. With SLVT clock
buffers, as in the tile, and the tile's final views (top-cts3), the clock
stage met setup and hold with 1,070 hold buffers.

=========  ==================  =======  ===============  ============
Run        Tree, tile views    WNS      Hold             Hold buffers
=========  ==================  =======  ===============  ============
top-cts1   RVT, clock stage    -113.8   -43.3            1,641, cap
top-cts3   SLVT, final         +13.8    +5.8 (SS +32.7)  1,070 (4.2%)
=========  ==================  =======  ===============  ============

The Top back end gives -43 ps at SS and -34 ps at FF for top-cts1. The run's
log gives only the repair's worst hold of -43.3 ps over both corners, and
-34.2 ps at FF comes from a trial report written after the run
(``hold_FF.rpt``).

Pin access and shorts at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route 1 (top-route1) stopped in detailed routing because 3,624 pins of the
mirrored tiles had no access point. By the Top back end (section Routing)
their M3 and M5 pins lie 18 and 24 nm off the top's tracks, and no single
placement offset puts both layers on track.
The floorplan now sets the M3 and M5 tracks for each tile column and the M4
and M6 tracks for each row from the tiles' own pins. Route 2 left 4,794
off-grid markers at the die-edge pins, which the pin placer had put on the
first track pattern of each layer. Those pins are now moved onto the pattern
under them (``Floorplan: 3912 pins moved onto the tracks under them``).
Route 3 left 1,077 shorts where an M7 strap crossed tile 1's shader pin
strip, cured by a strap offset of 0.864 um. Route 4 left 310 M6 shorts in
the north row, and a second detailed-routing pass (top-route4b) left the
same 310. The M6 row tracks then took the north row's own offset, and the
next run routed clean but stopped at fill for want of an SLVT filler. With
fill cells of all three thresholds placed before detailed routing, the route
stage completed.

===========  ======================================  ========  ==========
Run          Change                                  Overflow  Violations
===========  ======================================  ========  ==========
top-route1   none                                    1 edge    no access
top-route2   tracks by tile column and row           1 edge    4,794
top-route3   die-edge pins on their track pattern    1 edge    1,077
top-route4   M7 strap offset 0.864 um                0         310
top-route4b  second detailed-routing pass            0         310
top-route5a  M6 tracks by row                        0         0, fill failed
top-route5b  fill of all thresholds before routing   0         0
===========  ======================================  ========  ==========

In routes 1 to 3 the global router reported one gcell edge with more wires
than free tracks, where the Top back end gives 0.

Hold buffers and the balancing corner at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Balanced at SS (top-route5), the tree let the east tiles' registers arrive
up to 16.5 ps after the top's mean at FF, and hold repair at the tile-buffer
inputs took 3,113 buffers, 10.8% of the top's cell area, over the 8% limit:

.. code-block:: text

   Arrival FF: u_tile6 pin 112.2 ps, registers 195.0 ps (+16.5)
   Hold buffers: 3113, 198.4 um2, 10.8% of 1830.7 um2 of top cells
   Route: hold FF WNS 2.5 ps

The tree builder balances at the first corner it is given, so the corner
list was turned round to FF first (top-ff). The tiles then lie within -2.8 to
+7.5 ps of the mean at FF and -9.1 to 0.0 ps at SS:

.. code-block:: text

   Arrival FF: u_tile6 pin 112.6 ps, registers 195.4 ps (+7.5)
   Hold buffers: 1564, 102.4 um2, 5.9% of 1742.5 um2 of top cells
   Route: WNS 14.8 ps, TNS 0.0 ps
   Route: hold FF WNS 5.7 ps

==========  ===========  ===============  =============  ======  ======
Run         Balanced at  Tiles at FF      Hold buffers   WNS     Hold
==========  ===========  ===============  =============  ======  ======
top-route5  SS           +5.7 to +16.5    3,113 (10.8%)  +11.9   +2.5
top-ff      FF           -2.8 to +7.5     1,564 (5.9%)   +14.8   +5.7
==========  ===========  ===============  =============  ======  ======

The Top back end gives 23 ps late at FF and +7.5 ps of FF hold for the
SS-balanced route. No kept log shows 23 ps, and +7.5 ps is the FF hold of
top-route5c, which had 3,064 hold buffers.

ECO round
~~~~~~~~~

Every finish run timed its routed, extracted layout in the ECO stage, which
kept the routes because they met their margins (tile +55.0 ps and +5.5 ps,
top +15.3 ps and +8.7 ps at FF). One ECO round was exercised on the top's
final layout (top-eco). Hold buffer ``hold11582`` was resized to
``BUFx3_ASAP7_75t_R``, after which two nets were routed again with no
violation. That round reported no timing after the edit, and its layout was
not signed off.

Gate-level runs from unknown starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command starts each gate-level run from random and all-ones
register states before reset. The RTL's internal assertions are bound into
those runs, and they fired on states that reset had not yet cleared. In
top-signoff1 every test failed on ``queue_bound`` in a tile's write-back:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 613 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
           vrs_writeback.sv:230: Assertion failed in
           huchen_vrs_tb.dut.u_u_tile0.u_writeback.queue_bound: 'assert' failed.

Commits 2ef13c8 and a5a6c5e rewrote the assertions so that an unknown start
would not fire them, yet top-signoff2 still failed on ``fifo_overflow``,
``head_present`` and ``queue_bound`` from some starts. In tile-signoff1 only
the shift-power test failed, where random scan data in the tile's credit
flops reached the top's dealer and fired ``credit_bound``. The testbench now
holds both resets while it shifts (c433975), and 06aa01c removed the RTL's
internal state assertions, because before reset reaches a tile no assertion
without extra state can tell its unknown state apart. The gate-level runs of
both levels have passed since. The first top sign-off run had also failed
structure and crossings. The configuration gained allow entries with reasons for the
constant low bit of ``BRESP`` and ``RRESP`` and for the inputs that the
interface ignores, and reset crossing entries for each mode, and both checks
passed from top-signoff2 on.

=============  =======================================  ==========================
Run            gatesim                                  Other failures
=============  =======================================  ==========================
top-signoff1   0 of 22, queue_bound from every start    structure, crossings,
                                                        levels, record
top-signoff2   0 of 22, three assertions                levels, record
tile-signoff1  21 of 23, credit_bound in shift power    stale pending rows, record
top-signoff3   22 of 24, stale pending rows             levels and record open
tile-signoff2  22 of 22                                 record
=============  =======================================  ==========================

Recording runs and the signed-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record check compares a run's figures with ``runs/signoff.csv``, and a
pending row fails once nothing is left under it. The tile's first clean run
(tile-signoff2) failed record alone because the file had no tile row. The tile's recording run wrote it and
passed. The top's levels check needs a passing run of the tile on the GDS
that the top uses, and a levels-only run (top-levels) passed once tile-record
had. The top's recording run failed record on its stale pending row, and the
run after the row was removed passed with the same figures:

.. code-block:: text

   SIGNOFF PASS vrs_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   SIGNOFF PASS huchen_vrs: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Until the tile had a sign-off run of its own, the top counted the tiles by their views,
which carry no power (8.05 mW in top-signoff1, 7.93 mW in top-signoff2 and
1.35 mW in top-shift1), so those drops left out the tiles' current. From
top-signoff3 on, each tile counts with the 8.098 mW of its own run.

==========================  ==========================  ==========================
Figure                      Tile                        Top
==========================  ==========================  ==========================
Setup slack, SS             +64.6 ps (tile-record)      +14.9 ps (top-record)
Hold slack, SS and FF       +6.1 ps (tile-record)       +9.2 ps (top-record)
Power, func workload        8.10 mW (tile-record)       72.7 mW (top-record)
IR drop, func               0.437%, 3.06 mV             0.900%, 6.30 mV
                            (tile-record)               (top-record)
IR drop, shift              0.145%, 1.02 mV             0.682%, 4.77 mV
                            (tile-shift)                (top-shift)
Cell area                   3,105.9 um2 (tile-record)   1,744.6 um2 (top-record)
==========================  ==========================  ==========================

The tile's shift-power run was made on c433975, before the RTL's assertions
were removed. It judged the same ``final.def`` that the tile's recording run
signed off, and it was not repeated on 06aa01c. The run named clean-clone
has no log in the build tree, so its figures are not confirmed here.

Closure on the changed tag path
-------------------------------

The tag path got a second clock-gated entry (design review R-14), and the
outline became a die-area goal of 5,600 um2 for the tile and 57,300 um2 for
the top. Both levels were rebuilt from synthesis.

Tile size (tile-tag-80, tile-tag-sizing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second entry added 259 flops, and at 80 group-table entries the square die
came out at 75.06 um, 5,634 um2, over the goal. The floorplan sizes the core in
whole rows from the scan cell area at 54%, so 78 entries give 269 rows and a
74.79 um die of 5,593.5 um2. See Choice of GROUP_ENTRIES for the other sizes.
At 78 the tile closed at the first attempt (tile-tag) with +45.0 ps of routed
setup and +8.1 ps of hold in the flow, and sign-off read +50.4 and +5.9 ps.

Port buffers at the top (top-tag-1 to top-tag-4, top-tag-7, top-tag-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's electrical check failed on the new top::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_araddr[5]

The placement's setup repair had taken the port buffer out. Holding every port
buffer by dont_touch (top-tag-2) kept it, but the hold repair then worked
around the held buffers and the hold buffers rose from 1,508 to 2,388, 8.5% of
the cell area against 8%. Leaving buffer removal out of the setup repairs
instead (top-tag-4) still lost the buffer once the repair rebuilt the
address decoder's logic cone (top-tag-7). Placement now buffers every input
again that the repair left bare (top-tag-8: one input), and the check passes.

Margins for flat timing (top-tag-3 to top-tag-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two path classes set the top's setup. The event counters' carry into the high
half came out at +4.8 ps on routed wires in top-tag-2, and the long nets from
the tiles' shader and scan pins to the west and east edges run through ten
or more repeaters (scan_out[27] from tile 6 at -2.0 ps in top-tag-4). Flat
timing is stricter still, because its mean clock arrival over the tiles' port
registers lies about 20 ps before the top's own at SS and 10 ps at FF::

    FAIL flat:func:SS:setup: worst setup slack -4.7 ps      (top-tag-5)
    FAIL flat:func:FF:hold: worst hold slack -0.0 ps        (top-tag-6)

Every setup repair of the top now keeps 35 ps in hand, every hold repair
10 ps, and the ECO round opens the routes below either margin.

=========================  =========  =========  =========  =========
Run                        Routed     Flat SS    Flat FF    Hold
                           setup      setup      hold       buffers
=========================  =========  =========  =========  =========
top-tag-1 (no margins)     +14.3      n/a        n/a        n/a
top-tag-5 (15 ps setup)    +15.0      -4.7       +0.1       n/a
top-tag-6 (35 ps setup)    n/a        +10.5      -0.0       n/a
top-tag-8 (35 ps, 10 ps)   +25.5      +22.1      +6.0       4.1%
=========================  =========  =========  =========  =========

Routed setup is the flow's figure after its ECO round, in ps, and the top-tag-5
and top-tag-6 figures come from the worst-path report and flat timing.

The IR split's fault entries first stood in the top's own configuration,
where the run empties the folder of the report that the split reads, so the
clean copy failed (top-tag-7). They now stand in the top's shift-power
configuration.


Thinnest margins
~~~~~~~~~~~~~~~~

``runs/worst_paths.rst`` lists the ten worst setup and hold endpoints of each
level and mode on the release layouts. The thinnest margins are hold at FF,
both at input-port registers that take their data straight from a port whose
minimum delay outside the block is 0:

- In the tile, +5.9 ps at sign-off, at the block command and return-slot
  registers (``u_block_fetch.command_rate``, ``u_writeback.lane_slot``) and the
  tag entries. The tile's ECO round keeps 4 ps of hold in hand. The next
  step would raise that margin to 8 ps for the input-port registers alone, by
  ``repair_timing -hold`` on their paths in the ECO round, which costs a few
  dozen delay cells in the north band and no setup, since those paths have
  over 200 ps of setup slack.
- At the top, +6.0 ps in flat timing at the descriptor input registers
  (``u_desc_in.input_data``), whose reference arrival flat timing takes from
  the tiles' registers too. The next step would time the top's hold repair
  against the flat mean arrival, by giving the flow's constraints the tiles'
  register latency at FF, in place of the uniform 10 ps margin.

Setup is nowhere thinner than +22.1 ps (flat, at the long shader and scan
port nets from the tiles to the die's side edges). There the next step would
route those nets on M6 and M7 with a wider repeater, which would take most of
the ten BUFx2 stages now on each.
