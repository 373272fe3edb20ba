module sfd_clk_gfmux (
  input  wire clk_a,
  input  wire clk_b,
  input  wire select_b,
  output wire clk_out
);

  reg  sync_a;
  reg  enable_a;
  reg  sync_b;
  reg  enable_b;
  wire gated_a;
  wire gated_b;

  // select flops have no reset: from any start state the side that is
  // not requested clears within two of its cycles, then the other side opens

  // side a
  always @(posedge clk_a) begin
    sync_a <= ~select_b & ~enable_b;
  end

  always @(negedge clk_a) begin
    enable_a <= sync_a;
  end

  // side b
  always @(posedge clk_b) begin
    sync_b <= select_b & ~enable_a;
  end

  always @(negedge clk_b) begin
    enable_b <= sync_b;
  end

  // clock path
  AND2x2_ASAP7_75t_SL u_gate_a (
    .A(clk_a),
    .B(enable_a),
    .Y(gated_a)
  );

  AND2x2_ASAP7_75t_SL u_gate_b (
    .A(clk_b),
    .B(enable_b),
    .Y(gated_b)
  );

  OR2x2_ASAP7_75t_SL u_merge (
    .A(gated_a),
    .B(gated_b),
    .Y(clk_out)
  );

endmodule
