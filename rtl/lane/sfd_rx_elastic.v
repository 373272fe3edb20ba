module sfd_rx_elastic (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_loop_rst_n,
  input  wire [63:0] rx_data,
  input  wire        rx_valid,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  input  wire        clear,
  input  wire        flush,
  output reg  [63:0] word,
  output reg         word_valid,
  output reg         word_header,
  output reg         word_payload,
  output reg         word_last,
  output reg         word_gap,
  output wire        overflow,
  output wire        in_pattern
);

  localparam [63:0] IDLE = 64'h0707_0707_0707_0707;

  function [4:0] to_gray;
    input [4:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  function [4:0] from_gray;
    input [4:0] value;
    integer i;
    begin
      from_gray[4] = value[4];
      for (i = 3; i >= 0; i = i - 1) begin
        from_gray[i] = from_gray[i + 1] ^ value[i];
      end
    end
  endfunction

  reg  [63:0] storage [0:15];

  // write side
  reg  [63:0] data_in;
  reg         valid_in;
  reg  [4:0]  wr_ptr;
  reg  [4:0]  wr_gray;
  reg  [4:0]  rd_ptr_seen;
  reg         overflow_toggle;
  reg  [13:0] wr_remaining;
  wire [4:0]  rd_gray_sync;
  wire [4:0]  wr_level;
  wire        flush_wr;
  wire        wr_hold;
  wire        wr_pattern_open;
  wire        in_idle;
  wire        in_header;
  wire        drop_idle;
  wire        wr_full;
  wire        write;
  wire [4:0]  wr_ptr_next;

  // read side
  reg  [4:0]  rd_ptr;
  reg  [4:0]  rd_gray;
  reg  [4:0]  wr_ptr_seen;
  reg         started;
  reg  [13:0] remaining;
  reg         overflow_seen;
  wire        flush_seen;
  wire        rd_hold;
  wire [4:0]  wr_gray_sync;
  wire        overflow_sync;
  wire [4:0]  rd_level;
  wire        pattern_open;
  wire        read;
  wire [63:0] head;
  wire        head_is_header;
  wire [4:0]  rd_ptr_next;

  genvar b;

  // The write side is held empty while either reset is seen in rx_wclk or
  // CTRL.FLUSH is seen through its synchronizer: it takes no word, and its
  // pointers, the read pointer it has seen and the overflow toggle are 0. The
  // read side is held the same way while its loop clear (either reset in the
  // lane clock, or FLUSH) or the write side's flush is seen, so its hold spans
  // the write side's hold of a flush. Both sides start again from pointer 0,
  // and no word that arrived during a hold is read after it. The pointer
  // synchronizers keep their own resets: each hold outlasts their two stages.
  sfd_sync2 u_flush_wr (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (flush),
    .q    (flush_wr)
  );

  assign wr_hold = ~wr_loop_rst_n | flush_wr;

  // boundary register
  always @(posedge wr_clk) begin
    data_in <= rx_data;
    if (wr_hold) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= rx_valid;
    end
  end

  // read pointer into rx_wclk
  generate
    for (b = 0; b < 5; b = b + 1) begin : g_rd_sync
      sfd_sync2 u_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray[b]),
        .q    (rd_gray_sync[b])
      );
    end
  endgenerate

  // pattern boundaries on the write side, so that an idle code inside a
  // pattern is kept as payload
  assign in_idle         = (data_in == IDLE);
  assign in_header       = (data_in[63:56] == 8'hFB);
  assign wr_pattern_open = (wr_remaining != 14'd0);

  always @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_remaining <= 14'd0;
    end else if (valid_in & wr_pattern_open) begin
      wr_remaining <= wr_remaining - 14'd1;
    end else if (valid_in & in_header) begin
      wr_remaining <= data_in[45:32];
    end
  end

  // idle words are dropped only between patterns
  assign wr_level    = wr_ptr - rd_ptr_seen;
  assign drop_idle   = in_idle & ~wr_pattern_open & (wr_level >= 5'd10);
  assign wr_full     = wr_level[4];
  assign write       = valid_in & ~drop_idle & ~wr_full;
  assign wr_ptr_next = wr_ptr + {4'd0, write};

  always @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_ptr          <= 5'd0;
      wr_gray         <= 5'd0;
      rd_ptr_seen     <= 5'd0;
      overflow_toggle <= 1'b0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      wr_gray     <= to_gray(wr_ptr_next);
      rd_ptr_seen <= from_gray(rd_gray_sync);
      if (valid_in & ~drop_idle & wr_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always @(posedge wr_clk) begin
    if (write) begin
      storage[wr_ptr[3:0]] <= data_in;
    end
  end

  // the write side's flush back into the lane clock
  sfd_sync2 u_flush_seen (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (flush_wr),
    .q    (flush_seen)
  );

  assign rd_hold = clear | flush_seen;

  // write pointer and overflow into the lane clock
  generate
    for (b = 0; b < 5; b = b + 1) begin : g_wr_sync
      sfd_sync2 u_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray[b]),
        .q    (wr_gray_sync[b])
      );
    end
  endgenerate

  sfd_sync2 u_overflow_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_sync)
  );

  assign overflow = overflow_sync ^ overflow_seen;

  // read decision: always inside a pattern, between patterns only above 6 words
  assign rd_level       = wr_ptr_seen - rd_ptr;
  assign pattern_open   = (remaining != 14'd0);
  assign read           = started & (rd_level != 5'd0) & (pattern_open | (rd_level >= 5'd7));
  assign head           = storage[rd_ptr[3:0]];
  assign head_is_header = (head[63:56] == 8'hFB);
  assign rd_ptr_next    = rd_ptr + {4'd0, read};
  assign in_pattern     = pattern_open;

  always @(posedge rd_clk) begin
    word <= head;
    if (rd_hold) begin
      rd_ptr        <= 5'd0;
      rd_gray       <= 5'd0;
      wr_ptr_seen   <= 5'd0;
      started       <= 1'b0;
      overflow_seen <= 1'b0;
      word_valid    <= 1'b0;
      word_header   <= 1'b0;
      word_payload  <= 1'b0;
      word_last     <= 1'b0;
      word_gap      <= 1'b0;
    end else begin
      rd_ptr        <= rd_ptr_next;
      rd_gray       <= to_gray(rd_ptr_next);
      wr_ptr_seen   <= from_gray(wr_gray_sync);
      overflow_seen <= overflow_sync;
      if (rd_level >= 5'd8) begin
        started <= 1'b1;
      end
      word_valid   <= read;
      word_header  <= read & ~pattern_open & head_is_header;
      word_payload <= read & pattern_open;
      word_last    <= read & (remaining == 14'd1);
      word_gap     <= started & pattern_open & ~read;
    end
  end

  // a hold drops the current pattern
  always @(posedge rd_clk) begin
    if (rd_hold) begin
      remaining <= 14'd0;
    end else if (read & pattern_open) begin
      remaining <= remaining - 14'd1;
    end else if (read & head_is_header) begin
      remaining <= head[45:32];
    end
  end

endmodule
