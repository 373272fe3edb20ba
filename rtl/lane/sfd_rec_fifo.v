module sfd_rec_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        reserve,
  input  wire        push,
  input  wire [91:0] push_record,
  output wire        full,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  output reg         rec_valid,
  input  wire        rec_ready,
  output reg  [91:0] rec_data
);

  function [5:0] to_gray;
    input [5:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  function [5:0] from_gray;
    input [5:0] value;
    integer i;
    begin
      from_gray[5] = value[5];
      for (i = 4; i >= 0; i = i - 1) begin
        from_gray[i] = from_gray[i + 1] ^ value[i];
      end
    end
  endfunction

  // lane side
  reg  [5:0]  reserved;
  reg  [5:0]  wr_ptr;
  reg  [5:0]  wr_gray;
  reg  [5:0]  rd_ptr_seen;
  wire [5:0]  rd_gray_sync;
  wire [5:0]  wr_ptr_next;
  wire [5:0]  used;

  // core side
  reg  [5:0]  rd_ptr;
  reg  [5:0]  rd_gray;
  reg  [5:0]  wr_ptr_seen;
  reg         staged;
  wire [5:0]  wr_gray_sync;
  wire [5:0]  rd_ptr_next;
  wire        available;
  wire        take;
  wire        output_free;
  wire        load;
  wire        read;
  wire [91:0] read_record;

  genvar b;

  // a slot counts as used from the merge grant on
  assign wr_ptr_next = wr_ptr + {5'd0, push};
  assign used        = reserved - rd_ptr_seen;
  assign full        = (used >= 6'd32);

  generate
    for (b = 0; b < 6; b = b + 1) begin : g_rd_sync
      sfd_sync2 u_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray[b]),
        .q    (rd_gray_sync[b])
      );
    end
  endgenerate

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      reserved    <= 6'd0;
      wr_ptr      <= 6'd0;
      wr_gray     <= 6'd0;
      rd_ptr_seen <= 6'd0;
    end else begin
      reserved    <= reserved + {5'd0, reserve};
      wr_ptr      <= wr_ptr_next;
      wr_gray     <= to_gray(wr_ptr_next);
      rd_ptr_seen <= from_gray(rd_gray_sync);
    end
  end

  sfd_rf_32x46 u_high (
    .wclk (wr_clk),
    .wen  (push),
    .waddr(wr_ptr[4:0]),
    .wdata(push_record[91:46]),
    .rclk (rd_clk),
    .ren  (read),
    .raddr(rd_ptr[4:0]),
    .rdata(read_record[91:46])
  );

  sfd_rf_32x46 u_low (
    .wclk (wr_clk),
    .wen  (push),
    .waddr(wr_ptr[4:0]),
    .wdata(push_record[45:0]),
    .rclk (rd_clk),
    .ren  (read),
    .raddr(rd_ptr[4:0]),
    .rdata(read_record[45:0])
  );

  generate
    for (b = 0; b < 6; b = b + 1) begin : g_wr_sync
      sfd_sync2 u_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray[b]),
        .q    (wr_gray_sync[b])
      );
    end
  endgenerate

  // rec_ready reaches the output register directly, so that a record taken
  // at an edge is replaced at that same edge
  assign available   = (rd_ptr != wr_ptr_seen);
  assign take        = rec_valid & rec_ready;
  assign output_free = ~rec_valid | take;
  assign load        = output_free & staged;
  assign read        = available & (~staged | output_free);
  assign rd_ptr_next = rd_ptr + {5'd0, read};

  always @(posedge rd_clk) begin
    if (load) begin
      rec_data <= read_record;
    end
    if (!rd_rst_n) begin
      rd_ptr      <= 6'd0;
      rd_gray     <= 6'd0;
      wr_ptr_seen <= 6'd0;
      staged      <= 1'b0;
      rec_valid   <= 1'b0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_gray     <= to_gray(rd_ptr_next);
      wr_ptr_seen <= from_gray(wr_gray_sync);
      staged      <= read | (staged & ~output_free);
      if (output_free) begin
        rec_valid <= staged;
      end
    end
  end

endmodule
