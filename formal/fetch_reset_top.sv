// Block fetch reset proof top

module fetch_reset_top (
  input                axi_rst_n,
  input                axi_clk_en,
  input [7:0]          blk_valid,
  input [7:0][9:0]     blk_addr,
  input [7:0][3:0]     blk_rate,
  input [7:0][3:0]     scan_in,
  input [7:0][255:0]   tbuf_rd_data,
  input [7:0]          tbuf_wr_credit,
  input [7:0]          shd_req_ready,
  input [7:0][1:0]     shd_ret_valid,
  input [7:0][63:0]    shd_ret_color,
  input [7:0][13:0]    shd_ret_slot
);

  reg clk = 1'b0;

  // toggle the clock in every step of the solver
  always @($global_clock) begin
    clk <= !clk;
  end

  fetch_reset_harness u_harness (
    .clk            (clk),
    .axi_rst_n      (axi_rst_n),
    .axi_clk_en     (axi_clk_en),
    .blk_valid      (blk_valid),
    .blk_addr       (blk_addr),
    .blk_rate       (blk_rate),
    .scan_in        (scan_in),
    .tbuf_rd_data   (tbuf_rd_data),
    .tbuf_wr_credit (tbuf_wr_credit),
    .shd_req_ready  (shd_req_ready),
    .shd_ret_valid  (shd_ret_valid),
    .shd_ret_color  (shd_ret_color),
    .shd_ret_slot   (shd_ret_slot)
  );

endmodule
