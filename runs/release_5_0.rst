Release 5.0
===========

Release 5.0 brings the block back to the requirement's 1.0 GHz from release
4.2's sources. The lock times ``clk`` at 1.0 ns in func and capture and
``axi_clk`` at 2.0 ns again, and the goals return to release 3.0's: at most
6.73 mW a tile and 61.1 mW in all at the functional peak workload, 5.22 mW
and 43.22 mW in shift, with at least 10 ps of setup at SS at each level and
flat. Every setting that the 1.1 GHz grade chose at 0.909 ns was weighed
again at 1.0 ns on routed builds and kept or reverted by its figure
(Specification, section Release 5.0). The floorplans, pins and pin orders
are release 4.2's.

The runs of this record are ``tile-5.0-*``, ``top-5.0-*`` and the rows after
them in the run table. The trials ran in scratch worktrees, each with a
build of its own: a tile trial from synthesis to its sign-off's power and
timing in both modes, a top trial from the top's synthesis to its final
stage with the trial tile's views, then the top's power and timing.

Constraints at 1.0 ns
---------------------

Every port budget outside the block is the requirement's, so each port
path gains 91 ps inside the block against the grade. The tile takes
release 3.0's 700 ps outside on its tile-buffer ports (690 ps at the
grade). Its shader ports get 750 ps outside, against release 3.0's 550 ps
and the grade's 600 ps, because the top's crossing nets took 272 ps in
release 4.2 and the top's share was 100 ps at release 3.0, whose flat setup
stood at +3.4 ps on such a net. The tile keeps 220 ps for its shader
output stage, which takes about 200 ps with RVT cells.

The RTL is release 4.2's. No RTL was changed or reverted, so the locked
testbench, equivalence, coverage and the mutants judge it as at release
4.2, in every sign-off run of this record.

The tile's trials
-----------------

The tile was first built with the grade's settings at 1.0 ns (tile-5.0-0),
then with each of the grade's choices taken back in turn. Power is the
sign-off's at TT with the peak workload, shift power its shift
configuration's, setup and hold the sign-off's worst at SS and FF.

=============  =====================================  ========  ========  ==========  ==============  ====================
Run            Settings                               Power     Shift     Setup /     SLVT, hold      Result
                                                                          hold        buffers
=============  =====================================  ========  ========  ==========  ==============  ====================
tile-5.0-0     The grade's (SLVT port registers,      7.097 mW  5.374 mW  +31.7 /     14.9%, 1,849    Over both goals
               hold margin 10 ps)                                         +8.3 ps
tile-5.0-1     RVT port registers                     6.707 mW  5.109 mW  +30.9 /     2.2%, 1,364     Power within
                                                                          +11.2 ps                    0.3% of the goal
tile-5.0-2     As 1, hold margin 6 ps                 6.667 mW  5.082 mW  +32.4 /     2.1%, 1,169     Kept
                                                                          +7.2 ps
tile-5.0-3     As 2, release 3.0's single entry       6.696 mW  5.116 mW  +34.2 /     3.5%, 1,009     Copies kept
               flag                                                       +6.8 ps
tile-5.0-4     As 2, setup repair margin 10 ps        6.676 mW  5.503 mW  +23.1 /     4.4%, 1,212     Rejected
                                                                          +8.9 ps
tile-5.0-5     As 2, setup repair margin 0 ps         6.728 mW  5.488 mW  +33.5 /     4.7%, 804       Rejected
                                                                          +5.5 ps
=============  =====================================  ========  ========  ==========  ==============  ====================

- The SLVT port registers cost 0.390 mW a tile, more than the 0.32 mW that
  the Release 4.2 record's breakdown gave them at the grade's rate, and
  0.265 mW in shift. At 1.0 ns the tile keeps +30.9 ps of setup without
  them, so they are reverted.
- The 6 ps hold margin saves 0.040 mW. Its flat need is derived in the
  Specification, section Release 5.0: the tags need at most 2.2 ps of the
  tile's hold and the credit 11.7 ps, and the tile's sign-off gives them
  7.6 and 18.7 ps.
- Release 3.0's single entry flag (tile-5.0-3) has 15 flops fewer, but the
  buffer tree that spreads it to 256 multiplexers draws more than the copies,
  0.029 mW more a tile and 0.034 mW more in shift. The copies stay.
- The setup margin moves shift power by 0.4 mW (tile-5.0-4 and 5), through
  the placement and stitching of the chains rather than through the
  repairs, and neither lower margin saves functional power, so it stays
  at 20 ps. That spread is a risk to the shift goal, noted at the end.
- The credit count's two next values add no register and were not measured
  alone. The tree balanced to 10 ps draws 1.763 mW with its gates against
  release 3.0's 1.767 mW, so it stays.

The top's trials
----------------

Each top trial ran on tile-5.0-2's views (top-5.0-5 on tile-5.0-1's). Hold
cells at the tags are the top's delay cells whose first endpoint is a tag
capture flop. The top's own power excludes the tiles.

=============  =================  ==========  =========  ===========  ===========  =========  ==========
Run            Lag; tile          Hold cells  At the     Top's own    Setup /      Flat       Result
                                  (share)     tags       power        hold         setup
=============  =================  ==========  =========  ===========  ===========  =========  ==========
top-5.0-0      -6 ps; 5.0-2       1,934       1,221      7.859 mW     +41.8 /      +33.6 ps   Block
                                  (6.4%)                              +4.5 ps                 61.19 mW
top-5.0-1      0 ps; 5.0-2        795 (3.0%)  n/a        n/a          n/a          -2.5 ps    Stopped at
                                                                                              flat setup
top-5.0-2      +3 ps; 5.0-2       240 (0.9%)  135        7.569 mW     +37.1 /      +26.8 ps   Kept
                                                                      +8.1 ps
top-5.0-3      +6 ps; 5.0-2       534 (1.8%)  340        7.709 mW     +29.2 /      +25.7 ps   Rejected
                                                                      +9.9 ps
top-5.0-4      +10 ps; 5.0-2      2,065       1,493      7.926 mW     +19.0 /      +22.8 ps   Rejected
                                  (6.9%)                              +10.3 ps
top-5.0-5      -6 ps; 5.0-1       609 (2.0%)  403        7.573 mW     +21.1 /      +14.6 ps   Block
                                                                      +10.4 ps                61.23 mW
=============  =================  ==========  =========  ===========  ===========  =========  ==========

- With the grade's lag the top took 1,221 hold cells at the tags, which
  toggle in every cycle, and the block came to 61.19 mW, over its goal.
  With the tile's 10 ps margin (top-5.0-5) the top took 403 and the tile
  0.040 mW more, 61.23 mW in all.
- The tiles' registers against the top's mean at FF do not explain the
  counts: -4.8 to +8.9 ps at -6 ps and -3.8 to +9.3 ps at +3 ps. The
  builder's tree differs from run to run, and the lag is chosen by its
  result.
- At 0 ps the top's routed setup stood at -1.9 ps and flat setup at
  -2.5 ps at ``scan_out[7]``, whose 400 ps in func run from tile 1 to the
  west edge; the new flat setup stage stopped the run there.
- The flat ECO stage found no tile input under 1 ps of flat hold in any
  trial, and the margin step moved no cell.

Hold budget and lag
-------------------

The Specification, section Release 5.0, derives both from run classes-5.0,
the path classes of top-5.0-2's layouts on the sign-off's parasitics. The
tile alone keeps +7.6 ps of hold at its tags and +18.7 ps at its write
credit at FF. Flat timing reads +5.4 to +12.3 ps at the tags of the eight
tiles and +7.0 to +17.7 ps at the credit, so the tags need at most 2.2 ps of
the tile's margin and the credit 11.7 ps, and no tile input is short. The
tile's views read the tags 2.4 to 3.5 ps better than flat timing at FF
(``make view-against-flat``: +8.0 to +14.9 ps). The top's tree was kept at
a lag of +3 ps, where the tiles' registers come -3.8 to +9.3 ps off the
top's mean arrival at FF and -16.7 to -2.7 ps at SS. No tree was built to
an aimed offset within 1 ps; the flat ECO stage found nothing to mend, and
flat hold stands at +5.7 ps.

The clock structure of neither level changed: the tile's tree is built as
in release 4.2 and the top's with another lag value, inside its targets
(every port register within 30 ps of the mean arrival, run record-5.0's
flat check). No review of a new clock structure was therefore held.

Flat timing by class
--------------------

Run classes-5.0 timed release 5.0's layouts by class, flat, in func mode on
the sign-off's parasitics, and the same script timed release 4.2's release
layouts (at 0.909 ns) and release 3.0 built again from ``26e38a3`` (run
base-3.0b, final DEFs equal to release 3.0's). Worst setup at SS, then worst
hold at FF, in ps; a range runs over the tiles.

=======================  ====================  ====================  ====================
Class                    3.0                   4.2                   5.0
=======================  ====================  ====================  ====================
Internal, both levels    +80.1 / +7.0          +36.0 / +8.1          +37.0 / +9.3
Tags                     +82.1 to +86.6 /      +15.3 to +23.8 /      +50.9 to +73.7 /
                         +1.2 to +4.9          +4.2 to +10.0         +5.4 to +12.3
Write credit             +64.3 to +70.8 /      +13.7 to +20.3 /      +53.6 to +63.2 /
                         +1.3 to +5.0          +0.8 to +5.6          +7.0 to +17.7
Tile-buffer outputs      +14.9 to +56.2 /      +13.3 to +51.8 /      +51.6 to +67.1 /
                         +41.5 to +59.6        +21.8 to +37.0        +42.6 to +56.9
Shader, tiles 0, 3, 4,   +154.0 to +183.6 /    +174.6 to +223.3 /    +240.2 to +286.2 /
7                        +5.1 to +55.0         +6.8 to +42.6         +6.2 to +50.8
Shader, tiles 1, 2, 5,   +8.6 to +80.9 /       +20.7 to +30.8 /      +43.7 to +74.4 /
6 (crossing)             +54.6 to +140.0       +60.8 to +115.0       +70.9 to +120.3
Descriptor in, ready     +99.3, +84.3 /        +68.5, +96.6 /        +123.9, +64.6 /
                         +3.0, +124.2          +10.1, +72.4          +12.7, +122.2
AXI4-Lite in, out        +122.3, +751.2 /      +88.3, +664.7 /       +60.3, +768.3 /
                         +13.2, +47.0          +5.9, +51.2           +9.6, +48.0
=======================  ====================  ====================  ====================

The crossing classes, release 3.0's binding paths (its own check read
+3.4 ps on the flow's extraction, the class script +8.6 ps at tile 1's
outputs), keep over 43 ps: the nets run on M6 and M7 and the port budget
gives the top 300 ps of the shader's 520 ps. The worst flat setup in the own
check (+26.8 ps on the flow's extraction, func and capture at SS) is a carry
of the event counters into ``u_counters.gen_counter[3].high[25]``, a top
internal path, which the sign-off's parasitics read as part of the internal
class. The tile-buffer outputs gained 37 ps on release 3.0's at the same
budget; their paths were not traced.

Before and after
----------------

Release 3.0's figures are its record's (run release-3.0), release 4.2's
run release-4.2's at 0.909 ns, release 5.0's run record-5.0's, which
release-5.0 repeats. Clock latency and skew are the sign-off's at SS and
were not recorded for release 3.0.

==================================  ==============  ==============  ==============
Tile                                Release 3.0     Release 4.2     Release 5.0
==================================  ==============  ==============  ==============
Clock period                        1.0 ns          0.909 ns        1.0 ns
Power, func (mW)                    6.573           7.829           6.667
Internal, switching, leakage        3.740, 2.815,   4.564, 3.200,   3.792, 2.854,
                                    0.018           0.064           0.021
Clock, sequential, combinational    1.767, 2.589,   1.988, 3.165,   1.763, 2.621,
                                    2.218           2.675           2.283
Power, shift (mW)                   5.206           5.326           5.082
Setup, func / capture / shift, SS   +57.1 / +57.1   +12.8 / +12.8   +32.4 / +32.4
(ps)                                / +2,667.9      / +2,774.3      / +2,682.2
Hold, SS / FF (ps)                  +30.6 / +6.1    +25.1 / +8.1    +29.8 / +7.2
Placed cells                        17,875          18,167          17,615
Cell area (um2)                     3,176.0         3,175.7         3,155.3
SLVT share, hold buffer area        2.0%, 3.3%      17.8%, 4.4%     2.1%, 2.9%
Clock latency, skew (ps)            n/a             153.3, 12.6     157.4, 10.9
IR drop, func / shift               0.41% / 0.13%   0.49% / 0.14%   0.52% / 0.14%
==================================  ==============  ==============  ==============

==================================  ==============  ==============  ==============
Top                                 Release 3.0     Release 4.2     Release 5.0
==================================  ==============  ==============  ==============
Power, func, with the tiles (mW)    60.06           70.65           60.91
Top's own, func (mW)                7.48            8.02            7.57
Internal, switching, leakage        3.144, 4.304,   3.493, 4.486,   3.168, 4.378,
(own)                               0.028           0.038           0.023
Clock, sequential, combinational    0.844, 0.707,   0.954, 0.772,   0.894, 0.702,
(own)                               5.926           6.291           5.973
Power, shift, tiles at their shift  43.105          44.152          42.101
power (mW)
Setup, func / capture / shift, SS   +47.0 / +47.0   +12.5 / +12.5   +37.1 / +37.1
(ps)                                / +586.4        / +546.1        / +599.9
Hold, SS / FF (ps)                  +40.2 / +13.7   +24.9 / +2.0    +41.7 / +8.1
Placed cells of its own             17,953          17,184          17,255
Cell area (um2)                     1,753.6         1,705.8         1,718.5
SLVT share, hold buffer area        8.9%, 2.3%      14.3%, 0.3%     7.7%, 0.9%
Clock latency, skew (ps)            n/a             304.3, 6.9      325.7, 12.6
IR drop, func / shift               0.84% / 0.62%   0.94% / 0.56%   0.90% / 0.48%
==================================  ==============  ==============  ==============

Flat timing across both levels (``make own-flat``), worst setup and hold in
ps. Capture reads as func at every release.

========  ======  ================  ================  ================
Mode      Corner  3.0               4.2               5.0
========  ======  ================  ================  ================
func      SS      +3.4, +17.6       +11.6, +20.5      +26.8, +29.7
func      FF      +173.5, +2.4      +103.3, +1.0      +170.2, +5.7
shift     SS      +584.1, +16.0     +525.9, +22.0     +574.1, +29.7
shift     FF      +858.7, +1.8      +882.2, +1.4      +878.8, +7.1
========  ======  ================  ================  ================

Power by cell class (``make power-breakdown``), functional, mW.

================================  =========  =========  =========  =========
Cell class                        Tile 3.0   Tile 5.0   Top 3.0    Top 5.0
================================  =========  =========  =========  =========
Flops, gated clock                2.055      2.056      0.086      0.086
Clock tree                        1.175      1.078      0.793      0.825
Clock gates                       0.592      0.685      0.051      0.069
Flops, free-running clock         0.533      0.565      0.621      0.616
Port buffers                      0.521      0.522      4.046      4.039
Buffers from repair               0.502      0.501      1.715      1.778
Cells resized by repair           0.326      0.369      0.013      0.020
Hold buffers                      0.274      0.313      0.041      0.035
Other logic                       0.594      0.578      0.110      0.101
================================  =========  =========  =========  =========

The tile's 0.094 mW over release 3.0 lies in its clock gates, which the tree
builder sizes in SLVT (+0.093 mW), the entry flag's 15 copies (+0.032 mW)
and repair and hold cells (+0.082 mW), less 0.097 mW in the tree. The top's
own 0.09 mW lies in repair and its clock tree.

Release runs
------------

- record-5.0: ``make signoff SIGNOFF_ARGS=--record`` on the working
  checkout at ``e5ba32f``, 8 threads, 38 min 23 s. ``SIGNOFF PASS`` at both
  levels, the shift runs within their goals, every own check passing. Its
  figures are ``runs/signoff.csv`` of ``b7c1791``, the release commit, and
  its final DEFs equal those of tile-5.0-2 and top-5.0-2.
- release-5.0: ``make signoff`` on a clean clone of ``b7c1791`` with an
  empty home, 8 threads, 39 min 0 s, exit 0. The disk check read 72 GB free
  before it started. Both levels ``SIGNOFF PASS``, the record check passing
  at both, the 36-chain shift simulation, ``make views-check`` and every own
  check passing. Final DEF and GDS equal to record-5.0's at both levels.

  ::

    SIGNOFF PASS vrs_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS huchen_vrs: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    Scan shift check: all 36 chains passed both unloads
    PASS flat:func:SS:setup: worst setup slack 26.8 ps, 10.0 ps needed
    PASS flat:func:FF:hold: worst hold slack 5.7 ps
    IR split check: all passed

- ci-5.0: ``.ci/run`` on a clean clone of ``b7c1791`` with an empty home,
  6 threads: passed in 775 s. ci-5.0-0 on ``e5ba32f`` passed in 745 s.
- release-check-5.0: ``signoff run --release`` at both levels on
  release-5.0's layouts: ``SIGNOFF PASS`` at both levels, 6 of 6 tile
  faults and 14 of 14 top faults caught. The lock is not applicable in a
  clone without the lock's folder; ``signoff lock`` passes in the working
  checkout.
- views-compare-5.0: ``make views-compare`` against release 4.2's views
  (its release build of ``f76cd3e``): the tile's LEF pins (972), the
  block's LEF pins (7,826) and both tile-buffer pin orders are equal. The
  views' timing, netlists, parasitics and GDS differ, as the layouts do.

Not run or left open
--------------------

- The margins to the power goals are small: 0.063 mW a tile, 0.19 mW for
  the block, 0.14 mW a tile in shift and 1.12 mW for the block in shift.
  The tile's shift power moved by 0.4 mW between trials that differed only
  in the setup repair margin (tile-5.0-4 and 5), and the cause, most likely
  the chains' order after another placement, was not traced.
- The top's tree is chosen by its result at five lag values, not built to
  an aim; the trials show no monotonic relation between the lag, the
  tiles' offsets and the hold cells at the tags.
- The credit count's two next values were kept without a measurement of
  their own.
- Release 3.0's single entry flag was tried on the tile alone; its top was
  not built.
- The shift power of the top trials was not measured; record-5.0 measured
  the kept one.
- The trials were judged on routed layouts and the sign-off's power, not
  on ``make vrs_tile-estimate`` or at global route, because a tile's flow
  from synthesis to the final stage takes about a minute and a top's about
  three.
