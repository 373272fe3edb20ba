module sfd_framer (
  input  wire        clk,
  input  wire        lane_rst_n,
  input  wire        clear,
  input  wire [63:0] word,
  input  wire        word_valid,
  input  wire        word_header,
  input  wire        word_payload,
  input  wire        word_last,
  input  wire        word_gap,
  input  wire        overflow,
  input  wire        layout_ready,
  input  wire        fifo_empty,
  output wire        compare,
  output wire        header_accept,
  output wire [9:0]  header_packet_bits,
  output wire [5:0]  header_next_layout,
  output wire [63:0] payload,
  output reg  [9:0]  position,
  output reg  [13:0] packet,
  output wire        packet_ok,
  output wire        packet_next_ok,
  output reg  [9:0]  pattern,
  output reg         stopped,
  output reg  [2:0]  error_cause,
  output reg  [9:0]  last_pattern,
  output wire        word_received,
  output wire        pattern_received,
  output wire        frame_error
);

  localparam [63:0] IDLE = 64'h0707_0707_0707_0707;

  // stage 1: classify and check header ranges
  reg  [63:0] word_f1;
  reg         valid_f1;
  reg         header_f1;
  reg         payload_f1;
  reg         last_f1;
  reg         gap_f1;
  reg         overflow_f1;
  wire [13:0] words_f1;
  wire [9:0]  bits_f1;
  wire [13:0] packets_f1;
  wire        idle_f1;
  wire        range_error_f1;

  // stage 2: decide
  reg  [63:0] word_f2;
  reg         header_f2;
  reg         payload_f2;
  reg         last_f2;
  reg         stray_f2;
  reg         gap_f2;
  reg         overflow_f2;
  reg         range_error_f2;
  reg  [23:0] size_f2;
  reg         running;
  reg         have_last;
  reg  [9:0]  expected_number;
  reg  [13:0] packets;
  reg  [9:0]  packet_bits;
  wire [9:0]  number_f2;
  wire [13:0] words_f2;
  wire        size_error;
  wire        cause1;
  wire        cause2;
  wire        cause3;
  wire        cause4;
  wire        cause5;
  wire        cause6;
  wire        any_cause;
  wire        error;
  wire [2:0]  cause;
  wire [10:0] position_sum;
  wire [10:0] position_wrap;
  wire        next_packet;

  assign words_f1   = word_f1[45:32];
  assign bits_f1    = word_f1[31:22];
  assign packets_f1 = word_f1[21:8];
  assign idle_f1    = (word_f1 == IDLE);

  assign range_error_f1 = (words_f1[1:0] != 2'd0) | (words_f1 < 14'd16) | (words_f1 > 14'd8192) |
                          (bits_f1 < 10'd64) | (bits_f1 > 10'd640) | (packets_f1 == 14'd0);

  always @(posedge clk) begin
    word_f1 <= word;
    word_f2 <= word_f1;
    size_f2 <= packets_f1 * bits_f1;
    if (clear) begin
      valid_f1       <= 1'b0;
      header_f1      <= 1'b0;
      payload_f1     <= 1'b0;
      last_f1        <= 1'b0;
      gap_f1         <= 1'b0;
      overflow_f1    <= 1'b0;
      header_f2      <= 1'b0;
      payload_f2     <= 1'b0;
      last_f2        <= 1'b0;
      stray_f2       <= 1'b0;
      gap_f2         <= 1'b0;
      overflow_f2    <= 1'b0;
      range_error_f2 <= 1'b0;
    end else begin
      valid_f1       <= word_valid;
      header_f1      <= word_header;
      payload_f1     <= word_payload;
      last_f1        <= word_last;
      gap_f1         <= word_gap;
      overflow_f1    <= overflow;
      header_f2      <= header_f1;
      payload_f2     <= payload_f1;
      last_f2        <= last_f1;
      stray_f2       <= valid_f1 & ~header_f1 & ~payload_f1 & ~idle_f1;
      gap_f2         <= gap_f1;
      overflow_f2    <= overflow_f1;
      range_error_f2 <= range_error_f1;
    end
  end

  // framing errors
  assign number_f2  = word_f2[55:46];
  assign words_f2   = word_f2[45:32];
  assign size_error = (size_f2 > {4'd0, words_f2, 6'd0});

  assign cause1    = stray_f2;
  assign cause2    = header_f2 & have_last & (number_f2 != expected_number);
  assign cause3    = header_f2 & (range_error_f2 | size_error);
  assign cause4    = header_f2 & ~layout_ready;
  assign cause5    = payload_f2 & running & fifo_empty;
  assign cause6    = gap_f2 | overflow_f2;
  assign any_cause = cause1 | cause2 | cause3 | cause4 | cause5 | cause6;
  assign error     = ~clear & ~stopped & any_cause;

  // the lowest cause wins when two meet in one cycle
  assign cause = cause1 ? 3'd1 :
                 cause2 ? 3'd2 :
                 cause3 ? 3'd3 :
                 cause4 ? 3'd4 :
                 cause5 ? 3'd5 : 3'd6;

  assign header_accept      = ~clear & ~stopped & header_f2 & ~any_cause;
  assign compare            = ~clear & ~stopped & running & payload_f2 & ~any_cause;
  assign header_packet_bits = word_f2[31:22];
  assign header_next_layout = word_f2[5:0];
  assign payload            = word_f2;
  assign word_received      = ~stopped & payload_f2;
  assign pattern_received   = ~stopped & payload_f2 & last_f2;
  assign frame_error        = error;

  // bit position of the word within its packet
  assign position_sum  = {1'b0, position} + 11'd64;
  assign position_wrap = position_sum - {1'b0, packet_bits};
  assign next_packet   = ~position_wrap[10];

  assign packet_ok      = (packet < packets);
  assign packet_next_ok = (packet + 14'd1 < packets);

  always @(posedge clk) begin
    if (clear) begin
      running         <= 1'b0;
      have_last       <= 1'b0;
      stopped         <= 1'b0;
      error_cause     <= 3'd0;
      expected_number <= 10'd0;
      pattern         <= 10'd0;
      packets         <= 14'd0;
      packet_bits     <= 10'd0;
      position        <= 10'd0;
      packet          <= 14'd0;
    end else begin
      if (error) begin
        stopped     <= 1'b1;
        error_cause <= cause;
        running     <= 1'b0;
      end else if (header_accept) begin
        running         <= 1'b1;
        have_last       <= 1'b1;
        expected_number <= number_f2 + 10'd1;
        pattern         <= number_f2;
        packets         <= word_f2[21:8];
        packet_bits     <= word_f2[31:22];
        position        <= 10'd0;
        packet          <= 14'd0;
      end else if (payload_f2 & running) begin
        if (last_f2) begin
          running <= 1'b0;
        end
        if (next_packet) begin
          position <= position_wrap[9:0];
          packet   <= packet + 14'd1;
        end else begin
          position <= position_sum[9:0];
        end
      end
    end
  end

  // status kept over flush and core reset
  always @(posedge clk) begin
    if (!lane_rst_n) begin
      last_pattern <= 10'd0;
    end else if (header_accept) begin
      last_pattern <= number_f2;
    end
  end

endmodule
