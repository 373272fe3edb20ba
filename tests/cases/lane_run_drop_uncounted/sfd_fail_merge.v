module sfd_fail_merge #(
  parameter SLOTS = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [SLOTS-1:0]    head_valid,
  input  wire [92*SLOTS-1:0] head_record,
  output wire [SLOTS-1:0]    pop,
  input  wire                fifo_full,
  output wire                reserve,
  output reg                 push,
  output reg  [91:0]         push_record,
  input  wire [SLOTS-1:0]    drops,
  output reg  [3:0]          drop_count
);

  reg  [SLOTS-1:0] after_last;
  wire [SLOTS-1:0] request;
  wire [SLOTS-1:0] request_after;
  wire [SLOTS-1:0] candidates;
  wire [SLOTS-1:0] grant;
  reg  [91:0]      selected;
  reg  [3:0]       drops_now;

  integer s;

  // round robin, the slot after the last granted one first
  assign request       = head_valid & {SLOTS{~fifo_full}};
  assign request_after = request & after_last;
  assign candidates    = (request_after != {SLOTS{1'b0}}) ? request_after : request;
  assign grant         = candidates & (~candidates + {{(SLOTS-1){1'b0}}, 1'b1});
  assign pop           = grant;
  assign reserve       = (grant != {SLOTS{1'b0}});

  always @(*) begin
    selected = 92'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      selected = selected | (head_record[92*s +: 92] & {92{grant[s]}});
    end
  end

  always @(*) begin
    drops_now = 4'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      drops_now = drops_now + {3'd0, drops[s]};
    end
  end

  always @(posedge clk) begin
    push_record <= selected;
    if (!rst_n) begin
      after_last <= {SLOTS{1'b0}};
      push       <= 1'b0;
      drop_count <= 4'd0;
    end else begin
      if (reserve) begin
        after_last <= ~(grant | (grant - {{(SLOTS-1){1'b0}}, 1'b1}));
      end
      push       <= reserve;
      drop_count <= drops_now;
    end
  end

endmodule
