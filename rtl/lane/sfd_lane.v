module sfd_lane #(
  parameter CORE_SLOTS = 10
) (
  input  wire         rx_wclk,
  input  wire [63:0]  rx_data,
  input  wire         rx_valid,
  input  wire         core_clk,
  input  wire         rate_a,
  input  wire         rate_b,
  input  wire         scan_clk,
  input  wire         core_rst_n,
  input  wire         lane_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         exp_valid,
  input  wire [127:0] exp_data,
  output wire [1:0]   exp_credit,
  output wire         rec_valid,
  input  wire         rec_ready,
  output wire [91:0]  rec_data,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,
  input  wire         rate_sel_b,
  output wire [2:0]   irq_req,
  input  wire [2:0]   irq_ack
);

  localparam K = CORE_SLOTS;

  // clocks and resets
  wire core_clock;
  wire rx_clock;
  wire lane_clock;
  wire core_loop_rst_n;
  wire lane_core_rst_n;
  wire rx_rst_n;
  wire rx_loop_rst_n;
  wire lane_rst_sync_n;
  wire lane_loop_rst_n;
  wire loop_clear;

  // word stream
  wire [63:0] word;
  wire        word_valid;
  wire        word_header;
  wire        word_payload;
  wire        word_last;
  wire        word_gap;
  wire        overflow;
  wire        in_pattern;

  // framer
  wire        compare;
  wire        header_accept;
  wire [9:0]  header_packet_bits;
  wire [5:0]  header_next_layout;
  wire [63:0] payload;
  wire [9:0]  position;
  wire [13:0] packet;
  wire        packet_ok;
  wire        packet_next_ok;
  wire [9:0]  pattern;
  wire        stopped;
  wire [2:0]  error_cause;
  wire [9:0]  last_pattern;
  wire        word_received;
  wire        pattern_received;
  wire        frame_error;

  // expected data
  wire        fifo_empty;
  wire [63:0] expected;
  wire [63:0] expected_mask;

  // schedule
  wire         layout_ready;
  wire [K-1:0] start_valid;
  wire [6*K-1:0] start_bit;
  wire [K-1:0] start_next;
  wire [6*K-1:0] width_m1;
  wire [4*K-1:0] core;

  // compare pipeline
  reg          compare_s0;
  reg  [63:0]  payload_s0;
  reg  [13:0]  packet_s0;
  reg  [9:0]   pattern_s0;
  reg          compare_s1;
  reg  [63:0]  fails_s1;
  reg  [13:0]  packet_s1;
  reg  [9:0]   pattern_s1;
  reg          compare_s2;
  reg  [63:0]  fails_s2;
  reg  [13:0]  packet_s2;
  reg  [9:0]   pattern_s2;
  reg  [13:0]  packet_s3;
  reg  [13:0]  packet_next_s3;
  reg  [9:0]   pattern_s3;
  wire [127:0] window;

  // slots and records
  wire [64*K-1:0] sticky;
  wire [64*K-1:0] sticky_clear;
  wire [K-1:0]    head_valid;
  wire [92*K-1:0] head_record;
  wire [K-1:0]    pop;
  wire [K-1:0]    record_made;
  wire [K-1:0]    drops;
  wire            fifo_full;
  wire            reserve;
  wire            push;
  wire [91:0]     push_record;
  wire [3:0]      drop_count;

  // configuration
  wire        flush;
  wire [5:0]  first_layout;
  wire        table_write;
  wire [5:0]  table_addr;
  wire [27:0] table_data;

  genvar s;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  sfd_lane_clocks u_clocks (
    .core_clk       (core_clk),
    .rx_wclk        (rx_wclk),
    .rate_a         (rate_a),
    .rate_b         (rate_b),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rate_sel_b     (rate_sel_b),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .core_clock     (core_clock),
    .rx_clock       (rx_clock),
    .lane_clock     (lane_clock),
    .core_loop_rst_n(core_loop_rst_n),
    .lane_core_rst_n(lane_core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .rx_loop_rst_n  (rx_loop_rst_n),
    .lane_only_rst_n(lane_rst_sync_n),
    .lane_loop_rst_n(lane_loop_rst_n)
  );

  // flush holds the loop as in a reset
  assign loop_clear = ~lane_loop_rst_n | flush;

  sfd_rx_elastic u_elastic (
    .wr_clk       (rx_clock),
    .wr_rst_n     (rx_rst_n),
    .wr_loop_rst_n(rx_loop_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rd_clk       (lane_clock),
    .rd_rst_n     (lane_rst_sync_n),
    .clear        (loop_clear),
    .flush        (flush),
    .word         (word),
    .word_valid   (word_valid),
    .word_header  (word_header),
    .word_payload (word_payload),
    .word_last    (word_last),
    .word_gap     (word_gap),
    .overflow     (overflow),
    .in_pattern   (in_pattern)
  );

  sfd_framer u_framer (
    .clk               (lane_clock),
    .lane_rst_n        (lane_rst_sync_n),
    .clear             (loop_clear),
    .word              (word),
    .word_valid        (word_valid),
    .word_header       (word_header),
    .word_payload      (word_payload),
    .word_last         (word_last),
    .word_gap          (word_gap),
    .overflow          (overflow),
    .layout_ready      (layout_ready),
    .fifo_empty        (fifo_empty),
    .compare           (compare),
    .header_accept     (header_accept),
    .header_packet_bits(header_packet_bits),
    .header_next_layout(header_next_layout),
    .payload           (payload),
    .position          (position),
    .packet            (packet),
    .packet_ok         (packet_ok),
    .packet_next_ok    (packet_next_ok),
    .pattern           (pattern),
    .stopped           (stopped),
    .error_cause       (error_cause),
    .last_pattern      (last_pattern),
    .word_received     (word_received),
    .pattern_received  (pattern_received),
    .frame_error       (frame_error)
  );

  sfd_exp_fifo u_exp_fifo (
    .wr_clk       (core_clock),
    .wr_rst_n     (core_loop_rst_n),
    .wr_lane_rst_n(lane_core_rst_n),
    .flush        (flush),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data),
    .exp_credit   (exp_credit),
    .rd_clk       (lane_clock),
    .rd_rst_n     (lane_loop_rst_n),
    .read         (compare),
    .empty        (fifo_empty),
    .read_data    (expected),
    .read_mask    (expected_mask)
  );

  sfd_schedule #(
    .SLOTS(K)
  ) u_schedule (
    .clk               (lane_clock),
    .clear             (loop_clear),
    .first_layout      (first_layout),
    .header_accept     (header_accept),
    .header_next_layout(header_next_layout),
    .header_packet_bits(header_packet_bits),
    .position          (position),
    .packet_ok         (packet_ok),
    .packet_next_ok    (packet_next_ok),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .layout_ready      (layout_ready),
    .start_valid       (start_valid),
    .start_bit         (start_bit),
    .start_next        (start_next),
    .width_m1          (width_m1),
    .core              (core)
  );

  // fail bits once per word, then the two-word window
  always @(posedge lane_clock) begin
    payload_s0     <= payload;
    packet_s0      <= packet;
    pattern_s0     <= pattern;
    fails_s1       <= (payload_s0 ^ expected) & expected_mask;
    packet_s1      <= packet_s0;
    pattern_s1     <= pattern_s0;
    fails_s2       <= fails_s1;
    packet_s2      <= packet_s1;
    pattern_s2     <= pattern_s1;
    packet_s3      <= packet_s2;
    packet_next_s3 <= packet_s2 + 14'd1;
    pattern_s3     <= pattern_s2;
    if (loop_clear) begin
      compare_s0 <= 1'b0;
      compare_s1 <= 1'b0;
      compare_s2 <= 1'b0;
    end else begin
      compare_s0 <= compare;
      compare_s1 <= compare_s0;
      compare_s2 <= compare_s1;
    end
  end

  assign window = {fails_s1, fails_s2};

  generate
    for (s = 0; s < K; s = s + 1) begin : g_slot
      sfd_slot u_slot (
        .clk         (lane_clock),
        .sticky_rst_n(lane_rst_sync_n),
        .clear       (loop_clear),
        .start_valid (start_valid[s]),
        .start_bit   (start_bit[6*s +: 6]),
        .start_next  (start_next[s]),
        .width_m1    (width_m1[6*s +: 6]),
        .core        (core[4*s +: 4]),
        .window      (window),
        .compare_this(compare_s2),
        .compare_next(compare_s1),
        .packet      (packet_s3),
        .packet_next (packet_next_s3),
        .pattern     (pattern_s3),
        .sticky_clear(sticky_clear[64*s +: 64]),
        .sticky      (sticky[64*s +: 64]),
        .head_valid  (head_valid[s]),
        .head_record (head_record[92*s +: 92]),
        .pop         (pop[s]),
        .record_made (record_made[s]),
        .drop        (drops[s])
      );
    end
  endgenerate

  sfd_fail_merge #(
    .SLOTS(K)
  ) u_merge (
    .clk        (lane_clock),
    .rst_n      (lane_loop_rst_n),
    .head_valid (head_valid),
    .head_record(head_record),
    .pop        (pop),
    .fifo_full  (fifo_full),
    .reserve    (reserve),
    .push       (push),
    .push_record(push_record),
    .drops      (drops),
    .drop_count (drop_count)
  );

  sfd_rec_fifo u_rec_fifo (
    .wr_clk     (lane_clock),
    .wr_rst_n   (lane_loop_rst_n),
    .reserve    (reserve),
    .push       (push),
    .push_record(push_record),
    .full       (fifo_full),
    .rd_clk     (core_clock),
    .rd_rst_n   (core_loop_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data)
  );

  sfd_lane_cfg #(
    .SLOTS(K)
  ) u_cfg (
    .clk             (lane_clock),
    .rst_n           (lane_rst_sync_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .flush           (flush),
    .first_layout    (first_layout),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .in_pattern      (in_pattern),
    .stopped         (stopped),
    .error_cause     (error_cause),
    .layout_ready    (layout_ready),
    .last_pattern    (last_pattern),
    .pattern_received(pattern_received),
    .word_received   (word_received),
    .word_compared   (compare),
    .record_written  (push),
    .drop_count      (drop_count),
    .sticky          (sticky),
    .sticky_clear    (sticky_clear)
  );

  sfd_lane_irq u_irq (
    .clk        (lane_clock),
    .rst_n      (lane_rst_sync_n),
    .event_pulse({drops != {K{1'b0}}, record_made != {K{1'b0}}, frame_error}),
    .irq_ack    (irq_ack),
    .irq_req    (irq_req)
  );

endmodule
