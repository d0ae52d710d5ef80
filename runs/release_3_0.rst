Release 3.0
===========

Release 3.0 is a base-layer revision of both levels that takes power out at
the functional peak workload, at release 2.1's function, throughput,
latency, outlines, pins, pin orders and limits. It also folds release 2.1's
refusal of ``COMBINE`` operations 6 and 7 into the sources. The goals are the
Specification's, section Power: at most 6.73 mW a tile and 61.1 mW in all,
10% below release 2.1, and shift power no higher than release 2.1's.

Sources
-------

The four patches of release 2.1 (RTL, model, cases, bench) were applied to
``rtl/``, ``model/``, ``tests/cases/`` and ``tb/`` in the first commit. The
bench is then release 2.1's, byte for byte, and the lock passes. The ECO
stage, its edit generator, the mask comparison, the ECO's sign-off
configurations and CI's patched-bench step left HEAD, and release 2.1 builds
from its own commit. The refusal fault (``refusal_removed``) moved to the
top's configuration.

Where the power went
--------------------

The folded sources were built as they stood, which is release 2.0's
implementation of the tile and a top resynthesized with the refusal (runs
``base-3.0-*``). The sign-off's power check ran on each level and its shift
configuration, and ``scripts/power_table.py`` broke each run down from the
run's figures and ``power/instances.tsv``. A cell's class comes from its
master and name and, for a flop, from the activity of its clock pin: a flop
whose clock pulses in every cycle of the workload is on a free-running
clock. Logic is counted with the unit of the registers that it feeds. The
top's figures are its own cells, without the eight tiles.

========================  =====================  =====================
Component (mW)            Tile, func / shift     Top's own, func / shift
========================  =====================  =====================
Total                     7.480 / 5.220          8.042 / 1.395
Internal                  4.544 / 2.983          3.719 / 0.802
Switching                 2.919 / 2.221          4.303 / 0.568
Leakage                   0.017 / 0.016          0.020 / 0.025
Clock                     1.498 / 0.796          0.945 / 0.262
Sequential                3.562 / 2.833          1.349 / 0.498
Combinational             2.420 / 1.591          5.748 / 0.635
========================  =====================  =====================

The level's totals are 7.48 mW a tile and 67.88 mW in all, and 5.22 mW and
61.23 mW in shift. The top's shift figure counts each tile with its
functional run's 7.48 mW, which is how the sign-off command counts a
hardened block by default, so the top's own 1.40 mW is the part that the
top's shift run measures.

=================================  =====  ======  =====  ======
Cell class, functional             Tile           Top's own
---------------------------------  -------------  -------------
\                                  Cells  mW      Cells  mW
=================================  =====  ======  =====  ======
Flops, free-running clock          2,018  3.046   1,044  1.317
Flops, gated clock                 2,618  0.516   51     0.031
Clock tree buffers and inverters   323    1.417   114    0.909
Clock gates                        83     0.081   5      0.036
Hold buffers                       1,194  0.316   356    0.036
Buffers from repair                1,459  0.618   5,430  1.631
Cells resized by repair            1,845  0.314   493    0.032
Port buffers                       967    0.552   7,518  3.952
Spares                             385    0.000   405    0.000
Other logic                        8,043  0.620   2,766  0.097
=================================  =====  ======  =====  ======

=========================  =======  ========================  =======
Tile unit                  mW       Top unit                  mW
=========================  =======  ========================  =======
``u_writeback``            2.057    cells feeding tile pins   2.810
clock tree                 1.417    cells feeding ports       2.412
``u_pair_compare``         1.380    clock tree                0.909
``u_tag_capture``          0.834    ``u_dealer``              0.711
``u_group_elect``          0.659    ``u_desc_in``             0.659
cells feeding ports        0.379    ``u_counters``            0.433
``u_group_table``          0.321    ``u_clock_ctrl``          0.055
``u_block_fetch``          0.260    ``u_axi_regs``            0.052
``u_request_issue``        0.173
=========================  =======  ========================  =======

2,018 of the tile's 4,636 flops and 1,044 of the top's 1,095 were clocked in
every cycle of the peak workload. In the tile they are the write data (512),
the return queue (260), the stage G and stage P tags (256 each) and matches
(120 each), the table's allocation bits (81), the command FIFO (80 + 32), the
return lanes (64 + 14), the request output and skid registers (46 each), and
131 flops of leaders, write enables, addresses, pointers and control. At the
top they are the dealer's entries (256 rates, 16 slots), the counters' upper
bits (182), the descriptor buffer (136) and input register (72), the
dealer's per-tile command, row, credit, entry and pending registers (200),
and 182 flops of counter lower bits, event sums, credit returns and reset
stages. A flop whose data holds drew about 1.16 uW at its clock
(``block_match``, 120 flops at 0.139 mW) and about 0.05 uW behind a closed
gate (the group table's entries).

Fixes weighed
-------------

Each candidate was weighed against its line of the table before any run.

- Registers clocked in every cycle that hold their value: 1,144 of the tile's
  free-running flops and 590 of the top's load on an enable, and the tile's
  522 write data and address flops have a meaning only after a write. This is the
  largest line at both levels and the one fix taken (expected savings in the
  Specification, section Power: 1.0 mW a tile and 0.6 mW at the top). The
  gates are ``vrs_clock_gate`` instances in the RTL, each on at least 10
  flops, with ``scan_en`` on the test enable.
- The clock tree (1.42 mW in the tile): it drives the flops' clock pins, and
  the gates take about a third of its load off the free-running tree. Its
  structure (SLVT buffers, the 150 ps latency budget, the trunk rule) was
  kept, because the top's hold at the tile-buffer inputs depends on the
  tile's latency (see the failed attempts).
- Cells upsized by repair (0.31 mW tile, 0.03 mW top): their own power is
  small, and recovery on them would move slack that the port budgets need.
  Not taken.
- Buffers from repair at the top (1.63 mW): they carry the shader ports of
  tiles 1, 2, 5 and 6 across the neighbouring tile, with 50 ps of the 450 ps
  shader budget at the top. Fewer, wider repeaters on M6 and M7 would need a
  new channel plan across the tiles. Not taken in this release.
- Flop drive strengths: every flop is already ``SDFHx1``, the smallest scan
  flop.
- SLVT cells that no path needs: leakage is 0.2% of the power at TT, where
  the power is judged. Not taken.
- Port buffers (0.55 mW tile, 3.95 mW top): they drive the ports' loads and
  the wires to the die edge, which the interface sets. Not taken.

Runs
----

Each idea was judged at the clock-tree stage with the flow's own estimate
(``make vrs_tile-estimate``, ``make huchen_vrs-estimate``): the timer's power
with the ports' activity from the peak workload on the RTL, carried through
the logic, the registers and the gates. It counts placed wires and guesses
the data activity inside, so it reads about twice the sign-off's figure, and
it is read as a change against release 2.1's estimate on the same terms
(14.43 mW tile, 9.01 mW top's own). Only a candidate whose estimate fell was
routed. Run power-3.0-1 was built to the end in one make call, before the
estimate stage existed.

==============  ==================================  ==========  ==========  ====================================
Run             Change                              Estimate    Sign-off    Result
==============  ==================================  ==========  ==========  ====================================
power-3.0-1     Gates, one for each register        not made    not run     Outline followed synthesis (73.17 um
                group, first build                                          die): rejected, outline now held
power-3.0-2     Same, outline held                  tile 10.29  tile 6.23   Top: 3,249 hold buffers (10.2%);
                                                    top 8.55                rejected
power-3.0-3     Stages P and G, one gate a pixel    tile 10.61  not run     Top: 3,551 hold buffers (11.2%);
                                                    top 8.19                rejected
power-3.0-4     Tag capture, one gate a pixel       tile 10.54  tile 6.57   Kept: top 681 hold buffers (2.3%),
                                                    top 8.42    top 60.06   SIGNOFF PASS at both levels
power-3.0-5     Stages P and G back to one gate     tile 10.20  tile 6.23   Top: setup -18.1 ps at the ECO
                each, from power-3.0-4              top 8.32                stage, 2,317 hold buffers (7.5%);
                                                                            rejected
==============  ==================================  ==========  ==========  ====================================

The first build sized the tile's core from the synthesized area at 54%, as
every earlier release had, and the gates' smaller logic gave a 73.17 um die in
place of 74.79 um, which would have moved every pin. The tile's core is now
held at release 2.0's 72.63 um, and the floorplan reports the starting
utilization that it gives (51.5%). The floorplan check of the same build
failed ``scan:enable`` on a ``CKINVDCx16`` that repair had put in the
``scan_en`` tree: the check counted only ``INV`` and ``BUF`` masters as
repeaters. It now counts a clock inverter as an inverter.

Run power-3.0-2 met the tile's goal at once (6.23 mW, and 5.08 mW in shift),
but the top's route-stage hold repair took 3,249 buffers, 10.2% of its cell
area against the 8% limit. Its registers' clock arrivals at FF had risen from
about 85 to 100 ps in release 2.1 to about 98 to 112 ps, the latest being the
tag capture flops, each entry behind one gate of 256 flops, and the tile's
timing view gives the top a latency about 10 ps lower than those flops see.
The tag inputs then fell below the top's 10 ps hold margin, and repair put a
buffer on most of the 2,048 tag inputs. Run power-3.0-3 split the stage P and
G gates (386 flops each) into one gate a pixel. The tile's latency at SS was
160.8 to 180.7 ps (release 2.1: 140.8 to 157.4 ps), the tag capture flops
still arrived up to 112.6 ps at FF, and the top was as bad (1,864 hold
buffers at the route stage alone). Run power-3.0-4 split each tag capture
entry into one gate a pixel too. The tile's latency fell to 155.3 to
172.3 ps, and the top took 681 hold buffers (2.3%), against 356 in release
2.1.

The per-pixel gates cost power: the tile's 174 gates draw 0.59 mW, most of
them sized up to ``ICGx5`` to ``ICGx8`` by the tree builder, against 0.27 mW
for the 114 gates of power-3.0-2, and the tile draws 6.57 mW rather than
6.23 mW, 2.3% under its goal. Run power-3.0-5 tried to win that back by
giving stages P and G one gate each again while keeping the tag capture
split. The tile came to 6.23 mW (5.06 mW in shift), but the top, built on its
views, missed setup by 33 ps at the clock-tree stage (``u_group_gate1``
enable, on the flow's constraints) and by 18.1 ps after its ECO stage, and
its hold repair took 2,317 buffers, 7.5% of its cell area. Release 3.0 is
therefore run power-3.0-4.

Measured against expected
-------------------------

================================  ==========  ==========
Fix                               Expected    Measured
================================  ==========  ==========
Tile, all gates                   1.0 mW      0.91 mW
Top's own, all gates              0.6 mW      0.56 mW
Top in all                        8.6 mW      7.82 mW
================================  ==========  ==========

The tile's flops fell from 3.56 to 2.59 mW and its combinational logic from
2.42 to 2.22 mW, while its clock power (tree and gates) rose from 1.50 to
1.77 mW, because the gates' own switching counts there. The top's flops fell
from 1.35 to 0.71 mW and its clock tree from 0.91 to 0.79 mW.

Release 3.0 against release 2.1
-------------------------------

The 3.0 figures are those of run power-3.0-4, whose design files are release
3.0's; the release run repeats them (see below). Release 2.1's are its release
run's, its top's being the ECO configuration's.

==================================  ==================  ==================
Tile                                Release 2.1         Release 3.0
==================================  ==================  ==================
Power, func (mW)                    7.480               6.573
Internal, switching, leakage        4.544, 2.919,       3.740, 2.815,
                                    0.017               0.018
Clock, sequential, combinational    1.498, 3.562,       1.767, 2.589,
                                    2.420               2.218
Power, shift (mW)                   5.220               5.206
Flops on a free-running clock       2,018               352
Clock gates                         83                  174
Clock tree buffers                  323                 287
Setup, func / capture / shift, SS   +29.4 / +29.4 /     +57.1 / +57.1 /
(ps)                                +2,673.3            +2,667.9
Hold, SS / FF (ps)                  +40.9 / +9.5        +30.6 / +6.1
Placed cells                        18,935              17,875
Cell area (um2)                     3,281.4             3,176.0
SLVT share, hold buffer area        1.9%, 2.9%          2.0%, 3.3%
IR drop, func / shift               0.40% / 0.15%       0.41% / 0.13%
==================================  ==================  ==================

==================================  ==================  ==================
Top                                 Release 2.1         Release 3.0
==================================  ==================  ==================
Power, func, with the tiles (mW)    67.94               60.06
Top's own, func (mW)                8.10                7.48
Internal, switching, leakage        3.746, 4.328,       3.144, 4.304,
(own)                               0.023               0.028
Clock, sequential, combinational    0.923, 1.346,       0.844, 0.707,
(own)                               5.828               5.926
Power, shift (mW)                   61.2                54.04
Flops on a free-running clock       1,044               454
Clock gates                         5                   18
Setup, func / capture / shift, SS   +26.2 / +26.2 /     +47.0 / +47.0 /
(ps)                                +550.9              +586.4
Hold, SS / FF (ps)                  +49.3 / +15.0       +40.2 / +13.7
Placed cells of its own             17,966              17,953
Cell area (um2)                     1,765.2             1,753.6
SLVT share, hold buffer area        7.6%, 1.4%          8.9%, 2.3%
IR drop, func / shift               0.92% / 0.70%       0.84% / 0.62%
==================================  ==================  ==================

Flat timing across both levels (``make own-flat``), worst slack in ps. The
func and capture constraints count every port budget from the register clock
pin nearest the mean arrival, which the check now names; release 2.1's check
did not name it.

========  ======  ================  ================  ==============================================
Mode      Corner  2.1 setup, hold   3.0 setup, hold   3.0 reference registers (core, AXI)
========  ======  ================  ================  ==============================================
func      SS      +6.9, +36.0       +3.4, +17.6       ``u_tile6/u_group_table.g_entry[70]``
                                                      ``.addr_stored[8]``, ``u_axi_regs.read_ready``
func      FF      +177.2, +5.5      +173.5, +2.4      ``u_tile7/u_block_fetch.fifo_addr[42]``,
                                                      ``u_axi_regs.s_axi_rdata[15]``
capture   SS      +6.9, +36.0       +3.4, +17.6       as func
capture   FF      +177.2, +5.5      +173.5, +2.4      as func
shift     SS      +534.6, +34.5     +584.1, +16.0     no port budget from the mean
shift     FF      +874.0, +5.7      +858.7, +1.8      no port budget from the mean
========  ======  ================  ================  ==============================================

The mean clock arrival of the core registers rose from 288.2 to 307.7 ps at
SS, because the tiles' gated branches are longer. The worst flat setup is
tile 1's shader request output (``shd1_req_data[2]``), which crosses tile 0
to the west edge, and the worst functional hold is the write-credit input
register of tile 6 (``u_tile6/u_writeback.credit_count[0]``). Both margins
are thinner than release 2.1's, and both are at or above 0 as the
Specification's margin rule asks.

Release run
-----------

Release 3.0 is commit ``26e38a3``. ``make signoff`` on a clean clone of it
with 8 threads (``release30b.log``) took 42 min 6 s. Its final DEFs at both
levels have the same checksums as run power-3.0-4's, and every figure above
is its own. The first candidate, ``78fd037``, passed the same release run in
40 min 3 s, but its CI failed: the return queue's proof read
``vrs_writeback`` alone and could not elaborate the clock gates. ``26e38a3``
gives the proof a model of the gate cell and a harness that runs the clock,
and changes no design file. CI then passed on it in 697 s.

::

    SIGNOFF PASS vrs_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    PASS  power        3 of 3 items passed     figures: power_mw=6.5732
    PASS  goals        2 of 2 items passed     (die area, power at most 6.73)
    PASS  record       26 of 26 items passed
    vrs_tile_shift:    power_mw=5.2063, goals 2 of 2 (power at most 5.22)
    SIGNOFF PASS huchen_vrs: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    PASS  slack        54 of 54 items passed   setup +47.0 ps, hold +13.7 ps
    PASS  power        3 of 3 items passed     figures: power_mw=60.0624
    PASS  goals        5 of 5 items passed     (power at most 61.1)
    PASS  faults       8 of 8 items passed
    huchen_vrs_shift:  power_mw=54.0426, goals 5 of 5 (power at most 61.2)
    Scan shift check: all 36 chains passed both unloads
    IR split check: all passed (func 0.414 + 0.842 = 1.256%, shift 0.126 + 0.619 = 0.745%)
    Flat timing, func mode at SS: all passed (setup +3.4 ps, hold +17.6 ps)
    Gate enables: all timed and met (174 in the tile, 18 at the top, SS and FF)
    views-check: PASS: 72 figures compared, PASS: every port agrees

``make views-compare VIEWS_BASE=<2.1 views>`` on the release clone, against
release 2.1's views built from ``c005367`` outside this checkout, found the
LEF pins of both levels (972 in the tile) and both tile-buffer pin orders
(6,457 and 808 lines) equal. ``signoff run --release`` in the working
checkout, on final DEFs with the same checksums, passed at both levels: the
tile with 28 checks and 3 faults caught, the top with 30 checks and 12 faults
caught.

Not run or left open
--------------------

- The top's shift-power figure counts each tile with its functional power, as
  the sign-off command does by default for a hardened block. The tile's own
  shift run gives its shift power.
- The estimate before routing guesses the data activity inside each level,
  so only its change is read.
- The top's repeaters on the shader ports of tiles 1, 2, 5 and 6 (1.72 mW)
  are the largest line left at the top.
- The per-pixel gates were sized up by the tree builder. Smaller gates would
  save about 0.2 mW a tile, but lengthen the gated branches, which the top's
  hold at the tag inputs can't take without a new balance.

Results
-------

Every figure below comes from release run 3.0: ``make signoff`` on a clean
checkout of ``26e38a3``, which built both levels from the RTL to GDS and the
hand-off views, ran the sign-off command on each level and its shift-power
configuration, then the own checks. Release 2.1's figure is given in
brackets, its tile being release 2.0's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile
     - Top
   * - Power, functional peak workload
     - 6.73 mW a tile, 61.1 mW in all (goals, 10% below 2.1)
     - 6.57 mW (7.48)
     - 60.06 mW with the eight tiles (67.94)
   * - Power, shift with random scan data
     - 2.1's figure at most
     - 5.21 mW (5.22)
     - 54.04 mW (61.2), each tile counted at its functional power
   * - Setup slack, SS, every mode
     - 0 ps or more, 10 ps kept for recovery
     - +57.1 ps (+29.4)
     - +47.0 ps (+26.2)
   * - Hold slack, SS and FF, every mode
     - 0 ps or more
     - +6.1 ps (+9.5)
     - +13.7 ps (+15.0)
   * - Flat timing across both levels (own check)
     - 0 ps or more
     - setup +3.4 ps at SS at ``shd1_req_data[2]`` (+6.9), hold +1.8 ps at
       FF in shift (+5.5)
     -
   * - Throughput, latency, requests per cycle
     - 128 pixels per cycle, 6 and 5 cycles, one per cycle
     - 128, 4 and 3 cycles, 1.00 on every tile
     -
   * - Static IR drop, functional peak workload
     - 0.6% tile, 1.8% top
     - 0.41% (0.40%)
     - 0.84% (0.92%), summed 1.26% of 2.4%
   * - Static IR drop, shift with random scan data
     - 0.6% tile, 1.8% top
     - 0.13% (0.15%)
     - 0.62% (0.70%), summed 0.75% of 2.4%
   * - Die area
     - 5,600 um2 tile, 57,300 um2 top
     - 5,593.5 um2, unchanged
     - 56,995 um2, unchanged
   * - Placed cells with spares
     - about 190,000 in all (estimate)
     - 17,875 (18,935)
     - 17,953 of its own (17,966); 160,953 with the tiles (169,446)
   * - Clock gates; flops clocked in every cycle
     - (figure)
     - 174 (83); 352 of 4,636 (2,018)
     - 18 (5); 454 of 1,095 (1,044)
   * - SLVT share of cells
     - 35% at most
     - 2.0% (1.9%)
     - 8.9% (7.6%)
   * - Hold buffers, share of cell area
     - under 8%
     - 3.3% (2.9%)
     - 2.3% (1.4%)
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

The flat port budgets count from ``u_tile6/u_group_table.g_entry[70]
.addr_stored[8]`` at SS and ``u_tile7/u_block_fetch.fifo_addr[42]`` at FF,
the registers nearest the mean clock arrival, which the tiles' clock gates
moved from 288 to 308 ps at SS. The worst flat setup path is tile 1's shader
request output across tile 0's width (Release 3.0 record, section Release
3.0 against release 2.1).
