module sfd_lane_clocks (
  input  wire core_clk,
  input  wire rx_wclk,
  input  wire rate_a,
  input  wire rate_b,
  input  wire scan_clk,
  input  wire scan_mode,
  input  wire rate_sel_b,
  input  wire core_rst_n,
  input  wire lane_rst_n,
  output wire core_clock,
  output wire rx_clock,
  output wire lane_clock,
  output wire core_loop_rst_n,
  output wire lane_core_rst_n,
  output wire rx_rst_n,
  output wire rx_loop_rst_n,
  output wire lane_only_rst_n,
  output wire lane_loop_rst_n
);

  wire rate_a_clock;
  wire rate_b_clock;
  wire select_b;
  wire core_rst_core_n;
  wire lane_rst_core_n;
  wire core_rst_rx_n;
  wire core_rst_lane_n;
  wire lane_rst_lane_n;

  // test muxes
  sfd_clk_tmux u_tmux_core (
    .clk      (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clock)
  );

  sfd_clk_tmux u_tmux_rx (
    .clk      (rx_wclk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clock)
  );

  sfd_clk_tmux u_tmux_rate_a (
    .clk      (rate_a),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rate_a_clock)
  );

  sfd_clk_tmux u_tmux_rate_b (
    .clk      (rate_b),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rate_b_clock)
  );

  // lane clock, side a in scan
  assign select_b = rate_sel_b & ~scan_mode;

  sfd_clk_gfmux u_rate_mux (
    .clk_a   (rate_a_clock),
    .clk_b   (rate_b_clock),
    .select_b(select_b),
    .clk_out (lane_clock)
  );

  // core clock resets
  sfd_rst_sync u_rst_core_core (
    .clk   (core_clock),
    .arst_n(core_rst_n),
    .rst_n (core_rst_core_n)
  );

  sfd_rst_sync u_rst_lane_core (
    .clk   (core_clock),
    .arst_n(lane_rst_n),
    .rst_n (lane_rst_core_n)
  );

  assign core_loop_rst_n = core_rst_core_n & lane_rst_core_n;
  assign lane_core_rst_n = lane_rst_core_n;

  // rx clock resets
  sfd_rst_sync u_rst_lane_rx (
    .clk   (rx_clock),
    .arst_n(lane_rst_n),
    .rst_n (rx_rst_n)
  );

  sfd_rst_sync u_rst_core_rx (
    .clk   (rx_clock),
    .arst_n(core_rst_n),
    .rst_n (core_rst_rx_n)
  );

  assign rx_loop_rst_n = rx_rst_n & core_rst_rx_n;

  // lane clock resets
  sfd_rst_sync u_rst_core_lane (
    .clk   (lane_clock),
    .arst_n(core_rst_n),
    .rst_n (core_rst_lane_n)
  );

  sfd_rst_sync u_rst_lane_lane (
    .clk   (lane_clock),
    .arst_n(lane_rst_n),
    .rst_n (lane_rst_lane_n)
  );

  assign lane_only_rst_n = lane_rst_lane_n;
  assign lane_loop_rst_n = core_rst_lane_n & lane_rst_lane_n;

endmodule
