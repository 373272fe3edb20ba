module sfd_lane_irq (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [2:0] event_pulse,
  input  wire [2:0] irq_ack,
  output reg  [2:0] irq_req
);

  wire [2:0] ack_sync;
  reg  [2:0] ack_seen;
  reg  [2:0] held;

  integer n;
  genvar  b;

  generate
    for (b = 0; b < 3; b = b + 1) begin : g_ack_sync
      sfd_sync2 u_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (irq_ack[b]),
        .q    (ack_sync[b])
      );
    end
  endgenerate

  // while the acknowledge is high events wait in held; the request is
  // cleared on its rising edge and raised again once it has fallen
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 3'd0;
      held     <= 3'd0;
      irq_req  <= 3'd0;
    end else begin
      ack_seen <= ack_sync;
      for (n = 0; n < 3; n = n + 1) begin
        if (ack_sync[n]) begin
          if (event_pulse[n]) begin
            held[n] <= 1'b1;
          end
          if (!ack_seen[n]) begin
            irq_req[n] <= 1'b0;
          end
        end else begin
          if (event_pulse[n] | held[n]) begin
            irq_req[n] <= 1'b1;
          end
          held[n] <= 1'b0;
        end
      end
    end
  end

endmodule
