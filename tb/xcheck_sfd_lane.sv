module xcheck_sfd_lane;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_NS = 0.6779;
  localparam real RATE_A_NS = 1.0;
  localparam real RATE_B_NS = 1.6;
  localparam real SCAN_NS = 10.0;
  // four cycles of the slowest clock that a reset reaches at the top (pclk)
  localparam real RESET_NS = 40.0;
  localparam real SETTLE_NS = 100.0;
  localparam real CHECK_NS = 3000.0;

  logic         rx_wclk;
  logic [63:0]  rx_data;
  logic         rx_valid;
  logic         core_clk;
  logic         rate_a;
  logic         rate_b;
  logic         scan_clk;
  logic         core_rst_n;
  logic         lane_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         exp_valid;
  logic [127:0] exp_data;
  wire  [1:0]   exp_credit;
  wire          rec_valid;
  logic         rec_ready;
  wire  [91:0]  rec_data;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         rate_sel_b;
  wire  [2:0]   irq_req;
  logic [2:0]   irq_ack;

  sfd_lane dut (
    .rx_wclk    (rx_wclk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_credit (exp_credit),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .rate_sel_b (rate_sel_b),
    .irq_req    (irq_req),
    .irq_ack    (irq_ack)
  );

  // clocks at their func_a periods, with unrelated phases
  initial begin
    core_clk = 1'b0;
    #(0.11);
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rate_a = 1'b0;
    forever #(RATE_A_NS / 2.0) rate_a = ~rate_a;
  end

  initial begin
    rate_b = 1'b0;
    #(0.23);
    forever #(RATE_B_NS / 2.0) rate_b = ~rate_b;
  end

  // the recovered clock follows the selected rate
  real rx_ns = RATE_A_NS;

  initial begin
    rx_wclk = 1'b0;
    #(0.37);
    forever #(rx_ns / 2.0) rx_wclk = ~rx_wclk;
  end

  initial begin
    scan_clk = 1'b0;
    #(3.1);
    forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
  end

  // control outputs: unknown values fail, each output reported once
  int unknown [string];
  int samples;
  bit checking;

  function automatic void control(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $error("control output %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  // data outputs: reported, not failed
  bit data_noted [string];

  function automatic void data(input string name, input bit is_unknown);
    if (is_unknown && !data_noted.exists(name)) begin
      data_noted[name] = 1'b1;
      $display("note: data output %s has unknown bits at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(posedge core_clk or posedge rate_a or posedge rate_b or posedge rx_wclk or posedge scan_clk) begin
    if (checking) begin
      samples++;
      control("rec_valid", {7'd0, rec_valid});
      control("exp_credit", {6'd0, exp_credit});
      control("cfg_ack", {7'd0, cfg_ack});
      control("irq_req", {5'd0, irq_req});
      control("scan_out", scan_out);
      data("rec_data", $isunknown(rec_data));
      data("cfg_rdata", $isunknown(cfg_rdata));
    end
  end

  // register read through the configuration handshake, driven from a 10 ns clock as at the top
  task automatic cfg_read(input bit [7:0] address);
    cfg_write = 1'b0;
    cfg_addr = address;
    #(10.0);
    cfg_req = 1'b1;
    do #(10.0); while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    do #(10.0); while (cfg_ack !== 1'b0);
    cfg_addr = '0;
  endtask

  // +undriven=NAME leaves that input unknown after reset, for the bad cases in tests/cases
  task automatic leave_undriven(input string name);
    case (name)
      "cfg_req": cfg_req = 1'bx;
      default: $fatal(1, "no input %s to leave undriven", name);
    endcase
    $display("%s left unknown from %0.3f ns", name, $realtime);
  endtask

  initial begin
    #(RESET_NS + SETTLE_NS + CHECK_NS + 2000.0);
    $fatal(1, "watchdog: the run did not end");
  end

  initial begin
    string undriven;
    // idle inputs; while the top's APB domain is in reset the lane sees cfg_req low and irq_ack high
    rx_data = '0;
    rx_valid = 1'b0;
    exp_valid = 1'b0;
    exp_data = '0;
    rec_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rate_sel_b = 1'b0;
    irq_ack = 3'b111;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    irq_ack = 3'b000;
    #(SETTLE_NS);

    if ($value$plusargs("undriven=%s", undriven)) leave_undriven(undriven);
    checking = 1'b1;
    #(CHECK_NS / 2.0);

    // rate B for the second half, with the lane idle
    rate_sel_b = 1'b1;
    rx_ns = RATE_B_NS;
    #(CHECK_NS / 2.0);

    // a read of the pattern counter
    cfg_read(8'h10);
    #(40.0);
    checking = 1'b0;

    if (unknown.size() == 0) begin
      $display("XCHECK PASS: sfd_lane, 5 control outputs known in %0d samples, %0.0f ns idle at rates A and B, one read",
               samples, CHECK_NS);
    end else begin
      foreach (unknown[name]) $display("unknown: %s in %0d of %0d samples", name, unknown[name], samples);
      $display("XCHECK FAIL: sfd_lane, %0d control outputs unknown", unknown.size());
    end
    $finish;
  end

endmodule
