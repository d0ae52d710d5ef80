// Write credit count proof harness

module credit_count_top (
  input         rst_n,
  input         scan_en,
  input  [1:0]  shd_ret_valid,
  input  [63:0] shd_ret_color,
  input  [13:0] shd_ret_slot,
  input  [1:0]  read_allocated,
  input  [31:0] read_mask,
  input  [19:0] read_addr,
  input         tbuf_wr_credit
);

  reg clk = 1'b0;

  // toggle the clock in every step of the solver
  always @($global_clock) begin
    clk <= !clk;
  end

  credit_count_miter u_miter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shd_ret_valid  (shd_ret_valid),
    .shd_ret_color  (shd_ret_color),
    .shd_ret_slot   (shd_ret_slot),
    .read_allocated (read_allocated),
    .read_mask      (read_mask),
    .read_addr      (read_addr),
    .tbuf_wr_credit (tbuf_wr_credit)
  );

endmodule
