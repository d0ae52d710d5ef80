// Tag entry copies proof harness

module entry_copies_top (
  input         rst_n,
  input         scan_en,
  input         blk_valid,
  input [9:0]   blk_addr,
  input [3:0]   blk_rate,
  input         compare_advance,
  input [255:0] tbuf_rd_data
);

  reg clk = 1'b0;

  // toggle the clock in every step of the solver
  always @($global_clock) begin
    clk <= !clk;
  end

  entry_copies_miter u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_addr        (blk_addr),
    .blk_rate        (blk_rate),
    .compare_advance (compare_advance),
    .tbuf_rd_data    (tbuf_rd_data)
  );

endmodule
