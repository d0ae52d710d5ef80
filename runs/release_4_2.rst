Release 4.2
===========

Release 4.2 is a power-recovery job on the 1.1 GHz grade: the tile's
energy per cycle against release 3.0's, and the top's margin rule at the
tile-buffer inputs. Its power breakdown and hold budget are below, and
fifteen trials of the tile and the top with them. None gave a tile under its
goal with both levels inside the margin rule and flat timing clean, so the
tile stays release 4.1's, byte for byte, and draws 8.3% more energy a cycle
than release 3.0's. The trials showed that the top's margin rule was bound
at two tag inputs by two delay cells with hold to spare, and a step of the
top's ECO round now gives such cells a faster threshold: the top meets the
margin rule at +12.5 ps. Release 4.2 is open on the power goals and the
top's ``levels`` row.

Where the power goes
--------------------

Release 3.0 was built again from ``26e38a3`` (run base-3.0, ``make signoff``
on a clean clone, 6 threads, 53 min 11 s). Both levels ended in ``SIGNOFF
PASS`` with its record's figures (6.573 mW a tile, 60.06 mW in all, 5.206 mW
and 54.04 mW in shift) and its final DEFs are byte-equal to release 3.0's.
``make power-breakdown`` broke that run down at its 1.0 ns period
(``POWER_PERIOD=1.0``) and record-4.1's at 0.909 ns. Release 3.0's figures
are given at 1.1 times its rate, the goals' basis, so each line of the
excess column is a part of the gap. Figures in mW at TT with the peak
workload.

=================================  ======  =========  ======  =====  ======
Tile, by cell class                3.0     3.0 x 1.1  4.1     4.1    Excess
                                   cells              cells
=================================  ======  =========  ======  =====  ======
Flops, gated clock                 4,284   2.261      4,284   2.518  +0.258
Clock tree buffers                 287     1.293      131     1.243  -0.050
Clock gates                        174     0.651      174     0.745  +0.094
Other logic                        7,276   0.654      7,314   0.701  +0.047
Flops, free-running clock          352     0.587      367     0.647  +0.060
Port buffers                       968     0.573      968     0.588  +0.015
Buffers from repair                1,135   0.552      1,209   0.532  -0.020
Hold buffers                       1,353   0.302      1,698   0.455  +0.153
Cells resized by repair            1,661   0.358      1,637   0.398  +0.040
Total                                      7.231              7.829  +0.598
=================================  ======  =========  ======  =====  ======

================================  =========  =====  ======
Tile, by unit                     3.0 x 1.1  4.1    Excess
================================  =========  =====  ======
``u_writeback``                   1.887      2.130  +0.242
``u_tag_capture``                 0.966      1.143  +0.178
``u_block_fetch``                 0.157      0.216  +0.059
Cells feeding ports               0.408      0.461  +0.053
``u_group_table``                 0.349      0.394  +0.045
``u_pair_compare``                1.347      1.389  +0.042
``u_group_elect``                 0.621      0.636  +0.015
``u_request_issue``               0.200      0.215  +0.015
Clock tree                        1.293      1.243  -0.050
================================  =========  =====  ======

By component, release 3.0 at the grade's rate against 4.1: internal 4.114
and 4.564 mW, switching 3.097 and 3.200 mW, leakage 0.020 and 0.064 mW;
clock 1.944 and 1.988 mW, sequential 2.847 and 3.165 mW, combinational
2.439 and 2.675 mW.

Every flop of release 3.0's tile is RVT. Release 4.1's has 1,153 SLVT flops
(1.647 mW): the write data (512 flops, 0.852 mW against 0.689 mW in RVT at
3.0), the tag capture entries (512, 0.548 against 0.461 mW) and the shader
request and other port registers. They and their SLVT inverters and port
buffers meet the 189 ps that the grade leaves inside the tile on a
tile-buffer path (Specification, section Timing). The hold cells' excess is
on the tags: two cells in series on each of the 256 tag bits, 512 cells of
0.274 mW, where the tags take about 30 ps at FF for the 0 ps outside, and
223 and 196 cells on the scan paths behind the SLVT write-data and tag flops,
whose data switches every cycle. The tree builder took 144 of the 174 clock
gates to SLVT (0.607 mW), where release 3.0's were mostly LVT. The tree
itself has fewer, larger buffers than release 3.0's and draws less.

=================================  ======  =========  ======  =====  ======
Top's own cells, by class          3.0     3.0 x 1.1  4.1     4.1    Excess
                                   cells              cells
=================================  ======  =========  ======  =====  ======
Port buffers                       7,482   4.451      7,481   4.270  -0.181
Buffers from repair                5,445   1.886      5,049   1.887  +0.001
Clock tree buffers                 179     0.872      243     0.912  +0.039
Flops, free-running clock          454     0.683      454     0.677  -0.006
Other logic                        2,252   0.121      2,542   0.121  0.000
Flops, gated clock                 641     0.095      641     0.095  0.000
Clock gates                        18      0.056      18      0.042  -0.014
Cells resized by repair            349     0.015      217     0.011  -0.004
Hold buffers                       681     0.045      87      0.003  -0.042
Total                                      8.224              8.017  -0.207
=================================  ======  =========  ======  =====  ======

The top's own cells are 0.21 mW under their share, so the block's excess of
4.58 mW is the eight tiles' 4.78 mW less that.

The hold budget at the tile-buffer inputs
-----------------------------------------

The tile's 10 ps hold margin was derived from release 4.0's top. Release
4.1 built the top's registers 6 ps ahead of its tree's balance, which
changed the window that each tile carries. The budget compares the tile's own
hold at each input class (own timing on the sign-off's parasitics of
record-4.1: +9.19 ps at the tags, +6.93 ps at the credit) with flat hold at
each tile. The tags' flat figures are those of the Release 4.1 record,
section Model against flat after the change. The credit's are before the
flat ECO stage: 1 ps less the need that the stage listed in func mode, and
for tiles 4 and 5, which it did not list in func, the record's figure less
the edit that shift mode asked for at tile 4 (1.64 ps). The two sources time
different parasitics and differ by about 0.3 ps.

====  ==========  ==========  ===================  ===========
Tile  Tags, flat  Tags, need  Credit, flat before  Credit, need
                              the flat ECO stage
====  ==========  ==========  ===================  ===========
0     +4.23       4.96        -0.93                7.86
1     +4.55       4.64        -0.18                7.11
2     +6.57       2.62        +0.02                6.91
3     +5.83       3.36        -1.85                8.78
4     +9.26       -0.07       +4.00                2.93
5     +9.98       -0.79       +3.88                3.05
6     +6.71       2.48        -0.24                7.17
7     +7.03       2.16        -1.41                8.34
====  ==========  ==========  ===================  ===========

What every tile needs is 0 ps at its tags and 2.9 ps at its credit, and the
flat ECO stage aims 1 ps above 0. By the budget the tags could keep about
2 ps in the flow, against 10 ps now, and the tiles' differences would be
answered at the top. The trials below took the tags to 6 ps and 3 ps and the
credit to 8 ps (runs tile-4.2-b6 to tile-4.2-b3-c8, top-4.2-1 to
top-4.2-4). The tags with the least setup carry few hold cells (tile
4.1's worst tag path at SS has two RVT buffers of 47 and 42 ps in front of
an LVT port buffer, another has none), so their setup did not rise, while
the top took the hold that the tiles had held. The budget's margins were
therefore not kept, and the Specification, section Timing, says why.

Attempts
--------

Each trial changed one or two flow settings of release 4.1, ran the tile's
flow from synthesis in a scratch clone (2 to 3 minutes) and was judged by
the sign-off's power and slack checks (``signoff run --only power,slack``)
and by own timing of its tile-buffer ports. A trial whose tile held promise
was taken through the top's flow with that tile's views and judged by the
top's sign-off power and slack and by ``make own-flat``. Figures are
sign-off figures unless marked as own timing (flow parasitics).

Power trials of the tile, against release 4.1's 7.829 mW, +12.8 ps of setup
and +8.1 ps of hold:

================  =======================================  ==========  ==========  ==============
Run               Change                                   Expected    Power       Setup / hold
================  =======================================  ==========  ==========  ==============
tile-4.2-e1       Tag capture flops clocked 25 ps early    -0.14 mW    7.848 mW    +8.8 / +9.2
                  at SS (latency built as skew), for
                  fewer tag hold cells
tile-4.2-e2       As e1, tag capture flops RVT             -0.23 mW    7.720 mW    +8.9 / +9.1
tile-4.2-e3       Tag capture and tile-buffer output       -0.34 mW    8.383 mW    +6.5 / +9.2
                  registers 25 ps early, output stage
                  RVT
tile-4.2-g        No SLVT clock gates                      -0.09 mW    7.872 mW    +8.5 / +4.8
tile-4.2-b3r      Tags keep 3 ps of hold in the flow,      -0.19 mW    7.642 mW    +9.8 / +2.5
                  tag capture flops RVT
tile-4.2-b3r-c8   As b3r, the credit keeps 8 ps            -0.19 mW    7.654 mW    +14.0 / +1.4
================  =======================================  ==========  ==========  ==============

- Clocking the tag capture flops early (e1) took the tags' hold cells from
  0.455 to 0.347 mW and the tags' own setup from +13.5 to +16.9 ps, but the
  tree that builds the skew drew 0.14 mW more (1.386 mW, 141 buffers), and
  the tile's setup came to +8.8 ps, under the margin rule. With the output
  registers early as well (e3) the tree rose to 2.839 mW with 14,726 um of
  wire and 172 to 204 ps of latency, for the outputs' +44.6 ps in RVT (own
  timing). Two earlier CTS-stage probes tried to build the early branch
  without the builder's skew: moving the tag gates one level up after the
  tree unbalanced it (the tags 10 ps early, every other register 15 ps late,
  credit hold -4.7 ps), and a buffer of their own on the clock port's net
  before the tree was balanced away by the builder.
- Keeping the gates out of SLVT (g) saved 0.11 mW in the gates, but the
  builder made up their delay with 80 more buffers (1.410 mW) and hold
  repair with 505 more cells (0.613 mW).
- Tags with 3 ps of hold (b3r, b3r-c8) saved 0.07 mW of hold cells and, with
  RVT capture flops, 0.10 mW of flops: the best tile of the release. The RVT
  flop's setup time at SS on tile b3r-c8's worst tag path is 34.4 ps, against
  13.1 ps for the SLVT flop of release 4.1's, and that tile's timing view puts
  the tags' setup at the pins 16 ps later on average (70.0 against 53.8 ps
  at the least slew).
  Through that view the top missed setup (next table).
- Own timing of three trials that were not taken to a power run: the tags at
  6 ps with SLVT (b6) and RVT (b6r) flops, +7.6 and +8.6 ps of setup at the
  tags against +13.5 ps, and the tags at 3 ps with SLVT flops and the
  credit at 8 ps (b3-c8), +13.9 ps, hold +1.2 ps.

Top trials, against release 4.1's +8.4 ps of setup, +2.0 ps of hold, 87
hold cells, 8.02 mW of its own and flat timing +9.1 ps of setup and +1.0 ps
of hold:

============  ============================  ======  ==========  ============  ===============  ===========
Run           Change                        Hold    Top's own   Setup / hold  Flat setup /     Result
                                            cells   power                     hold, func
============  ============================  ======  ==========  ============  ===============  ===========
top-4.2-1     Tile b3r                      1,224   8.822 mW    +2.2 / +4.4   +4.8 / -0.5      Rejected
top-4.2-2     Tile b3r, tree built again    1,274   8.616 mW    -2.4 / +4.5   -2.2 / +1.7      Rejected
              with its lag corrected
top-4.2-3     Tile b3r-c8, as 2             1,104   8.630 mW    -3.2 / +1.5   +0.6 / -0.1      Rejected
top-4.2-4     Tile b3-c8, as 2              3,258   n/a         n/a           n/a              Stopped at
                                                                                               route (10.2%)
top-4.2-5     Tile e1, as 2                 872     8.029 mW    -14.4 / +2.9  -6.4 / +1.3      Rejected
top-4.2-6     Release 4.1's tile, tiles 3   153     8.435 mW    +9.1 / +1.0   +5.8 / +0.6      Rejected
              and 7 clocked later
============  ============================  ======  ==========  ============  ===============  ===========

- The top's tree did not come out as release 4.1's with any new tile,
  although the views' clock insertion differed by under 1.5 ps. With tile
  b3r-c8 it was 48 ps longer at SS (219 to 357 ps, 14 levels against 12),
  and with tile b3r the top's registers came 2.9 ps off their aim and 6 ps
  later than release 4.1's at FF. The top
  flow's lag of -6 ps is built by the tree builder as skew, and the same lag
  gave offsets of -7.6 to +0.6 ps at FF across the trials.
- The correction (top-4.2-2 to top-4.2-5) measured the top's registers
  against the tiles' at FF after the tree and, where they missed the aimed
  -2.6 ps by over 1 ps, built the tree again with the lag corrected by the
  miss. It hit the aim once (-2.7 ps, tile b3r) and overshot twice: -7.6 ps
  became +5.7 ps with the lag at -1.0 ps, and -6.3 ps became +2.5 ps. With
  release 4.1's tile the miss was within the tolerance (-3.1 ps), so the
  tree was not built again, and the hold cell counts after the tree and the
  route equalled release 4.1's (run top-4.2-0).
- With tiles of their own, the top took the tags' hold (997 of tile b3r-c8's
  1,104 cells stand in front of tile inputs) or the outputs' (730 of tile b3r's 1,224, where the top's
  registers came late), and each hold cell costs setup at SS.
- Clocking tiles 3 and 7 later (top-4.2-6) is the window's own fix: their
  tags bind the margin rule and their outputs have 38 and 52 ps of flat
  setup. The buffer that drives each of their clock pins alone was given
  its LVT twin after the tree, which put their registers 6 ps later at SS
  (8.8 ps after the top's) and 2 ps later at FF. The margin moved to tile
  2's tags at +9.1 ps, and the top's setup repair, which keeps 20 ps in the
  flow, moved port buffers of the later tiles' outputs to SLVT, 0.44 mW
  more internal power. Probes of the same idea on the balanced tree: an RVT
  ``BUFx2`` in front of each tile clock pin put the top's registers 21 ps
  ahead at FF and 35 ps at SS, the drivers' RVT twins 5.5 and 4.2 ps, their
  LVT twins 2.1 ps ahead at FF and 4.8 ps after at SS, where release 4.1's
  lag gives 3.1 ps ahead at FF and 0.6 ps after at SS.

No tile trial was kept. The early capture trials (e1 to e3) change the
tile's clock structure. They were trials, judged at the tile and, for e1,
through the top, and none was kept, so no review was held for them; a
release that takes one up needs the review first.

The top's margin rule
---------------------

Timed through the tile's view on release 4.1's layouts, only two tag
inputs had under 12 ps of setup at SS: ``tbuf_rd_data[18]`` of tile 7
(+8.3 ps) and of tile 3 (+9.7 ps). Each had an RVT ``HB1xp67`` delay cell of
the top's hold repair in front of its port buffer, 32 ps at SS, and over
15 ps of hold at FF with it. Repair keeps the first cell that meets hold
and does not take a cell back to a faster one where setup needs it. Trying
each twin and the port buffer's sizes on the final database (own timing on
the flow's constraints and extraction):

====================  ==========  ==========  ==========  ==========
Cell before the pin   Tile 7      Tile 7      Tile 3      Tile 3
                      setup SS    hold FF     setup SS    hold FF
====================  ==========  ==========  ==========  ==========
``HB1xp67`` RVT       +9.2        +17.2       +9.4        +16.9
``HB1xp67`` LVT       +17.6       +15.0       +17.9       +14.7
``HB1xp67`` SLVT      +22.5       +13.7       +22.7       +13.3
``BUFx2`` SLVT        +24.9       +12.7       +25.1       +12.3
====================  ==========  ==========  ==========  ==========

Run top-4.2-7 gave both cells their SLVT twins on release 4.1's final
top, which moves no wire: the top's sign-off setup rose from +8.4 to
+12.5 ps, flat setup from +9.1 to +11.6 ps, and every hold figure stayed as
it was. The top's ECO round now does the same by rule (``2b2159f``): each
hold cell that stands before a tile input with under 12 ps of setup in the
flow takes the fastest threshold twin that leaves the input 4 ps of hold at
FF through the view, the top's 1 ps and the 2.7 ps by which the view reads
a tile input's hold better than flat timing. The flat ECO stage then works
on the result, and made release 4.1's seven edits again. In the working
build (run eco-4.2) the round moved exactly those two cells.

Shader classes of the crossing tiles
------------------------------------

Release 4.1's record left the 17 to 25 ps of flat setup that the shader
classes of tiles 1, 2, 5 and 6 lost against release 4.0 untraced. Release
4.0's layouts were built again from ``9d3191e`` through the final stage
(run trace-4.2; the tile's DEF is byte-equal to release 4.1's), and
``scripts/path_classes.tcl`` timed both releases flat at SS in func mode on
the flow's extraction. Each worst path splits into its clock arrivals, the
common clock path credited back (CRPR) and the data path, in ps, 4.0 to 4.1:

==========  ==============  ==============  ==============  ==============
Class       Slack           Data path       Clock shift,    CRPR
                                            launch and
                                            capture
==========  ==============  ==============  ==============  ==============
shd1 in     +39.0 to +19.8  +17.8           -18.0, -15.8    0 and 0
shd2 in     +48.4 to +20.0  +30.6           -18.0, -16.8    0 and 0
shd5 in     +51.8 to +18.8  +34.4           -18.0, -16.0    0 and 0
shd6 in     +55.1 to +18.0  +35.9           -18.0, -19.4    0 and 0
shd1 out    +23.3 to +14.1  +8.2            -16.6, -15.8    13.9 to 12.2
shd2 out    +30.8 to +24.1  +15.0           -17.3, -15.8    13.9 to 20.8
shd5 out    +51.5 to +12.8  +24.5           -19.7, -15.8    30.2 to 12.2
shd6 out    +22.9 to +19.5  +10.0           -19.2, -15.8    13.9 to 17.2
==========  ==============  ==============  ==============  ==============

Release 4.1's shorter top tree moved every clock arrival 16 to 20 ps
earlier at SS, which largely cancels between launch and capture. The loss
is in the data paths across the neighbouring tile, which the top's repair
built again: tile 6's worst return input now crosses six ``BUFx2``
repeaters of three thresholds after its port buffer (232 ps from the port to
the last of them, one RVT at 43 ps and three LVT at 33 to 36 ps) where
release 4.0's crossed four (190 ps). Tile 5's request output also lost 18 ps of CRPR, because flat
timing now counts its budget from a register of tile 3, which shares less of
its clock path than release 4.0's reference in tile 5. Every class keeps
over 12 ps on this extraction and over 20 ps on the sign-off's.

Release 4.2 against release 4.1
-------------------------------

The tile is release 4.1's byte for byte, so its figures are given once. At
the top only the two cells' threshold differs. Figures of the sign-off
(record-4.2 and release-4.1) and of the own checks:

=================================  ===================  ===================
Figure                             Release 4.1          Release 4.2
=================================  ===================  ===================
Tile setup / hold, every mode      +12.8 / +8.1 ps      same
Tile power, functional / shift     7.83 / 5.33 mW       same
Top setup at SS, func and capture  +8.4 ps (tile 7's    +12.5 ps
                                   tags)
Top hold at FF, func and capture   +2.0 ps              +2.0 ps
Flat setup at SS (own check)       +9.1 ps              +11.6 ps
Flat hold at FF, func / shift      +1.0 / +1.4 ps       +1.0 / +1.4 ps
Top's hold buffers                 87 (0.3%)            87 (0.3%), two of
                                                        them SLVT
Top's SLVT share of cells          14.2%                14.3%
Block power, functional / shift    70.65 / 44.15 mW     70.65 / 44.15 mW
=================================  ===================  ===================

Every other figure of the Release 4.1 record, section Release 4.1 against
release 4.0, holds for release 4.2.

Release runs
------------

Run release-4.2-1 was ``make signoff`` on a clean clone of ``ba0ca36``,
the first release commit of 4.2, which kept release 4.1's layouts. It took
49 min 0 s on 8 threads and gave release 4.1's figures, DEFs, GDS and views
at both levels (``make views-compare`` against release 4.1's views, both
levels named unchanged: every view file equal). CI passed on the same commit
in 891 s (ci-4.2-1), and ``signoff run --release`` (release-check-4.2-1)
caught 6 of 6 faults in the tile and 14 of 14 at the top, failing only on
the open rows. The top's margin step came after it.

Run record-4.2 was ``make signoff SIGNOFF_ARGS=--record`` in the working
checkout at ``2b2159f`` (44 min 3 s, 8 threads): tile ``SIGNOFF OPEN`` on
goals, top ``SIGNOFF OPEN`` on levels and goals with +12.5 ps of setup,
views-check and every own check passing, flat setup +11.6 ps.

Run release-4.2 is ``make signoff`` on a clean clone of ``f76cd3e``, the
release commit, with an empty home and 8 threads. It took 46 min 44 s and
ended with exit 0:

::

    SIGNOFF OPEN vrs_tile (not signed off): 27 passed; open: goals
    SIGNOFF OPEN huchen_vrs (not signed off): 28 passed; open: levels, goals
    vrs_tile:   power_mw=7.8287 setup_slack_ns=0.012788 hold_slack_ns=0.008123
    huchen_vrs: power_mw=70.647 setup_slack_ns=0.012488 hold_slack_ns=0.001957
    shift runs: power_mw=5.3259 (tile), 44.152 (block), open on goals
    PASS  record       26 of 26 items passed (tile), 27 of 27 (top)
    Scan shift check: all 36 chains passed both unloads
    PASS: 72 figures compared, PASS: every port agrees (views-check)
    PASS flat:func:SS:setup: worst setup slack 11.6 ps
    PASS flat:func:FF:hold: worst hold slack 1.0 ps
    PASS flat:shift:FF:hold: worst hold slack 1.4 ps
    Own checks: every step passed

The final DEF and GDS have the SHA-256 of record-4.2's at both levels
(``82f77f31`` and ``7507be89`` for the tile, release 4.1's, and
``c379d3ca`` and ``16677203`` for the top). ``make views-compare`` against
release 4.1's views, built again from ``31f15e4`` outside this checkout
(their DEFs equal to release 4.1's), with the tile named unchanged, passes:
the LEF pins of both levels, both tile-buffer pin orders and all 26 of the
tile's view files are equal. The top's GDS, netlist, parasitics and nine
timing views differ by the two cells. The lock's comparison is not
applicable in a clone outside the project's folder, and ``signoff lock``
passes in the working checkout. CI (run ci-4.2) passed on a clean clone of
``f76cd3e`` with an empty home in 857 s on 6 threads.

``signoff run --release`` on release-4.2's layouts (run
release-check-4.2) caught every release fault, 6 in the tile and 14 at the
top, and failed at both levels only on the open rows, since a release admits
none. The top's goals pass the margin rule now, and fail only on power:

::

    PASS  faults       6 of 6 items passed (tile)
    SIGNOFF FAIL vrs_tile (not signed off): 27 passed; failed: goals
    FAIL  goals        5 of 6 items passed (top: power)
    PASS  faults       14 of 14 items passed (top)
    SIGNOFF FAIL huchen_vrs (not signed off): 28 passed; failed: levels, goals

Not run or left open
--------------------

- The rows of ``signoff/pending``: the power goals of both levels and modes
  (the tile 8.3% over release 3.0's energy a cycle) and the top's
  ``levels`` row, which needs the tile's run to pass.
- The tag capture and the write data stage were not changed at the RTL.
  One capture register per tag bit would clock 256 flops in every cycle
  where the entries clock 512 in every other, so it was weighed to save at
  most the hold cells' second load, and was not built.
- The trials' shift power was not measured, nor any trial tile's views
  checked against flat timing, since none was kept.
- The early capture trials changed the tile's clock structure without a
  review; none was kept.
- The top's tree is not reproducible against a new tile's views, and no
  trial found a way to build its register lag to within 1 ps. A release
  with a new tile will need that first.
- The margin step times the flow's constraints in func mode only; the
  sign-off and flat timing judge every mode and corner after it.
- The flat ECO stage still mends only paths that enter a tile input and
  does not time setup again after its edits.
