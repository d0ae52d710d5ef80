Interface
=========

huchen-vrs sits between the GPU's tile buffer and its shader array. You feed
it one 128-bit descriptor for every 32x32-pixel screen tile. It reads the
primitive tags of each 4x4 block from the tile buffer, sends one shade request
for each group of equal tags inside a coarse footprint, and writes every color
that comes back to all pixels of its group. This page gives what is seen at the
ports and registers, with the numbers that a testbench needs.

Terms
-----

Block
  A 4x4-pixel block of a screen tile. A screen tile has 64 blocks, numbered
  ``b = 8*row + column`` with row and column 0 to 7. Pixel ``p`` of a block is
  ``p = 4*y + x`` with ``x`` and ``y`` 0 to 3 (raster order).

Block address
  ``{screen_tile_slot[3:0], b[5:0]}``, 10 bits. The screen-tile slot names one
  of 16 screen tiles held in the tile buffer.

Resolver tile ``n``
  One of eight resolver tiles (0 to 7). Tile ``n`` serves every block whose
  column is ``n``, so it owns blocks ``n, n+8, ..., n+56`` of each screen tile.

Core cycle
  One period of ``clk`` (1.0 ns). Cycle ``t`` is the time between rising edges
  ``t`` and ``t+1``. A signal "in cycle t" is sampled at edge ``t+1``.

AXI edge
  A rising edge of ``clk`` that ends a core cycle in which ``axi_clk_en`` was
  high. ``axi_clk`` has its rising edges there.

Rates
-----

A rate is 4 bits: ``rate[3:2]`` is the base-2 logarithm of the coarse pixel's
width, ``rate[1:0]`` that of its height. A field value of 3 is taken as 2, so
every rate gives a width and a height of 1, 2 or 4 pixels.

===========  ======  ===========
Rate         Code    Footprint
===========  ======  ===========
1x1          0x0     1 x 1
1x2          0x1     1 wide, 2 high
2x1          0x4     2 wide, 1 high
2x2          0x5     2 x 2
2x4          0x6     2 wide, 4 high
4x2          0x9     4 wide, 2 high
4x4          0xA     4 x 4
===========  ======  ===========

Codes 0x2, 0x8 (1x4 and 4x1) are legal too.

The combined rate of a block comes from the descriptor's draw rate and the rate
of the 8x8 region that holds the block. Both are first clamped field by field
(3 becomes 2). The operation is then applied to the width field and to the
height field separately:

=====  ==============  ==============================  =======
OP     Name            Result for each field           Release
=====  ==============  ==============================  =======
0      passthrough     draw                            1.0
1      override        region                          1.0
2      min             min(draw, region)               1.0
3      max             max(draw, region)               1.0
4      sum             min(draw + region, 2)           1.0
5      max, 2x2 limit  min(max(draw, region), 1)       1.1
6-7    (reserved)      never held, writes refused      2.1
=====  ==============  ==============================  =======

The combined rate always has field values 0 to 2. OP 5 gives the coarser of
the draw and region footprints, but never more than two pixels wide or tall,
so its field values are 0 or 1. Release 1.0 treats OP 5 as passthrough, like
OP 6 and 7. From release 2.1 ``COMBINE`` refuses OP 6 and 7 (see the register
table), so the combiner only ever holds OP 0 to 5. Releases 1.0 to 2.0 accept
such a write with ``OKAY`` and combine OP 6 and 7 as passthrough. No port,
register address, reset value, latency or throughput differs between the
releases.

Coarse footprints and groups
----------------------------

With a combined rate of width ``w = 2**rate[3:2]`` and height
``h = 2**rate[1:0]``, pixel ``p`` lies in footprint ``(x / w, y / h)``
(integer division). Two pixels belong to one group when they lie in one
footprint and have equal 16-bit tags. Every group has exactly one leader, its
pixel with the lowest index, and a coverage mask with bit ``p`` set for each of
its pixels. The groups of a block partition its 16 pixels, so their masks are
disjoint and together cover 0xFFFF.

Descriptor
----------

================  ======================================================
Bits              Field
================  ======================================================
``[63:0]``        Region rates. Region ``r = 4*ry + rx`` (8x8 pixels, rx
                  and ry 0 to 3) at ``[4r+3:4r]``. Block ``b`` lies in
                  region ``4*(row/2) + column/2``.
``[67:64]``       Draw rate.
``[71:68]``       Screen-tile slot.
``[127:72]``      Reserved. Ignored.
================  ======================================================

A descriptor is accepted in a cycle where ``desc_valid`` and ``desc_ready`` are
both high. ``desc_ready`` comes from a flop. It is low while the core is in
reset and while the two-entry input buffer is full, and otherwise follows
``CONTROL.ENABLE`` one core cycle late. At full rate one descriptor is accepted
every eight cycles. A descriptor accepted in cycle ``t`` is combined with the
operation that ``COMBINE`` holds in cycle ``t+1``. A write of ``COMBINE``, or
an AXI reset, that takes effect at edge ``t+1`` or earlier applies to it, and
one at edge ``t+2`` or later does not.

Each descriptor is expanded into its 64 blocks. Tile ``n`` receives blocks
``n + 8*row`` for row 0 to 7 in that order, and the descriptors in the order
accepted. The dealer keeps up to four descriptors, and a tile holds up to 12
blocks (eight commands in its FIFO and four in its stages and request buffer).
A tile can therefore be sent blocks of up to five descriptors beyond the one
from which the slowest tile is issuing before it waits.

Shade requests
--------------

Each tile issues the requests of its blocks in block order, and inside a block
its leaders in raster order. Request ``shd<n>_req_data``:

===========  =====================================================
Bits         Field
===========  =====================================================
``[15:0]``   Tag of the group
``[31:16]``  Coverage mask, bit ``p`` for pixel ``p``
``[38:32]``  Group-table slot
``[42:39]``  Leader, the pixel index in the block
``[45:43]``  Block row (``b[5:3]``); the tile index gives the column
``[47:46]``  Reserved, driven 0 by the top
===========  =====================================================

The request port is valid/ready. ``shd<n>_req_valid`` and ``shd<n>_req_data``
come from flops, and once valid they hold until ``shd<n>_req_ready`` is high.
A tile issues at most one request per cycle. It allocates the lowest free slot
of its group table in the cycle in which the request enters the tile's
two-entry output buffer. That is the cycle before the request first shows, or,
while the request ahead of it waits at the port, a cycle no earlier than the
one in which that request first showed. The table has ``GROUP_ENTRIES + 3``
entries (81 at the chosen 78), so slots run from 0 to ``GROUP_ENTRIES + 2``.

Returns
-------

The shader array returns one color for each request, in any order, on two
lanes. Lane ``i`` has ``shd<n>_ret_valid[i]``, ``shd<n>_ret_color[32i+31:32i]``
and ``shd<n>_ret_slot[7i+6:7i]``. Both lanes are accepted in every cycle in
which ``shd<n>_ret_ready`` is high, whatever they hold. The shader may present
a lane only while ready is high: a lane that is valid while ready is low is
not taken, and the shader must present it again. ``shd<n>_ret_ready`` comes
from a flop. It is high when the tile's four-color return queue can take two
more colors and the tile is out of reset. The cycles in which it is low are the
design's own, and the shader only has to follow it.

Accepted colors leave the queue in arrival order, lane 0 before lane 1 of one
cycle. In each cycle the queue drains either its head color, or its two oldest
colors as one write when their slots differ and both slots belong to one block.
A color accepted in cycle R drains, written or dropped, in cycle R+2 at the
earliest, and its write follows in the next cycle.

A color accepted in cycle R is written when its slot was allocated at the end
of cycle R and no other color for that slot has been written since. Otherwise,
or when its slot lies beyond the table, it is dropped. A dropped color makes no
write, takes no write credit, counts in ``DROP_COUNT`` and sets
``STATUS.DROPPED``. A slot is freed when its color drains, and can be allocated
again from the next cycle. A later color for a freed slot is written as the
color of the new group only when the slot was allocated again by the end of the
cycle in which that color was accepted, which is why the shader must be reset
with the core (see Integration rules).

Tile-buffer writes
------------------

A write carries the block address on ``tbuf<n>_wr_addr``, bank ``p`` (pixel
``p``) on ``tbuf<n>_wr_data[32p+31:32p]`` and its enable on
``tbuf<n>_wr_en[p]``. The enables are the coverage mask of the color, or the
union of both masks for a merged pair. ``tbuf<n>_wr_valid`` is high for one
cycle a write, and every write output comes from a flop.

Between writes the write outputs hold. ``tbuf<n>_wr_addr`` changes only in a
cycle in which ``tbuf<n>_wr_valid`` is high, and the data of bank ``p`` only in
a cycle in which ``tbuf<n>_wr_valid`` and ``tbuf<n>_wr_en[p]`` are both high. A
bank that is not enabled therefore carries the data of its last write, which
the tile buffer must not store, and the tile buffer can leave its write path
idle between writes. The rule holds while the core is out of reset and
``scan_en`` is low. A core reset that reaches a tile in the cycle of a write can
change the address and data with ``tbuf<n>_wr_valid`` low.

The tile spends one write credit on each write. It starts with
``WRITE_CREDITS`` (8) after reset, and each cycle in which
``tbuf<n>_wr_credit`` is high returns one. A credit returned in cycle ``t`` can
be spent by a drain in cycle ``t+1``. The tile buffer may return a credit
from the cycle after its write, and must never hold back more than
``WRITE_CREDITS``. A tile writes one block per cycle as long as every credit
returns within four cycles of its write. With no credit left the return queue
stops draining.

Tile-buffer reads
-----------------

A tile reads a block's tags with ``tbuf<n>_rd_valid`` and
``tbuf<n>_rd_addr``, both from flops. The tile buffer returns the 256 tag bits
on ``tbuf<n>_rd_data`` in the next cycle, pixel ``p`` at ``[16p+15:16p]``, and
holds nothing. A tile may read one block more than once. It holds two blocks of
tags. Tags that arrive while both are held and its compare stage is held are
dropped, and the block is read again in the next cycle, whatever the hold. A
read sent before a drop and still in flight is ignored when its tags arrive.
While both blocks and the compare stage stay held, the tile sends no read other
than the one after a drop. A block's tags must stay unchanged in the tile
buffer until the tile has written the block's pixels, which the slot reuse rule
covers.

Latency and throughput
----------------------

With no contention, that is with the tile's compare, elect and issue stages
empty as the tags arrive, and a shader that is always ready:

========================================================  ==========
Path                                                      Cycles
========================================================  ==========
Tags at ``tbuf<n>_rd_data`` in cycle C to the first
request at ``shd<n>_req_valid``                            C+4
A color accepted in cycle R to its write at
``tbuf<n>_wr_valid``                                       R+3
The second of two colors for different blocks, accepted
in one cycle                                               R+4
========================================================  ==========

A tile issues one request per cycle, for blocks of any number of groups, as
long as the shader is ready, block commands are waiting and each color returns
in fewer than ``GROUP_ENTRIES`` cycles. The round trip counts from the cycle in
which the request is taken to the cycle in which its color is taken, cycles in
which the color waits for ``shd<n>_ret_ready`` included. A tile whose blocks
have fewer groups than the other tiles' can reach the run-ahead limit given
under Descriptor, and then waits for them. A block with ``k`` groups takes
``k`` cycles in the issue stage, and the next block's first request follows its
last in the next cycle. With single-group blocks that is one block, or 16
pixels, per tile per cycle.

Clocks, modes and resets
------------------------

=================  ==================================================
Port               Use
=================  ==================================================
``clk``            Core clock, 1.0 ns; 1.25 ns in shift mode
``rst_n``          Core reset, active low, asynchronous to ``clk``
``axi_clk_en``     High in the core cycle that ends on each AXI edge;
                   toggles every cycle in normal use
``axi_rst_n``      AXI4-Lite reset, active low, asynchronous
``test_mode``      1 in capture and shift
``scan_en``        1 in shift
=================  ==================================================

Every output of the block comes from a flop and changes only at a rising edge
of ``clk``, the AXI4-Lite outputs only at AXI edges.

``axi_clk_en`` is sampled like a data input: it must be high in every other
core cycle, and may be held at either level only while the AXI4-Lite port is
idle. In shift it is ignored and must be held low.

Both resets are synchronised inside the block, and act alone. Each takes effect
a few cycles after its port falls, as given below. Transfers accepted before
then are lost with the rest of the domain's state, and a testbench should not
judge the ports in that window.

A core reset (``rst_n`` low at 16 or more consecutive rising edges of ``clk``)
clears the tiles, the dealer, the input buffer and the counters. It reaches the
top's logic at the third edge after ``rst_n`` falls and the tiles at the fifth.
From then until ``desc_ready`` and ``shd<n>_ret_ready`` rise again no port
accepts a transfer and no valid is driven. Requests in flight are lost. The
AXI4-Lite registers keep their values, and the port keeps working: counters
read 0 and ``STATUS.CORE_RESET`` reads 1. ``desc_ready`` and
``shd<n>_ret_ready`` rise at most 8 core cycles after ``rst_n`` rises.

An AXI reset (``axi_rst_n`` low for at least 8 AXI cycles with
``axi_clk_en`` toggling) clears ``CONTROL`` and ``COMBINE``. It reaches the AXI
registers at the third AXI edge after ``axi_rst_n`` falls. From then on the AXI
readies and valids are low until it ends. The core goes on with the reset
values: ``desc_ready`` falls one core cycle after ``CONTROL.ENABLE``, and work
already accepted completes with the operation it was accepted with. A write
accepted before the reset reaches the registers takes effect. The AXI readies
rise at most 4 AXI cycles after ``axi_rst_n`` rises.

In ``test_mode`` the synchronisers are bypassed, so ``rst_n`` reaches the top's
logic at the next edge and the tiles through their two reset registers, and
``axi_rst_n`` acts at the next AXI edge.

At-speed capture patterns must drive ``axi_clk_en`` as in normal use, high in
every other core cycle, because the AXI4-Lite registers are timed at 2.0 ns
in capture mode too.

Integration rules
-----------------

- The tile buffer and the shader array's channels to this block must be reset
  with the core domain. A color that returns after a core reset may find its
  slot allocated to a new block, and would then be written there.
- The next descriptor for a screen-tile slot must wait until the tile buffer
  has received all 1,024 pixels of the previous one, which it can count from
  the write enables of that slot's addresses. Two groups of one block address
  from different descriptors would otherwise meet in the return queue, where a
  merged pair is assumed to have disjoint masks, and a late color could
  overwrite a newer one.

AXI4-Lite registers
-------------------

The port has a 12-bit address and 32-bit data, and runs on ``axi_clk``. A
write takes two AXI cycles. ``AWREADY`` and ``WREADY`` rise together at an AXI
edge where ``AWVALID`` and ``WVALID`` were high and ``AWREADY`` and ``BVALID``
were low, and fall at the next edge. The write is accepted at that next edge,
where ``BVALID`` rises. ``BVALID`` falls at the edge where ``BREADY`` is high,
so the next write can raise ``AWREADY`` one edge later. A read works alike:
``ARREADY`` rises at an edge where ``ARVALID`` was high and ``ARREADY`` and
``RVALID`` were low, the read is accepted at the next edge, and ``RVALID``
rises there with the data. ``AWPROT`` and ``ARPROT`` are ignored. Address bits ``[1:0]`` are
ignored. A write with ``WSTRB`` zero changes nothing. An address that is not in
the table gives ``SLVERR`` (2) and reads 0. A refused write of ``COMBINE``
gives ``SLVERR`` too, and all others give ``OKAY``.

=========  ===============  ======  ===========================================
Address    Name             Access  Fields
=========  ===============  ======  ===========================================
0x000      CONTROL          RW      ``[0]`` ENABLE, reset 0. Descriptors are
                                    accepted only while it is 1, and in the
                                    core cycle after it falls.
0x004      COMBINE          RW      ``[2:0]`` OP, reset 0 (passthrough).
                                    From release 2.1 a write with
                                    ``WSTRB[0]`` set and OP 6 or 7 is
                                    refused: it changes nothing and gives
                                    ``SLVERR``.
0x008      STATUS           RO      ``[0]`` DROPPED: ``DROP_COUNT`` is not 0.
                                    ``[1]`` CORE_RESET: the core is in reset.
0x010      DESC_COUNT       RWC     Descriptors accepted
0x014      BLOCK_COUNT      RWC     Block commands issued to tiles
0x018      REQUEST_COUNT    RWC     Requests taken at the shader ports
0x01C      COLOR_COUNT      RWC     Colors taken at the shader ports
0x020      WRITE_COUNT      RWC     Writes at the tile-buffer ports
0x024      STALL_COUNT      RWC     Tile cycles with a request valid and
                                    not ready
0x028      DROP_COUNT       RWC     Colors dropped
=========  ===============  ======  ===========================================

Fields not listed read 0 and ignore writes. CONTROL and COMBINE honour
``WSTRB[0]``.

Counters
~~~~~~~~

Each counter is 32 bits, wraps, and sums the events of all tiles. An event at a
port in core cycle ``t`` is added at edge ``t+5``, so the counter shows it from
cycle ``t+5``. A descriptor accepted in cycle ``t`` is added at edge ``t+2``.
Block commands and dropped colors are counted inside the block, a few cycles
after the event, so ``BLOCK_COUNT`` and ``DROP_COUNT`` are exact only once the
block is idle.

A counter (access RWC) reads its count, and a write with any nonzero
``WSTRB`` clears it. Reads never clear. The clear acts at the
first AXI edge after the write handshake: the counter then holds only what is
added at that same edge, and everything added before it is lost. A read
returns the counter as it stood just before the AXI edge at which ``ARVALID``
and ``ARREADY`` were both high, that is, without what is added at that edge.

Requests meeting on one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A read and a write of one register accepted at the same AXI edge: the read
  returns the value from before the write.
- A counter event and a clear at the same edge: the event is counted after the
  clear.
- A counter event and a read at the same edge: the read leaves the event out.
- Two colors of one block in one cycle: merged into one write, with each bank
  taking the color whose mask holds it.
- A slot freed and allocated in one cycle: the freed slot is not allocated in
  that cycle; the next lowest free slot is.
- A color accepted in the cycle in which its slot is allocated or freed: it
  finds the slot as it stands at the end of that cycle (see Returns).

Scan
----

Every flop but the reset synchronisers and the shift phase counter is on one of
36 scan chains. Chain ``4n+k`` (``k`` 0 to 3) lies in tile ``n``; chains 32 to
35 hold the top's own flops. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, at most 1,200 flops. A chain inverts its data when it holds
an odd number of inverting links, and the chain list handed off with the
layout gives each chain's length and polarity.

Chain 32 starts with the six tile reset registers of groups 3, 2 and 1, latest
group first, because a flop must pulse after the flop that it feeds. Its input
is therefore taken at group 3's edge and is timed against that group's clock.

In shift mode (``test_mode`` and ``scan_en`` high, ``clk`` at 1.25 ns) the
chains shift in four groups. Group ``g`` holds tiles ``2g`` and ``2g+1``; group
0 also holds the top's flops. The groups pulse in turn, one core cycle apart,
so each group shifts once every four core cycles (200 MHz). The first core cycle
after ``scan_en`` rises pulses group 0, the next group 1, and so on. This holds
from the first ``clk`` edge with ``scan_en`` low, because the phase counter has
no reset and is held at group 0 while ``scan_en`` is low. A load started after
power-up with no such edge begins with an unknown group. ``scan_en`` should
change only while ``clk`` is stopped after a pulse of group 3. In capture
(``test_mode`` high, ``scan_en`` low) every group is clocked on every core
edge.

Ports
-----

Top-level ports of ``huchen_vrs``. ``<n>`` is the tile index 0 to 7.

=============================  ====  =====  ===============================
Port                           Dir   Width  Clock and budget outside
=============================  ====  =====  ===============================
``clk``                        in    1
``rst_n``                      in    1      asynchronous
``axi_clk_en``                 in    1      clk, 500 ps
``axi_rst_n``                  in    1      asynchronous
``test_mode``                  in    1      static in each mode
``scan_en``                    in    1      group clock, 40% of 5 ns
``scan_in``                    in    36     group clock, 40% of 5 ns
``scan_out``                   out   36     group clock, 40% of 5 ns
``desc_valid``                 in    1      clk, 500 ps
``desc_ready``                 out   1      clk, 500 ps
``desc_data``                  in    128    clk, 500 ps
``s_axi_awvalid``              in    1      axi_clk, 900 ps
``s_axi_awready``              out   1      axi_clk, 900 ps
``s_axi_awaddr``               in    12     axi_clk, 900 ps
``s_axi_awprot``               in    3      axi_clk, 900 ps
``s_axi_wvalid``               in    1      axi_clk, 900 ps
``s_axi_wready``               out   1      axi_clk, 900 ps
``s_axi_wdata``                in    32     axi_clk, 900 ps
``s_axi_wstrb``                in    4      axi_clk, 900 ps
``s_axi_bvalid``               out   1      axi_clk, 900 ps
``s_axi_bready``               in    1      axi_clk, 900 ps
``s_axi_bresp``                out   2      axi_clk, 900 ps
``s_axi_arvalid``              in    1      axi_clk, 900 ps
``s_axi_arready``              out   1      axi_clk, 900 ps
``s_axi_araddr``               in    12     axi_clk, 900 ps
``s_axi_arprot``               in    3      axi_clk, 900 ps
``s_axi_rvalid``               out   1      axi_clk, 900 ps
``s_axi_rready``               in    1      axi_clk, 900 ps
``s_axi_rdata``                out   32     axi_clk, 900 ps
``s_axi_rresp``                out   2      axi_clk, 900 ps
``tbuf<n>_rd_valid``           out   1      clk, 650 ps
``tbuf<n>_rd_addr``            out   10     clk, 650 ps
``tbuf<n>_rd_data``            in    256    clk, 650 ps
``tbuf<n>_wr_valid``           out   1      clk, 650 ps
``tbuf<n>_wr_addr``            out   10     clk, 650 ps
``tbuf<n>_wr_en``              out   16     clk, 650 ps
``tbuf<n>_wr_data``            out   512    clk, 650 ps
``tbuf<n>_wr_credit``          in    1      clk, 650 ps
``shd<n>_req_valid``           out   1      clk, 450 ps
``shd<n>_req_ready``           in    1      clk, 450 ps
``shd<n>_req_data``            out   48     clk, 450 ps
``shd<n>_ret_valid``           in    2      clk, 450 ps
``shd<n>_ret_ready``           out   1      clk, 450 ps
``shd<n>_ret_color``           in    64     clk, 450 ps
``shd<n>_ret_slot``            in    14     clk, 450 ps
=============================  ====  =====  ===============================

The resolver tile ``vrs_tile`` has the tile-buffer and shader ports of one tile
without the index, and these toward the top:

=================  ====  =====  ==========================================
Port               Dir   Width  Use
=================  ====  =====  ==========================================
``clk``            in    1      its group's clock
``rst_n``          in    1      synchronous reset from the top's tree.
                                Block commands are taken from the second
                                cycle in which it is high.
``test_mode``      in    1
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
``blk_valid``      in    1      block command
``blk_addr``       in    10     block address
``blk_rate``       in    4      combined rate
``blk_credit``     out   1      one pulse for each command that leaves the
                                tile's eight-entry command FIFO
``evt_request``    out   1      requests taken in the cycle before
``evt_color``      out   2      colors taken in the cycle before, 0 to 2
``evt_write``      out   1      write issued in the cycle before
``evt_stall``      out   1      request valid and not ready in the cycle
                                before
``evt_dropped``    out   1      color dropped in the cycle before
=================  ====  =====  ==========================================

Every functional tile port is registered inside the tile, and every signal
between the top's logic and a tile is registered at both ends. The dealer
holds eight credits for each tile, one for each entry of its command FIFO.
