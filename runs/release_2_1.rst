Release 2.1
===========

Release 2.1 makes ``COMBINE`` refuse the reserved operations 6 and 7 with
``SLVERR`` (Interface document, section AXI4-Lite registers). It is a
metal-only ECO on the routed top of release 2.0, built from the top's spare
gates alone. Every cell, its place and every base layer are release 2.0's,
and the tiles are unchanged. ``make signoff`` rebuilds release 2.0 at both
levels from the RTL as before and then runs ``make eco-release``, which
applies the edit and signs it off.

Sources
-------

The RTL, model, case and bench changes are the patches of ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco_src/``; ``rtl/`` and
``tb/`` stay release 2.0's and match the lock. The bench patch adds 192 lines
and changes 12 (``diff`` of ``tb/huchen_vrs_tb.sv`` against
``build/eco_src/tb/huchen_vrs_tb.sv``). The 12 changed lines are the
expectations that followed the written value of a COMBINE write of OP 6 or 7:
they now follow the bench's prediction of the held operation. Every
stimulus and check of release 2.0 stays. The new checks and the mutant and
coverage figures are in the Verification document, section Release 2.1.

The edit
--------

``scripts/eco_refuse_edits.py`` works the edit out on release 2.0's final
netlist and DEF and writes ``eco/refuse_edits.tcl``; make regenerates the file
and fails unless it is equal to the committed one. The script finds by
structure, and checks by each cell's Liberty function:

- the operation registers' AND-OR input cells, their shared select (an AND
  of the address decode ``_02269_`` and the accepted write with ``WSTRB[0]``
  ``_02272_``, or reset), and their ``WDATA`` inputs;
- for each operation register, the buffered copy of its value nearest the
  kit among those wired no higher than M4;
- the write error register's next state (``_04419_``), ahead of its hold
  buffer.

The refusal then steers each operation register's data to its own value, so
the select, which lies on the paths from ``test_mode`` and the reset, keeps
its timing, and sets the write error for a refused write. The script takes
the kit whose free gates hold the edit and lie nearest the changed cells:
kit 0 of the ``west_end`` cluster, 19.6 um from them.

==========================  ==========  ==============================  ===========
Spare                       Cell        Output net, function            Wire (um)
==========================  ==========  ==============================  ===========
``spare_west_end_1_kit0``   NAND2x2     ``reserved_n``: not WDATA[2:1]   0.25
                                        both high
``spare_west_end_2_kit0``   NAND2x2     ``combine_write_n``: no         1.52
                                        COMBINE write with WSTRB[0]
``spare_west_end_5_kit0``   NOR2x2      ``refused``                      4.23
``spare_west_end_15_kit0``  INVx2       ``refused_n``                    3.60
``spare_west_end_11_kit0``  AO22x2      ``operation0_data``              18.37
``spare_west_end_13_kit0``  AO22x2      ``operation1_data``              20.90
``spare_west_end_12_kit0``  AO22x2      ``operation2_data``              21.87
``spare_west_end_14_kit0``  INVx2       ``error_keep_n``                 0.46
``spare_west_end_3_kit0``   NAND2x2     ``error_next``: write_error's    25.58
                                        next state
==========================  ==========  ==============================  ===========

The output nets carry the prefix ``eco_refuse_``. The edit changes 19 nets:
the 9 new ones above, the three ``WDATA`` nets and three operation register
copies that the AO22 gates read (``net101`` to ``net103``, ``_01263_``,
``net9524``, ``net9520``), the two decode nets, the write error's released next
state and the kit's tie net ``spare_west_end_low0``. Together they hold 307 um
of wire. No cell is added, removed, moved or resized, and no repair runs.

Routing
-------

``flow/top/eco_spares.tcl`` opens release 2.0's final database, rewires the
spares (lifting their do-not-touch for the edit and setting it again),
removes the wires of the 19 nets and keeps them to M2 to M4. It holds every
other net without a non-default rule as special wires at the spacing it has,
routes the 19 nets incrementally, and gives the held nets their wires back.
The 58 clock nets with the trunks' rule stay ordinary nets, so the router
keeps their rule of twice the spacing against the new wires. The stage shows
that no cell and no other net changed, and reports the nearest trunk wire:

::

    ECO: 19 nets changed by the edit
    ECO: 25313 nets held as special wires
    ECO: 0 violations, 0 antenna violations
    ECO: 72006 cells, 0 differ from the release
    ECO: 19 nets routed anew, 0 of them outside the edit:
    ECO: the new wires lie on M2 M3 M4 VIA12 VIA23 VIA34
    ECO: nearest clock trunk wire on M2 0.144 um from the edit's wires, twice the spacing 0.036 um
    ECO: nearest clock trunk wire on M3 0.126 um from the edit's wires, twice the spacing 0.036 um
    ECO: nearest clock trunk wire on M4 0.072 um from the edit's wires, twice the spacing 0.048 um

The ECO configuration's ``[frozen]`` table keeps ports, pins, pin order,
outline, clock tree, placement and base layers, and names V4 and every layer
above it as unchanged, chosen before the run from the edit's M2 to M4. The
frozen check passed 19 of 19 items. ``make eco-masks`` compared the GDS of
release 2.0 and 2.1 layer by layer: 6 of 51 layers differ, V1 (21/0), M2
(20/0), V2 (25/0), M3 (30/0), V3 (35/0) and M4 (40/0). These are the masks
that change. M1 is unchanged, because the V1 landing pads stay inside the
cells' M1 pins.

Before and after
----------------

Sign-off figures of the top, release 2.0 (``signoff/huchen_vrs.toml``) against
release 2.1 (``signoff/huchen_vrs_eco.toml``), in ps:

=========  ======  ============  ===========  =============================================
Mode       Corner  Setup         Hold         Worst path after the ECO
=========  ======  ============  ===========  =============================================
func       SS      26.2, 26.2    49.4, 49.3   setup ``tbuf2_wr_credit``, hold core reset
                                              synchronizer
func       FF      166.1, 166.2  14.9, 15.0   hold ``tbuf1_wr_credit``
capture    SS      26.2, 26.2    49.4, 49.3   as func
capture    FF      166.1, 166.2  14.9, 15.0   as func
shift      SS      550.9, 550.9  49.4, 49.3   setup ``blk_rate`` of tile 3
shift      FF      872.3, 872.3  15.1, 15.1   hold ``u_counters`` scan path
=========  ======  ============  ===========  =============================================

=====================================  ======================  ======================
Figure                                 Release 2.0             Release 2.1
=====================================  ======================  ======================
Flat setup, SS (own check)             +11.0 at scan_out[26]   +6.9 at shd1_req_valid
Flat hold, FF (own check)              +4.5                    +5.5
Nets rerouted (frozen figure)          n/a                     19 (goal at most 19)
Cells added, removed, moved, resized   n/a                     0, 0, 0, 0
Wire length                            175,704 um              175,938 um
Power, functional peak                 67.93 mW                67.94 mW
IR drop, functional (top, summed)      0.92%, 1.32%            0.92%, 1.32%
IR drop, shift (top, summed)           0.70%, 0.85%            0.70%, 0.85%
=====================================  ======================  ======================

Flat setup fell by 4.1 ps, but no data path slowed. The port budgets count
from the register nearest the mean clock arrival (``set_port_budget``), and
the edit's wires beside a clock leaf net moved the mean of the core clock
from 288.3 to 288.2 ps. That made a register of tile 6 the reference in
place of one of tile 1, which changed the clock path that the reference
shares with each launching register and so its reconvergence credit.
``shd1_req_valid`` arrives at 787.1 ps against 787.3 before and lost 17.3 ps
of credit, and ``scan_out[26]`` arrives at 830.9 against 831.1 and gained
18.2 ps, from +11.0 to +31.3 ps. Flat hold rose from +4.5 to +5.5 ps.

What went wrong on the way
--------------------------

Each trial below ran the ECO stage on release 2.0's final database in a
scratch folder (``build/eco_try1`` to ``build/eco_try7``), about 5 s each.

1. The first edit gated the operation registers' select with an AO22 and a
   tie-high cell. It routed 15 nets, one neighbour among them, and cost the
   path from ``test_mode`` through the select to ``operation[1]`` 14 ps
   (flow estimate +30.5 to +16.3 ps). The refusal was moved to the
   registers' data, off that path, with three AO22 gates.
2. With the data steered, the router moved four released nets to make way
   (``_02275_``, ``_02276_``, ``net140``, ``net13198``), one onto M5.
   Do-not-touch on every other net changed nothing, nor did routing the
   changed nets first. Every net without a non-default rule is now held as
   special wires while the router runs. Holding the clock trunks that way as
   well would have dropped their rule, as in release 1.1, so they stay
   ordinary nets.
3. With neighbours held, the frozen check failed on V4, M5, V5 and M6: the
   operation registers' first buffered outputs had run on M5 and M6, and
   routing them again on M2 to M4 removed those wires. Keeping their wires
   and adding only the new branch put new vias on V4 and V5. The script now
   reads each register's value from a buffered copy wired no higher than M4,
   and fails if any changed net is wired above M4.

Runs
----

In the working checkout, at ``4ae2909`` and later with the ECO stage as
committed: ``signoff run signoff/huchen_vrs_eco.toml --record`` gave
``SIGNOFF PASS huchen_vrs_eco: 31 passed`` (with lock, frozen 19 of 19,
equiv and rtl against the patched RTL resynthesized, drc and lvs), and the
shift-power configuration passed ``power``, ``ir`` and its two faults. The
2.1 views passed ``views-check`` (worst model +4.5 ps optimistic, shift at
SS) and ``views-compare`` against the rebuilt 2.0 views: both levels' LEF
pins and both tile-buffer pin orders equal, and the tile's 26 view files
equal byte for byte. The spare list of the 2.1 views marks 9 spares used.
``make eco-own-checks`` passed the 36-chain shift simulation, the reset
check, the chain and cell-mix checks, the IR split (functional 0.40% and
0.92%, summed 1.32%; shift 0.15% and 0.70%, summed 0.85%) and flat timing.

Release run
-----------

``make signoff`` on a clean clone of ``c005367`` with 8 threads ended with
exit 0 after 4,133 s (68 min 53 s), beside a CI run. It rebuilt release 2.0
and then ran ``make eco-release``. The final DEFs of the tile, the released
top and the ECO top have the same checksums as the working checkout's, and
the generated edit script equals ``eco/refuse_edits.tcl``. From its log:

::

    SIGNOFF PASS vrs_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS huchen_vrs: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    PASS  frozen       19 of 19 items passed, 63 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS huchen_vrs_eco: 31 passed; not applicable: lock, antenna, rebuilt
    masks: 6 of 51 layers differ: 20/0 21/0 25/0 30/0 35/0 40/0
    spares: 405 spare cells listed in build/views_2.1/huchen_vrs/huchen_vrs_spares.csv, 9 of them used
    compare: PASS, build/views and build/views_2.1 have the same pins at both levels and tile-buffer pin order, and the same vrs_tile views
    Scan shift check: all 36 chains passed both unloads
    PASS flat:func:SS:setup: worst setup slack 6.9 ps
    PASS flat:func:FF:hold: worst hold slack 5.5 ps
    IR split check: all passed

The shift-power configuration of the ECO passed ``power``, ``ir`` and its two
faults, and the 2.1 views passed ``views-check`` (72 model figures, worst
+4.5 ps optimistic in shift at SS; every port of the views' constraints
agrees). Release 2.0's own checks in the same run gave flat setup +11.0 ps
and flat hold +4.5 ps, as its release run did.

``signoff run signoff/huchen_vrs_eco.toml --release`` in the working
checkout, on the same DEFs, gave ``SIGNOFF PASS huchen_vrs_eco: 32 passed``
with its three faults caught (the refusal taken out, the edit's generator on
a cut netlist, the spare check on the unedited layout). The clean clone has
no locked files beside it, so its ``lock`` item is not applicable there; it
passes in the working checkout. ``.ci/run`` on a clean clone of ``c005367``
with an empty home passed in 659 s.

Not run: a GDS-level check that the edit's wires keep twice the spacing from
the clock trunks. The router kept the rule and the stage reports the nearest
gaps above, but the sign-off's routing check holds non-default nets to the
LEF's spacing only.

Results
-------

Every figure below comes from release run 2.1: ``make signoff`` on a clean
checkout of ``c005367``, which rebuilt release 2.0 at both levels from the RTL
to GDS with its sign-off, views and own checks, then applied the ECO to the
released top (``build/huchen_vrs_eco/``) and ran the sign-off command on the
ECO's configuration and its shift-power configuration, the 2.1 views with
their checks and comparison, and the own checks of the ECO layout. The tile
is release 2.0's. Release 2.0's figure is given in brackets where it moved.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Top, release 2.1
   * - Setup slack, SS, every mode
     - 0 ps or more
     - +26.2 ps, unchanged
   * - Hold slack, SS and FF, every mode
     - 0 ps or more
     - +15.0 ps (+14.9)
   * - Flat timing across both levels (own check)
     - 0 ps or more
     - setup +6.9 ps at SS at ``shd1_req_valid`` (+11.0 at ``scan_out[26]``),
       hold +5.5 ps at FF (+4.5); no data path slower (see below)
   * - Cells added, removed, moved, resized (frozen goals)
     - 0 each
     - 0, 0, 0, 0
   * - Nets routed again (frozen goal)
     - 19, the nets that the edit changes
     - 19, on M2 to M4
   * - Masks changed
     - (figure)
     - 6: V1, M2, V2, M3, V3, M4
   * - Spare gates used
     - (figure)
     - 9 of kit 0 of ``west_end``, 365 of 374 left
   * - Throughput, latency, requests per cycle
     - 128 pixels per cycle, 6 and 5 cycles, one per cycle
     - 128, 4 and 3 cycles, 1.00 on every tile
   * - Static IR drop, functional peak workload
     - 1.8% top, 2.4% summed
     - 0.92%, summed 1.32%, unchanged
   * - Static IR drop, shift with random scan data
     - 1.8% top, 2.4% summed
     - 0.70%, summed 0.85%, unchanged
   * - Power, functional peak workload
     - (figure)
     - 67.9 mW with the eight tiles, unchanged
   * - Scan chains, 36-chain shift simulation
     - 4 per level, 1,200 flops at most
     - 4 of 272 to 273; all 36 chains pass on the 2.1 netlist
   * - Router violations, DRC, LVS
     - none
     - none
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS (ECO configuration), tile PASS

Flat setup fell because the port budgets count from the register nearest
the mean clock arrival: the edit moved the mean by 0.1 ps, another register
became the reference, and the reconvergence credit of each port path changed
with it. ``shd1_req_valid`` arrives 0.2 ps earlier than in 2.0 but lost 17.3
ps of credit, and ``scan_out[26]`` rose to +31.3 ps (section Before and after).
Die area, placed cells, SLVT share and hold buffers are release 2.0's.

Release 2.1 is commit ``c005367``. On its release run release 2.0 is rebuilt
and signed off as in its own release run, and the ECO's configuration ends in
``SIGNOFF PASS`` in func, capture and shift at SS and FF with its frozen goals
met, its shift-power configuration passes ``power`` and ``ir``, the 36-chain
shift simulation passes on the 2.1 netlist, the IR drop is within its share
per mode at the top and summed, and every own check of the ECO layout passes,
flat timing included. ``signoff run --release`` passed on the ECO's
configuration, with its three faults planted, on layouts whose final DEFs
match the release run's (``doc/verification.rst``, section Release 2.1).
