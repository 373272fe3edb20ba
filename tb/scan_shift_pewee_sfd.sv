module scan_shift_pewee_sfd;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS and CHAIN_LENGTH, written from the scan chain reports of both levels
  `include "scan_chains.svh"

  logic         core_clk;
  logic         rate_a;
  logic         rate_b;
  logic         pclk;
  logic [3:0]   rx_wclk;
  wire          scan_clk;
  logic         core_rst_n;
  logic         lane_rst_n;
  logic         presetn;
  wire  [39:0]  scan_in;
  wire  [39:0]  scan_out;
  wire  [3:0]   pat_ready;
  wire          fail_valid;
  wire  [127:0] fail_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;

  pewee_sfd dut (
    .rx0_data   (64'd0),
    .rx1_data   (64'd0),
    .rx2_data   (64'd0),
    .rx3_data   (64'd0),
    .rx0_valid  (1'b0),
    .rx1_valid  (1'b0),
    .rx2_valid  (1'b0),
    .rx3_valid  (1'b0),
    .rx_wclk0   (rx_wclk[0]),
    .rx_wclk1   (rx_wclk[1]),
    .rx_wclk2   (rx_wclk[2]),
    .rx_wclk3   (rx_wclk[3]),
    .pat_valid  (1'b0),
    .pat_ready  (pat_ready),
    .pat_lane   (2'd0),
    .pat_data   (512'd0),
    .fail_valid (fail_valid),
    .fail_ready (1'b0),
    .fail_data  (fail_data),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .presetn    (presetn),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(
    .CHAINS(CHAINS),
    .LENGTH(CHAIN_LENGTH)
  ) u_check (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // functional clocks keep running; the test muxes must keep them from every flop
  initial begin
    core_clk = 1'b0;
    forever #(0.33895) core_clk = ~core_clk;
  end

  initial begin
    rate_a = 1'b0;
    forever #(0.5) rate_a = ~rate_a;
  end

  initial begin
    rate_b = 1'b0;
    forever #(0.8) rate_b = ~rate_b;
  end

  initial begin
    pclk = 1'b0;
    forever #(5.0) pclk = ~pclk;
  end

  initial begin
    rx_wclk = 4'd0;
    forever #(0.5) rx_wclk = ~rx_wclk;
  end

  // resets released before the first shift edge
  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    presetn = 1'b1;
  end

endmodule
