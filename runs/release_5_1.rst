Release 5.1
===========

Release 5.1 mends three faults of release 5.0. A read taken at the AXI edge
where a counter clear acts returned the cleared count. The tile's core was
held at release 2.0's 72.63 um, so the tile started at 52.0% utilization
against the requirement's 54%, and the floorplan check compared an unread
setting instead of measuring the start. The cell-mix check counted only
hold cells named ``hold*``, while the top's flat ECO stage named its cells
``flat_hold*``. The limits, goals and margins are release 5.0's.

The runs of this record are ``tile-5.1-*``, ``top-5.1-*`` and the rows after
them in the run table. The trials ran in scratch worktrees, each with a
build of its own: a tile trial from its floorplan to its sign-off's power
in both modes, a top trial from the top's synthesis to its final stage with
the trial tile's views.

Counter clear at its AXI edge
-----------------------------

``vrs_axi_regs`` raises ``counter_clear`` from a register on ``axi_clk``, so
it stays high for both core edges of an AXI cycle, and ``vrs_counters``, on
the core clock, restarted the counter at both. The counter was therefore
cleared one core cycle before the AXI edge at which the Interface, section
Counters, says the clear acts, and a read taken at that edge returned the
events of one core edge. The counters now take the AXI gate's enable from
``vrs_clock_ctrl`` and apply a clear, to the low bits and to the upper
bits' clock gate, only at a core edge that is an AXI edge.
``counter_clear`` is the only pulse from the AXI registers to the core;
``CONTROL.ENABLE`` and ``COMBINE.OP`` are levels.

The register test gained a phase that offers a read while the clear's
write is taken, so that the read lands on the clear's edge: twice on
``STALL_COUNT`` with all eight request ports stalled, and once on
``STATUS`` with three colors dropped while ``DROP_COUNT`` clears.

==================================  ===========  ===========  ===========
Read at the clear's AXI edge        Expected     RTL of 5.0   RTL of 5.1
==================================  ===========  ===========  ===========
``STALL_COUNT``, first clear        0x000006e9   0x00000008   0x000006e9
``STALL_COUNT``, second clear       0x00000040   0x00000008   0x00000040
``STATUS`` at ``DROP_COUNT``'s      0x00000001   0x00000000   0x00000001
clear
==================================  ===========  ===========  ===========

On release 5.0's RTL the test ends ``BENCH FAIL`` with the three
scoreboard misses; on release 5.1's every bench test passes in the
simulator and in the sign-off's bench, coverage and mutant runs (30 of 30
and 19 of 20 control mutants caught, the survivor being release 3.0's, tile
2's read-pointer reset).

The tile at 54%
---------------

The floorplan stage now sizes the square core from the synthesized cells,
every flop counted as its scan twin, at 54%, rounded up to whole rows. The
2,743.6 um2 of cells give 264 rows, a 71.28 um core and a 73.44 um die
(5,393.4 um2), which starts at 54.00%. The top's die follows: 323.57 um by
170.64 um (55,213.6 um2) against 328.81 um by 173.34 um. Every pin moves
with the edges it sits on, and the pin orders, edges and layers stay.

The floorplan check measures the start on the floorplan's own DEF, every
cell but taps and fill over the core, and passes within half a point of
54%. On release 5.0's floorplan it printed::

    FAIL outline:start_utilization: 13802 cells of 2743.6 um2 in a 72.630 x 72.630 um core start at 52.01%, target 54%

``make vrs_tile-check-start-fault`` in CI and the tile's fault
``tile_core_held`` widen a copy of the floorplan to that held core and
require the same failure.

The tile's trials
-----------------

The new core changed the tile's power more than its timing. Power is the
sign-off's at TT with the peak workload, shift power its shift
configuration's, both from ``signoff run --only power``. Setup and hold are
the flow's own at the final stage.

=============  =====================================  ========  ========  ===========  ==========  ==========
Run            Settings                               Power     Shift     Flow setup   Tree        Result
                                                                          / hold       buffers
=============  =====================================  ========  ========  ===========  ==========  ==========
tile-5.1-0     Release 5.0's flow on the 54% core     6.818 mW  5.180 mW  +31.5 /      226         Over the
                                                                          +6.3 ps                  goal
tile-5.1-1     Workload's power priced in placement   6.708 mW  5.539 mW  +31.9 /      711         Over the
               and repair                                                 +5.2 ps                  shift goal
tile-5.1-2     Workload's power priced in repair      6.774 mW  5.147 mW  +33.2 /      226         Over the
               only                                                       +5.5 ps                  goal
tile-5.1-3     As 2, tree skew bound 20 ps            6.636 mW  5.112 mW  +29.4 /      230         Top fails
                                                                          +5.9 ps
tile-5.1-4     As 1, registers of one clock gate      6.593 mW  5.145 mW  +35.3 /      223         Kept
               placed together                                            +5.6 ps
=============  =====================================  ========  ========  ===========  ==========  ==========

- On the new core, release 5.0's flow took 0.151 mW more than release
  5.0's tile. By cell class, 0.115 mW of it lay in the clock tree's
  buffers: 226 against 186, from leaves that split each gated group of
  registers into more and smaller clusters, with a deeper tree (latency
  172.6 to 181.6 ps at CTS against 163.9 to 174.3 ps). The clock gates were
  sized up to ``ICGx6p67DC`` and ``ICGx8DC``.
- Options of the tree builder were tried on the placed tiles of tile-5.1-0,
  tile-5.1-1 and release 5.0 (rebuilt in a scratch worktree at ``49c2585``,
  whose sources build release 5.0's layouts), judged by ``make
  vrs_tile-estimate`` alone (run cts-5.1): leaf cluster sizes of 12 to
  32, a cluster span of 20 um, slew aims of 42 to 55 ps, ``BUFx4`` leaves,
  clock gates as leaves and skew bounds of 12 to 20 ps. They built 64 to
  828 buffers, and no option built fewer than the defaults on both
  placements while meeting the 10 ps bound and the slew aim.
- Pricing the workload's power in placement (tile-5.1-1) gave a tree of
  711 buffers, which drives each gated group through leaf buffers. These
  toggle in every shift cycle, and shift power rose by 0.36 mW. Release
  5.0's trials tile-5.0-4 and 5 rose by 0.4 mW in shift; their trees were
  not counted, so whether the same cause raised them is not known.
- With the skew bound at 20 ps (tile-5.1-3) the tile drew 0.138 mW less,
  but its registers spread by 16 ps, and the top on it took 2,049 hold
  cells, missed its routed setup by 22.2 ps and flat setup by 10.1 ps
  (top-5.1-1).
- Placing the registers of one clock gate together (tile-5.1-4) kept the
  tree at 223 buffers with the workload priced in placement, and the
  tile's clock tree and gates drew 1.784 mW against release 5.0's 1.763 mW.
  The hold buffers fell to 925 (2.4% of cell area). It is kept.

The place, clock, route and ECO stages read the workload's dump, so the
tile's layout now follows the testbench's workload run and the top's RTL
as well as its own sources, and ``make`` remakes it when either changes.

The top's trials
----------------

Each top trial ran the top's flow from its synthesis on the trial tile's
views, with the lag that its row gives. Hold cells count every hold cell of
the top's final stage.

=============  =================  ==========  ==============  ===========  ==========
Run            Lag; tile          Hold cells  Tiles against   Flat setup,  Result
                                  (share)     the top at FF   flow
=============  =================  ==========  ==============  ===========  ==========
top-5.1-0      +3 ps; 5.1-0       509 (1.7%)  -3.5 to +4.5    +13.3 ps     Tile over
                                                                           its goal
top-5.1-1      +3 ps; 5.1-3       2,049       -11.9 to -5.8   -0.1 ps      Rejected
                                  (7.1%)
top-5.1-2      +3 ps; 5.1-4       1,105       -13.4 to -6.6   +2.0 ps      Rejected
                                  (3.8%)
top-5.1-3      -6 ps; 5.1-4       1,119       +0.0 to +8.7    +8.1 ps      Rejected
                                  (3.9%)
top-5.1-4      -3 ps; 5.1-4       752 (2.5%)  -6.7 to +4.6    +25.5 ps     Kept
top-5.1-5      0 ps; 5.1-4        2,021       -2.6 to +5.2    +6.8 ps      Rejected
                                  (6.8%)
=============  =================  ==========  ==============  ===========  ==========

- With release 5.0's lag of +3 ps the new tile's registers came 6.6 to
  13.4 ps before the top's at FF, and the top took 1,105 hold cells. Flat
  timing found 11 top registers and three tile inputs short of flat hold
  (-4.0 ps), of which the flat ECO stage mends only the tile inputs, and
  flat setup stood at +2.0 ps.
- Of the four lags only -3 ps kept flat setup over 10 ps, and it took the
  fewest hold cells, so the top keeps -3 ps. As at release 5.0 the counts
  follow the builder's tree, not the lag.
- The flat ECO stage found no tile input under 1 ps of flat hold at
  -3 ps.

The hold budget by input class (Specification, section Release 5.0) was
not measured again on these layouts, and no flat timing by class was made;
the own flat check judges every path across the levels.

The tile's outline follows the plan's own rule, the floorplan keeps its
structure (rows of tiles, channels, pin edges), and the clock structure of
neither level changed: the tile's tree is balanced to 10 ps as before, and
the top's is built with another lag value. No review was therefore held.

Hold cells
----------

The flat ECO stage names its delay cells ``hold_flat*``, so every hold cell
that the flow inserts begins with ``hold``, and the cell-mix check also
counts every delay cell (``HB1xp67`` to ``HB4xp67``) under any name, each
cell once. On a copy of the placed tile with one delay cell named
``flat_hold`` and another named ``eco_delay``, release 5.0's check counted
no hold buffer and release 5.1's counts two. ``make
vrs_tile-check-hold-count`` in CI requires that count. The flat ECO stage
inserted no cell in release 5.1. At the top the new rule also counts 23
port input buffers that hold repair resized to delay cells under their
``input*`` names, which the name rule missed: 775 hold buffers (2.6% of the
top's cell area) against 752 by name.

Before and after
----------------

Release 5.0's figures are run release-5.0's, release 5.1's run
record-5.1's, which release-5.1 repeats.

==================================  ==================  ==================
Tile                                Release 5.0         Release 5.1
==================================  ==================  ==================
Die, starting utilization           74.79 um, 52.0%     73.44 um, 54.0%
Power, func (mW)                    6.667               6.593
Internal, switching, leakage        3.792, 2.854,       3.721, 2.848,
                                    0.021               0.024
Clock tree, clock gates, hold       1.078, 0.685,       1.113, 0.671,
buffers (mW)                        0.313               0.223
Power, shift (mW)                   5.082               5.145
Setup, SS / hold, SS and FF (ps)    +32.4 / +7.2        +42.7 / +5.6
Placed cells, cell area (um2)       17,615, 3,155.3     17,567, 3,133.0
SLVT share, hold buffer area        2.1%, 2.9%          3.1%, 2.4%
Clock latency, skew (ps)            157.4, 10.9         159.5, 16.9
IR drop, func / shift               0.52% / 0.14%       0.40% / 0.13%
==================================  ==================  ==================

==================================  ==================  ==================
Top                                 Release 5.0         Release 5.1
==================================  ==================  ==================
Die                                 328.81 x 173.34 um  323.57 x 170.64 um
Power, func, with the tiles (mW)    60.91               60.23
Top's own, func (mW)                7.57                7.49
Power, shift, tiles at their shift  42.10               42.60
power (mW)
Setup, SS / hold, SS and FF (ps)    +37.1 / +8.1        +28.9 / +5.9
Placed cells of its own, cell area  17,255, 1,718.5     17,558, 1,733.4
(um2)
SLVT share, hold buffer area        7.7%, 0.9%          6.4%, 2.6%
IR drop, func / shift               0.90% / 0.48%       0.74% / 0.52%
Flat setup at SS / hold at FF       +26.8 / +5.7 ps     +25.5 / +1.5 ps
==================================  ==================  ==================

The tile's sign-off skew rose from 10.9 to 16.9 ps with the tree still
bounded to 10 ps in the flow. The top's hold buffer share counts 23 port
input buffers that its hold repair resized to delay cells (``HB1xp67`` and
``HB2xp67`` under ``input*`` names), which the rule of release 5.0 left
out; its own hold cells are 752. The top's flat hold at FF is +1.5 ps at
``u_desc_in.input_data[58]``, a descriptor input register of the top, whose
hold the top's own repair holds at its 1 ps margin; no tile input is under
1 ps flat.

Release runs
------------

- record-5.1: ``make signoff SIGNOFF_ARGS=--record`` on the working
  checkout at ``fa26a39``, 8 threads, 66 min beside other runs. ``SIGNOFF
  PASS`` at both levels, the shift runs within their goals, every own check
  passing. Its figures are ``runs/signoff.csv`` of ``b60aa02``, the release
  commit, and its final DEFs equal those of tile-5.1-4 and top-5.1-4.
- release-5.1: ``make signoff`` on a clean clone of ``b60aa02`` with an
  empty home, 8 threads, 75 min 46 s beside the CI runs and the release
  check, exit 0. Both levels ``SIGNOFF PASS``, the record check passing at
  both, the 36-chain shift simulation, ``make views-check`` and every own
  check passing. Final DEF and GDS equal to record-5.1's at both levels.
  ::

    SIGNOFF PASS vrs_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS huchen_vrs: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    Scan shift check: all 36 chains passed both unloads
    PASS flat:func:SS:setup: worst setup slack 25.5 ps, 10.0 ps needed
    PASS flat:func:FF:hold: worst hold slack 1.5 ps
    IR split check: all passed

- ci-5.1: ``.ci/run`` on a clean clone of ``b60aa02`` failed after 784 s:
  the gate mutant script looks for each gate's enable by its text and did
  not find the counters' new one. ci-5.1b on ``bade0b2``, with the text
  mended, failed after 943 s: the spare fault's copy of the placed tile had
  no floorplan DEF beside it for the new start measure. ci-5.1c on
  ``9262a02`` passed in 1,471 s beside release-5.1. Neither mend changes a
  layout.
- release-check-5.1: ``signoff run --release`` at both levels on
  release-5.1's layouts: ``SIGNOFF PASS`` at both levels, 7 of 7 tile
  faults (``tile_core_held`` among them) and 14 of 14 top faults caught.
  The lock is not applicable in a clone without the lock's folder;
  ``signoff lock`` passes in the working checkout.
- views-compare-5.1: ``make views-compare VIEWS_OUTLINE_CHANGED=1`` against
  release 5.0's views, built again at ``49c2585`` in a scratch worktree
  (views-5.0b): the tile's 972 and the block's 7,826 LEF pins keep their
  names, directions, uses, layers and edges, and both pin orders are equal
  without their places. The plain comparison fails on every moved shape.
  views-5.0b was not compared with release-5.0's layouts, which this
  machine no longer holds.

Not run or left open
--------------------

- The tile's power follows its clock tree, which the builder shapes from
  the placement, and no setting was found that steers the tree on both
  release 5.0's and release 5.1's placements. The margins stand at
  0.137 mW a tile, 0.87 mW for the block, 0.075 mW a tile in shift and
  0.62 mW for the block in shift.
- The tile's layout now depends on the workload's dump, so a change of the
  testbench's workload run or of the top's RTL remakes it.
- The top's lag was chosen by the result of four values, not built to an
  aim; at 0 ps, whose tiles' registers came closer to the top's, the top
  took 2,021 hold cells against 752 at -3 ps.
- The hold budget by input class and the flat timing by class were not
  measured again on release 5.1's layouts.
- The register test's new phase covers ``STALL_COUNT`` and ``STATUS``; the
  other counters meet clears at their edge only by the random phase before
  it, whose draw was not checked for such a meeting.
- Whether 80 group-table entries now fit the die goal at 54% was not built.
