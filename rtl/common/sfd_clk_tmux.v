module sfd_clk_tmux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  wire func_select;

  INVx2_ASAP7_75t_SL u_inv (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
