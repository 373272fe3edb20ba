module scan_shift_sfd_lane;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS and CHAIN_LENGTH, written from the scan chain report
  `include "scan_chains.svh"

  logic         core_clk;
  logic         rate_a;
  logic         rate_b;
  logic         rx_wclk;
  wire          scan_clk;
  logic         core_rst_n;
  logic         lane_rst_n;
  wire  [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire  [1:0]   exp_credit;
  wire          rec_valid;
  wire  [91:0]  rec_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [2:0]   irq_req;

  sfd_lane dut (
    .rx_wclk    (rx_wclk),
    .rx_data    (64'd0),
    .rx_valid   (1'b0),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .exp_valid  (1'b0),
    .exp_data   (128'd0),
    .exp_credit (exp_credit),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b0),
    .rec_data   (rec_data),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .rate_sel_b (1'b0),
    .irq_req    (irq_req),
    .irq_ack    (3'd0)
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
    rx_wclk = 1'b0;
    forever #(0.5) rx_wclk = ~rx_wclk;
  end

  // resets released before the first shift edge
  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #(2.0);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
  end

endmodule
