ECO of release 1.1
==================

Release 1.1 turns ``COMBINE.OP`` 5 from passthrough into max with a 2x2
limit, as an ECO on the routed, signed-off top of release 1.0. The tiles do
not change. The RTL, model, case and testbench changes are the patches in
``eco/``, which make applies to a copy of the released sources in
``build/eco_src/``. The layout change is the stage ``flow/top/eco_function.tcl``
on the released top's ``final.odb``, which writes ``build/huchen_vrs_eco/``.
Release 1.0 has no spare cells, so the change could not be made in metal
alone: it adds cells, and every base layer under them changes.

The files and make targets named in this record are those of release 1.1's
commit ``d52454f``. Release 2.0 folds the patches into the sources and
removes the ECO stage from later commits.

The edit
--------

The change was written as cells, not derived from a resynthesis of the
patched combiner. The released combiner's 64 output bits each reach the two
entries of the descriptor buffer through one net, so the new function can be
put in front of those loads without removing a released cell. For OP 5 a
field's low bit is 1 where the draw or the region field is nonzero, and its
high bit is 0. For every other operation the released value passes.

``scripts/eco_combine_edits.py`` finds each of the 64 nets in the released
netlist as the last net that both entry registers of the bit load and that
follows the released combine function of the operation register and of one
draw and one region field, over all 128 values of those seven bits. It then
writes the cells, and simulates both entry registers' D inputs of every bit
with the cells spliced in, against the patched function, for all 8 x 16 x 16
operation, draw and region values (16,384 cases). The result is committed as
``eco/combine_edits.tcl``, and make checks that a rebuilt release 1.0 gives
the same file. The table lists the 101 cells. A rate net that the released
logic carries inverted gets the inverted form of its cell.

==============================  =================  =====  =====================================
Cells                           Kind               Count  Function
==============================  =================  =====  =====================================
``eco_combine_op1``             INVx1              1      operation bit 1, inverted
``eco_combine_op5``             NOR3x2             1      OP is 5
``eco_combine_op5_inverted``    OR3x2              1      OP is not 5
``eco_combine_draw_*_zero``     AND2x2             2      draw width and height field are 0
``eco_combine_field<n>_*``      NAND3x2, AND3x2    32     field n is nonzero (26), or zero (6)
``eco_combine_rate<b>``         AO22x2             32     low bit: nonzero test under OP 5
``eco_combine_rate<b>``         AND2x2, OR2x2      32     high bit: cleared under OP 5
==============================  =================  =====  =====================================

The rate cells sit on the released combiner's paths from the operation
register to the descriptor buffer, which had about 35 ps of setup slack, so
they and the field cells, whose outputs run from the descriptor registers to
the buffer, take the x2 drive.

How the stage works
-------------------

The stage opens the released final database and the released top's
extraction, notes every cell with its placement and every net, removes the
fill and applies the edit. A new cell that drives released cells starts at the
middle of those loads, so that the released paths through it gain only its
own delay. Every other new cell starts at the middle of the cells on its
nets, found in three passes. Each new cell is then placed in the free site
nearest its start, where free means no released cell and, on M1 and M2, no
metal of a net that keeps its wires, so that the router can reach its pins
without moving another net.

Repair may only add cells on the ECO's own nets: every released cell and net
is marked do-not-touch and every released cell is locked while repair runs.
The first round repairs slew and load on the placement's estimates with a 20%
margin. The touched nets lose their wires, every other net's wires are held
as special wires through global and detailed routing, and are put back
unchanged after. The stage saves the database and extracts it. Later rounds
repair slew and load only where a limit is broken on the extracted wires, and
setup and hold with margins of 20 ps and 10 ps. Only the cells that such a
round adds or resizes are placed again and their nets routed again. The stage
stops when a round changes nothing, and fails after four rounds.

Frozen figures
--------------

The targets stand as goals in ``signoff/huchen_vrs_eco.toml``, derived from
the edit. Routed again are the 101 new nets, the 64 released rate nets whose
loads move, the 3 operation and 68 descriptor register outputs that gain
loads, and one net for each repair buffer. Repair may add buffers on the two
decode nets, with 32 and 64 loads over the descriptor buffer, and on the wires
from the descriptor registers.

==================  ==========================  =========  =====================
Figure              Planned                     Goal       ECO run
==================  ==========================  =========  =====================
``cells_added``     101 and repair buffers      110 most   107
``cells_removed``   none                        0          0
``cells_resized``   none                        0          0
``cells_moved``     none                        0          0
``nets_rerouted``   236 and one a buffer        245 most   242
==================  ==========================  =========  =====================

The ECO run's figures are the sign-off's, from run eco-signoff-1 and the same in the release run (release-1.1). The 107 cells
are the 101 of the edit and six buffers that the first round's repair added
on four nets, and the 242 nets are the 236 of the edit and the buffers' six.
Two later rounds changed the threshold or size of new cells alone. The
``[frozen]`` table starts from the released top's final database as its DEF
(``build/huchen_vrs/final.def``), since the sign-off reads the layout tool's
databases as DEF. It keeps ports, pins, pin order, outline, clock tree and
placement, all with 0 changes, and the ECO removes no cell, so it needs no ``except`` entry. A comparison of the two
final DEFs found no released net with a changed wire beyond the 135 of the
edit, and no released cell moved or resized.

Timing before and after
-----------------------

The table gives the sign-off's worst slack of each mode and corner, on the
released top (release run 1.0, ``build/signoff/huchen_vrs``) and on the ECO
layout (run eco-signoff-1, ``build/signoff/huchen_vrs_eco``, and the same in
the release run). Setup is the
worse of register and output paths, and so is hold.

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup, 1.0  Setup, 1.1  Hold, 1.0   Hold, 1.1
=======  ======  ==========  ==========  ==========  ==========
func     SS      +34.5 ps    +30.6 ps    +48.7 ps    +48.7 ps
func     FF      +163.5 ps   +161.2 ps   +14.8 ps    +12.5 ps
capture  SS      +34.5 ps    +30.6 ps    +48.7 ps    +48.7 ps
capture  FF      +163.5 ps   +161.2 ps   +14.8 ps    +12.5 ps
shift    SS      +570.5 ps   +569.9 ps   +48.7 ps    +48.7 ps
shift    FF      +883.9 ps   +881.5 ps   +15.0 ps    +15.0 ps
=======  ======  ==========  ==========  ==========  ==========

The worst paths are the released ones in both: setup from ``tbuf2_wr_credit``
into tile 2, and hold at FF from ``desc_data[20]`` into its input register.
Neither path has an ECO cell or net on it. The new nets run along the
spine beside the clock tree's trunk, and their coupling raised the
extracted capacitance of the trunk nets, ``clknet_0_clk`` from 16.7 to
18.9 fF and ``clknet_3_0_0__01153_`` from 8.9 to 11.6 fF. The clock arrives
later: at the register that the port budgets count from, 312.3 ps at SS
against 304.3 ps (``timing/func/SS/sta.tsv``), and at the AXI clock gate
287.1 ps against 278.9 ps. Since every port budget counts from that
register, the port paths lost 2 to 4 ps. The
released combiner's worst path through a rate cell, from the operation
register through ``eco_combine_rate28`` to ``u_desc_in.entry_data[96]``, has
+41.0 ps at SS in the sign-off (``timing/func/SS/setup.rpt``). The stage's
own timing gave it +24.3 ps, on the flow's constraints.

What went wrong on the way
--------------------------

The first run (eco-1) legalized the new cells with the standard detailed
placement and let the router work freely. It routed clean, but the sign-off
could not read its netlist, because each new cell and its output net had one
name. With the nets named after their cells with ``_y`` (eco-2), the frozen
check passed and counted 295 rerouted nets: the router had also moved 54 nets
that the edit did not touch, the clock root ``clk`` and a clock leaf among
them, to clear its own violations.

Held as special wires (eco-3), the other nets shut eight new pins in, and the
router stopped (DRT-0073). Leaving free the 368 nets with M1 to M3 metal over
a new cell (eco-4) routed, but 27 of them moved. The own site search clear of
held metal (eco-5, eco-6) ended the moves of other nets. Its first form
indexed the rows by height alone, while the rows are split about the tiles,
and placed new cells over released ones. On eco-6 the sign-off's electrical
check found two field nets at 332 and 322 ps of slew against the limit of
320 ps, which the single repair on estimates had not seen.

Repair on the extracted wires did not settle at first (eco-7 to eco-11).
Once any slew was over its limit, design repair also sharpened edges of nets
over the tiles that no limit asks for, and added 76 to 80 buffers in a round,
and a later round still changed one or two cells. Starting every new cell at
the middle of all its cells moved the rate cells away from their loads, and
the first round ended up to 8 ps short, which held cells could not mend. Timing
repair on the placement's estimates (eco-12) took the x2 cells down to x1 and
added 39 buffers for a path that met its margin once routed. Design repair
now runs on extracted wires only where a limit is broken, timing repair only
on extracted wires, and a round places and routes only the cells it changed.

Two faults then changed released nets without a reason in the edit
(eco-13). The legalizing inside repair moved five released buffers beside the
descriptor registers, and incremental global routing took the wires off their
ten nets. Holding the other wires before global routing (eco-14, eco-15) left
the router 18 violations on those ten nets. Locking every released cell during
repair (eco-16) ended both: only the 135 released nets of the edit and the
new nets changed.

No spare cells
--------------

Release 1.0 holds no spare cells, so a metal-only ECO is not possible: every
gate of the edit is a new cell in the base layers. A spare-cell plan for the
next base-layer revision of the top would need, placed after global
placement with inputs tied and marked do-not-touch, about two percent of the
top's cells (some 400) as NAND2, NOR2, AOI22, OAI22, AO22, INV and BUF cells
of x2 drive, clustered every 20 um along the spine and at its west end beside
the descriptor and register logic, where this edit sat. Spare flops would be
left free of do-not-touch, because the tree builder stops on one
(ODB-0370), and would be hung on the clock tree. The sign-off's frozen check
then keeps ``base_layers`` as well. This edit, with its 101 gates in eight
kinds, would have needed about 40 AO22 and 60 two- and three-input gates
within 30 um of the combiner.

Views and own checks
--------------------

``make eco-views`` built the views of release 1.1 into
``build/views_1.1/``. No model is more optimistic than its netlist by more
than 6.2 ps (the top's shift model at SS, against 5.6 ps in release 1.0), the
view constraints time every port within 0.05 ps of the project's own, and
``make views-compare`` found the top's 7,826 LEF pins and both tile-buffer pin
orders equal to release 1.0's.

The own checks of the ECO layout all passed (``build/own_eco/``): the shift
simulation of all 36 chains with load, a two-edge capture and unload, the
four-state reset check on the patched RTL and the ECO's synthesized netlist,
the chains (4 of 272 to 273 at the top), the cell mix (5.6% SLVT, hold
buffers 4.1%), the IR split and flat timing. Flat hold at FF fell from +6.0
to +2.3 ps, at ``desc_data[20]`` into its input register, where the later
clock of the ECO layout costs hold: it is now the design's thinnest margin.

Not checked
-----------

- No device-level LVS, as in release 1.0: the kit has no LVS deck, so the
  sign-off traces the GDS's metal to the cells' pins.
- The generator's simulation covers the cones of the 128 entry registers
  that the edit reaches. The rest of the top is proved equal to the patched
  RTL by the sign-off's ``equiv`` and ``rtl`` checks, not by the generator.
- The coupling of the new nets onto the clock trunk was measured, not
  avoided. Two trials on a scratch build after the release run were not
  adopted. Keep-outs of 0.1 um about the clock wires on M3 and up overlapped
  held wires of other nets and left the router 12,462 violations
  (eco-keepout). Routing the touched nets with double spacing (eco-spacing)
  lowered the trunk's added capacitance, ``clknet_3_0_0__01153_`` 10.5 fF
  against 11.6 fF, and gave flat hold at FF +3.9 ps and flat setup at SS
  +19.4 ps, against +2.3 and +21.7 ps, a gain too small to rebuild the
  release for.

Results
-------

Every figure below comes from release run 1.1: ``make signoff`` on a clean
checkout of commit ``d52454f``, which rebuilt release 1.0 as before, applied the
ECO to the released top (``build/huchen_vrs_eco/``), and ran the sign-off
command on the ECO's configuration and its shift-power configuration, the
views of release 1.1 with their checks, and the own checks of the ECO layout.
The tile is release 1.0's. The change from 1.0 is given in brackets where a
figure moved.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Top, release 1.1
   * - Setup slack, SS, every mode
     - 0 ps or more
     - +30.6 ps (1.0: +34.5 ps)
   * - Hold slack, SS and FF, every mode
     - 0 ps or more
     - +12.5 ps (1.0: +14.8 ps)
   * - Flat timing across both levels (own check)
     - 0 ps or more
     - setup +21.7 ps at SS, hold +2.3 ps at FF (1.0: +22.1 and +6.0 ps)
   * - Throughput, latency, requests per cycle
     - as release 1.0
     - as release 1.0 (128 pixels per cycle, 4 and 3 cycles, 1.00)
   * - Static IR drop, functional peak workload
     - 1.8% top, 2.4% summed
     - 0.89%, summed with the tile 1.27%
   * - Static IR drop, shift with random scan data
     - 1.8% top, 2.4% summed
     - 0.69%, summed with the tile 0.82%
   * - Power, functional peak workload
     - (figure)
     - 67.1 mW with the eight tiles (1.0: 67.0 mW)
   * - Die area
     - 57,300 um2
     - 56,995 um2, unchanged
   * - ECO: cells added, removed, resized, moved
     - 110 at most, 0, 0, 0
     - 107, 0, 0, 0
   * - ECO: nets routed again
     - 245 at most
     - 242
   * - Ports, pins, pin order, outline, clock tree, placement
     - unchanged from 1.0
     - unchanged (``frozen``)
   * - SLVT share of cells, hold buffers
     - 35% at most, under 8%
     - 5.6%, 4.1%
   * - Scan chains, 36-chain shift simulation
     - 4 per level, 1,200 flops at most
     - 4 of 272 to 273, all 36 chains pass
   * - Router violations, DRC, LVS
     - none
     - none
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, with the tile's release 1.0 sign-off taken by ``levels``
