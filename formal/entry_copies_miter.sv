// Tag entry copies against release 3.0

module entry_copies_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         blk_valid,
  input logic [9:0]   blk_addr,
  input logic [3:0]   blk_rate,
  input logic         compare_advance,
  input logic [255:0] tbuf_rd_data
);

  logic         blk_credit_release3;
  logic         tbuf_rd_valid_release3;
  logic [9:0]   tbuf_rd_addr_release3;
  logic [1:0]   tag_load_release3;
  logic         tag_entry_release3;
  logic         tags_valid_release3;
  logic [9:0]   head_addr_release3;
  logic [3:0]   head_rate_release3;
  logic [255:0] tags_release3;
  logic         blk_credit_release4;
  logic         tbuf_rd_valid_release4;
  logic [9:0]   tbuf_rd_addr_release4;
  logic [1:0]   tag_load_release4;
  logic [15:0]  tag_entry_release4;
  logic         tags_valid_release4;
  logic [9:0]   head_addr_release4;
  logic [3:0]   head_rate_release4;
  logic [255:0] tags_release4;
  logic         started = 1'b0;

  // Mark the steps after the first. The first rising edge comes in the second
  // solver step, so this is low in the first step alone.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // connect release 3.0's pair by its one entry flag
  vrs_block_fetch_release3 u_fetch_release3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_addr        (blk_addr),
    .blk_rate        (blk_rate),
    .blk_credit      (blk_credit_release3),
    .tbuf_rd_valid   (tbuf_rd_valid_release3),
    .tbuf_rd_addr    (tbuf_rd_addr_release3),
    .tag_load        (tag_load_release3),
    .tag_entry       (tag_entry_release3),
    .compare_advance (compare_advance),
    .tags_valid      (tags_valid_release3),
    .head_addr       (head_addr_release3),
    .head_rate       (head_rate_release3)
  );

  vrs_tag_capture_release3 u_capture_release3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (tag_load_release3),
    .entry        (tag_entry_release3),
    .tbuf_rd_data (tbuf_rd_data),
    .tags         (tags_release3)
  );

  // connect release 4.0's pair by the flag's 16 copies
  vrs_block_fetch u_fetch_release4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_addr        (blk_addr),
    .blk_rate        (blk_rate),
    .blk_credit      (blk_credit_release4),
    .tbuf_rd_valid   (tbuf_rd_valid_release4),
    .tbuf_rd_addr    (tbuf_rd_addr_release4),
    .tag_load        (tag_load_release4),
    .tag_entry       (tag_entry_release4),
    .compare_advance (compare_advance),
    .tags_valid      (tags_valid_release4),
    .head_addr       (head_addr_release4),
    .head_rate       (head_rate_release4)
  );

  vrs_tag_capture u_capture_release4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (tag_load_release4),
    .entry        (tag_entry_release4),
    .tbuf_rd_data (tbuf_rd_data),
    .tags         (tags_release4)
  );

  // Start both pairs from one state, with rst_n low at the first edge. The
  // entry flag and its copies start free, so that the reset must bring the
  // copies together.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_fetch_release4.command_valid == u_fetch_release3.command_valid);
      assume (u_fetch_release4.command_addr == u_fetch_release3.command_addr);
      assume (u_fetch_release4.command_rate == u_fetch_release3.command_rate);
      assume (u_fetch_release4.fifo_addr == u_fetch_release3.fifo_addr);
      assume (u_fetch_release4.fifo_rate == u_fetch_release3.fifo_rate);
      assume (u_fetch_release4.write_pointer == u_fetch_release3.write_pointer);
      assume (u_fetch_release4.head_pointer == u_fetch_release3.head_pointer);
      assume (u_fetch_release4.read_pointer == u_fetch_release3.read_pointer);
      assume (u_fetch_release4.tag_count == u_fetch_release3.tag_count);
      assume (u_fetch_release4.tag_write_entry == u_fetch_release3.tag_write_entry);
      assume (u_fetch_release4.data_live == u_fetch_release3.data_live);
      assume (u_fetch_release4.tbuf_rd_valid == u_fetch_release3.tbuf_rd_valid);
      assume (u_fetch_release4.tbuf_rd_addr == u_fetch_release3.tbuf_rd_addr);
      assume (u_fetch_release4.blk_credit == u_fetch_release3.blk_credit);
      assume (u_capture_release4.entry_tags == u_capture_release3.entry_tags);
    end
  end

  // check every output after the first edge
  always_comb begin
    if (started) begin
      blk_credit_equal: assert (blk_credit_release4 == blk_credit_release3);
      tbuf_rd_valid_equal: assert (tbuf_rd_valid_release4 == tbuf_rd_valid_release3);
      tbuf_rd_addr_equal: assert (tbuf_rd_addr_release4 == tbuf_rd_addr_release3);
      tag_load_equal: assert (tag_load_release4 == tag_load_release3);
      // every copy equals the old flag, and so each other
      tag_entry_equal: assert (tag_entry_release4 == {16{tag_entry_release3}});
      tags_valid_equal: assert (tags_valid_release4 == tags_valid_release3);
      head_addr_equal: assert (head_addr_release4 == head_addr_release3);
      head_rate_equal: assert (head_rate_release4 == head_rate_release3);
      tags_equal: assert (tags_release4 == tags_release3);
    end
  end

  // Hold the rest of the state equal as well. The induction needs it, because
  // two queues or two tag entries can differ for many cycles before an output
  // shows it.
  always_comb begin
    if (started) begin
      command_equal: assert (u_fetch_release4.command_valid == u_fetch_release3.command_valid
                             && u_fetch_release4.command_addr == u_fetch_release3.command_addr
                             && u_fetch_release4.command_rate == u_fetch_release3.command_rate);
      queue_equal: assert (u_fetch_release4.fifo_addr == u_fetch_release3.fifo_addr
                           && u_fetch_release4.fifo_rate == u_fetch_release3.fifo_rate);
      pointers_equal: assert (u_fetch_release4.write_pointer == u_fetch_release3.write_pointer
                              && u_fetch_release4.head_pointer == u_fetch_release3.head_pointer
                              && u_fetch_release4.read_pointer == u_fetch_release3.read_pointer);
      entry_state_equal: assert (u_fetch_release4.tag_count == u_fetch_release3.tag_count
                                 && u_fetch_release4.tag_write_entry == u_fetch_release3.tag_write_entry
                                 && u_fetch_release4.data_live == u_fetch_release3.data_live);
      entry_tags_equal: assert (u_capture_release4.entry_tags == u_capture_release3.entry_tags);
    end
  end

endmodule
