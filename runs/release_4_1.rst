Release 4.1
===========

Release 4.1 closes the flat hold miss of release 4.0 at the tiles' credit
inputs and narrows the top's margin at the tile-buffer inputs. The RTL, the
tile, the floorplans, the block pins and both tile-buffer pin orders are
release 4.0's. The top's clock tree puts its own registers 6 ps ahead of the
tree's balance, its hold repair keeps 1 ps, and a flat ECO stage at the end
of its flow slows the few tile inputs that flat timing still finds short of
hold. Every figure names its run, and the runs are listed in the run table.

The gap before any change
-------------------------

Release 4.0's record layouts were timed through the tile's timing view (the
top's sign-off) and flat (both netlists) on the sign-off's parasitics, with
``make view-against-flat`` (run ``gap-4.1``). The table gives the worst
tile-buffer input path of each tile, setup at SS and hold at FF, in ps.

====  ======  ==============================  ==============================
Tile  Input   Setup at SS: view, flat, diff   Hold at FF: view, flat, diff
====  ======  ==============================  ==============================
0     tags    +14.25, +25.99, -11.74          +8.24, +3.25, +4.99
0     credit  +9.69, +20.53, -10.84           +2.96, -1.53, +4.49
1     tags    +15.17, +26.89, -11.72          +7.47, +2.44, +5.03
1     credit  +9.72, +20.55, -10.83           +2.62, -1.78, +4.40
2     tags    +6.75, +18.41, -11.66           +10.34, +5.83, +4.51
2     credit  +9.32, +20.02, -10.70           +5.48, +1.37, +4.11
3     tags    +6.50, +17.75, -11.25           +10.32, +5.13, +5.19
3     credit  +6.00, +17.02, -11.02           +6.05, +1.35, +4.70
4     tags    +12.65, +23.91, -11.26          +9.31, +4.13, +5.18
4     credit  +12.41, +23.43, -11.02          +2.33, -2.31, +4.64
5     tags    +14.12, +26.20, -12.08          +8.71, +4.30, +4.41
5     credit  +9.32, +20.51, -11.19           +5.04, +0.55, +4.49
6     tags    +5.49, +17.27, -11.78           +8.82, +3.65, +5.17
6     credit  +8.74, +19.91, -11.17           +3.14, -1.35, +4.49
7     tags    +5.82, +17.76, -11.94           +7.83, +2.91, +4.92
7     credit  +9.72, +20.90, -11.18           +2.26, -2.25, +4.51
====  ======  ==============================  ==============================

The two open timing rows of release 4.0 are tile 6's tags at SS through the
view (+5.49 ps against the margin rule's +10) and tile 7's credit input at
FF flat (-2.25 ps). Stage by stage, at FF, the credit path reads as follows.

=====================================  ===========  ===========
Stage (tile 7's credit, hold at FF)    Flat         View
=====================================  ===========  ===========
Reference register, early arrival      185.25 ps    190.24 ps
Port, port buffer and wire to the pin  11.09 ps     11.71 ps
Input buffer and two gates in the      36.61 ps     in the arc
tile
Clock from the tile's pin to the       90.58 ps     in the arc
credit register, late
Uncertainty and the flop's hold time   15.31 ps     10.00 ps
Hold arc of the view at the pin        none         59.54 ps
Slack                                  -2.25 ps     +2.26 ps
=====================================  ===========  ===========

The reference of the flat path is a tile register (``block_tags[9]`` of
tile 7) and that of the view a top counter register. The capture clock
reaches the tile's pin at 129.3 ps flat and 130.15 ps through the view.

Model against flat
------------------

Both sessions read the same netlists, parasitics and constraints, and the
view's arcs agree with the flat paths within 0.5 ps (59.8 ps flat against
59.54 ps for the credit arc above). The whole difference is the reference
register of the port budget. The constraints count every budget from the
register nearest the mean clock arrival. Through the view, the tiles'
registers are inside the timing model, so the mean is that of the top's
1,044 register clock pins, and the reference is a counter register. Flat,
the tiles' 37,208 register clock pins dominate the mean, and the reference
is a tile register.

=======  =============================  =============================
Corner   Reference, view (mid)          Reference, flat (mid)
=======  =============================  =============================
SS       326.6 ps                       314.8 ps
FF       204.0 ps                       200.8 ps
=======  =============================  =============================

The top's own registers stood 12.1 ps after the tiles' registers at SS and
3.4 ps after at FF (mean arrivals by flat timing, tiles 311.4 to 317.4 ps
and top 326.6 ps at SS). The top's tree is balanced at FF against each
tile's ``max_clock_tree_path``, and from FF to SS the tiles' own trees grow
by a factor of 1.53 while the top's grows by 1.60, so an offset that is small
at FF is large at SS. A later reference delays every input, which costs
setup at SS and hides hold at FF. The view's remaining candidates (the
clock insertion and its derates, one arc for flops on different clocks,
input slew and ideal drivers, the corner's parasitics, common path
pessimism) account for under 0.5 ps.

The same offsets set the tile's hold budget. At FF the early-to-late window
of tile 7's credit register against its reference is 34.6 ps flat and
18.6 ps in the tile alone. The top's path from the port to the tile's pin
adds 11.0 ps, and the tile's own input driver model adds 4.1 ps in the tile
alone, so flat timing reads 16.0 - 11.0 + 4.1 = 9.1 ps less hold than the
tile's own sign-off. The tile's repair keeps 10 ps, and its sign-off read
6.9 ps on that path, since its extraction differs from the flow's.

Attempts
--------

Every top run below starts from release 4.0's tile and the top's
floorplan, and runs the top's placement, clock tree, routing and ECO round
again (runs named in the run table). Each was judged first at the
clock tree by the flow's arrival report, then by the top's sign-off slack
and by flat timing at SS and FF in func and shift. The tile runs were
judged by the tile's sign-off slack and power.

===================  ===========================  ==========================  ============================
Run                  Change and expected gain     Measured                    Outcome
===================  ===========================  ==========================  ============================
grade-4.1-eco        Flat ECO stage on 4.0's      Flat hold -2.3 to +1.8 ps   Flat hold clean, but the
                     top: flat hold to +1 ps at   (func), +2.5 ps (shift);    top's margin at tile 3's
                     a few ps of setup at SS      top setup +5.5 to +0.1 ps   credit input fell to 0.1 ps
grade-4.1-tree-mean  The tree builder sees the    Tree 40 ps shorter at SS;   Stopped at global route:
                     tiles' mean arrival (0.917   tiles 5.8 ps late at FF     1,867 hold buffers, hold
                     of max_clock_tree_path):                                 -22.9 ps at FF
                     offsets near 0
grade-4.1-ss,        Tree balanced at SS: SS      SS offset -6 ps, FF +0.7    963 top hold cells, flat
grade-4.1-ss-mean    offset near 0                ps (flow estimate); with    setup +0.3 ps at the
                                                  the mean view tiles 7 to    outputs; the mean-view run
                                                  14 ps late                  stopped at the tree
grade-4.1-lag4,      Top registers ahead of the   -6 ps: view against flat    -6 ps kept; -4 ps left nine
-lag6, -lag7         balance at FF: offsets       -3.0 ps at SS, +2.4 ps at   inputs short by up to
                     split, 3 to 4 ps each        FF; tree 35 ps shorter      5.3 ps; -7 ps built a tree
                                                                              30 ps longer
grade-4.1-lag6m1     As -lag6, top hold margin    Top setup +8.4 ps, hold     Kept (release 4.1)
                     1 ps: no extra delay on the  +2.0 ps; flat setup +9.1,
                     credit inputs                hold +1.0 and +1.4 ps; 87
                                                  hold cells
tile-4.1-hb          Tile hold repair with the    7.637 mW (-0.19); tile      Rejected: under the margin
                     HB delay cells: fewer,       setup +2.4 ps               rule
                     lighter hold cells
tile-4.1-hb-margin   As tile-4.1-hb, hold repair  7.520 mW (-0.31); setup     Rejected: the tags' hold
                     keeps 20 ps of setup         +15.9 ps, hold +1.0 ps at   would move to the top
                                                  the tags                    (about 8 ps flat)
===================  ===========================  ==========================  ============================

The flat ECO stage took three forms. Queried on the routed stage and
applied inside the ECO round (grade-4.1-eco-route), its edits were followed
by the round's own repair, which moved other paths, and the query's
parasitics missed one pin: setup -1.3 ps at the top and flat hold -0.6 ps.
As a stage of its own after the round, on the round's own extraction, it
changes only the pins it lists. Its first cell choice took the least delay
at FF that covered the need, which cost up to 2.3 times as much at SS. The
kept choice takes the least delay at SS that covers the need at FF, about
twice the FF delay.

Model against flat after the change
-----------------------------------

On the layouts of record-4.1, ``make view-against-flat`` reads each
tile-buffer input as below, in ps. The reference registers are a top
counter (``u_counters.gen_counter[4].low[2]``) through the view and a tile
register (``u_tile7/u_group_table.g_entry[56].addr_stored[7]``) flat at SS,
whose arrivals differ by 1.8 ps late and 6.9 ps early, against 11.4 and
12.2 ps at release 4.0.

====  ======  ==============================  ==============================
Tile  Input   Setup at SS: view, flat, diff   Hold at FF: view, flat, diff
====  ======  ==============================  ==============================
0     tags    +21.72, +23.84, -2.12           +5.99, +4.23, +1.76
0     credit  +17.43, +18.54, -1.11           +2.00, +0.82, +1.18
1     tags    +21.23, +23.68, -2.45           +6.45, +4.55, +1.90
1     credit  +16.73, +18.23, -1.50           +2.58, +1.13, +1.45
2     tags    +19.14, +21.58, -2.44           +9.05, +6.57, +2.48
2     credit  +12.76, +14.65, -1.89           +4.89, +2.94, +1.95
3     tags    +9.73, +11.51, -1.78            +8.46, +5.83, +2.63
3     credit  +13.12, +14.44, -1.32           +4.10, +2.28, +1.82
4     tags    +19.20, +20.86, -1.66           +11.65, +9.26, +2.39
4     credit  +13.24, +14.99, -1.75           +7.77, +5.64, +2.13
5     tags    +20.70, +22.76, -2.06           +12.41, +9.98, +2.43
5     credit  +18.76, +20.31, -1.55           +5.61, +3.88, +1.73
6     tags    +18.80, +21.25, -2.45           +9.36, +6.71, +2.65
6     credit  +13.57, +15.15, -1.58           +4.68, +2.96, +1.72
7     tags    +8.26, +9.99, -1.73             +9.29, +7.03, +2.26
7     credit  +12.39, +13.67, -1.28           +4.68, +2.91, +1.77
====  ======  ==============================  ==============================

The view now reads 1.1 to 2.5 ps worse than flat timing at SS and 1.2 to
2.7 ps better at FF. Tile 7's tags set the top's margin, +8.3 ps through the
view and +10.0 ps flat. The credit inputs of tiles 0, 1 and 3 to 7 carry the
flat ECO stage's resized port buffers (1.2 to 3.2 ps at FF, 2.2 to 5.8 ps at
SS). A further 1.7 ps at tile 7's tags would need the top's registers about
1.7 ps earlier at SS without moving them at FF, which the tree builder,
balancing at FF, does not give.

Release 4.1 against release 4.0
-------------------------------

Figures of the sign-off (record-4.1 and record-4.0, equal to their release
runs) and of the own checks. The tile is the same in both releases, so its
figures are given once.

=================================  ===================  ===================
Figure                             Release 4.0          Release 4.1
=================================  ===================  ===================
Tile setup / hold, every mode      +12.8 / +8.1 ps      same
Top setup at SS, func and capture  +5.5 ps (tile 6's    +8.4 ps (tile 7's
                                   tags)                tags)
Top hold at FF, func and capture   +2.3 ps              +2.0 ps (tile 0's
                                                        credit)
Top setup / hold in shift          +513.2 / +10.0 ps    +546.1 / +8.2 ps
Flat setup, SS (own check)         +10.3 ps             +9.1 ps
Flat hold, FF, func / shift        -2.3 / -0.2 ps       +1.0 / +1.4 ps
Top's own placed cells             17,208               17,184
Top cell area                      1,729.6 um2          1,705.8 um2
Top SLVT share                     20.6%                14.2%
Top hold buffers                   186 (0.7%)           87 (0.3%)
Mean clock arrival, all registers  312.5 / 199.1 ps     295.8 / 196.6 ps
(flat, SS / FF)
Top registers, flow estimate       334.8 / 207.1 ps     299.6 / 195.2 ps
(SS / FF)
Farthest register from the mean    10.2 / 8.0 ps        8.3 / 9.8 ps
(flat, SS / FF)
Tile power, functional / shift     7.83 / 5.33 mW       same
Top's own power, functional        8.19 mW (clock       8.02 mW (clock
                                   0.82, registers      0.95, registers
                                   0.77, logic 6.60)    0.77, logic 6.29)
Block power, functional / shift    70.82 / 44.09 mW     70.65 / 44.15 mW
IR drop, top, functional / shift   1.10% / 0.50%        0.94% / 0.56%
IR drop summed, functional /       1.59% / 0.65%        1.43% / 0.71%
shift
=================================  ===================  ===================

Flat timing by class, func mode, both levels flat on the sign-off's
parasitics with the 5% derates on every clock path
(``scripts/path_classes.tcl``), worst slack in ps. The core budgets count
from ``u_tile1/u_block_fetch.tag_entry[2]`` at SS and
``u_tile7/u_pair_compare.block_tags[9]`` at FF at release 4.0, and from
``u_tile3/u_group_table.allocated[57]`` and
``u_tile1/u_pair_compare.block_tags[211]`` at release 4.1 (the own check's
sessions), the AXI4-Lite budgets from ``u_axi_regs.s_axi_rdata``
registers in both.

==============================  ==============  ==============
Class                           Setup SS,       Hold FF,
                                4.0 / 4.1       4.0 / 4.1
==============================  ==============  ==============
Internal, both levels           +40.0 / +36.0   +8.1 / +8.1
Tile-buffer inputs              +17.0 / +10.0   -2.3 / +0.8
Tile-buffer outputs             +8.0 / +13.3    +24.3 / +21.8
Shader inputs, tiles 1, 2, 5,   +45.6 / +20.9   +58.6 / +60.8
6
Shader outputs, tiles 1, 2, 5,  +38.0 / +20.7   +98.7 / +89.3
6
Shader ports, tiles 0, 3, 4, 7  +171.5 /        +6.8 / +6.8
                                +174.6
Descriptor inputs               +80.2 / +68.5   +9.1 / +10.1
Descriptor ready                +63.8 / +96.6   +88.3 / +72.4
AXI4-Lite inputs                +204.5 / +88.3  +6.2 / +5.9
AXI4-Lite outputs               +672.8 /        +52.9 / +51.2
                                +664.7
==============================  ==============  ==============

The class script times the sign-off's parasitics, and the own check the
flow's extraction, so their worst figures differ by about 1 ps. The shader
classes of the crossing tiles lost 17 to 25 ps and keep over 20 ps. The
top's setup repair, which no longer sees the 10 ps offset through the view,
sized their repeaters less, which was not traced net by net.

Release run
-----------

Run release-4.1 is ``make signoff`` on a clean clone of ``31f15e4``, with an
empty home and 8 threads, beside run ci-4.1. It took 47 min 36 s and ended
with exit 0:

::

    SIGNOFF OPEN vrs_tile (not signed off): 27 passed; open: goals
    SIGNOFF OPEN huchen_vrs (not signed off): 28 passed; open: levels, goals
    PASS  record       26 of 26 items passed (tile), 27 of 27 (top)
    Scan shift check: all 36 chains passed both unloads
    PASS: 72 figures compared (views-check), PASS: every port agrees
    own-flat: passed

The shift-power runs are open on their goals alone. The final DEF and GDS of
both levels are byte-equal to record-4.1's (sha256 ``82f77f31`` and
``7507be89`` for the tile, ``dcfcf5cd`` and ``33690145`` for the top), and the
tile's to release 4.0's. ``make views-compare`` against release 4.0's views
(built from ``9d3191e``) passes with ``VIEWS_UNCHANGED=vrs_tile``: the LEF pins
of both levels and both tile-buffer pin orders are equal, and every one of
the tile's 26 view files is equal. The lock's comparison is not applicable
in a clone outside the project's folder, and ``signoff lock`` passes in the
working checkout.

``signoff run --release`` on these layouts (run release-check-4.1) caught
the tile's 6 faults and 13 of the top's 14. The fault
``fetch_reset_one_edge_short`` still shortened the reset in the proof's top,
from which the reset length had moved to the harness when the proof's clock
was put under the solver, so the proof passed. With the fault's edit on the
harness (``8b14bf7``, run release-check-4.1b) all 14 are caught, and both
levels fail only on the open rows, since a release admits none.

Not run or left open
--------------------

- The margin rule at the top stands open at +8.4 ps. The remaining 1.6 ps
  at tile 7's tags would need the top's registers earlier at SS alone.
- The power goals stand open. The tile's two attempts (tile-4.1-hb and
  tile-4.1-hb-margin) traded the margin rule or moved the tags' hold to the
  top, and the top's 0.17 mW is the only gain kept.
- The flat ECO stage mends only paths that enter a tile input, and it does
  not time setup again after its edits. The sign-off and flat timing judge
  the result.
- The shader classes of tiles 1, 2, 5 and 6 lost 17 to 25 ps of flat setup
  against release 4.0 and keep over 20 ps. Their repeaters were not traced
  net by net.
- The tile-4.1-hb-margin tile was taken through the top's flow only to
  global route (2,051 top hold cells, WNS -16.3 ps and TNS -6,211 ps there),
  so its flat timing was not measured.
- The last item of the review's report was cut off and is not recorded.
