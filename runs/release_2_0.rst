Release 2.0
===========

Release 2.0 is the base-layer revision of both levels that follows release
1.1. It carries 1.1's function, folded from the patches of ``eco/`` into the
sources, and it removes the return queue's one piece of logic without
function. Both levels carry spare gates, so that the next fix can be made in
metal alone, and every clock net above the leaf level is routed at twice the
spacing. Both levels were rebuilt from the RTL with the same outlines, pins
and pin orders as release 1.1, and signed off again at the same limits.

Sources
-------

The first commit of this release applied release 1.1's four patches to
``rtl/``, ``model/``, ``tests/cases/`` and ``tb/``. The patched model writes
the patched cases unchanged, and the sign-off's lock passes on the sources.
The ECO stage, the patches and the ECO's sign-off configurations left the
sources in the next commit, because they no longer apply. Releases 1.0 and
1.1 are built from their own release commits (README).

The only RTL change beyond 1.1 is in ``vrs_writeback``. Its first-arrival
write into the return queue's fourth entry can't be reached, because
``shd_ret_ready`` rises only while two more colors fit. ``make
proof-writeback`` proves that by k-induction on ``vrs_writeback`` alone, with
the shader's and the tile buffer's port rules as its assumptions, and ``make
proof-writeback-weakened`` sees the same proof fail at step 13 when ready
rises at a backlog of three. The proof passed on the RTL before the removal
and after it, in about 2 s each (Verification, section Logic without
function). The testbench is release 1.1's patched bench as it stands:
``diff`` of ``build/eco_src/tb/huchen_vrs_tb.sv`` from a release 1.1 build
against ``tb/huchen_vrs_tb.sv`` prints nothing, so no check was added,
removed or loosened.

==========================  ==========  ==========  ==============  ==============
Bench on the 2.0 RTL        Lines       Branches    Mutants, all    Mutants,
                                                                    control
==========================  ==========  ==========  ==============  ==============
Top (``huchen_vrs``)        390 of 390  154 of 154  30 of 30        19 of 20
Tile (``vrs_tile``)         193 of 193  75 of 75    30 of 30        20 of 20
==========================  ==========  ==========  ==============  ==============

The one survivor is release 1.0's lost reset of tile 2's read pointer, which
no input can reach (Verification, section Coverage and mutants). The draw no
longer holds the removed comparison's mutant, and no new survivor appeared.

Spare cells
-----------

The plan is the specification's (section Spare cells): kits of 17 RVT gates
(NAND2x2, NOR2x2, AOI22x1, OAI22x1, AO22x2, INVx2 and BUFx2) with a
``TIELOx1`` that ties every input of the kit, clustered beside the logic most
likely to change, about 2% of each level's cells. ``flow/lib/spares.tcl``
inserts them in the placement stage after the timing-driven global placement,
the first repair and legalization. It finds each cluster's place by query
(the median of a unit's registers, or a point on the spine's middle line),
gives each cell the free site nearest that place with a free site on either
side, ties the inputs, leaves the outputs open, and sets the cells
do-not-touch and locked. ``global_connect`` then joins them to the rails.

=====  ========  ================  ========  ============================
Level  Clusters  Spare cells       Area      Farthest cell from its place
=====  ========  ================  ========  ============================
Tile   7         385 (357 gates)   46.5 um2  5.1 um (final layout)
Top    9         405 (374 gates)   48.8 um2  4.1 um (final layout)
=====  ========  ================  ========  ============================

The floorplan checks of both levels hold the plan in ``spares:settings``,
``spares:count`` (cells by kind and cluster), ``spares:places`` (each cell
within 10 um of its cluster's place, found again from the checked layout)
and ``spares:ties``. ``make vrs_tile-check-spare-fault``, in CI, runs the
tile's check on a copy with one spare moved to the die's corner and one
renamed out of its cluster, and both items fail there (``FAIL spares:places:
farthest cell 59.3 um from its cluster's place, 1 beyond 10 um``). The tile's
sign-off configuration plants the fault ``tile_spare_moved`` (one spare 40 um
west), which fails ``spares:places``.

Clock trunks
------------

The tree builder gave the tile's root nets a double-spacing rule on half of
its levels and the top's on all of them, because the tiles' clock pins with
their latency cover most of the top's core. ``route_trunks_apart`` in
``flow/lib/clock.tcl`` now finds every net of the tree that drives no register
by query after the tree is built and gives it a rule of its own at twice each
layer's spacing. The tree builder's rule is turned off. Global routing
judged the change, each pair of runs from one placed database:

=====  ==========================  ===========  =============  =========================
Level  Run                         Trunk nets   Trunk wire     Over adjusted capacity
=====  ==========================  ===========  =============  =========================
Tile   tree builder's rule         103          620.3 fF       18 edges, 18 tracks
Tile   twice the spacing by query  103          574.6 fF       35 edges, 35 tracks
Top    tree builder's rule         49           286.0 fF       33 edges, 33 tracks
Top    twice the spacing by query  49           286.0 fF       33 edges, 33 tracks
=====  ==========================  ===========  =============  =========================

Every edge over the adjusted capacity still had free tracks, and no run
overflowed. The tile's routing demand rose from 253,567 to 263,952 tracks
(30.9% to 32.2% of the supply), its trunk wire capacitance fell by 7%, and
detailed routing ended with no violation. The tile's grid takes the rule, so
both levels keep it. At the top the rule is the tree builder's own, on the
same 49 nets, and global routing did not change.

The trunks of release 1.1 already carried the tree builder's rule. Its ECO
stage held every other net as special wires, which carry no rule, so the
router laid the ECO's nets at the normal spacing beside ``clknet_0_clk``,
whose capacitance rose from 16.7 to 18.9 fF. A later metal-only ECO must
route its nets with the trunks' rule in force (Integration notes, section
Spare cells).

Top clock balance
-----------------

The first top built with spares and the new rule (run top-2.0-1) signed off
with +5.7 ps of setup in the flow and 2,812 hold buffers, 9.1% of the top's
cell area, against 8%. The tree builder had balanced the tiles' registers 6
to 15 ps after the top's own at FF. The top's constraints count the
tile-buffer inputs from the top's mean arrival, so each of the 2,048 tag
inputs of a late tile needed a hold cell. In release 1.0 the tiles came 1 to
10 ps early, by chance of the build.

The top's own register clock pins now carry a latency (``top_register_lag``),
which the builder builds as skew and then takes off. Any lag made the builder
add one level of about 25 ps to the top's registers:

=====  ===============================  ===============================  ============  ===========
Lag    Tiles against the top at FF      Tiles against the top at SS      Hold buffers  Setup
                                                                         at the tree   at the tree
=====  ===============================  ===============================  ============  ===========
0      +6 to +15 ps                     -2 to +7 ps                      1,151         +10.3 ps
5      -14 to -8 ps                     -27 to -20 ps                    166           +7.4 ps
10     -17 to -11 ps                    -30 to -22 ps                    167           +19.6 ps
15     -21 to -3 ps                     -32 to -14 ps                    102           +12.3 ps
20     -19 to -11 ps                    -35 to -23 ps                    113           +13.4 ps
=====  ===============================  ===============================  ============  ===========

5 ps keeps the tiles nearest the top at both corners, and is the value
built. The final top holds 492 hold buffers, 1.8% of its cell area.

Results against release 1.1
---------------------------

The figures of release 2.0 come from release run 2.0 (``make signoff`` on a
clean checkout), those of 1.1 from release run 1.1, whose tile is release
1.0's. Slacks are the sign-off's, worst over setup and output setup, and over
hold and output hold.

======================================  ====================  ====================
Figure                                  Release 1.1           Release 2.0
======================================  ====================  ====================
Tile setup, func and capture, SS        +50.4 ps              +29.4 ps
Tile setup, shift, SS                   +2,666.2 ps           +2,673.3 ps
Tile hold, every mode, SS               +20.1 ps              +40.9 ps
Tile hold, every mode, FF               +5.9 ps               +9.5 ps
Top setup, func and capture, SS         +30.6 ps              +26.2 ps
Top setup, shift, SS                    +569.9 ps             +550.9 ps
Top hold, every mode, SS                +48.7 ps              +49.4 ps
Top hold, func and capture, FF          +12.5 ps              +14.9 ps
Top hold, shift, FF                     +15.0 ps              +15.1 ps
Flat setup, SS                          +21.7 ps              +11.0 ps
Flat hold, FF                           +2.3 ps               +4.5 ps
Tile overflow at global route           27 edges over the     35 edges over the
                                        adjusted capacity     adjusted capacity
Top overflow at global route            12 edges over the     38 edges over the
                                        adjusted capacity     adjusted capacity
Tile cells                              18,058                18,935 (18,550
                                                              without spares)
Top cells of its own                    18,449                17,966 (17,561
                                                              without spares)
Cells with the tiles                    162,913               169,446 (165,961
                                                              without spares)
Tile cell area                          3,184.0 um2           3,281.4 um2
Top cell area of its own                1,775.0 um2           1,765.2 um2
Hold buffers, tile and top              2.6% and 4.1%         2.9% and 1.8%
Power, tile and top (func)              7.37 and 67.1 mW      7.48 and 67.9 mW
Power, tile and top (shift)             5.13 and 60.4 mW      5.22 and 61.2 mW
IR drop, func, tile, top and summed     0.38, 0.89, 1.27%     0.40, 0.92, 1.32%
IR drop, shift, tile, top and summed    0.13, 0.69, 0.82%     0.15, 0.70, 0.85%
Die area, tile and top                  5,593.5, 56,995 um2   5,593.5, 56,995 um2
======================================  ====================  ====================

The tile lost 21 ps of setup at ``tbuf_wr_credit`` into the write credit
count, a port path whose budget counts from the registers' mean clock
arrival. Its capture register is clocked before that mean in both releases
(25 ps now, 30 ps in 1.0), but the logic from the port came out 23 ps slower
in this synthesis: an AND3, an AO21 and an inverter ahead of the AO33 (197 ps
from the port), where release 1.0 had two AO22 cells (174 ps). The flat setup
margin's worst ends are, as in release 1.0, the long output nets from the
tiles to the die's edges: ``scan_out[26]`` in func mode (+11.0 ps against a
budget of 400 ps outside) and ``tbuf6_wr_data[283]`` (+15.3 ps). Both margins
are positive, and no repair was spent on them.


Release run
-----------

Release 2.0 is commit ``4fd379c``. ``make signoff`` on a clean clone of it,
with 8 threads and an empty home, ended after 41 min 26 s, and its final
DEFs have the same checksums as the working checkout's, built once before
and once after the layout hook moved into ``tools/``:

- ``vrs_tile``: ``SIGNOFF PASS``, 28 checks, record within 2% (26 figures).
- ``huchen_vrs``: ``SIGNOFF PASS``, 30 checks, the tile's sign-off taken by
  ``levels``, record within 2% (27 figures).
- Both shift-power configurations pass ``power`` and ``ir``, and the top's
  its IR split faults.
- ``make views-check``: no model more optimistic than its netlist by more
  than 4.4 ps, and every view constraint agrees with the project's own.
- Own checks: the 36-chain shift simulation (load, a two-edge capture and
  unload with the offset group clocks), the reset check, the chains (4 of
  1,159 in the tile, 4 of 272 to 273 at the top), the cell mix, the IR split
  and flat timing all pass.

On the same clone, ``make proof-writeback`` passed, ``make views-compare``
against release 1.1's views (built once from ``d52454f`` in a clone outside
this checkout) found the LEF pins of both levels (7,826 at the top, 972 in
the tile) and both tile-buffer pin orders equal, and ``make own-paths`` wrote
``runs/worst_paths.rst``. ``.ci/run`` on another clean clone passed in
651 s. ``signoff run --release`` passed on both levels in the working
checkout, on the same final DEFs: the tile with 29 checks and its three
faults (R-14 among them), the top with 31 checks and its ten faults (R-1,
R-12 and operation 5 taken out of the combiner among them).

What went wrong on the way
--------------------------

- The tile's first placement with spares stopped at ODB-0373: a tie net was
  set do-not-touch before its loads were connected. The rule is now set after
  the kit is wired.
- The top's floorplan check failed ``spares:settings`` on a plan that equals
  the flow's, because it compared the lists as strings. It now compares them
  as lists.
- The views' manifest stopped on the spare lists, which had no kind.
- Supply pins of the spares connected one by one were written as a regular
  ``VDD`` net in the DEF, which the chain check could not read (``FAIL
  chains: net VDD names an unknown port VDD``). The spares now join the
  rails by ``global_connect``.
- The top's hold buffers exceeded their share (Top clock balance).
- The tile's floorplan check could not read a routed DEF. Its layer item now
  walks each net's wire, as the top's does.

Repair left the tie nets as they are (RSZ-9918 on 21 tie outputs in the
tile), since they are do-not-touch. A tie cell has no capacitance limit in
the kit's Liberty, and the sign-off's electrical check passes.

Not checked
-----------

- A metal-only ECO with the spares was not tried on this release.
- Device-level LVS, as in release 1.0 (no ASAP7 deck).

Results
-------

Every figure below comes from release run 2.0: ``make signoff`` on a clean
checkout of ``4fd379c``, which rebuilt both levels from the RTL to GDS and the
hand-off views, ran the sign-off command on each level and its shift-power
configuration, then the own checks. Release 1.1's figure is given in brackets
where it moved, the tile's being release 1.0's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile
     - Top
   * - Setup slack, SS, every mode
     - 0 ps or more
     - +29.4 ps (+50.4)
     - +26.2 ps (+30.6)
   * - Hold slack, SS and FF, every mode
     - 0 ps or more
     - +9.5 ps (+5.9)
     - +14.9 ps (+12.5)
   * - Flat timing across both levels (own check)
     - 0 ps or more
     - setup +11.0 ps at SS, hold +4.5 ps at FF (+21.7 and +2.3)
     -
   * - Throughput, latency, requests per cycle
     - 128 pixels per cycle, 6 and 5 cycles, one per cycle
     - 128, 4 and 3 cycles, 1.00 on every tile
     -
   * - Static IR drop, functional peak workload
     - 0.6% tile, 1.8% top
     - 0.40% (0.38%)
     - 0.92% (0.89%), summed 1.32% of 2.4%
   * - Static IR drop, shift with random scan data
     - 0.6% tile, 1.8% top
     - 0.15% (0.13%)
     - 0.70% (0.69%), summed 0.85% of 2.4%
   * - Power, functional peak workload
     - (figure)
     - 7.48 mW a tile (7.37 mW)
     - 67.9 mW with the eight tiles (67.1 mW)
   * - Die area
     - 5,600 um2 tile, 57,300 um2 top
     - 5,593.5 um2, unchanged
     - 56,995 um2, unchanged
   * - Placed cells with spares
     - about 190,000 in all (estimate)
     - 18,935 (18,058)
     - 17,966 of its own (18,449); 169,446 with the tiles (162,913)
   * - Placed cells without spares
     -
     - 18,550
     - 17,561 of its own; 165,961 with the tiles
   * - Spare cells (kits of 17 gates and a tie cell)
     - about 2% of a level's cells
     - 385 in 7 clusters, 357 gates
     - 405 in 9 clusters, 374 gates
   * - SLVT share of cells
     - 35% at most
     - 1.9% (1.6%)
     - 7.5% (5.6%)
   * - Hold buffers, share of cell area
     - under 8%
     - 2.9% (2.6%)
     - 1.8% (4.1%)
   * - Scan chains, 36-chain shift simulation
     - 4 per level, 1,200 flops at most
     - 4 of 1,159
     - 4 of 272 to 273; all 36 chains pass
   * - Router violations, DRC, LVS
     - none
     - none
     - none
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS

The IR drops are at the workload's own power. The limit of 3% at 1.25 times
that power is 2.4% at it, shared as 0.6% in a tile and 1.8% at the top.

Release 2.0 is commit ``4fd379c``. On its release run both levels end in
``SIGNOFF PASS`` with the die-area goals in, the shift-power configurations
pass ``power`` and ``ir``, the shift simulation of all 36 chains on the final
netlists passes load, a two-edge capture and unload with the offset group
clocks, the IR drop is within its share per mode at each level and summed,
every own check passes, flat timing included, and the return queue's proof
passes. ``signoff run --release`` passed on both levels, with the release
faults planted, on layouts whose final DEFs match the release run's
(``doc/verification.rst``, section Release 2.0).
