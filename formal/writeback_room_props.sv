// Return queue room properties

module writeback_room_props #(
  parameter int WRITE_CREDITS = 8
) (
  input logic                                   clk,
  input logic                                   rst_n,
  input logic [1:0]                             shd_ret_valid,
  input logic                                   shd_ret_ready,
  input logic                                   tbuf_wr_valid,
  input logic                                   tbuf_wr_credit,
  input logic [1:0]                             lane_valid,
  input logic [2:0]                             arrivals,
  input logic [2:0]                             queue_count,
  input logic [2:0]                             remaining,
  input logic [$clog2(WRITE_CREDITS + 1) - 1:0] credit_count
);

  localparam int CREDIT_BITS = $clog2(WRITE_CREDITS + 1);

  logic                 started = 1'b0;
  logic [CREDIT_BITS:0] outstanding;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // count writes the tile buffer holds without a returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + tbuf_wr_valid - tbuf_wr_credit;
    end
  end

  // Follow the port rules. The proof needs the credit rule, because eight
  // credits more than writes wrap the tile's count to zero and stop the drain.
  always_comb begin
    if (!started) assume (!rst_n);
    if (!shd_ret_ready) assume (shd_ret_valid == 2'b00);
    if (tbuf_wr_credit) assume (outstanding != '0);
  end

  // Check from the second cycle on, since the state of the first cycle is the
  // one before reset.
  always_comb begin
    if (started) begin
      // bound the queue and the credits
      queue_bound: assert (queue_count <= 3'd4);
      credit_sum: assert (credit_count + outstanding + tbuf_wr_valid == WRITE_CREDITS);
      // While ready is high the queue keeps room for two more colors after
      // this cycle's drains and arrivals.
      if (shd_ret_ready) ready_room: assert (remaining + arrivals <= 3'd2);
      // keep first arrivals out of the fourth entry
      fourth_entry_unused: assert (!(remaining == 3'd3 && lane_valid != 2'b00));
    end
  end

endmodule

bind vrs_writeback writeback_room_props #(.WRITE_CREDITS(WRITE_CREDITS)) u_room (
  .clk, .rst_n, .shd_ret_valid, .shd_ret_ready, .tbuf_wr_valid, .tbuf_wr_credit,
  .lane_valid, .arrivals, .queue_count, .remaining, .credit_count
);
