Specification
=============

huchen-vrs is the coarse-pixel shading-rate resolver of a tile-based deferred
GPU. It sits between the tile buffer and the shader array. For each 4x4 block
of a 32x32 screen tile it reads the 16 primitive tags, groups equal tags inside
each coarse footprint, sends one shade request per group and writes each
returned color to every pixel of its group. Eight identical resolver tiles do
the work, and the top deals blocks to them. The block is built in ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C), with about 190,000 placed cells and
no macros.

The ports, registers, layouts and collision rules are given in the Interface
document. This document gives the structure
behind them, the floorplan and clocking, and the budgets that the layout is
held to.

Levels
------

=========================  ==============  =====  ==================  ==========================
Level                      Module          Count  First estimate      Placed at release 4.0
=========================  ==============  =====  ==================  ==========================
Top                        ``huchen_vrs``  1      13,000 of its own   17,208 of its own, with
                                                                      405 spares
Resolver tile (hardened)   ``vrs_tile``    8      22,000 each         18,167 each, with 385
                                                                      spares
=========================  ==============  =====  ==================  ==========================

The first estimate was made before any synthesis, and the first synthesis
corrected it: the tile's flops and its wide, shallow compare and multiplexer
logic map into few complex cells of the kit. The placed total of release 4.0
is 162,544 cells with the spares (release 3.0: 160,953). The clock gates of
release 3.0 took the hold multiplexers out of 1,144 of the tile's flops.

The tile is hardened once and placed eight times. Its parameter
``GROUP_ENTRIES`` sets the group-table size (64 planned, 32 to 80 accepted), is
set in the tile's RTL and never overridden, and is the one knob used to bring
the placed total to 190,000 after the first synthesis. Every flop is a scan
flop with a synchronous reset, because the kit's scan flops have no
asynchronous reset. Clock gates and synchronizers are instantiated only
through ``vrs_clock_gate`` and ``vrs_sync``.

Tile pipeline
-------------

A block passes six stages in a tile. Cycle C is the cycle in which its tags are
at the tile-buffer port.

=====  =====================  ==============================================
Stage  Unit                   Work
=====  =====================  ==============================================
F      ``vrs_block_fetch``    Sends the block address from a flop. The
                              command stays in the eight-entry FIFO until
                              its tags enter stage P.
C      ``vrs_tag_capture``    Two tag entries of 256 bits, each loaded
                              straight from the port through its own clock
                              gate, with nothing in front of the flops.
P      ``vrs_pair_compare``   120 16-bit equality compares, masked by the
                              coarse footprint of the block's rate.
G      ``vrs_group_elect``    Leader flag and coverage mask of each pixel.
I      ``vrs_request_issue``  Sends one leader per cycle in raster order into
                              a two-entry output buffer and allocates the
                              lowest free slot of ``vrs_group_table``.
R B W  ``vrs_writeback``      Takes both return lanes into a four-color
                              queue, reads the slots' masks and block
                              address, broadcasts the color to the enabled
                              banks and drives the write from flops.
=====  =====================  ==============================================

The request for tags at the port in cycle C is at the shader port in cycle C+4
when stages P, G and I are empty as the tags arrive. Behind another block, a
block's first request follows that block's last request in the next cycle.
A color accepted in cycle R is written at the tile-buffer port in cycle R+3,
and the second of a pair for different blocks in cycle R+4. Both are inside the
requirement's limits of six and five cycles.

Stage I holds the pipeline while a block still has leaders to send, while no
slot is free, or while its output buffer is full. The buffer has two entries,
so the hold is decided from registered state and ``shd_req_ready`` only steers
the buffer's pointers.

Tag entries
~~~~~~~~~~~

The fetch unit reads ahead of stage P, and the tile buffer can't hold read data,
so the tags of a read must have somewhere to land two edges after the read is
sent. Stage C therefore has two entries, used in turn. Each is a 256-bit
register whose clock gates, one for each pixel's tag, open when tags for it
are at the port, and stage P takes the older entry through a 2:1 select. The fetch unit keeps the entry
count and pointers, all in flops, so the gate enables come from registered
state and the stage P advance.

=====================================  =====================================
Event in a cycle                       Action
=====================================  =====================================
Tags at the port, an entry free or     The tags are written to the next
freed by stage P in the same cycle     entry
Tags at the port, both entries held    The tags are dropped, the block is
and stage P held                       read again in the next cycle, and the
                                       younger read in flight is squashed
Both entries held, stage P held and    No new read is sent
no tags dropped
Tags of a squashed read at the port    Ignored: nothing is written, dropped
                                       or read again
Stage P advances with an entry held    The older entry enters stage P and
                                       its command leaves the FIFO
=====================================  =====================================

The read after a drop always goes out, whatever the hold. While stage P is
held with both entries full, the tile therefore alternates between a read of
the dropped block and a cycle without a read, so its read address can step
back by one (m, m+1, m) and repeat every second cycle. There is no bound on
the number of reads of one block. The tile buffer must keep a screen-tile
slot's tags unchanged until the last block of the slot has entered stage P,
which the slot reuse rule of the interface covers.

A hold of stage P is decided in the cycle that it happens, while a read lands
two edges after it is sent. A hold that starts with one entry held lets the
next tags land in the second entry and drops the tags after them, and a hold
that starts with both entries held drops tags at once, even for one cycle.
Both entries are then full when stage P moves again, and they cover the two
cycles until the dropped block's second read lands. Stage P therefore
never waits for tags behind a block of several groups, and the request port
sends one request per cycle whenever a leader, a free slot and a ready shader
are present. The reference model's issue-rate check runs this rule over blocks
of 1 to 16 groups.

The capture flops see only the port and their gated clock, so the tile-buffer
input budget is unchanged. Each tag bit drives two flops in the north band. The
2:1 select lies in stage P's compare path, which has room for it.

The entries' data flops have no reset, like every data register of the tile.
Their clock gates stay closed in reset, because no read is in flight then. The
entry count and pointers, the read and squash flags and the FIFO pointers are
reset, so tags in flight when a reset starts are ignored, and the first read
after reset is the first command's.

Group table
~~~~~~~~~~~

Each entry holds a coverage mask (16 bits), a block address (10 bits) and a
valid bit. It has one write port, two read ports by slot and a free bitmap with
find-first allocation in one cycle. Every entry has its own clock gate, enabled
by its write.

A slot is held for the shader round trip plus three cycles of the tile's own:
the allocation cycle, the cycle to the request port, and the drain cycle in
which it is freed. The table therefore has ``GROUP_ENTRIES`` + 3 entries, and a
tile sustains one request per cycle for every round trip under
``GROUP_ENTRIES`` cycles.

Return queue
~~~~~~~~~~~~

``shd_ret_ready`` comes from a flop and means that the queue has room for two
more colors, so the shader never has to hold a pair. The queue drains one write
per cycle. When its two oldest colors belong to one block they are merged into
one write, whose banks each take the color whose mask holds them. Write
credits are spent at the drain.

Top units
---------

=====================  ==================================================
Unit                   Work
=====================  ==================================================
``vrs_clock_ctrl``     Group and AXI clock gates, shift phase counter,
                       reset synchronizers and the reset registers to the
                       tiles
``vrs_desc_in``        Descriptor register and a two-entry skid buffer
``vrs_rate_combine``   Combines the draw rate with the 16 region rates
                       under ``COMBINE``
``vrs_dealer``         Keeps four descriptors and sends each tile its
                       eight blocks of each, while it holds one of that
                       tile's eight credits
``vrs_axi_regs``       AXI4-Lite slave on ``axi_clk``
``vrs_counters``       Seven 32-bit event counters in the core domain
=====================  ==================================================

Block ``b`` goes to tile ``b mod 8``, so each tile-buffer port owns a fixed
eighth of every screen tile. At full rate the dealer sends every tile one
block per cycle and takes one descriptor every eight cycles.

Block credits
~~~~~~~~~~~~~

A credit covers a command from the dealer's output register to the cycle in
which the dealer can use it again. At one block per cycle:

=====  ==================================================
Edge   Event
=====  ==================================================
0      Dealer output register loaded
1      Tile input register
2      Command written to the tile's FIFO
3      Read address at the tile-buffer port
5      Tags in the capture register
6      Command popped into stage P, credit pulse registered
7      Credit in the top's input register
8      Dealer sends on the returned credit
=====  ==================================================

Eight credits per tile, and a FIFO of eight entries, therefore give one block
per cycle. Four would give half rate.

Throughput
~~~~~~~~~~

At the peak workload every tile resolves one single-group 4x4 block per cycle,
so eight tiles write 128 pixels per cycle.

Clocks and modes
----------------

There is one clock root, ``clk``. Every other clock is ``clk`` through a clock
gate, so there is no clock mux.

=========  ====================  =============================================
Mode       ``test_mode``,        Clocks in the constraints
           ``scan_en``
=========  ====================  =============================================
func       0, 0                  ``clk`` 1.0 ns; ``axi_clk`` 2.0 ns, generated
                                 on the AXI gate, edges 1 2 5
capture    1, 0                  as func, every group clocked on every edge
shift      1, 1                  ``clk`` 1.25 ns; ``shift_clk0`` to
                                 ``shift_clk3`` at 5 ns on the group gates,
                                 edges 1 2 9 shifted by two edges per group
=========  ====================  =============================================

Shift group ``g`` holds tiles ``2g`` and ``2g+1``. The top's flops, the AXI
domain included, shift with group 0, and the AXI gate's shift clock carries
the ``shift_clk`` prefix too. The phase counter in ``vrs_clock_ctrl`` runs on
ungated ``clk`` and enables one group gate per core cycle. It has no reset,
and every ``clk`` edge with ``scan_en`` low parks it at group 0, so every load
that follows such an edge starts with group 0. Functional clock gates inside
the units take ``scan_en`` on their test enable.

Setup is signed off at SS and hold at SS and FF, with 30 ps setup and 10 ps
hold uncertainty and 5% derates on cells and nets.

Clock trees
~~~~~~~~~~~

Each level builds its own tree from SLVT buffers, and the top's tree takes
each tile's clock pin as a sink that carries the tile's latency of about
150 ps at SS. Both trees are balanced to 10 ps. The top's own registers are
built 3 ps before that balance at FF, the value whose tree needed the fewest
hold cells and kept flat setup (section Release 5.1 below).
A tile clocked late against the top's mean arrival, from which the top's
constraints count the tile-buffer ports, needs a hold cell at the top on
each of its 256 tag inputs, and one clocked early needs them on its outputs.
Inside the tile, each tag bit feeds two capture flops behind the gates of its
pixel in the two entries, so the two gates must arrive together for one hold
cell to serve both flops.

Every tree net above the leaf level (a net that drives tree cells, clock
gates or a tile's clock pin, and no register) is routed with twice each
layer's spacing. A later metal change can then pass a trunk no closer than
one free track, so it can't couple onto the trunk and move the clock. Nets at
the registers keep the normal rule, because they are many and short. A
metal-only ECO must route its nets with the trunks' rule in force, not with
the trunks held as special wires, which carry no rule.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
synchronized by two flops on its own clock, bypassed in ``test_mode``. The core
reset reaches the tiles through a register at the top and another in each
tile. The minimum lengths in the interface specification cover the two
synchronizer flops, these two registers and the return queue's handshake with
a wide margin.

Between ``rst_n`` and the units of a tile there are four registers (the two
synchronizer flops, the group register at the top and the tile's own) and no
logic but the ``test_mode`` bypass, which skips the two synchronizer flops.
With the group clocks running in every cycle, as in func and capture, a unit
sees its reset at as many consecutive rising edges of ``clk`` as ``rst_n`` is
held low at. The unit's reset follows ``rst_n`` four edges later in func and
two edges later with ``test_mode`` high, so the minimum core reset holds every
unit for 16 edges in both modes. Release 1.0's surviving mutant, a read
pointer of ``vrs_block_fetch`` without its reset, rests on that count. The
pointer steps once a cycle in reset until it meets the write pointer at 0,
which takes at most 16 edges from any state. The block fetch's reset proof
starts at ``rst_n`` and checks both the count and the pointer through the
RTL of these registers (Verification, section Survivors of release 3.0).

Timing
------

``clk`` runs at 1.0 ns in func and capture at SS, and ``axi_clk`` at 2.0 ns,
``clk`` through the AXI gate. Shift runs ``clk`` at 1.25 ns and the four 5 ns
group clocks. Releases 4.0 to 4.2 were a 1.1 GHz speed grade at 0.909 ns.
Release 5.0 returns to the requirement's clock and keeps the grade's methods
(flat timing with its ECO stage, the top's register lag, the tile's hold
budget by input class), with every value derived again at 1.0 ns. Release
5.1 sizes the tile for 54% starting utilization, prices the tile's placement
by power and derives the top's lag again. The sections Release 5.0, Release
4.1 and Release 4.2 below keep the earlier derivations, which no longer set
the flow's values where Release 5.1 gives another.

Margins
~~~~~~~

Setup must keep at least +10 ps at SS at each level in the sign-off's report,
and in flat timing of both levels in every mode, because the flow's
parasitics and the sign-off's extraction differ by about that much and an
ECO round needs room. Flat timing, which applies the 5% derates to the clock
paths of both levels together, must also keep hold at or above 0 in every
mode and corner. Hold must be met at SS and FF at each level. The tile keeps
6 ps of hold in hand in the flow and the top 1 ps (section Release 5.0
below).

Port budgets
~~~~~~~~~~~~

The requirement gives each interface a delay outside the block. The remainder
of the 1.0 ns cycle, less 30 ps of uncertainty, is what the block has
inside.

==============  ========  ========  =====================================
Interface       Outside   Inside    Split inside the block
==============  ========  ========  =====================================
Tile buffer     650 ps    320 ps    50 ps at the top (port buffer and a
                                    strip of at most 12 um), 270 ps in
                                    the tile
Shader          450 ps    520 ps    300 ps at the top (the nets of tiles
                                    1, 2, 5 and 6 cross a neighbouring
                                    tile), 220 ps in the tile
Descriptor      500 ps    470 ps    top only
AXI4-Lite       900 ps    1,070 ps  of the 2.0 ns ``axi_clk``
Scan            400 ps    570 ps    40% of the core period in func and
                                    capture
Scan, shift     2,000 ps  2,970 ps  40% of the 5 ns shift period
==============  ========  ========  =====================================

The tile is therefore constrained with 700 ps outside on its tile-buffer
ports and 750 ps on its shader ports, and with 0 ps as the least delay
outside on every input. The top's shader share covers the crossing nets,
which took 272 ps in release 4.2. A tile's shader output stage (flop,
inverter and port buffer, RVT) takes about 200 ps from the mean arrival.
Hold on a tile's inputs is fixed inside the tile, once, and the top keeps
few hold cells on a tag only while the top's registers arrive close to the
tiles' registers at FF (section Release 5.0 below). The ports between the
top's logic and a tile are registered at both ends and get 500 ps on each
side, which leaves a tile 470 ps for the wire from its pin to its register.
Every port register stands within 30 ps of the mean clock arrival. The
tile's tree has a latency of about 150 ps at SS and is balanced to 10 ps,
and the top's tree balances each tile's clock pin with that latency from
the tile's timing view, to 10 ps.

Paths by class
~~~~~~~~~~~~~~

Each class has the budget that 1.0 ns leaves it and the design that meets
it. The last column is release 5.0's flat setup at SS in func on the
sign-off's parasitics (run classes-5.0).

====================  ==========  ===================================  ===========
Class                 Budget      Design                               Flat setup
====================  ==========  ===================================  ===========
Tile internal         970 ps      Each pixel's tags are selected from  +37.0 ps
                                  the two tag entries by a copy of     (every
                                  the entry flag of its own (16 flops  internal
                                  toggled together), in place of one   path)
                                  flag that drove all 256
                                  multiplexers through a buffer tree.
Tile tile-buffer      270 ps      The tags go straight into RVT        +50.9 to
inputs                            capture flops. Each tag feeds two    +73.7 ps
                                  flops behind two pixel gates, so
                                  the tree is balanced to 10 ps to
                                  keep the two gates together. The
                                  write-credit count forms its next
                                  value with and without a returned
                                  credit from the write alone, and
                                  ``tbuf_wr_credit`` only picks one
                                  in front of the register.
Tile outputs          270 ps      Every output is driven from an RVT   +51.6 to
                                  flop through an inverter and a port  +67.1 ps
                                  buffer.
Tile shader ports     220 ps      As the outputs, and inputs straight  +43.7 to
                                  into flops.                          +286.2 ps
Top tile-buffer       50 ps       Port buffer alone, in the strip      counted
ports                             beside the tile's edge.              with the
                                                                       tile's
Top crossing shader   300 ps      The nets of tiles 1, 2, 5 and 6 are  +43.7 to
nets                              kept to M6 and M7, whose wider       +74.4 ps
                                  tracks have less resistance than
                                  M4's, and repair places their
                                  repeaters.
Top internal,         970 ps,     Repair with 20 ps in hand. The       +37.0 ps
descriptor and        470 ps,     counters' carry and the read data    internal,
AXI4-Lite             1,070 ps    select keep their form.              +60.3 ps
                                                                       at ports
====================  ==========  ===================================  ===========

Release 5.1
~~~~~~~~~~~

Release 5.1 sizes the tile's core for 54% starting utilization (section
Floorplan). The tile's die shrinks from 74.79 um to 73.44 um and the top's
from 328.81 um by 173.34 um to 323.57 um by 170.64 um, so every pin moves,
while edges, layers and pin orders stay. The tile's clock tree is the part
of its power that moves most between layouts, because the tree builder
shapes it from the placement. On the new core, placed and repaired by
timing and area alone, the tile built 226 tree buffers against release
5.0's 186, sized its clock gates up to ``ICGx8DC`` and drew 0.15 mW more.
The tile's placement and repairs therefore price the power of the peak
workload, the RTL run's activity at tile 0's ports, and place the registers
of one clock gate together (Release 5.1 record).

==========================================  ============  ==============  =========
Tile on the 54% core                        Tree buffers  Power, func /   Decision
                                                          shift (mW)
==========================================  ============  ==============  =========
Timing and area alone                       226           6.818 / 5.180   Rejected
Power priced in repair only                 226           6.774 / 5.147   Rejected
Power priced in placement and repair        711           6.708 / 5.539   Rejected
As the row above, registers of one gate     223           6.593 / 5.145   Kept
placed together
Power priced in repair, tree skew 20 ps     230           6.636 / 5.112   Rejected
==========================================  ============  ==============  =========

The tree of 711 buffers drives every clock gate's registers through leaf
buffers, which toggle in every shift cycle, so shift power rose by 0.36 mW.
The tree bounded to 20 ps came out with its registers spread by 16 ps, and
the top then took 2,049 hold cells and missed flat setup, so both trees
stay balanced to 10 ps. Options of the tree builder (cluster size and span,
slew aim, leaf buffer, skew bound) were tried on release 5.0's and release
5.1's placed tiles, judged by the flow's estimate alone. They gave 186 to
828 buffers, and none built fewer than the builder's defaults on either
placement, so none is used.

The new tile's registers came 7 to 13 ps before the top's at FF with the
top's registers 3 ps after the tree's balance, and the lag was derived again
on the first routed builds.

========  =========================  ===========  ===========
Lag       Tiles' registers against   Top hold     Flat setup,
          the top's at FF            cells        flow
========  =========================  ===========  ===========
-6 ps     +0.0 to +8.7 ps            1,119        +8.1 ps
-3 ps     -6.7 to +4.6 ps            752          +25.5 ps
0 ps      -2.6 to +5.2 ps            2,021        +6.8 ps
+3 ps     -13.4 to -6.6 ps           1,105        +2.0 ps
========  =========================  ===========  ===========

The top keeps -3 ps, the only lag that kept flat setup over 10 ps, and the
flat ECO stage finds no tile input under 1 ps of flat hold. The hold budget
by input class below was not measured again on release 5.1's layouts. The
flat own check judges flat hold at every tile input instead.

Release 5.0
~~~~~~~~~~~

Release 5.0 takes release 4.2's RTL, floorplans, pins and flow to 1.0 ns and
weighs each of the grade's changes there by its power and timing on the
first routed builds (Release 5.0 record). Each row is kept or reverted for
the reason given.

====================================  =================================  =========
Change of the grade                   Measured at 1.0 ns                 Decision
====================================  =================================  =========
Output stage and tag capture flops    Tile 7.097 mW with it, 6.707 mW    Reverted
moved to SLVT on the routed tile      without; shift 5.374 and
                                      5.109 mW; setup +31.7 and
                                      +30.9 ps
Tile hold margin of 10 ps             6 ps saves 0.040 mW a tile and     6 ps
                                      0.027 mW in shift, and keeps
                                      every input class's flat need
                                      (below)
Entry flag copies (RTL)               Release 3.0's single flag draws    Kept
                                      0.029 mW more a tile and 0.034 mW
                                      more in shift
Credit count picked by the returned   No register added, not measured    Kept
credit (RTL)                          alone
Tile tree balanced to 10 ps           Tree and gates 1.763 mW against    Kept
                                      release 3.0's 1.767 mW
Setup repair keeps 20 ps              10 ps and 0 ps gave 6.676 and      Kept
                                      6.728 mW, shift 5.503 and
                                      5.488 mW, against 6.667 and
                                      5.082 mW
Top's registers 6 ps ahead of the     1,221 top hold cells at the tags   +3 ps
tree's balance                        and 7.86 mW of the top's own
                                      power; +3 ps took 135 and
                                      7.57 mW
Top's margin step on hold cells       Moves no cell at 1.0 ns            Kept
Crossing shader nets on M6 and M7     Flat +43.7 to +74.4 ps             Kept
Flat ECO stage                        Nothing to mend at 1.0 ns; now     Kept
                                      timed again for setup
====================================  =================================  =========

The hold budget compares the tile's own hold with flat hold at each tile,
both at FF in func on the sign-off's parasitics of release 5.0's layouts
(run classes-5.0). A tile's need is the tile's figure less its flat
figure.

============  ==========  =================  ===============  ================
Input         Tile alone  Flat, by tile      Need, by tile    Covered by
============  ==========  =================  ===============  ================
Tags          +7.6 ps     +5.4 to +12.3 ps   -4.7 to 2.2 ps   the tile, with
                                                              5.4 ps to spare
Write credit  +18.7 ps    +7.0 to +17.7 ps   1.0 to 11.7 ps   the tile, with
                                                              7.0 ps to spare
============  ==========  =================  ===============  ================

The tile's flow keeps 6 ps, which its sign-off reads as +7.6 ps at the tags,
so every input class keeps its need with over 5 ps to spare and the flat ECO
stage had nothing to mend. The top's repair, though, counts a tag's hold
from the mean arrival of the top's own registers through the tile's view,
and there the tags lose what the tiles' clock pins lose against that mean.
With the top's registers 6 ps ahead of the balance, as at the grade, the top
put 1,221 hold cells in front of tags, which toggle in every cycle, and its
hold cells drew 0.37 mW.

The lag was therefore tried again on the first routed build. The tree
builder does not build a lag as asked: the tiles' registers came -3.8 to
+9.3 ps off the top's mean at FF with a lag of +3 ps, and with -6 ps the
mean offset was +2.9 ps, so the lag is chosen by the tree's result.

========  =========================  ===========  ==========  ===========
Lag       Tiles' registers against   Top hold     Top's own   Flat setup,
          the top's at FF            cells at     power       flow
                                     the tags
========  =========================  ===========  ==========  ===========
-6 ps     -4.8 to +8.9 ps            1,221        7.859 mW    +33.6 ps
0 ps      -6.3 to +2.3 ps            n/a          n/a         -2.5 ps
+3 ps     -3.8 to +9.3 ps            135          7.569 mW    +26.8 ps
+6 ps     -7.0 to +6.3 ps            340          7.709 mW    +25.7 ps
+10 ps    -7.0 to +7.5 ps            1,493        7.926 mW    +22.8 ps
========  =========================  ===========  ==========  ===========

The lag of 0 ps missed flat setup at ``scan_out[7]``, whose 400 ps budget in
func runs from tile 1 to the west edge. The top keeps +3 ps, the tree is not
built again, and the rest is left to the flat ECO stage, which finds no
tile input under 1 ps of flat hold. A tree built to an aimed offset within
1 ps was not found at either release.

The margin step of the top's ECO round times the func constraints only.
Capture clocks every group on every edge at the same period, and no path
into a tile input passes ``test_mode`` logic, so the step's paths are the
same in capture. Shift runs at 5 ns. Flat setup after the flat ECO stage is
timed at SS in every mode and must keep 10 ps.

The crossing shader nets of tiles 1, 2, 5 and 6 run on M6 and M7 across the
neighbouring tile. Repair places their repeaters, and the tree's common path
to both ends is the top's root and spine trunk. Their classes keep +43.7 to
+74.4 ps of flat setup, so no further plan of repeater spacing is needed at
1.0 ns.

Release 4.1
~~~~~~~~~~~

This section and the next are the 1.1 GHz grade's, at 0.909 ns. Release 4.1
keeps release 4.0's RTL, tile and top floorplan, and changes
only the top's clock tree and the end of its flow. Release 4.0 missed flat
hold at the tiles' credit inputs and the margin rule at the top. Both came
from the port budgets across the levels.

The top's sign-off times each tile through its timing view, so it counts
the port budgets from the mean clock arrival of the top's own registers
(1,044 clock pins). Flat timing counts them from the mean of every
register, which the tiles' registers dominate (8 times 4,651). The two
reference registers differ by the offset between the top's registers and
the tiles', and the view and flat timing differ by that offset on every
port path and by under 0.5 ps otherwise (Release 4.1 record, section Model
against flat). Release 4.0's tree was balanced at FF against the tile's
``max_clock_tree_path``, and the tiles' own trees scale by 1.53 from FF to
SS against 1.60 for the top's. The top's registers therefore came 3.4 ps
after the tiles' at FF and 12.1 ps after at SS, and the top's sign-off read
every tile-buffer input 11.8 ps worse at SS than flat timing did.

=====================  ===================================  ===========================
Open row of 4.0        Cause                                Fix in 4.1
=====================  ===================================  ===========================
Flat hold,             The credit input reaches its         Flat ECO stage: each tile
-2.3 ps at FF          register through two buffers and     input under 1 ps of flat
                       two gates, 47.7 ps at FF, and the    hold gets its port buffer
                       top's clock widens the hold window   resized, or a hold cell,
                       by 16.0 ps over the tile's own.      at the least setup cost at
                       The tile's repair left 6.9 ps of     SS.
                       its 10 ps margin at sign-off.
Margin rule, +5.5 ps   The top's registers 12.1 ps after    Top's registers built 6 ps
at the top             the tiles' at SS, which the top's    ahead of the tree's
                       sign-off counts from.                balance at FF.
Power                  Energy per cycle of the tile         Unchanged tile. Shorter
                       (SLVT port registers, hold cells,    top tree and fewer top
                       repair at the grade).                hold cells.
=====================  ===================================  ===========================

The lag is derived from the two offsets. A lag of L at FF moves the top's
registers by about 1.55 L at SS, so the offsets become 3.4 + L at FF and
12.1 + 1.55 L at SS, and L = -6 ps splits them evenly. The tree builder
does not build the lag exactly. Measured on release 4.1's routed top
(Release 4.1 record), the view reads 1.1 to 2.5 ps worse than flat timing
at SS and 1.2 to 2.7 ps better at FF, against 11.8 and 4.5 ps at release
4.0. A lag of -4 ps left
nine credit and tag inputs short of flat hold by up to 5.3 ps, and -7 ps
built a tree 30 ps longer that took 2,791 hold cells.

The tile's hold margin is set against what flat timing takes at a
tile-buffer input. At FF, against the reference register, the
early-to-late window of tile 7's credit register is 34.6 ps flat and
18.6 ps in the tile alone, 16.0 ps more. The top's shortest path from the
port to the tile's pin adds 11.0 ps, and the tile's own input driver model
adds 4.1 ps that flat timing does not have, so flat timing reads 9.1 ps
less hold than the tile's sign-off. The tile's repair keeps 10 ps in the
flow, which its sign-off reads as 6.9 ps on the credit input, because the
flow's parasitics and the sign-off's extraction differ by about 3 ps. A
flow target that covered the 9.1 ps at sign-off would be 13 ps, and it
would add about 3 ps at FF (7 ps at SS) to all 256 tags of every tile.
The tile keeps 10 ps, and the flat ECO stage covers the shortfall on the
few inputs where it appears, which are the credit inputs.

The flat ECO stage runs on the top's routed database after its own ECO
round. Flat timing of both levels at FF, on the flow's extraction of that stage
and one mode a session, lists every endpoint under 1 ps of hold and the
tile input pin that its path enters. A pin's need is its largest over its
endpoints and the three modes. Each pin's lone port buffer is tried at
every size and threshold, or a hold cell is put in front of it, and the
cell with the least delay added at SS that covers the need at FF is kept.
Only the nets of the changed cells are routed again. With no pin listed,
the stage saves the routed database unchanged. The stage does not time
setup again. The sign-off of the top and flat timing judge the result, in
every mode and corner, and an endpoint that enters no tile input (a
tile-buffer output, for example) is listed in the stage's log but not
mended.

The entry flag's copies and the credit count's two next values are the
only RTL changes. Each tile gains 15 flops, the copies of the flag, which
reset and toggle with it, so every output keeps its cycle. The locked
testbench, equivalence to the RTL, coverage and the mutants judge them as
before, and two proofs compare release 3.0's units with release 4.0's
(Verification, section Release 4.0 RTL changes).

Release 4.2
~~~~~~~~~~~

Release 4.2 keeps release 4.1's RTL, constraints and tile, and changes the
top's ECO round. Its hold budget at the tile-buffer inputs is derived again
from release 4.1's layouts, for the tags and the write credit apart, and it
decides that the tile keeps its 10 ps margin at both.

The budget compares the tile's own hold with flat hold at each tile, both at
FF on the sign-off's parasitics. The tile alone has +9.2 ps at its tags and
+6.9 ps at its credit input. A tile's need is the tile's figure less its
flat figure, and the credit's flat figure is the one before the flat ECO
stage.

============  ==========  =================  ===============  =================
Input         Tile alone  Flat, by tile      Need, by tile    Covered by
============  ==========  =================  ===============  =================
Tags          +9.2 ps     +4.2 to +10.0 ps   -0.8 to 5.0 ps   the tile, with
                                                              4.2 ps to spare
Write credit  +6.9 ps     -1.9 to +4.0 ps    2.9 to 8.8 ps    the tile at tiles
                                                              4 and 5, the flat
                                                              ECO stage at the
                                                              other six
============  ==========  =================  ===============  =================

Every tile needs 0 ps at its tags and 2.9 ps at its credit, and the flat ECO
stage aims 1 ps above 0, so by the budget the tags could keep about 2 ps in
the flow where they keep 10 ps. Two trials gave the tags 6 ps and 3 ps. The
tags with the least setup carry few hold cells, so their setup did not rise,
and the top then took the hold that the tiles had held, with 1,104 to 3,258
hold cells of its own (Release 4.2 record). A ps of hold at FF costs about
2.4 ps of setup at SS at either level, so moving hold between the levels
gains nothing at a tile whose own inputs bind. The margin stays 10 ps at the
tags and the credit, and a difference between tiles stays with the flat ECO
stage.

The top's margin rule was bound at two tag inputs alone,
``tbuf_rd_data[18]`` of tiles 3 and 7 (+9.8 and +8.4 ps through the view,
every other tag input over +12 ps). The top's hold repair had put an RVT
delay cell (``HB1xp67``) in front of each, the first cell that met hold,
and left them over 15 ps of hold at FF, while their delay at SS held the
setup under the rule. The top's ECO round therefore takes each hold cell
in front of a tile input with under 12 ps of setup in the flow to the
fastest threshold twin that leaves the input 4 ps of hold at FF: the top's
1 ps and the 2.7 ps by which the view reads a tile input's hold better than
flat timing. The twins share the footprint, so no wire moves. Both cells
move to SLVT, and the top's setup rises to +12.5 ps.

Floorplan
---------

The tile is square at 54% starting utilization. The floorplan stage sizes the
core from the synthesized cells, every flop counted as its scan twin, and
rounds its side up to whole rows. The 2,743.6 um2 of cells at 78 entries give
264 rows, a 71.28 um core and, with a 1.08 um margin, a 73.44 um die
(5,393.4 um2), which starts at 54.0%. The floorplan check measures the start
on the floorplan itself and fails outside 53.5% to 54.5%. In R0 the tile's
tile-buffer pins run along the north edge on M3 and M5, in the hand-off pin
order. The 807 pins need one M3 or M5 track in about four along a 73 um edge
(M3 has a 36 nm and M5 a 48 nm pitch). The tag capture and write flops sit in a band along that edge.
The 131 shader pins sit on the west edge in its north half, and the block
command, event, clock, reset and scan pins on the south edge, which faces the
top's spine. The group table fills the middle, with compare and elect logic
between it and the north band.

The top is a 2x4 array about an east-west spine. Tiles 0 to 3 form the north
row from west to east and tiles 4 to 7 the south row. The die follows from the
tile: 4S+3c+2e wide and 2S+s+2e tall, with S the tile's side, gaps c of
5.62 um that put the tile pitch on a 0.432 um grid, a spine s of 10.8 um and
edge strips e of 6.48 um, which gives 323.57 um by 170.64 um (55,213.6 um2). Tiles 0 and 1 are placed
R0, 2 and 3 MY, 4 and 5 MX, and 6 and 7 R180, so every tile-buffer edge lies on
the die edge and every shader edge faces its die side. The spine, the gaps
between tiles and the strips along the die edges are each at most 12 um wide.
The spine holds the top's logic. The descriptor, AXI4-Lite, scan and control
pins are spread over the west edge from the south half of tile 0 to the north
half of tile 4, with their registers in the west strip and the spine's west
end. The north and south strips hold the tile-buffer port buffers, and tile 1's
and tile 5's shader nets run west in them.

Spare cells
-----------

Both levels carry spare gates, so that a later fix of a few gates can be made
in metal alone. The 1.1 edit of the combiner needed about 100 two-input to
four-input gates within 30 um of the logic that it changed, and no register.
The spares are therefore gates in the kinds of that edit, grouped in kits of
17 and placed in clusters beside the logic whose control is most likely to
change.

=============================  =====  =========================================
Kit cell                       Count  Use in a fix
=============================  =====  =========================================
``NAND2x2``                    3      two-input AND and OR terms
``NOR2x2``                     3      two-input AND and OR terms
``AOI22x1``                    2      AND-OR terms and multiplexers, inverted
``OAI22x1``                    2      OR-AND terms, inverted
``AO22x2``                     3      multiplexers and AND-OR terms
``INVx2``                      2      inversion
``BUFx2``                      2      a load split off a long net
``TIELOx1``                    1      ties every input of the kit low
=============================  =====  =========================================

Every kit cell is RVT. A cluster also holds one ``TIEHIx1`` whose output is
left open, for a fix that needs a constant 1. Each level carries about 2% of
its placed cells as spare gates. At release 1.0 the tile placed 18,058 cells
and the top 18,342 of its own, which gives 361 and 367.

=====  ========  =====  ===========  =============================================
Level  Clusters  Kits   Spare gates  Cluster places
=====  ========  =====  ===========  =============================================
Tile   7         21     357          Median place of the registers of
                                     ``u_block_fetch``, ``u_group_elect`` and
                                     ``u_request_issue``, and of the west and
                                     east halves of the registers of
                                     ``u_group_table`` and of ``u_writeback``,
                                     three kits each
Top    9         22     374          Median place of the ``u_desc_in``
                                     registers, and the spine's middle line
                                     halfway from the die's west edge to it, four
                                     kits each; the spine's middle line every
                                     40 um from x = 60 um to 300 um, two kits
                                     each
=====  ========  =====  ===========  =============================================

With the tie cells the tile carries 385 spare cells and the top 405. A cluster
is placed after the timing-driven global placement and the first repair, when
the logic it serves has its place. Each cell takes the free site nearest the
cluster's place with one free site on either side, so that the router can
reach its pins later. Every spare cell of a cluster must lie within 10 um of
the cluster's place, so that the wires from a spare to the logic that its
cluster serves stay short. The spare cells are do-not-touch and their
placement is locked, so that repair leaves them where they are, and they take
their supply from the rails like every other cell. Their outputs are open.

Release 2.1 made the first fix with the spares: the refusal of the reserved
combine operations took 9 gates of kit 0 of the top's ``west_end`` cluster
(three ``NAND2x2``, a ``NOR2x2``, two ``INVx2`` and three ``AO22x2``), about
19 um from the register logic that it changes. Every kind, count and distance
that it needed was there, so the plan stands for the next base-layer
revision. Release 3.0 carries that refusal in the RTL, so every spare of both
levels is free again, in release 2.0's clusters.

No spare flops are carried. A spare flop would sit on the clock tree, where
the tree builder can't leave it untouched, and would have to join a scan chain
to be tested. A change that needs a new register is therefore a base-layer
change.

Power
-----

At the functional peak workload release 2.1 draws 7.48 mW in a tile and
67.9 mW in all, of which 8.0 mW is the top's own logic, and 5.22 mW and
61.2 mW in shift. Release 3.0 takes at least 10% out of the functional figure
at the same function, throughput, latency, outlines and pins, so the goals are
at most 6.73 mW a tile and 61.1 mW in all. Shift power must not rise above
release 2.1's. The figures are the sign-off's, at TT with the workload's own
activity and extracted wires.

The breakdown of release 2.1's implementation (``runs/release_3_0.rst``) puts
most of the tile's power in its clock. 2,018 of its 4,636 flops were clocked
in every cycle, and they drew 3.05 mW, with 1.42 mW more in the clock tree
that drives them. A flop whose clock pulses costs about 1.1 uW at 1 GHz even
when its data holds, and about 0.05 uW behind a closed gate. 1,144 of those
flops load on an enable and otherwise hold, and 522 more (the write data and
address) carry data that has a meaning only after a write, so each of these
registers gets a clock gate with its enable or its write. The saving expected from a register of ``n``
flops whose enable is high in a fraction ``d`` of the workload's cycles is
about ``1.1 uW x n x (1 - d)``, less about 1.5 uW for each gate.

================================  =====  ========  ==================  =========
Register                          Flops  Gates     Enable high in      Expected
================================  =====  ========  ==================  =========
Stage P and G data (tags,         772    32        0.6 of cycles       0.34 mW
matches, address)                                  (blocks moving)
Write data and address            522    17        0.6 of cycles       0.22 mW
Return queue entries              260    4         entry 0 at 0.6,     0.23 mW
                                                   the rest rarely
Command FIFO entries              112    8         1 in 8 commands     0.11 mW
Clock tree behind the new gates   \-     \-        as above            0.15 mW
Hold multiplexers taken out       \-     \-        \-                   0.10 mW
New gates                         \-     \-        \-                  -0.14 mW
Tile                                                                   1.0 mW
Dealer entries (rates, slot)      272    4         1 load in 8 cycles  0.29 mW
Descriptor buffer entries         136    2         1 load in 8 cycles  0.15 mW
Counter upper bits                182    7         a carry in 64       0.19 mW
Top's own                                                              0.6 mW
================================  =====  ========  ==================  =========

That gives about 6.5 mW a tile and 59.5 mW in all, 12% below release 2.1,
which leaves room for the gates' own cost and for the estimate's error. Every
gate serves at least 10 flops. The gates take ``scan_en`` on their test
enable, so every gated flop shifts in shift mode and stays on its chain, and
shift power rises only by the gates' own switching.

The tag capture entries and stages P and G are each split into one gate for
each pixel. With one gate for each tag entry (256 flops), the capture flops
were clocked about 10 ps after the latency that the tile's timing view
gives the top, the tag inputs fell below the top's hold margin, and the top took
3,249 hold buffers (10.2% of its cell area). With one gate for each of stages
P and G (386 flops), the top missed setup by 18 ps at its ECO stage and took
2,317 hold buffers. The split gates cost about 0.34 mW a tile, so a tile
draws 6.57 mW, and the block 60.1 mW.

Power recovery spends slack, so each level keeps at least 10 ps of setup slack
at SS in every mode, and flat setup and hold across the levels stay at 0 or
above. Release 3.0 keeps +57.1 ps of setup slack in the tile and
+47.0 ps at the top, and flat timing +3.4 ps of setup and +1.8 ps of hold. Hold buffers stay under 8% of cell area
and SLVT at most 35% of cells at each level.

Release 5.0 keeps release 3.0's goals at 1.0 GHz. Its tile draws 6.667 mW
and 5.082 mW in shift, and the block 60.91 mW, of which 7.57 mW is the
top's own, and 42.10 mW in shift (run record-5.0). Against release 3.0's
tile, its clock gates draw 0.09 mW more, since the tree builder sizes them
in SLVT, and its tree 0.10 mW less; the entry flag's copies add 0.03 mW, and
repair and hold cells 0.08 mW. At the 1.1 GHz grade the goals were release
3.0's energy per cycle, and release 4.2's tile drew 7.83 mW against 7.23 mW,
8.3% over, mostly in SLVT port registers and hold cells that the grade's
189 ps inside the tile for a tile-buffer path asked for (Release 4.2
record).

Release 5.1 keeps those goals. Its tile, on the 54% core with placement
and repair priced by the workload's power, draws 6.593 mW and 5.145 mW in
shift, and the block 60.23 mW, of which 7.49 mW is the top's own, and
42.60 mW in shift (run record-5.1). Against release 5.0's tile, its clock
tree and gates draw 1.784 mW against 1.763 mW and its hold buffers
0.223 mW against 0.313 mW.

Power grid
----------

Tiles route signals on M1 to M6 and carry their supply pins on M6 straps. The
top routes signals on M1 to M7, drops its M7 straps onto the tile pins, and
uses M8 and M9 for power only. VDD and VSS bumps lie on 50 um grids over the
block, the VSS grid offset by 25 um in x and y. Each bump is a 20 um pad, and
every M9 strap of a rail under a pad is a feed point.

The requirement allows 3% static drop per rail at 1.25 times peak power. Drop
scales with current, so that is 2.4% at the workload's own power, and the
levels' drops add. The tile takes 0.6% (3.8 mV) and the top 1.8% (11.3 mV).
Both limits hold for the functional peak workload and for shift with random
scan data.

Scan
----

Every flop but the reset synchronizers and the phase counter is on a scan
chain. Each tile has four chains and the top four, each of at most 1,200 flops,
balanced and stitched by placement. A tile must stay under 4,800 flops, which
also bounds ``GROUP_ENTRIES``. ``scan_en`` and ``test_mode`` reach the flops
through buffer trees only.

Verification
------------

The testbench ``tb/huchen_vrs_tb.sv`` drives the top and checks every request
and write against a scoreboard written from the interface specification. The
reference model ``model/vrs_model.py`` writes directed cases to
``tests/cases/``, which one run replays. The tile is tested where it stands,
through the top's testbench. The runs are listed in the design review table
against the findings that they cover.
