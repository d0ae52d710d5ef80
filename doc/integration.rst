Integration notes
=================

huchen-vrs is delivered as one hardened block, ``huchen_vrs``, which holds
eight copies of the hardened resolver tile ``vrs_tile``. This page tells you
what you need to place it in the GPU and to connect its tile buffer, shader
array, descriptor source, register bus and test controller.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views/``
from the final databases, one folder for each level. ``build/views/MANIFEST.csv``
lists every file with its level, kind, mode and corner, and the rule that
writes it stops if a view is missing. ``make views-check`` times each model
against its netlist, as described under Model check.

=========================  ===================================================  =========================
View                       File under ``build/views/``                          One for each
=========================  ===================================================  =========================
Layout                     ``<level>/gds/<level>.gds``                          level
Abstract                   ``<level>/lef/<level>.lef``                          level
Netlist                    ``<level>/netlist/<level>.v``                        level
Parasitics                 ``<level>/spef/<level>_<corner>.spef``               level and corner
Timing model               ``<level>/lib/<level>_<mode>_<corner>.lib``          level, mode and corner
Constraints                ``<level>/sdc/<level>_<mode>.sdc``                   level and mode
Constraints for the model  ``huchen_vrs/sdc/huchen_vrs_<mode>_model.sdc``       mode of the top
Tile-buffer pin order      ``huchen_vrs/huchen_vrs_tbuf_pins.csv`` (top),       level
                           ``vrs_tile/vrs_tile_tbuf_pins.txt`` (tile)
=========================  ===================================================  =========================

The modes are ``func``, ``capture`` and ``shift``, and the corners ``SS``,
``TT`` and ``FF``. The top's GDS is merged and holds the ``vrs_tile`` cell,
placed eight times, so you need no second layout for the tiles. The top's
netlist keeps the tiles as instances of ``vrs_tile``.

The abstracts carry the signal pins on their routing layers and the supply
pins ``VDD`` and ``VSS`` on M9 for the top and on M6 for the tile. They block
every layer that the level uses over its whole die. The top's database also
holds supply pin shapes on M1, M2 and M8 where the rails and straps end at the
die edge. These are left out of the abstract, because the parent must connect
to the block from M9 alone.

ASAP7 has one set of extraction rules, so the three parasitics files of a
level carry the same wires and values. They exist so that each corner has its
own file to load.

The constraints are the mode's files from ``constraints/`` with the files they
source written in, so each stands alone. They still source the sign-off's
``sdc.tcl`` for the port budgets (``at_mean_arrival``), which must be found at
``/opt/signoff/sdc.tcl``.

Loading a model
~~~~~~~~~~~~~~~

Each model was written in a session of its own with one corner loaded, from
the mode's constraints without ``set_driving_cell``, so that no driver on
``clk`` is counted into the arcs. Load one model for each block instance, of
the mode and corner of your session, and load the kit's Liberty of the same
corner. With several corners in one session, read each corner's model with
``read_liberty -corner``.

The top's clocks other than ``clk`` come from clock gates inside it. Each of
its models carries the generated clocks of its mode on extra output pins of the
clock's name, which have no shape in the abstract and stay unconnected.

=========  ==============================================================
Mode       Clock pins of the ``huchen_vrs`` model
=========  ==============================================================
func       ``axi_clk``
capture    ``axi_clk``
shift      ``shift_clk0``, ``shift_clk1``, ``shift_clk2``, ``shift_clk3``,
           ``shift_clk_axi``
=========  ==============================================================

Each pin has an arc from ``clk`` with the insertion up to its gate, and the
ports timed on that clock have their arcs from the pin. The model also holds a
Liberty ``generated_clock`` group for each pin. A timer that does not read
those groups needs the clocks defined on the pins, which is what
``huchen_vrs_<mode>_model.sdc`` does. It is the mode's constraints with
``clock_gate_output`` returning the model's pin in place of the gate's output.
Every budget in it is the same as in ``huchen_vrs_<mode>.sdc``.

To time the top block by its model in func mode at SS, for example::

    read_liberty <kit Liberty of SS>
    read_liberty build/views/huchen_vrs/lib/huchen_vrs_func_SS.lib
    read_verilog wrapper.v
    link_design wrapper
    read_sdc build/views/huchen_vrs/sdc/huchen_vrs_func_model.sdc
    set_propagated_clock [all_clocks]

To time the top's own netlist instead, read ``vrs_tile_func_SS.lib`` for the
tiles, ``huchen_vrs.v``, ``huchen_vrs_SS.spef`` and ``huchen_vrs_func.sdc``. To
time both levels flat, read both netlists, the top's parasitics, and the tile's
for each instance with ``read_spef -path u_tile<n>``.

The tile's flow also keeps one model for each corner in ``build/vrs_tile/``,
written from the func constraints, which the top's layout reads. The hand-off
models of the tile are written for each mode.

Model check
~~~~~~~~~~~

``make views-check`` times the ports of each level in each mode and corner
twice, once with the model in a wrapper netlist and once with the final netlist
and that corner's parasitics, both with the mode's constraints. The top's
netlist is timed with the tile's model of the same mode and corner, as the
sign-off times it. The check fails where a model's worst slack is more
optimistic than its netlist's by more than 10 ps, or where a figure is
missing. It writes ``build/views/model_check.txt``.

A model holds no register for the mean clock arrival that the port budgets
count from, so both sessions read the constraints before the clock tree is
taken as built. Every budget then counts from the clock edge at the block's
clock pin, or at the gate of a generated clock. Input hold and output setup
therefore read lower than at sign-off, by about the clock latency to the
block's registers, and input setup and output hold read higher. The
comparison between model and netlist is unaffected.

The table gives the worst slack in ps of the model and of the netlist, from
``make views-check`` on the routed databases of release 1.0 (commit ``8d417ea``). No model
is more optimistic than its netlist by more than 5.6 ps.

==============  =======  ======  ===============  ===============  ===============  =============
Level           Mode     Corner  Input setup      Input hold       Output setup     Output hold
==============  =======  ======  ===============  ===============  ===============  =============
``vrs_tile``    func     SS      213.7 / 213.6    -112.0 / -111.5  -94.6 / -93.7    253.5 / 253.2
``vrs_tile``    func     TT      238.3 / 238.2    -88.0 / -87.5    15.0 / 15.9      174.8 / 174.4
``vrs_tile``    func     FF      249.7 / 249.7    -77.2 / -76.5    76.7 / 77.6      131.0 / 130.5
``vrs_tile``    capture  SS      213.7 / 213.6    -112.0 / -111.5  -94.6 / -93.7    253.5 / 253.2
``vrs_tile``    capture  TT      238.3 / 238.2    -88.0 / -87.5    15.0 / 15.9      174.8 / 174.4
``vrs_tile``    capture  FF      249.7 / 249.7    -77.2 / -76.5    76.7 / 77.6      131.0 / 130.5
``vrs_tile``    shift    SS      2825.2 / 2825.0  -112.0 / -111.5  2539.7 / 2540.5  253.5 / 253.2
``vrs_tile``    shift    TT      2883.8 / 2883.4  -88.0 / -87.5    2676.1 / 2677.0  174.8 / 174.4
``vrs_tile``    shift    FF      2914.2 / 2913.8  -77.2 / -76.5    2751.2 / 2752.0  131.0 / 130.5
``huchen_vrs``  func     SS      185.2 / 185.7    -223.9 / -223.9  -253.9 / -253.5  138.6 / 141.0
``huchen_vrs``  func     TT      367.0 / 367.0    -181.9 / -181.8  -91.8 / -91.3    89.7 / 92.9
``huchen_vrs``  func     FF      370.5 / 370.5    -161.6 / -161.5  -2.4 / -2.0      62.0 / 65.4
``huchen_vrs``  capture  SS      185.2 / 185.7    -223.9 / -223.9  -253.9 / -253.5  138.6 / 141.0
``huchen_vrs``  capture  TT      367.0 / 367.0    -181.9 / -181.8  -91.8 / -91.3    89.7 / 92.9
``huchen_vrs``  capture  FF      370.5 / 370.5    -161.6 / -161.5  -2.4 / -2.0      62.0 / 65.4
``huchen_vrs``  shift    SS      790.2 / 784.6    -86.5 / -86.6    2326.3 / 2320.8  138.6 / 141.0
``huchen_vrs``  shift    TT      934.8 / 931.5    -74.4 / -74.6    2507.3 / 2502.6  89.7 / 92.9
``huchen_vrs``  shift    FF      1012.3 / 1010.1  -69.1 / -69.2    2602.2 / 2598.2  62.0 / 65.4
==============  =======  ======  ===============  ===============  ===============  =============

The top's worst input setup in shift is the bound on ``rst_n``, where the model
reads up to 5.6 ps high. The top's shift outputs read about 4 ps high, because
the model counts more of the insertion up to a group gate as common to launch
and capture than the netlist does.

The models were checked in the layout tool's timer. Of other timers only
OpenSTA was tried, on the top's shift model at SS. It reads the model with a
warning for each arc that starts at a clock pin, since those pins are outputs,
and gives the same slack at ``scan_out[30]`` within 0.1 ps.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Paths between registers inside the block. A model holds the port arcs, the
  clock pin's period and pulse width and its clock tree delays, and nothing of
  the block's own timing, which the sign-off of each level covers.
- Signal integrity. Coupling is counted as capacitance to ground, and no
  crosstalk delay or noise is in the models.
- On-chip variation beyond the derates of the mode's constraints (5% on
  cells and nets, early and late).
- Power. The models have no leakage or switching power and no logic functions,
  so constants do not pass through them.
- The clock latency at the top's ``rst_n`` and ``axi_rst_n``. The constraints bound both
  to one core period with the clock latency ignored, so their setup arcs hold
  the path and the register's setup time alone. Timed against a clock, they
  are pessimistic by the latency.

Placement and pins
------------------

The top is a 2x4 array of tiles about an east-west spine, 328.81 um wide and
173.34 um tall. Tiles 0 to 3 form the north row from west to east and tiles 4
to 7 the south row. The shader ports of tiles 0, 1, 4 and 5 lie on the west
edge and those of tiles 2, 3, 6 and 7 on the east edge. The descriptor,
AXI4-Lite, scan and control ports are spread over the west edge between the
middles of tiles 0 and 4. Signals use M1 to M7, and the pins lie on M3 to M6.
M8 and M9 carry power only.

Tile-buffer pins
~~~~~~~~~~~~~~~~

The tile-buffer ports of each tile lie on the die edge next to that tile, on
the north edge for tiles 0 to 3 and on the south edge for tiles 4 to 7. Each
tile's pins keep the tile's own pin order and layers. Tiles 2, 3, 6 and 7 are
mirrored, so along the die edge their order runs the other way. Place the
tile buffer's pins against this table.

====  =====  ================  ================  ==========================
Tile  Edge   First pin x (um)  Last pin x (um)   Order from west to east
====  =====  ================  ================  ==========================
0     north  7.281             80.469            the tile's order
1     north  87.633            160.821           the tile's order
2     north  167.985           241.173           the tile's order reversed
3     north  248.337           321.525           the tile's order reversed
4     south  7.281             80.469            the tile's order
5     south  87.633            160.821           the tile's order
6     south  167.985           241.173           the tile's order reversed
7     south  248.337           321.525           the tile's order reversed
====  =====  ================  ================  ==========================

The north pins are centred at y = 173.190 um and the south pins at
y = 0.150 um, each 0.3 um long. The tile's order has 807 pins, which alternate
between M3 and M5, starting on M3.

============  ================================================================
Positions     Ports of tile ``n`` in the tile's order
============  ================================================================
0 to 391      For pixel ``p`` from 0 to 7: ``tbuf<n>_rd_data[16p]`` to
              ``[16p+15]``, ``tbuf<n>_wr_data[32p]`` to ``[32p+31]``,
              ``tbuf<n>_wr_en[p]``
392 to 414    ``tbuf<n>_rd_valid``, ``tbuf<n>_rd_addr[0]`` to ``[9]``,
              ``tbuf<n>_wr_credit``, ``tbuf<n>_wr_valid``,
              ``tbuf<n>_wr_addr[0]`` to ``[9]``
415 to 806    Pixels 8 to 15 as pixels 0 to 7
============  ================================================================

``build/views/huchen_vrs/huchen_vrs_tbuf_pins.csv`` lists every tile-buffer pin
with its tile, its port in the tile, direction, edge, layer and centre, its
position along the edge within its tile and its position in the tile's order.
``scripts/tbuf_pin_order.py`` writes it from the top's final DEF and stops if a
tile's pins leave their edge, their layers or the tile's order.

Power
~~~~~

Place the VDD bumps on a 50 um grid over the block, starting at 25 um in x and
y, and the VSS bumps on the same grid offset by 25 um in x and y. Each bump is
a 20 um pad over the M9 straps. The block's static drop is budgeted for that
grid.

The requirement allows 3% static drop per rail at 1.25 times peak power, which
is 2.4% at the workload's own power. Of this, the tile takes 0.6% and the top
1.8%, and the two add. Both limits hold for the functional peak workload and
for shift with random scan data.

Clocks
------

``clk`` is the only clock input. Drive ``axi_clk_en`` high in every other
core cycle, from the clock controller that defines the 500 MHz AXI4-Lite
clock. The AXI gate inside the block passes the core edges that end a cycle
with ``axi_clk_en`` high. ``axi_clk_en`` is sampled like a data input, and may
be held at either level only while the AXI4-Lite port is idle. In shift mode
it must be held low.

Every port budget counts from the mean clock arrival at the block's registers,
so the clock of the tile buffer, the shader array and the descriptor source
must be balanced to the same mean.

=================  ==============  =======================================
Interface          Outside budget  Clock
=================  ==============  =======================================
Tile buffer        650 ps          ``clk``
Shader array       450 ps          ``clk``
Descriptor         500 ps          ``clk``
``axi_clk_en``     500 ps          ``clk``
AXI4-Lite          900 ps          ``axi_clk``
Scan               2,000 ps        the port's shift group clock
=================  ==============  =======================================

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, and each acts alone. Hold
``rst_n`` low for at least 16 core cycles and ``axi_rst_n`` for at least 8 AXI
cycles, with the clock running. Each is bounded to one core period into the
block.

Reset the tile buffer and the shader array's channels to this block with the
core domain. Requests in flight are lost in a core reset, and a color that
returns afterwards may find its slot allocated to a new block and be written
there.

Screen-tile slots
-----------------

Send the next descriptor for a screen-tile slot only after the tile buffer has
received all 1,024 pixels of the previous one. Count the write enables of the
slot's addresses to know. Two groups of one block address from different
descriptors would otherwise meet in the return queue, where a merged pair is
assumed to have disjoint masks, and a late color could overwrite a newer one.

Test
----

Each tile has four scan chains and the top four. Shift group ``g`` holds tiles
``2g`` and ``2g+1``, and the top's flops shift with group 0.

==================  ==========  ===================  ==================
Chains              Level       Group of the output  Group of the input
==================  ==========  ===================  ==================
``4n`` to ``4n+3``  tile ``n``  ``n/2``              ``n/2``
32                  top         0                    3
33 to 35            top         0                    0
==================  ==========  ===================  ==================

Chain 32 starts with the tile reset registers of groups 3, 2 and 1, so its
input is taken at group 3's edge.

To load or unload the chains:

1. Stop ``clk``, then set ``test_mode`` and ``scan_en`` high and hold
   ``axi_clk_en`` low.
2. Run ``clk`` at 1.25 ns. The four group gates pulse in turn, one core cycle
   apart, so each group shifts once every four core cycles at 200 MHz. The
   first edge pulses group 0, because the phase counter is held at group 0
   while ``scan_en`` is low.
3. Drive each chain's input, and sample its output, against the clock of its
   group in the table. Sample an output just before its group's edge, and
   change an input after that edge and hold it for four core cycles.
4. Stop ``clk`` after a pulse of group 3, so that every group has shifted the
   same number of times, and only then change ``scan_en``.

In capture (``test_mode`` high, ``scan_en`` low) every group is clocked on
every core edge. Drive ``axi_clk_en`` as in normal use, high in every other
core cycle, because the AXI4-Lite registers are timed at 2 ns in capture too.
The reset synchronizers are bypassed in ``test_mode``, so ``rst_n`` and
``axi_rst_n`` act at the next edge.
