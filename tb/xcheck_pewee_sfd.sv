module xcheck_pewee_sfd;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam real CORE_NS = 0.6779;
  localparam real RATE_A_NS = 1.0;
  localparam real RATE_B_NS = 1.6;
  localparam real PCLK_NS = 10.0;
  localparam real SCAN_NS = 10.0;
  // four cycles of the slowest clock that a reset reaches (pclk)
  localparam real RESET_NS = 40.0;
  localparam real SETTLE_NS = 100.0;
  localparam real CHECK_NS = 3000.0;

  logic         core_clk;
  logic         rate_a;
  logic         rate_b;
  logic         pclk;
  logic         scan_clk;
  logic [LANES-1:0] rx_wclk;
  logic [LANES-1:0] rx_valid;
  logic [63:0]  rx_data [LANES];
  logic         core_rst_n;
  logic         lane_rst_n;
  logic         presetn;
  logic         pat_valid;
  logic [1:0]   pat_lane;
  logic [511:0] pat_data;
  wire  [3:0]   pat_ready;
  wire          fail_valid;
  logic         fail_ready;
  wire  [127:0] fail_data;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  pewee_sfd dut (
    .rx0_data   (rx_data[0]),
    .rx1_data   (rx_data[1]),
    .rx2_data   (rx_data[2]),
    .rx3_data   (rx_data[3]),
    .rx0_valid  (rx_valid[0]),
    .rx1_valid  (rx_valid[1]),
    .rx2_valid  (rx_valid[2]),
    .rx3_valid  (rx_valid[3]),
    .rx_wclk0   (rx_wclk[0]),
    .rx_wclk1   (rx_wclk[1]),
    .rx_wclk2   (rx_wclk[2]),
    .rx_wclk3   (rx_wclk[3]),
    .pat_valid  (pat_valid),
    .pat_ready  (pat_ready),
    .pat_lane   (pat_lane),
    .pat_data   (pat_data),
    .fail_valid (fail_valid),
    .fail_ready (fail_ready),
    .fail_data  (fail_data),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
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
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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

  initial begin
    pclk = 1'b0;
    #(1.7);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    #(3.1);
    forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
  end

  // the recovered clocks follow the selected rate
  real rx_ns = RATE_A_NS;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      rx_wclk[lane] = 1'b0;
      #(0.37 + 0.19 * lane);
      forever #(rx_ns / 2.0) rx_wclk[lane] = ~rx_wclk[lane];
    end
  end

  // control outputs: unknown values fail, each output reported once
  int unknown [string];
  int samples;
  bit checking;

  function automatic void control(input string name, input logic [39:0] value);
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

  always @(posedge core_clk or posedge rate_a or posedge rate_b or posedge pclk or posedge scan_clk
           or posedge rx_wclk[0] or posedge rx_wclk[1] or posedge rx_wclk[2] or posedge rx_wclk[3]) begin
    if (checking) begin
      samples++;
      control("pat_ready", {36'd0, pat_ready});
      control("fail_valid", {39'd0, fail_valid});
      control("pready", {39'd0, pready});
      control("pslverr", {39'd0, pslverr});
      control("irq", {39'd0, irq});
      control("scan_out", scan_out);
      data("fail_data", $isunknown(fail_data));
      data("prdata", $isunknown(prdata));
    end
  end

  // APB access, driven on the falling edge of pclk
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    $display("%s of %h: %h%s at %0.3f ns", write ? "write" : "read", address, write ? wdata : prdata,
             pslverr ? " with pslverr" : "", $realtime);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // +undriven=NAME leaves that input unknown after reset, for the bad cases in tests/cases
  task automatic leave_undriven(input string name);
    case (name)
      "pat_valid": pat_valid = 1'bx;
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
    // idle inputs
    rx_valid = '0;
    for (int lane = 0; lane < LANES; lane++) rx_data[lane] = '0;
    pat_valid = 1'b0;
    pat_lane = '0;
    pat_data = '0;
    fail_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    presetn = 1'b0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    presetn = 1'b1;
    #(SETTLE_NS);

    if ($value$plusargs("undriven=%s", undriven)) leave_undriven(undriven);
    checking = 1'b1;
    #(CHECK_NS / 2.0);

    // rate B (CTRL.RATE_SEL_B) for the second half, with the lanes idle
    apb_access(1'b1, 12'h004, 32'd1);
    rx_ns = RATE_B_NS;
    #(CHECK_NS / 2.0);

    // reads of a global and of a lane register, through each lane's handshake
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    for (int lane = 0; lane < LANES; lane++) apb_access(1'b0, 12'h410 + 12'(lane * 256), '0);
    #(PCLK_NS * 4);
    checking = 1'b0;

    if (unknown.size() == 0) begin
      $display("XCHECK PASS: pewee_sfd, 6 control outputs known in %0d samples, %0.0f ns idle at rates A and B, %0d reads",
               samples, CHECK_NS, LANES + 2);
    end else begin
      foreach (unknown[name]) $display("unknown: %s in %0d of %0d samples", name, unknown[name], samples);
      $display("XCHECK FAIL: pewee_sfd, %0d control outputs unknown", unknown.size());
    end
    $finish;
  end

endmodule
