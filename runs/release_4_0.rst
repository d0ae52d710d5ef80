Release 4.0
===========

Release 4.0 is the 1.1 GHz speed grade of both levels: ``clk`` at 0.909 ns
and ``axi_clk`` at 1.818 ns in func and capture at SS, with release 3.0's
function, cycle behaviour at every port, outlines, block pins and pin orders.
The port budgets outside the block stay absolute, so every port path loses
the whole 91 ps inside the block. The margin rule of the Specification
(section Timing) asks for at least +10 ps of setup at SS at each level, and
flat timing at or above 0 in every mode and corner.

The gap before any change
-------------------------

Release 3.0's final layouts (release run of 26e38a3, the DEFs and SPEFs of
``verify-3.0-release``) were timed at the new period without any rebuild
(run ``gap-4.0``). The constraints by mode, the design files and the power
workload had the new period (commit d8cd172), and the partition port
budgets were left at release 3.0's (700 ps tile buffer, 550 ps shader, 500 ps
top, outside the tile). The sign-off command's timing group ran on each
level, and ``scripts/path_classes.tcl`` sorted the failing setup endpoints by
class at SS in func mode. Capture gives the same figures, and shift and every
hold figure were unchanged by the period.

==========  ================  ==========  ====================================================
Level       Sign-off check    Slack (ps)  Worst endpoint
==========  ================  ==========  ====================================================
Tile        setup             -28.6       ``tbuf_wr_credit`` to ``u_writeback.credit_count[3]``
Tile        output setup      -33.9       ``u_block_fetch.tbuf_rd_addr[4]`` to its port
Tile        hold (FF)         +6.1        unchanged
Top         setup             -44.0       ``tbuf7_wr_credit`` to ``u_tile7``
Top         output setup      -29.9       ``u_tile5/shd_req_data[9]`` to ``shd5_req_data[9]``
Top         minimum period    -26.4       ``u_tile0/clk`` (the tile's own worst path)
==========  ================  ==========  ====================================================

The class script times each level in one session at SS with the mode's
constraints, and applies the 5% derates to the clock paths as well as the
data, so its port paths read up to 30 ps worse than the sign-off's on the
same endpoint. It is read for the split by class and for the stages of each
worst path, the sign-off figures above for the gap itself.

=========================================  ========  ==========
Class (own timing, SS, func)               Failing   Worst (ps)
=========================================  ========  ==========
Tile internal                              26        -26.2
Tile tile-buffer inputs                    73        -30.2
Tile tile-buffer outputs                   550       -64.7
Tile shader inputs and outputs             0         +22.3
Tile ports to and from the top             0         +73.7
Top internal                               4         -19.5
Top to the tiles' models and back          0         +238.3
Top tile-buffer inputs (through a model)   1,925     -41.5
Top tile-buffer outputs (through a model)  3,510     -59.0
Top shader inputs (through a model)        63        -35.0
Top shader outputs (through a model)       166       -62.4
Top descriptor inputs                      1         -12.3
Top AXI4-Lite inputs                       20        -80.2
Flat internal                              212       -26.2
Flat tile-buffer outputs, tiles 0 to 7     550 each  -53.4 to -79.3
Flat tile-buffer inputs, tiles 0 to 7      12-115    -20.2 to -25.8
Flat shader outputs, tiles 1, 2, 5, 6      45-48     -61.6 to -87.6
Flat shader inputs, tiles 1, 2, 5, 6       27-34     -10.3 to -19.4
Flat shader ports, tiles 0, 3, 4, 7        0         +61.9
Flat descriptor ready                      1         -17.7
Flat AXI4-Lite inputs                      20        -80.2
=========================================  ========  ==========

The worst path of each class, stage by stage:

- Tile internal, ``u_block_fetch.tag_entry`` to ``u_pair_compare.block_match[100]``.
  The clock arrives at 161 ps, the flop takes 89 ps, and its one flag
  selects the entry for all 256 tag bits. Buffering that fanout to the
  multiplexers takes 238 ps, and the 16-bit compare and the AND tree
  another 330 ps. The select is the longest part of the path.
- Tile tile-buffer input, ``tbuf_wr_credit`` to ``u_writeback.credit_count``.
  After the 700 ps outside the tile and 12 ps of input wire, the port
  buffer and five gates of the credit count's increment and decrement take
  132 ps, where about 150 ps are left before setup.
- Tile tile-buffer output, ``u_block_fetch.tbuf_rd_addr[4]``. The register's
  clock arrives 26 ps after the reference register's, the RVT ``SDFHx1``
  takes 114 ps to ``QN``, the inverter 39 ps and the RVT port buffer 55 ps:
  211 ps after the clock, against 179 ps inside the tile.
- Top internal, a counter's upper half, ``u_counters.gen_counter[2].high[0]``
  to ``high[25]``: a 26-bit increment in one cycle.
- Top AXI4-Lite input, ``s_axi_araddr[9]`` to ``u_axi_regs.s_axi_rdata[22]``:
  20 gates of address decode, counter select and the 26-bit addition of the
  counter's pending carry after the select, 890 ps where 888 ps remain of
  ``axi_clk`` after the 900 ps outside.
- Top tile-buffer input, ``tbuf7_wr_credit`` to ``u_tile7``: 33 ps of port
  buffer and wire, then the tile model's setup of 50 ps at its pin, which is
  the tile's credit logic above.
- Flat shader output, ``u_tile1/u_request_issue.request_held[2]`` to
  ``shd1_req_data[2]``: the register's clock arrives 44 ps after the
  reference, the RVT ``SDFHx2`` takes 143 ps to ``QN`` with three loads, the
  tile's inverter and port buffer 79 ps, and six ``BUFx2`` repeaters carry
  the net across tile 0 to the west edge in 239 ps.
- Flat tile-buffer output, ``u_tile2/u_writeback.tbuf_wr_data[37]``: 101 ps
  of flop, 61 ps of the tile's output stage, then two hold buffers and the
  top's port buffer, 106 ps, that the top's hold repair put on the port at FF.

Runs and attempts
-----------------

Every run below starts from synthesis at the new period, with the RTL of
commit ef06abf (the entry flag's copies and the credit count) unless it
says otherwise. A tile run is judged by the sign-off's slack check on its
final layout, a top run by the same check with the tile's views and by flat
timing (``make own-flat``), which applies the 5% derates to the clock paths
of both levels. The runs of one line of work were made side by side in
scratch clones, and the later ones on the flow of the commits named in
the run table. Each figure is setup over hold in ps, at SS for setup and
FF for hold.

===================  ========================================  ============  ============  ======================  ===========
Run                  Change                                    Tile          Top           Flat (func setup,       Top hold
                                                                                           func hold, shift hold)  cells
===================  ========================================  ============  ============  ======================  ===========
grade-4.0-1          Flow at the grade, RTL fixes, output      +2.8 / +3.8   -2.6 / -1.8   -4.7 / -6.5 / n/a       2,254, 7.4%
                     stage to SLVT at placement
grade-4.0-2          Tile repair keeps 20 ps, 720/600 ps,      -10.3 / -2.5  -10.8 / -0.7  -19.0 / -8.9 / n/a      2,575, 8.3%
                     inputs but the tags 10 ps early; top's
                     crossing nets on M6 and M7
grade-4.0-3a to 3c   Tile at 700/600 ps; top register lag      n/a           -8.4 to       -22.5 to -45.7          4,089 to
                     5, 12 and 20 ps                                         -24.7                                 6,410
grade-4.0-4          Tile inputs' least delay 10 ps            +21.6 / -4.3  -8.9 / +0.9   -22.3 / -9.5 / -10.6    4,168, 12.8%
grade-4.0-4s         As 4, top tree balanced to 10 and 15 ps   n/a           -7.3 / -1.0   -22.2 / -13.2 / -9.9    4,690, 14.3%
grade-4.0-5          Least delay back to 0, output stage to    +3.6 / +2.0   -23.0 / +3.6  -25.8 / -7.9 / -6.7     3,946, 12.0%
                     SLVT on the routed tile
grade-4.0-5a to 5c   Top register lag 0, top hold margin       n/a           -10.3 / -2.1  -12.6 / -3.7 / -4.4     2,932, 9.7%
                     10, 5 and 2 ps                                          to -0.8 /     to -1.0 / -4.1 / -3.9   to 1,332,
                                                                             -4.2                                  5.1%
grade-4.0-5d         As 5c, top tree balanced to 10 ps         n/a           -7.1 / -1.0   +0.3 / -8.3 / -9.8      1,688, 5.8%
tile-4.0-e1          No hold repair at the clock stage         +2.9 / -1.6   n/a           n/a                     n/a
tile-4.0-e2          Tile hold margin 2 ps                     +9.2 / -1.6   n/a           n/a                     n/a
tile-4.0-e3          Hold repair only on extracted wires       +3.4 / -2.4   n/a           n/a                     n/a
tile-4.0-e4          As e3, SLVT hold cells                    -1.5 / -2.4   n/a           n/a                     n/a
tile-4.0-e6          Tag capture flops to SLVT as well         +9.2 / +0.7   n/a           n/a                     n/a
tile-4.0-e7          As e6, 690 ps on the tile buffer          +2.9 / +3.4   n/a           n/a                     n/a
tile-4.0-e8          As e7, tile hold margin 10 ps             +4.9 / +7.8   -2.1 / +7.6   -4.7 / -0.4 / -3.9      1,349, 4.5%
tile-4.0-e9          As e7, tile tree balanced to 10 ps        +16.2 / +2.4  +6.7 / +2.4   +8.3 / -5.2 / -6.6      1,348, 4.6%
tile-4.0-e10         As e9, tile hold margin 10 ps             +12.8 / +8.1  +0.0 / +2.2   -0.3 / -0.4 / -1.3      1,386, 4.6%
grade-4.0-6          e10 with the top's setup margin 20 ps     +12.8 / +8.1  +5.5 / +2.3   +10.3 / -2.3 / -0.2     186, 0.7%
                     (the committed flow, b8e96cd)
===================  ========================================  ============  ============  ======================  ===========

The top runs of e8 to e10 used the top flow of 5d. Run grade-4.0-6 was made
twice, in a scratch clone on four threads and in the working build on eight,
with equal results.

What closed the gap
-------------------

Four changes carried most of it. The flow at the new period repaired the
internal, AXI4-Lite and counter paths without any RTL change, so the
pending carry of the counter read keeps its form. The entry flag's copies
took the tile's internal path from -26.2 to +64.7 ps (own timing). The
credit pick gained less than planned: synthesis folded the two next counts
back into four gates behind the port buffer, 126 ps in all against 132 ps,
and the credit input stays the tile's worst path. On the routed tile, the
output registers, their inverters and port buffers and the tag capture
flops were moved to SLVT, which took tile 1's shader request output from
222 ps to 99 ps between the clock and the tile's pin, and flat setup at
``shd1_req_data`` from -87.6 to +23.3 ps. The crossing itself did not
shorten: on M6 and M7, tile 1's request nets still take six ``BUFx2``
repeaters and 272 ps from the tile's pin to the die's edge (release 3.0:
239 ps), because repair sized the repeaters as before.

The rest was the hold side of the port windows. A tile-buffer input has
0 ps outside at FF and 650 ps at SS, so a hold cell that the FF corner needs
costs about 2.4 times its FF delay at SS. Runs 2 to 5 placed the tag hold
cells at both levels: the tile's against its own mean arrival and the top's
against the top's registers, which came 16 to 24 ps after the tiles' at SS
with release 3.0's register lag. Up to 4,690 hold cells at the top (14.3%)
and -45.7 ps of flat setup followed. With the top's registers at the tree's
balance (no lag), the top's hold margin at 2 ps and the tiles keeping 10 ps,
hold is fixed once, inside the tile, and the top took 186 hold cells
(0.7%).

Inside the tile, each tag bit feeds a flop behind the gate of its pixel in
each of the two entries, and one hold cell serves both flops before the
fork. With the tree balanced to 30 ps the two gates of a pixel came up to
20 ps apart, so the chain had to satisfy the later flop's hold and the
earlier flop's setup: ``entry_tags[190]`` had +2.7 ps of setup and +18.6 ps
of hold, its twin ``entry_tags[446]`` +34.9 and +3.3. Balanced to 10 ps
(e9), the tile's sign-off setup rose from +2.9 to +16.2 ps.

Power
-----

Energy per cycle rose about 8% at the tile. At TT with the peak workload
the tile draws 7.83 mW at 0.909 ns, against 7.23 mW for release 3.0's
6.573 mW at 1.1 times the rate. Scaled to the same rate, the SLVT output
and tag registers add 0.25 mW, the hold cells 0.16 mW (1,698 cells against
1,353) and the logic that repair sized up for the grade about 0.2 mW. The
top's own cells draw 8.19 mW, under release 3.0's 7.48 mW at 1.1 times the
rate, and the block 70.82 mW against the goal of 66.07 mW. Three attempts
were made on the tile, each judged by the sign-off's power and slack:

================  ===========================================  ==========  ===========
Run               Change                                       Power       Tile setup
================  ===========================================  ==========  ===========
grade-4.0-6       Committed flow                               7.829 mW    +12.8 ps
tile-4.0-p1       Power recovery on the global routes, at      7.830 mW    +13.1 ps
                  the 20 ps setup margin
tile-4.0-p3       Tag capture flops left RVT                   7.715 mW    +5.9 ps
tile-4.0-p4       Output stage left RVT                        7.717 mW    +14.1 ps
================  ===========================================  ==========  ===========

Recovery found no slack to give away above the margin. Leaving the tag
flops RVT costs the tile its margin, and leaving the output stage RVT costs
the flat tile-buffer outputs about 40 ps, which have +10.3 ps. The power
goals of both levels and both modes therefore stand open in
``signoff/pending`` with these figures. A power fix of the grade needs
gates on more of the tile's registers or smaller hold windows, a change of
the RTL or of the tile's clock, which this release does not make.

Where release 4.0 stands
------------------------

The candidate, run grade-4.0-6, was recorded in the working build (run
record-4.0): the sign-off of both levels with ``--record``, their shift-power
runs, the views with ``make views-check`` and the own checks. The tile
meets the margin rule with +12.8 ps. The top has +5.5 ps at tile 6's tag
inputs, read through the tile's timing view, and flat timing misses hold
at FF by 2.3 ps at tile 7's write-credit register. Both rest on the same
window: a tile-buffer input that must meet 650 ps at SS and 0 ps at FF
across two clock trees with 5% derates, where every ps of hold at FF costs
about 2.4 ps of setup at SS. The attempts on it are runs 5a to 5d, e1 to
e10, 7 and 8 in the table above.

.. list-table:: Release 3.0 against release 4.0 (record-4.0, sign-off figures)
   :header-rows: 1

   * - Figure
     - Tile 3.0
     - Tile 4.0
     - Top 3.0
     - Top 4.0
   * - Period, func and capture
     - 1.000 ns
     - 0.909 ns
     - 1.000 ns
     - 0.909 ns
   * - Setup, func and capture, SS
     - +57.1 ps
     - +12.8 ps
     - +47.0 ps
     - +5.5 ps
   * - Hold, func and capture, SS / FF
     - +30.6 / +6.1 ps
     - +25.1 / +8.1 ps
     - +40.2 / +13.7 ps
     - +26.6 / +2.3 ps
   * - Setup, shift, SS
     - +2,667.9 ps
     - +2,774.3 ps
     - +586.4 ps
     - +513.2 ps
   * - Hold, shift, SS / FF
     - +30.6 / +6.1 ps
     - +25.1 / +8.1 ps
     - +48.2 / +13.7 ps
     - +40.9 / +10.0 ps
   * - Clock latency, skew, port skew
     - 152.2, 20.3, 8.8 ps
     - 153.3, 12.6, 7.6 ps
     - 338.6, 10.0, 7.5 ps
     - 332.5, 11.4, 4.0 ps
   * - Cells synthesized; placed in all
     - 13,783
     - 13,685; 18,167 placed
     - 3,727
     - 3,876; 17,208 placed
   * - SLVT share
     - 2.0%
     - 17.8%
     - 8.9%
     - 20.6%
   * - Hold buffers, share of cell area
     - 3.3%
     - 4.4% (1,698)
     - 2.3%
     - 0.7% (186)
   * - Cell area, die area
     - 3,176 um2, 5,593.5 um2
     - 3,176 um2, 5,593.5 um2
     - 1,754 um2, 56,995 um2
     - 1,730 um2, 56,995 um2
   * - Power, functional (internal, switching, leakage)
     - 6.573 mW (3.740, 2.815, 0.018)
     - 7.829 mW (4.564, 3.200, 0.064)
     - 60.06 mW
     - 70.82 mW
   * - Power, shift
     - 5.206 mW
     - 5.326 mW
     - 43.105 mW (tiles at their shift power)
     - 44.088 mW
   * - Static IR drop, functional / shift
     - 0.41% / 0.13%
     - 0.49% / 0.14%
     - 0.84% / 0.62%
     - 1.10% / 0.50%

The top's shift figure of release 3.0 was computed again with each tile at
its own 5.206 mW (``power.macro_mw``), the way release 4.0's is counted; the
release counted each tile at its functional power and gave 54.04 mW. The
IR drops sum to 1.59% functional and 0.65% in shift, of 2.4%.

Flat timing, both levels flat, counts the core port budgets from
``u_tile5/u_writeback.tbuf_wr_data[83]`` at SS and
``u_tile6/u_pair_compare.block_tags[165]`` at FF, and the AXI4-Lite budgets
from ``u_axi_regs.s_axi_rdata[5]`` and ``[21]`` (release 3.0:
``u_tile6/u_group_table.g_entry[70].addr_stored[8]`` and
``u_tile7/u_block_fetch.fifo_addr[42]``).

==============================  ==============  ==============  =============
Flat class, func (own timing)   Setup SS 3.0    Setup SS 4.0    Hold FF 4.0
                                at 0.909 ns
==============================  ==============  ==============  =============
Internal                        -26.2           +34.2           +8.4
Tile-buffer inputs              -20.2 to -25.8  +14.8 to +19.1  -2.3 to +1.8
Tile-buffer outputs             -53.4 to -79.3  +10.3 to +31.8  +25.6 to +39.8
Shader, crossing tiles          -61.6 to -87.6  +22.9 to +51.5  +62.9 to +118.2
Shader, other tiles             +61.9 and up    +168.7 and up   +7.5 to +37.4
Descriptor, ready               +3.7, -17.7     +72.0, +51.2    +10.1, +87.8
AXI4-Lite in, out               -80.2, +552.3   +197.8, +670.4  +7.5, +53.4
==============================  ==============  ==============  =============

The views of release 4.0 keep release 3.0's pins: ``make views-compare``
against release 3.0's views, built from ``26e38a3`` outside this checkout,
found the LEF pins of both levels (972 and 7,826) and both tile-buffer pin
orders (808 and 6,457 lines) equal. No tile pin moved.

Release run
-----------

Run release-4.0 was ``make signoff`` on a clean clone of ``9d3191e``, on
eight threads, in 41 min 33 s. It built both levels from the RTL, and every
figure of the tables above came out equal: the record check passed at both
levels, and the final DEF and GDS of both levels have the same SHA-256 as
record-4.0's, GDS included, since both streams now write zero time stamps.
The tile ends in ``SIGNOFF OPEN`` on its power goal, the top on its power
and margin goals and on ``levels``, the shift runs on their power goals,
and the own checks pass but for flat timing, which is open. All 36 chains
pass both unloads of the shift simulation, and the views pass ``make
views-check``.

``signoff run --release`` on the same layouts (release-check-4.0) caught
every release fault, 6 in the tile and 14 at the top, after two of them were
named by the workload run's new plusargs (commit ``65ad769``). It fails at
both levels, on the open rows alone, because a release admits none.

The first try, release-4.0-1, stopped when the disk filled during the top's
crossings check, with the scratch clones of the trials still on it. They
were removed and the run made again from an empty clone. CI (ci-4.0) passed
on a clean clone of ``9d3191e`` in 792 s on six threads.

Not run or left open
--------------------

- The rows of ``signoff/pending``: the power goals of both levels and
  modes, the top's setup margin, and flat hold at the credit register.
- The tile pins stayed where release 3.0 put them, so moving a tile's pins
  inside the tile was not tried.
- The crossing shader nets are kept to M6 and M7, but their repeaters were
  left to repair, which chose ``BUFx2`` cells as before. Fewer, stronger
  repeaters placed by query were not tried.
- The block fetch reset proof's harness marks its clock with ``(* gclk *)``,
  which the SystemVerilog reader ignores, so the solver chooses when
  ``clk`` toggles. Its traces toggle it at every step and its results stand,
  but nothing forces that; the two proofs of release 4.0's RTL drive their
  clock from a small top of their own.
- The 3.0 figures of the class table are the gap run's, on release 3.0's
  layouts at the new period. Release 3.0's own flat figures at 1.0 ns are in
  its record.
