module sfd_irq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        handshake_rst_n,
  input  wire [11:0] irq_req,
  output wire [11:0] irq_ack,
  input  wire [11:0] status_clear,
  input  wire        mask_write,
  input  wire [11:0] mask_wdata,
  output reg  [11:0] status,
  output reg  [11:0] mask,
  output reg         irq
);

  wire [11:0] level;
  wire [11:0] rise;
  reg  [11:0] level_prev;

  // request synchronizers, whose acknowledge stays high while this end is in reset
  genvar source;
  generate
    for (source = 0; source < 12; source = source + 1) begin : g_source
      sfd_sync2 #(
        .RESET_VALUE(1'b1)
      ) u_req_sync (
        .clk  (clk),
        .rst_n(handshake_rst_n),
        .d    (irq_req[source]),
        .q    (level[source])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!handshake_rst_n) begin
      level_prev <= 12'hfff;
    end else begin
      level_prev <= level;
    end
  end

  assign rise    = level & ~level_prev;
  assign irq_ack = level;

  // sticky status, the event wins over a clear
  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 12'd0;
      mask   <= 12'd0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | rise;
      if (mask_write) begin
        mask <= mask_wdata;
      end
      irq <= |(status & mask);
    end
  end

endmodule
