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
