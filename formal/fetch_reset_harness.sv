// Block fetch reset proof harness

module fetch_reset_harness #(
  parameter int RESET_CYCLES = 16,
  parameter bit TEST_MODE = 1'b0
) (
  input logic                clk,
  input logic                axi_rst_n,
  input logic                axi_clk_en,
  input logic [7:0]          blk_valid,
  input logic [7:0][9:0]     blk_addr,
  input logic [7:0][3:0]     blk_rate,
  input logic [7:0][3:0]     scan_in,
  input logic [7:0][255:0]   tbuf_rd_data,
  input logic [7:0]          tbuf_wr_credit,
  input logic [7:0]          shd_req_ready,
  input logic [7:0][1:0]     shd_ret_valid,
  input logic [7:0][63:0]    shd_ret_color,
  input logic [7:0][13:0]    shd_ret_slot
);

  // The unit's reset lags rst_n by one edge for each register on the way,
  // which are the two synchronizer flops, the group register at the top and
  // the tile's own. test_mode bypasses the synchronizer.
  localparam int LATENCY = TEST_MODE ? 2 : 4;
  localparam int RELEASE = RESET_CYCLES + LATENCY;
  localparam int EDGE_BITS = $clog2(RELEASE + 2);

  logic [EDGE_BITS-1:0] edges = '0;
  logic                 rst_n;
  logic [3:0]           group_clk;
  logic [7:0]           tile_reset_n;
  logic [7:0]           tbuf_rd_valid;

  // count rising edges up to the check cycle
  always_ff @(posedge clk) begin
    if (edges <= EDGE_BITS'(RELEASE)) begin
      edges <= edges + 1'b1;
    end
  end

  // hold rst_n low at the first RESET_CYCLES edges
  assign rst_n = edges >= EDGE_BITS'(RESET_CYCLES);

  // run every group clock at every edge, as in func and capture
  vrs_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .axi_clk_en   (axi_clk_en),
    .test_mode    (TEST_MODE),
    .scan_en      (1'b0),
    .group_clk    (group_clk),
    .axi_clk      (),
    .core_reset_n (),
    .axi_reset_n  (),
    .tile_reset_n (tile_reset_n)
  );

  // Connect each tile as the top does, two tiles to a group clock.
  for (genvar index = 0; index < 8; index++) begin : g_tile
    vrs_tile u_tile (
      .clk            (group_clk[index / 2]),
      .rst_n          (tile_reset_n[index]),
      .test_mode      (TEST_MODE),
      .scan_en        (1'b0),
      .scan_in        (scan_in[index]),
      .scan_out       (),
      .blk_valid      (blk_valid[index]),
      .blk_addr       (blk_addr[index]),
      .blk_rate       (blk_rate[index]),
      .blk_credit     (),
      .evt_request    (),
      .evt_color      (),
      .evt_write      (),
      .evt_stall      (),
      .evt_dropped    (),
      .tbuf_rd_valid  (tbuf_rd_valid[index]),
      .tbuf_rd_addr   (),
      .tbuf_rd_data   (tbuf_rd_data[index]),
      .tbuf_wr_valid  (),
      .tbuf_wr_addr   (),
      .tbuf_wr_en     (),
      .tbuf_wr_data   (),
      .tbuf_wr_credit (tbuf_wr_credit[index]),
      .shd_req_valid  (),
      .shd_req_ready  (shd_req_ready[index]),
      .shd_req_data   (),
      .shd_ret_valid  (shd_ret_valid[index]),
      .shd_ret_ready  (),
      .shd_ret_color  (shd_ret_color[index]),
      .shd_ret_slot   (shd_ret_slot[index])
    );

    // check the unit's reset and its state when the reset ends
    always_comb begin
      if (edges >= EDGE_BITS'(LATENCY) && edges < EDGE_BITS'(RELEASE)) begin
        unit_reset_held: assert (!u_tile.u_block_fetch.rst_n);
      end
      if (edges == EDGE_BITS'(RELEASE)) begin
        unit_reset_released: assert (u_tile.u_block_fetch.rst_n);
        read_pointer_cleared: assert (u_tile.u_block_fetch.read_pointer == '0);
        read_strobe_low: assert (!tbuf_rd_valid[index]);
      end
    end
  end

endmodule
