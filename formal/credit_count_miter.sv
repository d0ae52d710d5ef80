// Write credit count against release 3.0

module credit_count_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [1:0]       shd_ret_valid,
  input logic [63:0]      shd_ret_color,
  input logic [13:0]      shd_ret_slot,
  input logic [1:0]       read_allocated,
  input logic [1:0][15:0] read_mask,
  input logic [1:0][9:0]  read_addr,
  input logic             tbuf_wr_credit
);

  typedef struct packed {
    logic             shd_ret_ready;
    logic [1:0][6:0]  read_slot;
    logic [1:0]       free_valid;
    logic [1:0][6:0]  free_slot;
    logic             tbuf_wr_valid;
    logic [9:0]       tbuf_wr_addr;
    logic [15:0]      tbuf_wr_en;
    logic [511:0]     tbuf_wr_data;
    logic [1:0]       evt_color;
    logic             evt_write;
    logic             evt_dropped;
  } outputs_t;

  outputs_t release3;
  outputs_t release4;
  logic     started = 1'b0;

  // Mark the steps after the first. The first rising edge comes in the second
  // solver step, so this is low in the first step alone.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // connect both units to the same inputs
  vrs_writeback_release3 u_writeback_release3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shd_ret_valid  (shd_ret_valid),
    .shd_ret_color  (shd_ret_color),
    .shd_ret_slot   (shd_ret_slot),
    .shd_ret_ready  (release3.shd_ret_ready),
    .read_slot      (release3.read_slot),
    .read_allocated (read_allocated),
    .read_mask      (read_mask),
    .read_addr      (read_addr),
    .free_valid     (release3.free_valid),
    .free_slot      (release3.free_slot),
    .tbuf_wr_valid  (release3.tbuf_wr_valid),
    .tbuf_wr_addr   (release3.tbuf_wr_addr),
    .tbuf_wr_en     (release3.tbuf_wr_en),
    .tbuf_wr_data   (release3.tbuf_wr_data),
    .tbuf_wr_credit (tbuf_wr_credit),
    .evt_color      (release3.evt_color),
    .evt_write      (release3.evt_write),
    .evt_dropped    (release3.evt_dropped)
  );

  vrs_writeback u_writeback_release4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shd_ret_valid  (shd_ret_valid),
    .shd_ret_color  (shd_ret_color),
    .shd_ret_slot   (shd_ret_slot),
    .shd_ret_ready  (release4.shd_ret_ready),
    .read_slot      (release4.read_slot),
    .read_allocated (read_allocated),
    .read_mask      (read_mask),
    .read_addr      (read_addr),
    .free_valid     (release4.free_valid),
    .free_slot      (release4.free_slot),
    .tbuf_wr_valid  (release4.tbuf_wr_valid),
    .tbuf_wr_addr   (release4.tbuf_wr_addr),
    .tbuf_wr_en     (release4.tbuf_wr_en),
    .tbuf_wr_data   (release4.tbuf_wr_data),
    .tbuf_wr_credit (tbuf_wr_credit),
    .evt_color      (release4.evt_color),
    .evt_write      (release4.evt_write),
    .evt_dropped    (release4.evt_dropped)
  );

  // start both units from one state, with rst_n low at the first edge
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_writeback_release4.lane_valid == u_writeback_release3.lane_valid);
      assume (u_writeback_release4.lane_color == u_writeback_release3.lane_color);
      assume (u_writeback_release4.lane_slot == u_writeback_release3.lane_slot);
      assume (u_writeback_release4.queue == u_writeback_release3.queue);
      assume (u_writeback_release4.queue_allocated == u_writeback_release3.queue_allocated);
      assume (u_writeback_release4.queue_count == u_writeback_release3.queue_count);
      assume (u_writeback_release4.credit_count == u_writeback_release3.credit_count);
      assume (u_writeback_release4.shd_ret_ready == u_writeback_release3.shd_ret_ready);
      assume (u_writeback_release4.tbuf_wr_valid == u_writeback_release3.tbuf_wr_valid);
      assume (u_writeback_release4.tbuf_wr_en == u_writeback_release3.tbuf_wr_en);
      assume (u_writeback_release4.tbuf_wr_addr == u_writeback_release3.tbuf_wr_addr);
      assume (u_writeback_release4.tbuf_wr_data == u_writeback_release3.tbuf_wr_data);
      assume (u_writeback_release4.evt_color == u_writeback_release3.evt_color);
      assume (u_writeback_release4.evt_write == u_writeback_release3.evt_write);
      assume (u_writeback_release4.dropped == u_writeback_release3.dropped);
    end
  end

  // check every output after the first edge
  always_comb begin
    if (started) begin
      outputs_equal: assert (release4 == release3);
    end
  end

  // Hold the rest of the state equal as well. The induction needs it, because
  // two credit counts can differ for many cycles before the drain shows it.
  always_comb begin
    if (started) begin
      credit_count_equal: assert (u_writeback_release4.credit_count == u_writeback_release3.credit_count);
      lanes_equal: assert (u_writeback_release4.lane_valid == u_writeback_release3.lane_valid
                           && u_writeback_release4.lane_color == u_writeback_release3.lane_color
                           && u_writeback_release4.lane_slot == u_writeback_release3.lane_slot);
      queue_equal: assert (u_writeback_release4.queue == u_writeback_release3.queue
                           && u_writeback_release4.queue_allocated == u_writeback_release3.queue_allocated
                           && u_writeback_release4.queue_count == u_writeback_release3.queue_count);
    end
  end

endmodule
