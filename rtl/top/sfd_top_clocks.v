module sfd_top_clocks (
  input  wire core_clk,
  input  wire pclk,
  input  wire scan_clk,
  input  wire scan_mode,
  input  wire core_rst_n,
  input  wire lane_rst_n,
  input  wire presetn,
  output wire core_clk_root,
  output wire pclk_root,
  output wire core_rst_core_n,
  output wire lane_rst_core_n,
  output wire apb_rst_n,
  output wire lane_rst_apb_n,
  output wire lane_live_apb,
  output wire core_rst_apb_n
);

  // test muxes, scan_clk when scan_mode is 1
  sfd_clk_tmux u_tmux_core (
    .clk      (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clk_root)
  );

  sfd_clk_tmux u_tmux_pclk (
    .clk      (pclk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_root)
  );

  // core_clk domain resets
  sfd_rst_sync u_core_rst_sync (
    .clk   (core_clk_root),
    .arst_n(core_rst_n),
    .rst_n (core_rst_core_n)
  );

  sfd_rst_sync u_lane_rst_core_sync (
    .clk   (core_clk_root),
    .arst_n(lane_rst_n),
    .rst_n (lane_rst_core_n)
  );

  // pclk domain resets
  sfd_rst_sync u_apb_rst_sync (
    .clk   (pclk_root),
    .arst_n(presetn),
    .rst_n (apb_rst_n)
  );

  sfd_rst_sync u_lane_rst_apb_sync (
    .clk   (pclk_root),
    .arst_n(lane_rst_n),
    .rst_n (lane_rst_apb_n)
  );

  // The APB state machine reads the lane reset as data. This copy is asserted
  // and released on pclk edges, so that all its registers see one value.
  sfd_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_lane_live_sync (
    .clk  (pclk_root),
    .rst_n(1'b1),
    .d    (lane_rst_n),
    .q    (lane_live_apb)
  );

  sfd_rst_sync u_core_rst_apb_sync (
    .clk   (pclk_root),
    .arst_n(core_rst_n),
    .rst_n (core_rst_apb_n)
  );

endmodule
