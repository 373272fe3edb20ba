module sfd_exp_fifo (
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_lane_rst_n,
  input  wire         flush,
  input  wire         exp_valid,
  input  wire [127:0] exp_data,
  output reg  [1:0]   exp_credit,
  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         read,
  output wire         empty,
  output wire [63:0]  read_data,
  output wire [63:0]  read_mask
);

  function [6:0] to_gray;
    input [6:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  function [6:0] from_gray;
    input [6:0] value;
    integer i;
    begin
      from_gray[6] = value[6];
      for (i = 5; i >= 0; i = i - 1) begin
        from_gray[i] = from_gray[i + 1] ^ value[i];
      end
    end
  endfunction

  // core side
  wire         flush_core;
  wire         wr_active;
  reg          write_enable;
  reg  [127:0] write_data;
  reg  [6:0]   wr_ptr;
  reg  [6:0]   wr_gray;
  wire [6:0]   wr_ptr_next;
  wire [6:0]   rd_gray_sync;
  reg  [6:0]   rd_ptr_seen;
  reg  [1:0]   rd_ptr_counted;
  wire [6:0]   fill;

  // lane side
  wire         flush_lane;
  wire         rd_clear;
  wire [6:0]   wr_gray_sync;
  reg  [6:0]   wr_ptr_seen;
  reg  [6:0]   rd_ptr;
  reg  [6:0]   rd_gray;
  wire [6:0]   rd_ptr_next;

  genvar b;

  // flush into core_clk. FLUSH is a lane register that only the lane reset
  // clears, so its synchronizer runs on through a core reset and the write
  // side takes entries from the first cycle after its loop reset ends.
  sfd_sync2 u_flush_core (
    .clk  (wr_clk),
    .rst_n(wr_lane_rst_n),
    .d    (flush),
    .q    (flush_core)
  );

  assign wr_active = wr_rst_n & ~flush_core;

  // boundary register, written one cycle later
  always @(posedge wr_clk) begin
    write_data <= exp_data;
    if (!wr_active) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= exp_valid;
    end
  end

  sfd_rf_64x64 u_data (
    .wclk (wr_clk),
    .wen  (write_enable),
    .waddr(wr_ptr[5:0]),
    .wdata(write_data[63:0]),
    .rclk (rd_clk),
    .ren  (read),
    .raddr(rd_ptr[5:0]),
    .rdata(read_data)
  );

  sfd_rf_64x64 u_mask (
    .wclk (wr_clk),
    .wen  (write_enable),
    .waddr(wr_ptr[5:0]),
    .wdata(write_data[127:64]),
    .rclk (rd_clk),
    .ren  (read),
    .raddr(rd_ptr[5:0]),
    .rdata(read_mask)
  );

  assign wr_ptr_next = wr_ptr + {6'd0, write_enable};

  generate
    for (b = 0; b < 7; b = b + 1) begin : g_rd_sync
      sfd_sync2 u_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray[b]),
        .q    (rd_gray_sync[b])
      );
    end
  endgenerate

  // credits: entries read since the last cycle
  always @(posedge wr_clk) begin
    if (!wr_active) begin
      wr_ptr         <= 7'd0;
      wr_gray        <= 7'd0;
      rd_ptr_seen    <= 7'd0;
      rd_ptr_counted <= 2'd0;
      exp_credit     <= 2'd0;
    end else begin
      wr_ptr         <= wr_ptr_next;
      wr_gray        <= to_gray(wr_ptr_next);
      rd_ptr_seen    <= from_gray(rd_gray_sync);
      rd_ptr_counted <= rd_ptr_seen[1:0];
      exp_credit     <= rd_ptr_seen[1:0] - rd_ptr_counted;
    end
  end

  assign fill = wr_ptr - rd_ptr_seen;

  // expected-data path timing and credit discipline
  a_write_after_input: assert property (
    @(posedge wr_clk) disable iff (!wr_active)
    exp_valid |=> write_enable
  );

  a_input_before_write: assert property (
    @(posedge wr_clk) disable iff (!wr_active)
    write_enable |-> $past(exp_valid)
  );

  a_not_full: assert property (
    @(posedge wr_clk) disable iff (!wr_active)
    write_enable |-> (fill < 7'd64)
  );

  // lane side is cleared once the core side has seen the flush, so that no
  // pointer jump reaches the credit count while core_clk still counts
  sfd_sync2 u_flush_lane (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (flush_core),
    .q    (flush_lane)
  );

  assign rd_clear = ~rd_rst_n | flush_lane;

  generate
    for (b = 0; b < 7; b = b + 1) begin : g_wr_sync
      sfd_sync2 u_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray[b]),
        .q    (wr_gray_sync[b])
      );
    end
  endgenerate

  assign rd_ptr_next = rd_ptr + {6'd0, read};
  assign empty       = (rd_ptr == wr_ptr_seen);

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr      <= 7'd0;
      rd_gray     <= 7'd0;
      wr_ptr_seen <= 7'd0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_gray     <= to_gray(rd_ptr_next);
      wr_ptr_seen <= from_gray(wr_gray_sync);
    end
  end

endmodule
