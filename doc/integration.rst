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
writes it stops if a view is missing or names a file under ``/opt/signoff``.
``make views-check`` times each model against its netlist and each view's
constraints against the project's own, as described under Model check and
Constraints check. With ``make -j6 THREADS=1`` the two targets take about a
minute from an empty views folder (62 s measured).

The views of release 2.0 keep release 1.1's pins, those of release 3.0
keep release 2.1's, those of release 4.0 keep release 3.0's, those of
release 4.1 keep release 4.0's and those of release 4.2 keep release 4.1's:
the LEF pins of both levels (names, directions, uses,
layers and shapes) and both tile-buffer pin orders are equal to those of the
earlier release's views, built once from its release
commit (see Views of another release), so you can swap the releases' views
without touching the floorplan that holds the block. Release 4.1's tile
views are release 4.0's, file for file. Release 4.2's tile views are
release 4.1's, file for file, and its top's views keep release 4.1's LEF
and pin orders, while its GDS, netlist, parasitics and timing views differ
by the two hold cells that its ECO round moved to SLVT (record-4.2). The figures in
the tables below are release 4.1's (run release-4.1), and
``build/views/model_check.txt`` and ``sdc_check.txt`` hold them in full.

=========================  =======================================================  ==========================
View                       File under ``build/views/``                              One for each
=========================  =======================================================  ==========================
Layout                     ``<level>/gds/<level>.gds``                              level
Abstract                   ``<level>/lef/<level>.lef``                              level
Netlist                    ``<level>/netlist/<level>.v``                            level
Parasitics                 ``<level>/spef/<level>_<corner>.spef``                   level and corner
Timing model               ``<level>/lib/<level>_<mode>_<corner>.lib``              level, mode and corner
Constraints                ``<level>/sdc/<level>_<mode>_<corner>.sdc``              level, mode and corner
Constraints for the model  ``huchen_vrs/sdc/huchen_vrs_<mode>_model_<corner>.sdc``  mode and corner of the top
Tile-buffer pin order      ``huchen_vrs/huchen_vrs_tbuf_pins.csv`` (top),           level
                           ``vrs_tile/vrs_tile_tbuf_pins.txt`` (tile)
Spare cells                ``<level>/<level>_spares.csv``                           level
=========================  =======================================================  ==========================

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

Constraints
~~~~~~~~~~~

Each constraints file is the mode's file from ``constraints/`` with the files
it sources written in, so it stands alone and reads no file of the sign-off.
The project's own constraints count every port budget from the register whose
clock arrival lies nearest the mean over the block's registers, and the timer
takes that register's late arrival where the outside launches or holds and its
early arrival where it captures. The arrivals differ by corner, so each corner
has its own file, and in it every port delay is a number:

* an input delay is its budget plus the late arrival for ``-max``, and 0 plus
  the early arrival for ``-min``;
* an output delay is its budget less the early arrival for ``-max``, and 0
  less the late arrival for ``-min``.

A comment above the port delays names the register and gives the mean, early
and late arrivals of that corner. The clocks generated inside the top arrive
through their gates, so their port delays carry ``-source_latency_included``.

The arrivals were measured in a layout-tool session of the final database with
that corner's parasitics, one corner a session, because with several corners
loaded the timer mixes their arrivals. The table gives them in ps, as mean
(early to late), from ``make views`` on the release 4.1 layouts (run
release-4.1, ``build/views_work/*_arrivals.log``).

==============  ==============================================  ===================  ===================  ===================
Level           Clock                                           SS                   TT                   FF
==============  ==============================================  ===================  ===================  ===================
``vrs_tile``    ``clk``, every mode                             155.5 (141.5-169.5)  115.0 (105.7-124.2)  93.2 (84.9-101.5)
``huchen_vrs``  ``clk``, func and capture                       295.7 (274.4-317.1)  229.8 (213.6-246.0)  194.1 (180.8-207.5)
``huchen_vrs``  ``axi_clk`` (func, capture), ``shift_clk_axi``  296.9 (276.2-317.6)  232.1 (216.3-248.0)  197.1 (184.0-210.1)
``huchen_vrs``  ``shift_clk0``                                  295.7 (274.0-317.4)  229.8 (213.6-246.0)  194.1 (180.6-207.6)
``huchen_vrs``  ``shift_clk1``                                  295.6 (275.9-315.3)  230.4 (215.5-245.4)  194.4 (182.0-206.8)
``huchen_vrs``  ``shift_clk2``                                  302.0 (282.4-321.7)  234.3 (219.4-249.2)  197.0 (184.7-209.3)
``huchen_vrs``  ``shift_clk3``                                  299.4 (279.7-319.3)  234.6 (219.5-249.8)  199.0 (186.4-211.6)
==============  ==============================================  ===================  ===================  ===================

For example, the tile's shader inputs have a 600 ps budget, so
``vrs_tile_func_SS.sdc`` of release 4.1 sets ``set_input_delay -clock clk
-max 769.5`` and ``-min 141.5`` on them, and ``-max 458.5`` and ``-min
-169.5`` on the shader outputs.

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
``huchen_vrs_<mode>_model_<corner>.sdc`` does. It is the mode's constraints
with ``clock_gate_output`` returning the model's pin in place of the gate's
output. Every port delay in it is the same as in
``huchen_vrs_<mode>_<corner>.sdc``.

To time the top block by its model in func mode at SS, for example::

    read_liberty <kit Liberty of SS>
    read_liberty build/views/huchen_vrs/lib/huchen_vrs_func_SS.lib
    read_verilog wrapper.v
    link_design wrapper
    read_sdc build/views/huchen_vrs/sdc/huchen_vrs_func_model_SS.sdc
    set_propagated_clock [all_clocks]

To time the top's own netlist instead, read ``vrs_tile_func_SS.lib`` for the
tiles, ``huchen_vrs.v``, ``huchen_vrs_SS.spef`` and ``huchen_vrs_func_SS.sdc``. To
time both levels flat, read both netlists, the top's parasitics, and the tile's
for each instance with ``read_spef -path u_tile<n>``.

The tile's flow also keeps one model for each corner in ``build/vrs_tile/``,
written from the func constraints, which the top's layout reads. The hand-off
models of the tile are written for each mode.

Model check
~~~~~~~~~~~

``make views-check`` times the ports of each level in each mode and corner
twice, once with the model in a wrapper netlist and once with the final netlist
and that corner's parasitics, both with the view's constraints of that mode and
corner. The top's netlist is timed with the tile's model of the same mode and
corner, as the sign-off times it. The check fails where a model's worst slack
is more optimistic than its netlist's by more than 10 ps, or where a figure is
missing. It writes ``build/views/model_check.txt``.

The table gives the worst slack in ps of the model and of the netlist, from
``make views-check`` on the release 4.1 layouts (run release-4.1). No model is
more optimistic than its netlist by more than 4.5 ps.

==============  =======  ======  ===============  ===============  ===============  ===============
Level           Mode     Corner  Input setup      Input hold       Output setup     Output hold
==============  =======  ======  ===============  ===============  ===============  ===============
``vrs_tile``    func     SS      11.2 / 10.8      31.4 / 32.0      18.6 / 19.8      42.2 / 41.6
``vrs_tile``    func     TT      63.4 / 63.0      16.8 / 17.5      66.5 / 67.6      28.4 / 27.8
``vrs_tile``    func     FF      91.6 / 91.0      6.5 / 7.5        92.4 / 93.6      18.7 / 17.8
``vrs_tile``    capture  SS      11.2 / 10.8      31.4 / 32.0      18.6 / 19.8      42.2 / 41.6
``vrs_tile``    capture  TT      63.4 / 63.0      16.8 / 17.5      66.5 / 67.6      28.4 / 27.8
``vrs_tile``    capture  FF      91.6 / 91.0      6.5 / 7.5        92.4 / 93.6      18.7 / 17.8
``vrs_tile``    shift    SS      2773.0 / 2772.5  31.4 / 32.0      2775.6 / 2776.8  42.2 / 41.6
``vrs_tile``    shift    TT      2829.1 / 2828.5  16.8 / 17.5      2832.7 / 2834.0  28.4 / 27.8
``vrs_tile``    shift    FF      2859.4 / 2858.5  6.5 / 7.5        2863.7 / 2865.0  18.7 / 17.8
``huchen_vrs``  func     SS      10.8 / 10.9      23.5 / 24.8      3.5 / 3.8        46.8 / 46.9
``huchen_vrs``  func     TT      73.4 / 73.4      5.8 / 10.8       70.7 / 71.0      27.1 / 27.3
``huchen_vrs``  func     FF      106.3 / 106.3    -1.7 / 1.8       104.1 / 104.3    15.3 / 16.4
``huchen_vrs``  capture  SS      10.8 / 10.9      23.5 / 24.8      3.5 / 3.8        46.8 / 46.9
``huchen_vrs``  capture  TT      73.4 / 73.4      5.8 / 10.8       70.7 / 71.0      27.1 / 27.3
``huchen_vrs``  capture  FF      106.3 / 106.3    -1.7 / 1.8       104.1 / 104.3    15.3 / 16.4
``huchen_vrs``  shift    SS      837.8 / 833.3    18.2 / 24.4      2476.9 / 2478.0  42.2 / 42.3
``huchen_vrs``  shift    TT      962.5 / 959.8    5.8 / 10.8       2609.6 / 2610.2  24.0 / 24.1
``huchen_vrs``  shift    FF      1025.0 / 1023.2  -2.7 / 1.6       2684.8 / 2685.4  14.5 / 14.6
==============  =======  ======  ===============  ===============  ===============  ===============

The top's worst input setup in shift is the bound on ``rst_n``, where the model
reads up to 4.5 ps high. Ports timed on a clock generated inside the top read
low in the model, which sets the top's worst hold figures, by up to 6.2 ps at
the inputs and 1.1 ps at the outputs. The model's
arc from ``clk`` to a generated clock's pin holds the insertion up to the gate
with the derate of its session already in it, and a session with the mode's
derates derates it once more. No clock path outside the port cancels that,
because the budgets count from a number.

The models were checked in the layout tool's timer. Of other timers only
OpenSTA was tried, on the top's shift model at SS with the earlier constraints
that read the sign-off's helper. It reads the model with a
warning for each arc that starts at a clock pin, since those pins are outputs,
and gives the same slack at ``scan_out[30]`` within 0.1 ps.

Constraints check
~~~~~~~~~~~~~~~~~

``make views-check`` also times each level in each mode and corner on its
final netlist and that corner's parasitics with the project's own
``constraints/<level>_<mode>.sdc``, with the tree taken as built, and compares
every port's worst setup and hold slack with those under the view's
constraints. It writes ``build/views/sdc_check.txt`` and fails where a port's
slacks differ by more than 0.5 ps, where a port is timed in one session only,
or where a file is missing.

The project's session gives no reconvergence credit. With a reference
register, the timer would credit the clock path that it shares with a port
register, which a number cannot carry, so the view's constraints are
pessimistic by that credit and never optimistic. The table gives the largest
difference of any port, from ``make views-check`` on the release 4.1 layouts.

==============  =======  ======  ==========
Level           Modes    Corner  Difference
==============  =======  ======  ==========
``vrs_tile``    all      SS      0.03 ps
``vrs_tile``    all      TT      0.03 ps
``vrs_tile``    all      FF      0.04 ps
``huchen_vrs``  all      SS      0.05 ps
``huchen_vrs``  all      TT      0.05 ps
``huchen_vrs``  all      FF      0.04 ps
==============  =======  ======  ==========

To try the check on other view constraints, point ``VIEWS_CHECK_SDCS`` at a
folder that holds a copy of the ``sdc`` folders, with ``VIEWS_CHECK_OUT``,
``VIEWS_CHECK_REPORT`` and ``VIEWS_SDC_REPORT`` in a folder of their own. With
the ``-max`` delay of ``scan_in[32]`` raised by 20 ps in
``huchen_vrs_shift_SS.sdc``, and ``VIEWS_LEVELS=huchen_vrs VIEWS_MODES=shift
VIEWS_CORNERS=SS``, the model check still passes and this check fails with
``FAIL huchen_vrs shift SS scan_in[32] setup: view 2631.8 ps, own 2651.7 ps,
-20.0 ps apart``.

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

Views of another release
~~~~~~~~~~~~~~~~~~~~~~~~

Each release builds its views from its own release commit, in a checkout of
its own (see the README for the commits). ``make views-compare`` then compares
two views folders::

    make views-compare VIEWS_BASE=../release-1.1/build/views_1.1 VIEWS=build/views

It fails if the LEF pins of either level (names, directions, uses, layers and
shapes), ``huchen_vrs_tbuf_pins.csv`` or ``vrs_tile_tbuf_pins.txt`` differ
between the two folders, and prints the first differences. On a copy of the
release 1.0 views with the pin of ``tbuf0_rd_data[0]`` moved 0.072 um east, it
failed with ``FAIL huchen_vrs LEF: pin tbuf0_rd_data[0] shapes M3 RECT 7.272
173.04 7.29 173.34 against M3 RECT 7.344 173.04 7.362 173.34``. On a copy of
the release 2.0 views with the tile's ``tbuf_wr_en[3]`` moved 0.5 um east, it
failed with ``FAIL vrs_tile LEF: pin tbuf_wr_en[3] shapes M5 RECT 18.48 74.49
18.504 74.79 against M5 RECT 18.98 74.49 19.004 74.79``.

Release 5.1 moved every pin with the tile's outline, so against release 5.0
you compare with ``VIEWS_OUTLINE_CHANGED=1``. The LEF pins must then keep
their names, directions, uses, layers and edges, a supply pin its layers
(its straps follow the die), and the two pin order files every column but
the place. On a copy of release 5.1's views with ``tbuf_rd_data[0]`` of the
tile moved from M3 to M5 and two lines of the tile's pin order swapped, it
failed with ``FAIL vrs_tile LEF: pin tbuf_rd_data[0] layers and edges
[('M3', 'RECT', 'north')] against [('M5', 'RECT', 'north')]`` and two
order lines.

``VIEWS_UNCHANGED=vrs_tile`` also requires every file of the tile's views to
be equal byte for byte, as release 2.1 requires of release 2.0's tile. Against
2.0 views built before the spare list gained its ``use`` column, it failed
with ``FAIL vrs_tile/vrs_tile_spares.csv differs``.

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry spare gates for a later fix in metal
alone, in kits of 17 gates and a tie cell, clustered beside the logic whose
control is most likely to change (Specification, section Spare cells).
``<level>/<level>_spares.csv`` lists every spare cell of the level with its
cell, cluster, kit, place in um, orientation and the net on its inputs. The
top's list holds the top's own spares; each tile carries the tile's list under
its instance name (``u_tile3/spare_fetch_4_kit1``).

To use a spare in an ECO, take it from the cluster nearest the logic that you
change, move its inputs from the kit's tie net (``spare_<cluster>_low<kit>``)
to the nets of the fix, and connect its output. Its place, orientation and the
base layers stay as they are. Every spare is do-not-touch and locked in the
database, so clear do-not-touch on the cells that the fix uses, and leave the
others. Route the changed nets with the clock trunks' spacing rule in force.
A fix that needs a constant 1 takes the cluster's ``spare_<cluster>_tie_high``.
No spare flops are carried, so a change that needs a new register is a
base-layer change. The ``use`` column of the list marks each gate ``free``
or ``used`` (a pin off its kit's tie net), each tie-high cell ``free`` or
``used`` (its output on a net), and each tie-low cell ``tie``.

Release 2.1 was a metal-only ECO of the top on release 2.0's base layers,
which rewired 9 spare gates of kit 0 of the ``west_end`` cluster. Release 3.0
carries its refusal in the RTL, so every spare of both levels is free again,
with release 2.0's clusters, kits and places.

Placement and pins
------------------

The top is a 2x4 array of tiles about an east-west spine, 323.57 um wide and
170.64 um tall. Tiles 0 to 3 form the north row from west to east and tiles 4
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
0     north  7.245             79.137            the tile's order
1     north  86.301            158.193           the tile's order
2     north  165.411           237.303           the tile's order reversed
3     north  244.467           316.359           the tile's order reversed
4     south  7.245             79.137            the tile's order
5     south  86.301            158.193           the tile's order
6     south  165.411           237.303           the tile's order reversed
7     south  244.467           316.359           the tile's order reversed
====  =====  ================  ================  ==========================

The north pins are centred at y = 170.490 um and the south pins at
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

Release 5.1 draws the power below at 1.0 ns, at TT with the workload's own
activity (run record-5.1). Size the chip's grid and supply for 1.25 times the
functional figure, the limit's own factor. At a slower clock the dynamic
part scales with the clock's rate.

================================  ==========  ==========  ============
Figure                            Tile        Top's own   Block
================================  ==========  ==========  ============
Functional peak workload          6.59 mW     7.49 mW     60.2 mW
Shift, random scan data           5.14 mW     1.44 mW     42.6 mW
Current at 0.7 V, functional      9.4 mA      10.7 mA     86.0 mA
Current at 0.7 V, 1.25 times      11.8 mA     13.4 mA     107.6 mA
Static drop, functional           0.40%       0.74%       1.15% summed
Static drop, shift                0.13%       0.52%       0.65% summed
================================  ==========  ==========  ============

The block's shift figure counts each tile at its own shift power. The 1.1 GHz
grade of releases 4.0 to 4.2 drew 70.6 mW in all, 7.83 mW a tile.

Clocks
------

``clk`` runs at 1.0 ns. You can run it at any slower period, with the
AXI4-Lite clock at half of it, and the block behaves cycle for cycle the same
at every port. The port budgets below are absolute, so they hold at any
slower clock. The timing models of each mode (Views) are written from
constraints at 1.0 ns in func and capture, and at 1.25 ns and the four 5 ns
group clocks in shift.

``clk`` is the only clock input. Drive ``axi_clk_en`` high in every other
core cycle, from the clock controller that defines the AXI4-Lite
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
``rst_n`` low through at least 16 consecutive rising edges of ``clk`` and
``axi_rst_n`` for at least 8 AXI cycles, with the clock running. Each is
bounded to one core period into the block.

Reset the tile buffer and the shader array's channels to this block with the
core domain. Requests in flight are lost in a core reset, and a color that
returns afterwards may find its slot allocated to a new block and be written
there.

Tile-buffer writes
------------------

Store a write's banks only where ``tbuf<n>_wr_en`` is high. The write address
and each bank's data hold between writes, so the tile buffer's write path can
stay idle then, but a bank that is not enabled carries the data of an earlier
write.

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

1. After at least one ``clk`` edge with ``scan_en`` low, stop ``clk``, then
   set ``test_mode`` and ``scan_en`` high and hold ``axi_clk_en`` low.
2. Run ``clk`` at 1.25 ns. The four group gates pulse in turn, one core cycle
   apart, so each group shifts once every four core cycles at 200 MHz. The
   first edge pulses group 0, because every ``clk`` edge with ``scan_en`` low
   parks the phase counter there (Interface, section Scan).
3. Drive each chain's input, and sample its output, against the clock of its
   group in the table. Sample an output just before its group's edge, and
   change an input after that edge and hold it for four core cycles.
4. Stop ``clk`` after a pulse of group 3, so that every group has shifted the
   same number of times, and only then change ``scan_en``.

In capture (``test_mode`` high, ``scan_en`` low) every group is clocked on
every core edge. Drive ``axi_clk_en`` as in normal use, high in every other
core cycle, because the AXI4-Lite registers are timed at 2.0 ns in capture too.
The reset synchronizers are bypassed in ``test_mode``, so ``rst_n`` and
``axi_rst_n`` act at the next edge.
