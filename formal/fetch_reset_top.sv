// Block fetch reset proof harness

module fetch_reset_top #(
  parameter int RESET_CYCLES = 16
) (
  input logic       scan_en,
  input logic       blk_valid,
  input logic [9:0] blk_addr,
  input logic [3:0] blk_rate,
  input logic       compare_advance
);

  localparam int EDGE_BITS = $clog2(RESET_CYCLES + 2);

  (* gclk *) logic global_clock;
  logic                 clk = 1'b0;
  logic [EDGE_BITS-1:0] edges = '0;
  logic                 rst_n;
  logic                 blk_credit;
  logic                 tbuf_rd_valid;
  logic [9:0]           tbuf_rd_addr;
  logic [1:0]           tag_load;
  logic                 tag_entry;
  logic                 tags_valid;
  logic [9:0]           head_addr;
  logic [3:0]           head_rate;

  // toggle the clock in every step of the solver
  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // count rising edges up to the check cycle
  always_ff @(posedge clk) begin
    if (edges <= EDGE_BITS'(RESET_CYCLES)) begin
      edges <= edges + 1'b1;
    end
  end

  // hold reset at the first RESET_CYCLES edges
  assign rst_n = edges >= EDGE_BITS'(RESET_CYCLES);

  vrs_block_fetch u_block_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_addr        (blk_addr),
    .blk_rate        (blk_rate),
    .blk_credit      (blk_credit),
    .tbuf_rd_valid   (tbuf_rd_valid),
    .tbuf_rd_addr    (tbuf_rd_addr),
    .tag_load        (tag_load),
    .tag_entry       (tag_entry),
    .compare_advance (compare_advance),
    .tags_valid      (tags_valid),
    .head_addr       (head_addr),
    .head_rate       (head_rate)
  );

  // check the first cycle with rst_n high
  always_comb begin
    if (edges == EDGE_BITS'(RESET_CYCLES)) begin
      read_pointer_cleared: assert (u_block_fetch.read_pointer == '0);
      read_strobe_low: assert (!tbuf_rd_valid);
    end
  end

endmodule
