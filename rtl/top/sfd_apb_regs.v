module sfd_apb_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         lane_rst_n,
  input  wire         lane_live,
  input  wire         core_rst_n,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  output reg  [3:0]   cfg_req,
  output reg          cfg_write,
  output reg  [7:0]   cfg_addr,
  output reg  [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata,
  output reg          rate_sel_b,
  output reg  [3:0]   flush,
  input  wire [11:0]  irq_status,
  input  wire [11:0]  irq_mask,
  output wire [11:0]  irq_clear,
  output wire         irq_mask_write
);

  localparam IDLE   = 3'd0;
  localparam LAUNCH = 3'd1;
  localparam ARM    = 3'd2;
  localparam WAIT   = 3'd3;
  localparam DONE   = 3'd4;

  reg  [2:0]  state;
  reg  [1:0]  lane;
  reg         ready_q;
  reg         error_q;
  reg  [31:0] rdata_q;
  wire        handshake_rst_n;
  wire [3:0]  ack;
  wire        setup;
  wire        complete;
  wire        global_hit;
  wire        lane_hit;
  wire [1:0]  target;
  wire        start;
  wire        refuse;
  wire        global_write;
  wire        aborted;
  wire        acked;
  reg  [31:0] global_rdata;

  assign handshake_rst_n = rst_n & lane_rst_n;

  // acknowledge synchronizers
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_ack
      sfd_sync2 #(
        .RESET_VALUE(1'b0)
      ) u_ack_sync (
        .clk  (clk),
        .rst_n(handshake_rst_n),
        .d    (cfg_ack[index]),
        .q    (ack[index])
      );
    end
  endgenerate

  // address decode; a transfer whose setup phase met the reset is taken up
  // in its access phase, so that it ends once the reset is released
  assign setup      = psel & ~ready_q & (~penable | (state == IDLE));
  assign complete   = psel & penable & ready_q;
  assign global_hit = (paddr[11:5] == 7'd0) & (paddr[4:2] <= 3'd4);
  assign lane_hit   = (paddr[11:10] == 2'b01);
  assign target     = paddr[9:8];

  // the response is decided in the setup phase and registered, so that
  // prdata, pready and pslverr leave from flops; a lane in reset or an
  // unmapped address ends with an error in the first access cycle
  assign refuse  = (state == IDLE) & setup & ~global_hit & (~lane_hit | ~lane_live);
  assign start   = (state == LAUNCH) & lane_live & ~ack[lane];
  assign global_write = rst_n & (state == IDLE) & complete & pwrite & global_hit;
  assign aborted = ((state == LAUNCH) | (state == ARM) | (state == WAIT)) & ~lane_live;
  assign acked   = (state == WAIT) & lane_live & ack[lane];

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= (setup & lane_hit & lane_live) ? LAUNCH : IDLE;
        LAUNCH:  state <= aborted ? DONE : (start ? ARM : LAUNCH);
        ARM:     state <= aborted ? DONE : WAIT;
        WAIT:    state <= (aborted | acked) ? DONE : WAIT;
        DONE:    state <= complete ? IDLE : DONE;
        default: state <= IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane <= 2'd0;
    end else if ((state == IDLE) & setup) begin
      lane <= target;
    end
  end

  // registered response
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if (complete) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if ((state == IDLE) & setup & global_hit) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      rdata_q <= pwrite ? 32'd0 : global_rdata;
    end else if (refuse | aborted) begin
      ready_q <= 1'b1;
      error_q <= 1'b1;
      rdata_q <= 32'd0;
    end else if (acked) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      rdata_q <= cfg_write ? 32'd0 : cfg_rdata[32*lane +: 32];
    end
  end

  // request held with address and data until the acknowledge is seen; the
  // address is a byte address of 32-bit registers, its two low bits 0
  always @(posedge clk) begin
    if (start) begin
      cfg_write <= pwrite;
      cfg_addr  <= {paddr[7:2], 2'b00};
      cfg_wdata <= pwdata;
    end
  end

  always @(posedge clk) begin
    if (!handshake_rst_n) begin
      cfg_req <= 4'b0000;
    end else if (state == ARM) begin
      cfg_req[lane] <= 1'b1;
    end else if (acked) begin
      cfg_req[lane] <= 1'b0;
    end
  end

  // the lane write itself updates the copy of CTRL.FLUSH
  always @(posedge clk) begin
    if (!lane_rst_n) begin
      flush <= 4'b0000;
    end else if (rst_n && acked && cfg_write && cfg_addr == 8'h00) begin
      flush[lane] <= cfg_wdata[0];
    end
  end

  // global registers
  always @(posedge clk) begin
    if (!lane_rst_n) begin
      rate_sel_b <= 1'b0;
    end else if (global_write && paddr[4:2] == 3'd1) begin
      rate_sel_b <= pwdata[0];
    end
  end

  assign irq_clear      = (global_write && paddr[4:2] == 3'd2) ? pwdata[11:0] : 12'd0;
  assign irq_mask_write = global_write && paddr[4:2] == 3'd3;

  always @(*) begin
    case (paddr[4:2])
      3'd0:    global_rdata = 32'h5346_4401;
      3'd1:    global_rdata = {31'd0, rate_sel_b};
      3'd2:    global_rdata = {20'd0, irq_status};
      3'd3:    global_rdata = {20'd0, irq_mask};
      3'd4:    global_rdata = {24'd0, flush, 2'b00, ~core_rst_n, ~lane_rst_n};
      default: global_rdata = 32'd0;
    endcase
  end

  // completion
  assign pready  = ready_q;
  assign pslverr = error_q;
  assign prdata  = rdata_q;

endmodule
