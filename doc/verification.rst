Verification
============

The top-level testbench drives every port of ``huchen_vrs`` and checks each
request and each tile-buffer write against a scoreboard of its own, written
from the Interface document. It runs in the simulator and, through the
sign-off command, in Verilator, where each run must end with ``BENCH PASS``.
The tile is tested where it stands, as ``dut.u_tile0`` and its seven copies.

Runs
----

======================  ==================================================
Run                     What it checks
======================  ==================================================
``+test=workload``      Peak workload: every tile at 4x4 rate, one
                        single-primitive block per tile and cycle, colors
                        back 77 cycles (``GROUP_ENTRIES`` - 1) after their
                        requests. Prints
                        ``pixels_per_cycle`` over a steady window and, on an
                        idle pipeline, ``tag_to_request_cycles`` and
                        ``color_to_write_cycles``.
``+test=mixed``         Every footprint from 1x1 to 4x4, blocks of 1 to 16
                        groups, a shader that is always ready and returns
                        each color 20 to 60 cycles after its request.
                        Prints ``requests_per_cycle`` of each tile over a
                        2,048-cycle steady window and fails below 0.99.
                        It gave 1.00 on every tile, and 0.94 to 0.95 on the
                        frozen RTL of commit ``c32920a``, where it failed.
``+test=random``        Seeds 1 and 2: random tags and rates under every
                        combine operation, random readies, return order,
                        lanes, delays and credit returns.
``+test=pairs``         Pairs of colors in one cycle for one block and for
                        two, their latencies, and the color count.
``+test=stall``         One tile's request port held off for long spans
                        while the others run.
``+test=reset_core``    Core reset in mid-traffic, with read-ahead in
                        flight, and an access in the first cycle after;
                        unallocated, repeated and out-of-range slots, and
                        a color for the one free slot of each full group
                        table.
``+test=reset_axi``     AXI reset in each cycle of a transfer between the
                        clocks.
``+test=reset_both``    Both resets together and overlapping.
``+test=registers``     Every register, strobes, errors, and counter events
                        meeting reads and clears, among them reads taken
                        at the AXI edge where a clear of the counter, or
                        of ``DROP_COUNT`` for ``STATUS``, acts.
``+test=cases``         The reference model's directed cases. From release
                        1.1 it also drives combine operations 5, 6 and 7
                        through the design at all 256 draw and region code
                        pairs each, and fails if a pair is missing.
``+test=shift_power``   Random scan data at the shift clock, for shift
                        power.
======================  ==================================================

Two checks run in every run besides the scoreboard. Every output of the block
must change only at a rising edge of ``clk``, because each comes from a flop,
and a change at any other time fails the run. The write outputs must hold
between writes as the Interface document, section Tile-buffer writes, gives
it: out of reset, ``tbuf<n>_wr_addr`` changes only with ``tbuf<n>_wr_valid``
and the data of bank ``p`` only with ``tbuf<n>_wr_en[p]``.

The reference model (``model/vrs_model.py``) writes the directed cases in
``tests/cases/``. ``python3 model/vrs_model.py check`` runs its own worked
examples.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage and draws mutants.
On the changed tag path, the tile's draw left one survivor: reads that go on
while both tag entries and the compare stage are held. Those reads are dropped
and read again, so requests and writes do not change. The bench now checks the
interface's rule that a tile whose request port has been held for over 12
cycles never reads in two cycles running, which fails that mutant in five
runs. A mutant that drops tags while stage P takes the other entry survived a
top run with an earlier form of the mixed run, and the final mixed run
catches it. Two mutants of the top's draw survive, and neither can be caught
at the ports:

- A lost reset of tile 2's read pointer in ``vrs_block_fetch``. The pointer
  steps once a cycle while the tile is held in reset and reaches 0 within 15
  cycles. The minimum core reset of 16 cycles always returns it to 0, and the
  only difference before that is the read address while the read strobe is
  low, which has no meaning. ``make proof-fetch-reset`` proves the first part
  (Survivors of release 3.0).
- A stuck bit in the comparison of the return queue's room for its fourth
  entry in ``vrs_writeback``. The ready rule never lets a color arrive while
  three are queued, so the comparison is not reached. Release 2.0 removes
  that logic (Logic without function below).

Logic without function
~~~~~~~~~~~~~~~~~~~~~~

The return queue's write of a first arrival into its fourth entry in
``vrs_writeback`` served no function, and release 2.0 removes it (design
review R-32). ``make proof-writeback`` proves by k-induction on
``vrs_writeback`` alone that no color arrives while three colors stay in the
queue. The proof assumes reset in the first cycle, the shader's rule of the
Interface document, section Returns, and the tile buffer's credit rule of
section Tile-buffer writes. The credit rule is needed, because eight credits
more than writes wrap the credit count to zero, and the queue then stops
draining with three colors in it. Three invariants are asserted with the
property: the queue holds at most four colors, the credits and the
outstanding writes add up to ``WRITE_CREDITS``, and while ready is high at
most two colors stay after the cycle's drains and arrivals.

``make proof-writeback-weakened`` runs the same proof on a copy whose ready
rule rises while only one more color fits. It must fail, and it does, with a
counterexample of the property at step 13 after eight writes without a
returned credit. Only a proof that ends in PASS by induction passes, and an
unknown or timed-out run fails. Each run takes a few seconds, and both are in
``make ci``. The proof passed on the RTL before the removal and passes after
it.

From release 3.0 the queue's entries, the write data and the write address
sit behind clock gates. The proof then reads ``vrs_clock_gate`` with a model
of the kit's clock gate cell (``formal/clock_gate_model.sv``: the enable held
by a latch while the clock is high, and the clock ANDed with it), and a
harness that toggles the clock in every solver step. Each clock cycle is two
steps, so the depth is 48, and the weakened run's counterexample comes at
step 25.

Own checks
----------

``make own-checks`` runs the checks that the sign-off command does not make,
on the final layout of both levels:

==================  =======================================================
Step                Check
==================  =======================================================
``own-scan``        Loads and unloads all 36 chains with the offset group
                    clocks, captures two edges in reset and unloads again
``own-reset``       No control output is unknown after reset, from an
                    unknown start, in four-state simulation
``own-chains``      Chain count, lengths, balance and that every flop is on
                    a chain
``own-cell-mix``    SLVT share and hold-buffer area of each level, a hold
                    buffer being a cell named ``hold*``, as every stage
                    that mends hold names its cells, or any delay cell
``own-ir``          The tile's and the top's drops against 0.6% and 1.8%
                    for both workloads
``own-flat``        Parasitics on every loaded net, setup and hold across
                    both levels in every mode at SS and FF, and
                    port-register arrivals against the mean
==================  =======================================================

``make own-scan-mutant`` runs the shift check on a copy of the netlist whose
phase counter keeps counting in capture, which must fail.

Flat timing reads one corner a session, because with both corners loaded a
gated clock's latency at FF takes the SS delays up to its gate. ``make
own-paths`` writes ``runs/worst_paths.rst``, the ten worst setup and hold
endpoints of each level, mode and corner, each level and corner timed in a
session of its own. Its table script stops on a missing or cut log (``FAIL
paths: ... has no complete report``, seen on a log cut to 2,000 bytes).

Each step reads its inputs from make variables of ``scripts/own.mk``
(``OWN_TILE_DEF``, ``OWN_TOP_SPEF``, ``OWN_TOP_SYNTH``, ``OWN_SIGNOFF`` and the
like), so you can run it on a copy, for example
``make own-chains OWN_TILE_DEF=build/own/faults/unchained.def``.

Faults for the own checks
-------------------------

Every own check, the two floorplan checks included, has been seen to fail on
a bad input. The sign-off command plants each bad input as a ``[[fault]]``
entry of ``signoff/huchen_vrs.toml`` or, for the tile floorplan check,
``signoff/vrs_tile.toml``. The IR split's entries stand in the top's
shift-power configuration, whose run ``make signoff`` makes after the top's
own, because a run empties the folder of its report first and the split
reads the top's functional report. The entry's build step damages a built file in a
copy of the project with a script from ``tests/cases/faults/``, and its
command runs the check's make target, which must pass on the clean copy and
print the given line on the damaged one. The failure lines below were printed
on the layouts of commit ``c32920a``, before the tag path changed, so their
counts are those of that tile. You run them with these commands:

.. code-block:: sh

   signoff run signoff/huchen_vrs.toml --only faults -j 4 --out build/faults_top
   signoff run signoff/vrs_tile.toml --only faults -j 4 --out build/faults_tile
   signoff run signoff/huchen_vrs_shift.toml --only faults -j 4 --out build/faults_shift

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - Check
     - Bad input
     - Fault entry
     - Failure line
   * - ``own-chains``
     - Tile DEF in which ``u_writeback.tbuf_wr_data[137]`` is left out of
       chain 1, its scan input tied to its data net
     - ``chain_flop_left_out``
     - ``FAIL tile:coverage: 4430 of 4431 flops on a chain, 0 exempt,
       1 missing``
   * - ``own-cell-mix``
     - Tile DEF with 6,080 RVT and LVT cells swapped to SLVT
     - ``slvt_share_crossed``
     - ``FAIL tile:slvt: 6478 of 17994 cells SLVT, 36.0%, at most 35%``
   * - ``own-ir``
     - Tile report whose static drop is raised from 0.437% to 0.61%, in the
       run's figures and in the ir check's, or in the ir check's alone
     - ``tile_drop_raised``, ``tile_drop_raised_in_ir_check``
     - ``IR split check: 1 failed``, on the tile's row (0.610% against
       0.6%)
   * - ``own-flat``
     - Top SPEF in which the resistance and capacitance of net ``_00002_``
       (``u_axi_regs.s_axi_rdata[1]`` to its output inverter) are 1,000 times
       larger
     - ``slow_top_net``
     - ``FAIL flat:func:SS:setup: worst setup slack -17988.2 ps``
   * - ``own-flat``
     - Top SPEF with every second net left out
     - ``top_spef_half_missing``
     - ``FAIL flat:func:parasitics: 9318 loaded nets without parasitics``
   * - ``own-reset``
     - Synthesized top netlist whose ``s_axi_bvalid`` flop holds its start
       value through reset
     - ``bvalid_unreset``
     - ``FAIL reset:netlist: 210 unknown control outputs, simulator exit 1``
   * - ``own-scan``
     - Finding R-12 below
     - ``review_r12_phase_runs_in_capture``
     - ``Scan shift check: 17 chain unloads failed``
   * - ``vrs_tile-check``
     - Placed tile DEF with the pin of ``tbuf_wr_en[3]`` moved from the north
       edge to the south edge
     - ``tile_pin_moved``
     - ``FAIL pins:sides: 1 off target: {tbuf_wr_en[3] (south M5 at 0.25)}``
   * - ``vrs_tile-check``
     - Placed tile DEF with the spare cell ``spare_fetch_1_kit0`` moved 40 um
       west, out of its cluster
     - ``tile_spare_moved``
     - ``FAIL spares:places: farthest cell 39.7 um from its cluster's place,
       1 beyond 10 um {spare_fetch_1_kit0 39.7 um}, 0 not locked``
   * - ``vrs_tile-check``
     - Tile floorplan DEF whose core is widened to release 5.0's held core
       of 269 rows of 1,345 sites
     - ``tile_core_held``
     - ``FAIL outline:start_utilization: 13802 cells of 2743.6 um2 in a
       72.630 x 72.630 um core start at 52.01%, target 54%``
   * - ``huchen_vrs-check``
     - Placed top DEF with ``u_tile5`` moved 10 um east
     - ``top_tile_moved``
     - ``FAIL tiles:array: tiles 0 to 3 north and 4 to 7 south, in columns
       west to east``

``make vrs_tile-check-spare-fault``, which CI runs, also damages a copy of
the placed tile, moving one spare to the die's corner and renaming another
out of its cluster, and requires both ``spares:count`` and
``spares:places`` to fail. ``make vrs_tile-check-start-fault``, also in CI,
widens a copy of the tile's floorplan to release 5.0's held core and
requires ``outline:start_utilization`` alone to fail. ``make
vrs_tile-check-hold-count``, also in CI, adds two delay cells to a copy of
the placed tile, one named as the top's flat ECO stage names its cells and
one under another name, and requires the cell-mix check's hold count to rise
by two. ``make proof-writeback-weakened``, also in CI,
requires the return queue's proof to fail on a copy of ``vrs_writeback``
whose ready rule is weakened (Logic without function).

The floorplan checks run as ``make -B -o build/vrs_tile/place.odb
vrs_tile-check`` (and the same for ``huchen_vrs``), so that the check is
redone on the DEF as it stands while make leaves the placement alone. The
flat timing entries run the functional mode only (``OWN_MODES=func``).

Three findings of the design review are planted as patches on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Finding
     - Patch
     - Fault entry
     - Failure line
   * - R-1
     - ``return_ready_stuck.patch`` lets the return queue drain only while
       ``shd_ret_ready`` is high, so a ready that falls for a pair of colors
       is never raised again and the tile deadlocks
     - ``review_r1_return_ready_stuck`` (release), bench run
       ``+test=pairs``
     - ``ERROR cycle 3080: traffic did not complete within 3000 cycles``
   * - R-12
     - ``phase_runs_in_capture.patch`` holds the shift phase counter only
       while ``test_mode`` is low, so it runs on in capture
     - ``review_r12_phase_runs_in_capture_bench`` (release), bench run
       ``+test=shift_power``
     - ``Assertion failed in huchen_vrs_tb.dut.u_clock_ctrl.phase_parked``
   * - R-14
     - ``r14_tag_drop.patch`` drops arriving tags as soon as one tag entry is
       held, as the frozen tag path did, while every pixel is still written
     - ``review_r14_tag_drop`` (release, ``signoff/vrs_tile.toml``), bench
       run ``+test=mixed``
     - ``requests_per_cycle`` of 0.97 to 0.98 against the 0.99 bar
   * - 1.1
     - ``op5_passthrough.patch`` takes ``COMBINE.OP`` 5 out of the combiner,
       as release 1.0 had it
     - ``op5_passthrough`` (release), bench run ``+test=cases``
     - ``ERROR cycle 688: tile 2: request tag c81f mask 0001 ..., expected ...
       mask 0011 ... (op 5, draw 0, region 1)``
   * - R-12
     - The same patch, and the same change made in the final top netlist by
       ``scripts/scan_mutant.py`` in place of synthesis and layout
     - ``review_r12_phase_runs_in_capture``, ``make own-scan``
     - ``Scan shift check: 17 chain unloads failed``

The entries marked as release take about two minutes each, because the bench
is built for them, and are planted only by a release run
(``signoff run signoff/huchen_vrs.toml --release``), which runs every check. They were tried with ``--only faults`` on a copy of
``signoff/huchen_vrs.toml`` that holds them without the release flag, and
both were caught. A whole release run was not made.

The other entries passed with the two commands above (``PASS faults 9 of 9
items passed`` for the top, ``1 of 1`` for the tile). Before they became
entries, every bad input was also run on its own, on a damaged copy under
``build/own/faults/`` given to the make target through the variables of
``scripts/own.mk`` (``OWN_TILE_DEF``, ``OWN_SIGNOFF``, ``OWN_TOP_SPEF``,
``OWN_TILE_SPEF``, ``OWN_TOP_SYNTH``, ``OWN_TOP_NETLIST``), and for the
floorplan checks through their scripts with ``CHECK_DEF`` set to the copy.
R-1 was also run in the simulator on the RTL, where ``+test=pairs``
and ``+test=workload`` failed.

Two checks had to be mended to fail on such inputs. The IR split check read
the sign-off report's ``ir_drop_pct`` figure only at the run level and
skipped the ir check's own copy, which the report stores as a record with a
value, so a drop raised there alone passed. The flat timing check passed a top SPEF with half of its
nets left out, since the timer only warns about a net without parasitics. It
now fails when any net with a load lacks them (``flat:<mode>:parasitics``).

Release 1.0
-----------

These runs were made for release 1.0, commit ``8d417ea``:

===========================================  ==================================
Run                                          Result
===========================================  ==================================
``make signoff`` on a clean clone: both      Both levels ``SIGNOFF PASS``, the
levels from the RTL to GDS and views, the    shift-power runs pass ``power``,
sign-off of each level and of its            ``ir`` and the IR split's faults,
shift-power configuration, the own checks    every own check passes
``make own-paths`` and ``make views-check``  ``runs/worst_paths.rst``; every
on the same build                            model within 5.6 ps of its netlist
``signoff run --release`` on each level      Both ``SIGNOFF PASS``, the release
                                             faults (R-1, R-12, R-14) caught
===========================================  ==================================

The release runs of the sign-off command were made outside the clean clone:
the tile's on a clean clone of ``f1e4e37`` and the top's in the working
checkout, on layouts whose final DEFs have the same checksums as the release
clone's. The first clean clone, of ``f1e4e37``, failed the top's fault check
on the missing log folder of the chain check, which ``8d417ea`` mends.

Not run for the release: a device-level LVS (the kit has no LVS deck, so the
sign-off traces the GDS's metal to the cells' pins), a paired-register
equivalence proof (``make ci`` pairs registers freely), and the own scan
mutant check (``make own-scan-mutant``), whose case the R-12 fault entry
plants in every top sign-off run.

Release 1.1
-----------

The files and make targets named in this section are those of release 1.1's
commit ``d52454f``. Release 2.0 folds the patches into the sources and drops
the ECO stage and its configurations from later commits.

Release 1.1 changes ``COMBINE.OP`` 5 by an ECO on the released top. Its
model, cases and testbench changes are patches in ``eco/``, written from the
changed text of the Interface document (section Rates) before the RTL patch
was applied. ``make eco-sources`` copies the released sources to
``build/eco_src/``, applies the patches in order, and fails unless the
patched model writes exactly the patched cases.

The bench's scoreboard gives OP 5 its new result, and ``+test=cases`` drives
OP 5, 6 and 7 through the design at all 256 draw and region code pairs each.
The random runs reach OP 5 as before, since they pick every operation in
turn. Run once on the released RTL, the patched bench failed three runs on
OP 5, as it must:

==============================  ==============================================
Run                             First error
==============================  ==============================================
``+test=random +seed=1``        ``tile 0: request tag cb15 mask 0001 ...,
                                expected ... mask 0003 ... (op 5, draw 1,
                                region f)``
``+test=random +seed=2``        ``tile 2: request tag d466 mask 0001 ...,
                                expected ... mask 0033 ... (op 5, draw 0,
                                region 5)``
``+test=cases``                 ``tile 2: request tag c81f mask 0001 ...,
                                expected ... mask 0011 ... (op 5, draw 0,
                                region 1)``
==============================  ==============================================

With the RTL patch every run passes, and the released bench still passes the
released RTL. On the patched RTL, coverage is 100% of 389 lines and 152
branches, and the mutants catch 29 of 30 and 19 of 20 in control logic. The
draw put no mutant on the new line, so 11 mutants of it were written into a
scratch copy and run in Verilator outside the sign-off: the cases run and both
random runs caught every one. The survivors are release 1.0's: the tile's return-queue room
comparison and the lost reset of tile 2's read pointer, both described under
Coverage and mutants.

The ECO configuration ``signoff/huchen_vrs_eco.toml`` has two faults of its
own. A patch that takes OP 5 out of the patched combiner fails
``+test=cases`` (a release fault), and a copy of the released netlist whose
operation register drives none of its loads makes the edit's generator fail
(``eco: FAIL rate bit 0: no shared net follows the released combine
function``). The shift-power configuration plants a raised tile drop to fail
the IR split of the ECO layout.

Own checks run on the ECO layout with ``make eco-own-checks``, into
``build/own_eco/``, with the ECO's netlist, DEF, parasitics and sign-off
reports and the tile of release 1.0. ``make huchen_vrs_eco-check`` runs the
top's floorplan check on the ECO's final DEF. That check read only placed
layouts before: on a routed one it stopped at its signal-layer item, which
now walks each net's wire and was seen to fail on a copy with one wire moved
to M8.

These runs were made for release 1.1, commit ``d52454f``:

===========================================  ========================================
Run                                          Result
===========================================  ========================================
``make signoff`` on a clean clone: release   Release 1.0 as before: both levels
1.0 from the RTL to GDS with its sign-off,   ``SIGNOFF PASS``, own checks pass. The
views and own checks, then                   ECO configuration ``SIGNOFF PASS``, its
``make eco-release``: the ECO stage, its     shift-power run passes ``power``, ``ir``
sign-off and shift-power run, the views of   and the IR split fault, the 1.1 views
1.1 with their checks and pin comparison,    pass both checks and equal 1.0's pins,
and the own checks of the ECO layout         every own check passes
``signoff run --release`` on the ECO         ``SIGNOFF PASS``, 32 checks, both ECO
configuration                                faults caught
``.ci/run`` on a clean clone, empty home     Passed in 13 min
===========================================  ========================================

The release check of the sign-off command was made in the working checkout,
on an ECO layout whose final DEF has the same checksum as the release
clone's, as have the released top's and the tile's. The clean clone has no
locked files beside it, so its ``lock`` item is not applicable there. It
passes in the working checkout.

Release 2.0
-----------

Release 2.0 folds release 1.1's patches into the sources. The testbench is
release 1.1's patched bench without a changed line, and the RTL differs from
1.1's patched RTL only in ``vrs_writeback``, whose unused fourth-entry write
is removed (Logic without function). On the 2.0 RTL, coverage is 100% of 390
lines and 154 branches at the top and of 193 lines and 75 branches in the
tile, and the mutants catch 30 of 30 and 19 of 20 in control logic at the
top, 30 of 30 and 20 of 20 in the tile. The one survivor is the lost reset of
tile 2's read pointer (Coverage and mutants).

These runs were made for release 2.0, commit ``4fd379c``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``make signoff`` on a clean clone: both levels from the RTL to GDS and
       views, the sign-off of each level and of its shift-power
       configuration, ``make views-check`` and the own checks
     - Both levels ``SIGNOFF PASS`` with their records, the shift-power runs
       pass, ``views-check`` passes, every own check passes, in 41 min 26 s
   * - ``make proof-writeback``, ``make views-compare`` against release 1.1's
       views and ``make own-paths`` on the same build
     - The proof passes, both levels' LEF pins and both tile-buffer pin
       orders equal 1.1's, ``runs/worst_paths.rst`` written
   * - ``signoff run --release`` on each level
     - Both ``SIGNOFF PASS`` (29 and 31 checks), the release faults (R-1,
       R-12, R-14 and OP 5) caught
   * - ``.ci/run`` on a clean clone, empty home
     - Passed in 651 s

The release runs of the sign-off command were made in the working checkout,
on layouts whose final DEFs have the same checksums as the release clone's.
The clean clone has no locked files beside it, so its ``lock`` item is not
applicable there. It passes in the working checkout.

Release 2.1
-----------

Release 2.1 makes ``COMBINE`` refuse OP 6 and 7 by a metal-only ECO on the
released 2.0 top. As for release 1.1, the model, case, bench and RTL changes
are patches in ``eco/``, and ``make eco-sources`` applies them to a copy in
``build/eco_src/``. The patches were written in the order that the interface
text asks for: the model's ``combine_write`` with ten worked examples and a
case file of 70 writes (``combine_writes.memh``), then the bench, then the
RTL.

The bench only gains. Its prediction of each write response and of the held
operation follows the new rule, so the scoreboard combines every descriptor
with the operation actually held, and the expectations of the released runs
that wrote OP 6 or 7 (``+test=registers``, ``+test=random`` and
``+test=cases``) follow the prediction and no longer the written value. The
new checks run inside ``+test=registers``, since the sign-off command takes at
most 12 bench runs and the design has 12:

==============================================  ================================
Phase                                           What it checks
==============================================  ================================
Refused under each operation held               OP 6 and 7, upper WDATA bits
                                                and address bits 1:0 set, each
                                                ``SLVERR`` and read back
                                                unchanged
``WSTRB[0]`` low                                ``OKAY`` and no change
Refused in mid-traffic                          32 refused writes while
                                                descriptors stream, each
                                                descriptor combined with the
                                                held operation
Refused, then a legal write at once             12 rounds posted back to back,
                                                the legal write taking effect
First AXI cycle after each reset                AXI reset alone, core reset
                                                alone and both in three orders
==============================================  ================================

``+test=cases`` also replays the 70 writes of the case file with their
responses and read-back. Release 2.0's bench fails four runs on the patched
RTL (``+test=registers``, both random runs and ``+test=cases``), because it
expects ``OKAY`` for OP 6 and 7, and the patched bench passes every run on the
patched copy. On it,
coverage is 100% of 390 lines and 154 branches, and the mutants catch 30 of 30
and 19 of 20 in control logic. The survivor is the lost reset of tile 2's read
pointer (Coverage and mutants). The draw put no mutant on the new
``write_refused`` line, so 12 hand-written mutants of it (each term left out,
other codes refused, the response or the held value wrong, the signal stuck
at 0 or 1) were run in the simulator: ``+test=registers`` caught all 12.

The ECO configuration ``signoff/huchen_vrs_eco.toml`` carries three faults. A
patch that takes the refusal out of the patched RTL fails ``+test=registers``
(a release fault, first error ``BRESP 0 for address 004, expected 2``). A
copy of the released netlist whose operation register drives none of its
loads makes the edit's generator fail (``eco: FAIL net _00257_ has no
driver``). The top's floorplan check run on the released DEF with the edit's
spare pins given fails ``spares:ties`` (``31 pins off their tie net``), and
passes on the ECO's DEF.

These runs were made for release 2.1, commit ``c005367``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``make signoff`` on a clean clone: release 2.0 as before, then ``make
       eco-release``: the ECO stage, its sign-off and shift-power run, the
       layer comparison, the 2.1 views with their checks and comparison, and
       the own checks of the ECO layout
     - Release 2.0 as before; the ECO configuration ``SIGNOFF PASS`` with its
       frozen goals and record, its shift-power run passes, 6 masks differ,
       the 2.1 views pass both checks and equal 2.0's pins and tile views,
       every own check passes, in 68 min 53 s
   * - ``signoff run --release`` on the ECO configuration
     - ``SIGNOFF PASS``, 32 checks, its three faults caught
   * - ``.ci/run`` on a clean clone, empty home
     - Passed in 659 s

The release check was made in the working checkout, on layouts whose final
DEFs have the same checksums as the release clone's.

Release 3.0
-----------

Release 3.0 folds release 2.1's patches into the sources, so the bench is
release 2.1's, unchanged, and the lock holds it. Its RTL change puts clock
gates on the registers that load on an enable. The function at the ports is
release 2.1's, with one difference that the interface allows: a write bank
that is not enabled, and the write address while no write is valid, keep
their last value instead of following the return queue's head.

On the release RTL every bench run passes at both levels. Coverage is 100% of
202 lines and 69 branches in the tile and of 400 lines and 146 branches at the
top. The tile's draw catches 29 of 30 mutants and 20 of 20 in control logic,
and the top's 29 of 30 and 19 of 20. Three mutants survive:

- Tile: one slot decode of the group table's ``read_allocated`` stuck at 1,
  so a return whose slot is free reads as allocated while that one entry is
  held. The mutant changes nothing else, so no bench run returns a free slot
  while that entry is held. The better test for the next bench returns a free
  slot in mid-traffic, while every other slot is held, and expects the drop
  and its flag.
- Top: the clock of tile 1's write address gate inverted. The address
  register then loads on the falling edge the head's address, which is the
  value that the rising edge would load, so no port differs at the cycle
  level. The sign-off's timing sees the half-cycle path. The better test for
  the next bench samples every write output at both clock edges and expects
  it to change only after a rising one.
- Top: the lost reset of tile 2's read pointer, release 1.0's survivor
  (Coverage and mutants).

The draw put one mutant on a new gate's enable (a return queue entry's gate
stuck closed), which ``+test=pairs`` caught. Each new gate's enable was also
forced open and forced closed by hand in the simulator, twenty mutants in all,
each run through the twelve bench runs until one failed. Eighteen were
caught, seventeen by ``+test=workload`` and one by ``+test=random``. The two
that survive force open the write bank gates and the write address gate.
They change the write data of a bank that is not enabled, and the address
while no write is valid, which the interface gives no meaning, so only the
power differs. A bench check that those outputs hold between writes would
catch them, but it would add a rule that the interface does not make. The
next section adds that rule and its check.

``make own-gates`` times the enable of every clock gate of both levels at SS
and FF, one corner a session. Its fault ``gate_enable_slowed`` scales the
parasitics of one write bank gate's enable by 1,000 and must fail its setup:
on the release 3.0 tile it read ``FAIL setup: worst -1292789.4 ps at
u_writeback.g_bank[0].u_clock_gate.u_icg/ENA``. The flat timing check now
names the register clock pin that each port budget counts from.

These runs were made for release 3.0, commit ``26e38a3``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` at both
       levels on the release RTL
     - Every check passes; coverage 100%; mutants 29 of 30 and 20 of 20
       (tile), 29 of 30 and 19 of 20 (top)
   * - Twenty hand mutants of the new gate enables in the simulator
     - 18 caught, the write bank and write address gates forced open survive
   * - ``make signoff`` on a clean clone
     - Both levels ``SIGNOFF PASS`` with the power goals and record, both
       shift runs pass their goals, the 36-chain shift simulation and every
       own check pass, ``make views-check`` passes, in 42 min 6 s
   * - ``make views-compare`` against release 2.1's views
     - LEF pins of both levels and both tile-buffer pin orders equal
   * - ``signoff run --release`` at both levels
     - ``SIGNOFF PASS``, 3 faults caught in the tile and 12 at the top
   * - ``.ci/run`` on a clean clone, empty home
     - Passed in 697 s

The first release candidate, ``78fd037``, passed the same release run, but
its CI failed: the return queue's proof could not elaborate the gated
writeback, because it had no model of the clock gate cell. ``26e38a3`` adds
the model and changes no design file. The release checks were made in the
working checkout, on layouts whose final DEFs have the same checksums as the
release clone's.

Survivors of release 3.0
------------------------

Release 3.0 was measured on release 2.1's bench, which was held unchanged so
that the power workload and every functional check stayed as released. Three
mutants of the sign-off's draw and two of the twenty hand mutants of the new
clock gates were caught by no run. Each now has a check or a proof, on release
3.0's RTL and layouts as they are: the lock holds ``rtl/`` as it is at
``26e38a3``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Survivor
     - Check or proof
     - Caught by
   * - Tile draw: the slot decode of one entry in the group table's
       ``read_allocated`` stuck at 1, so a color for a free slot reads as
       allocated while that entry is held
     - ``+test=reset_core`` holds every color until each tile's table is
       full and no request is left, frees one slot, and returns a color for
       it on lane 0 and then on lane 1 alone. Both must be dropped with no
       write, and ``DROP_COUNT`` and ``STATUS.DROPPED`` must count them. A
       second round first gives the free slot to a new request, so that
       every slot is held in one of the rounds. It runs on all eight tiles.
     - ``+test=reset_core``; fault ``table_read_decode_stuck`` (entry 70,
       read port 1); ``make decode-sweep`` (every entry and port)
   * - Top draw: tile 1's write address gate on the inverted clock, which
       loads at the falling edge the value of the next rising one
     - Every output of the block must change only at a rising edge of
       ``clk``, in every run, on the RTL and on both netlists that the
       sign-off simulates
     - Every run; first ``+test=pairs`` in the draw; fault
       ``write_address_clock_inverted``
   * - Hand mutants: the write bank gates and the write address gate held
       open, so that the data of a bank that is not written, and the
       address between writes, follow the return queue's head
     - The Interface document, section Tile-buffer writes, now says that
       the write outputs hold between writes, and the bench checks it in
       every judged cycle
     - ``+test=workload`` (banks) and ``+test=random +seed=1`` (address);
       faults ``write_banks_ungated`` and ``write_address_ungated``
   * - Top draw: tile 2's read pointer in ``vrs_block_fetch`` without its
       reset, release 1.0's survivor
     - ``make proof-fetch-reset`` drives ``rst_n`` into ``vrs_clock_ctrl``
       and eight ``vrs_tile`` instances, wired to the group clocks and reset
       bits as at the top. Each tile's block fetch is patched with
       ``tests/cases/faults/fetch_read_pointer_unreset.patch``. From any
       start state, with ``scan_en`` low and every other input free, 16
       edges of ``rst_n`` hold each unit in reset for exactly 16 edges, and
       leave the pointer at 0 and the read strobe low in the unit's first
       cycle out of reset. It runs once in func and once with ``test_mode``
       high. ``clk`` toggles at every solver step in a small top read by
       ``read_verilog``, because the SystemVerilog reader ignores a global
       clock (from release 4.1; before, the solver chose when ``clk``
       toggled). ``make proof-fetch-reset-weakened`` holds ``rst_n`` for 15
       edges and must fail in both, and its traces show ``clk``
       alternating at every step.
     - The proof passes by bounded runs of 41 solver steps in func and 37
       with ``test_mode`` high (two a clock cycle). The weakened run fails
       at step 37 in func and at step 33 with ``test_mode`` high. Fault
       ``fetch_reset_one_edge_short``

The read pointer's mutant stays a survivor of the draw, because the only port
that it changes is ``tbuf<n>_rd_addr`` while ``tbuf<n>_rd_valid`` is low,
during the reset and in the first cycle after it. The interface gives the
read address no meaning then, and the proof shows that nothing else differs
once the reset of the specification's minimum length has ended
(Specification, section Resets). The unit leaves reset four edges after
``rst_n`` rises in func and two edges after it with ``test_mode`` high, where
the synchronizer is bypassed, and 16 edges suffice in both. The path is the
RTL of the synchronizer, the group reset registers and each tile's own reset
register. The tile's other units are cut, so ``compare_advance`` is free in
every cycle. The controller's shift-phase assertion is left out, because the
formal front end can't read it and it concerns shift alone. Shift itself,
where each group clock runs at every fourth edge, is not covered.

The new free-slot run does not depend on the entry that the draw picked.
``make decode-sweep`` (``scripts/decode_sweep.py``) sticks the decode at 1 for
each of the 81 entries on each read port in turn. It builds 162 copies of
``vrs_group_table`` in ``build/decode_sweep/``, each with the term
``(read_slot[k] == 7'(i))`` ORed with a match on one entry and port, as the
fault ``table_read_decode_stuck`` does for entry 70 and port 1. Each copy must
differ from the table in that one line, and the copy for entry 70 and port 1
must equal the table with the fault's patch applied. The unmutated design runs
``+test=reset_core`` first and must pass. Every copy then runs the same test
on the top's RTL, and the sweep passes only when the bench reports a failure
on every copy. A time-out, a crash or a run that ends without the bench's
verdict fails the sweep. The target runs half as many copies at a time as
``THREADS`` and is not part of ``make ci``.

``make decode-sweep-no-op`` adds a copy whose edit matches entry 81, past the
table, so that the line changes and the logic does not. It passes only when
the sweep fails with that copy as its one survivor. At ``6481644`` with 6
threads ``make decode-sweep`` gave ``PASS decode sweep: 162 of 162 caught`` in
64 s, and the negative run gave ``FAIL decode sweep: 1 of 2 caught
(survivors: entry81_port0)`` (run record Read-decode sweep of the group
table).

``make gate-mutants`` (``scripts/gate_mutants.py``) makes the twenty hand
mutants of release 3.0's gate enables repeatable. It forces each of the ten
new gate groups open and closed on a copy of the RTL, runs the bench's twelve
runs in order until one fails, and passes only when all twenty are caught and
the unmutated design passes every run first. It is part of ``make ci``. With
release 2.1's bench it gives ``FAIL gate mutants: 18 of 20 caught
(survivors: writeback_address_open, writeback_bank_open)``, and with the new
bench ``PASS gate mutants: 20 of 20 caught``.

On the release RTL with the new bench, coverage is 100% of 202 lines and 69
branches in the tile and of 400 lines and 146 branches at the top. The tile's
draw catches 30 of 30 and 20 of 20 in control logic, and the top's 30 of 30
and 19 of 20, the read pointer's mutant being the one survivor.

These runs were made on commit ``287a454`` (bench, proof, gate mutants and
faults) in the working checkout, on release 3.0's build:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` at both
       levels
     - Every check passes; coverage 100%; mutants 30 of 30 and 20 of 20
       (tile), 30 of 30 and 19 of 20 (top)
   * - ``signoff run --only gatesim`` at both levels, on release 3.0's
       synthesized and final netlists
     - Every run passes on both netlists from three random starts and from
       all ones (24 items at each level)
   * - ``make gate-mutants``
     - ``PASS gate mutants: 20 of 20 caught``, 5.5 s
   * - ``make proof-fetch-reset proof-fetch-reset-weakened``
     - ``PASS proof: bounded, no assertion fails in steps 0 to 32 (33
       steps)``; ``PASS negative run: fetch_reset_top.read_pointer_cleared
       fails at step 29``
   * - ``make signoff`` on a clean clone of ``68bc3c6``
     - Both levels ``SIGNOFF PASS`` with the new bench on both netlists, the
       shift runs, the 36-chain shift simulation, every own check and
       ``make views-check`` pass, in 42 min 54 s. Final DEFs equal release
       3.0's; the GDS files differ only in their time stamps
   * - ``signoff run --release`` at both levels, on release 3.0's layouts
     - ``SIGNOFF PASS``, 6 faults caught in the tile and 14 at the top, the
       five new ones among them
   * - ``.ci/run`` on a clean clone of ``68bc3c6``, empty home
     - Passed in 781 s on 6 threads

Release 4.0 RTL changes
-----------------------

Release 4.0 makes two changes to the RTL for the 1.1 GHz grade, and neither
may move the function at a port by a single cycle. Release 5.0 keeps both at
1.0 GHz (Specification, section Release 5.0), so the proofs below still
judge ``rtl/``. The block fetch drives 16
copies of the tag entry flag (``tag_entry``), and the tag capture selects
each pixel's 16 tag bits by its own copy, so that no single flop drives the
select of all 256 bits. The writeback forms both next values of its write
credit count from the write alone, and the late returned credit
(``tbuf_wr_credit``) picks one of them in front of the register. Each change
has a proof that release 4.0's units drive every output as release 3.0's do,
in every cycle from reset and without a bound:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Units compared with release 3.0
   * - ``make proof-entry-copies``
     - ``vrs_block_fetch`` and ``vrs_tag_capture``, each capture driven by
       its own fetch unit
   * - ``make proof-credit-count``
     - ``vrs_writeback``, the whole unit

Each target takes release 3.0's units from commit ``26e38a3`` into
``build/formal/release3/`` and renames their modules with the suffix
``_release3``, so that they can be read beside the units in ``rtl/``, which
must hold release 4.0's. The
harness drives both versions from one clock and one ``rst_n``, and gives them
the same inputs, each free in every cycle. ``scan_en`` is free as well, so the
clock gates' test enable is covered. Both versions start from one arbitrary
state, because a register without reset must hold the same value in both,
as in one chip. ``rst_n`` is low at the first edge, and every output must be
equal from that edge on. The entry flag and its 16 copies start free, so the
reset itself must bring the copies together. Release 3.0's one-bit
``tag_entry`` is compared with each of the 16 copies, which also holds the
copies equal to each other.

The induction needs the state that no output shows at once, so the harness
also asserts the rest of the registers equal: the command register, queue,
pointers, tag count and tag entries of the pair, and the lane registers,
return queue and credit count of the writeback. These assertions are proved
with the outputs. Both proofs close at a depth of two solver steps (one clock
cycle) and run on smtbmc with z3.

The weakened runs must fail on an output. ``make proof-entry-copies-weakened``
holds pixel 15's copy when a tag lands in the cycle of a pop, and the
``tags`` output differs at step 13. ``make proof-credit-count-weakened`` swaps
the arms of the credit mux. The counts part at the first edge out of reset,
but the outputs differ only once one count is at zero with a color waiting,
at step 17. Both runs take ``--keep-going`` so that they get past the failed
state assertions to an output, and you find the traces under
``build/formal/entry_copies/weakened/run/engine_0/`` and
``build/formal/credit_count/weakened/run/engine_0/``. A run that times out
(120 s) or ends undecided fails. All four targets are part of ``make ci``.

The proofs leave out these points:

- The tile between the two units. Its ``tag_entry`` net must be 16 bits wide,
  as it is in release 4.0's ``vrs_tile``. A one-bit net would carry copy 0
  alone and tie the other 15 select bits of the capture to 0, which neither
  proof would see, though the testbench would.
- Timing, which is the reason for both changes and is left to the
  sign-off.
- The kit's clock gate cell. Both versions read the same model of it, as
  the return queue's proof does (Logic without function).
- Any ``WRITE_CREDITS`` other than 8, the tile's value.
- The netlists, which the equivalence check of the flow compares with the
  RTL.

These runs were made on release 4.0's RTL in a working checkout, two runs at
a time:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make proof-entry-copies``
     - ``PASS proof: k-induction holds, 4 s``
   * - ``make proof-entry-copies-weakened``
     - ``PASS negative run: entry_copies_top.u_miter.tags_equal fails at
       step 13, 5 s``
   * - ``make proof-credit-count``
     - ``PASS proof: k-induction holds, 1 s``
   * - ``make proof-credit-count-weakened``
     - ``PASS negative run: credit_count_top.u_miter.outputs_equal fails at
       step 17, 22 s``

On release 4.0's RTL the sign-off's draw of record-4.0 caught 30 of 30 and
20 of 20 mutants in the tile, and 30 of 30 and 19 of 20 at the top. The
survivor is release 1.0's, tile 2's read pointer without its reset, which
the reset proof answers (Survivors of release 3.0). The draw set aside one
control mutant, ``!shift_mode`` stuck at 1 in ``vrs_clock_ctrl``'s group
enables, which it did not run. Coverage stayed at 100% of lines and
branches at both levels (tile 202 lines and 73 branches, top 400 and 150).
