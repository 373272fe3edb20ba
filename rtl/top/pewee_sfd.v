module pewee_sfd (
  input  wire [63:0]  rx0_data,
  input  wire [63:0]  rx1_data,
  input  wire [63:0]  rx2_data,
  input  wire [63:0]  rx3_data,
  input  wire         rx0_valid,
  input  wire         rx1_valid,
  input  wire         rx2_valid,
  input  wire         rx3_valid,
  input  wire         rx_wclk0,
  input  wire         rx_wclk1,
  input  wire         rx_wclk2,
  input  wire         rx_wclk3,
  input  wire         pat_valid,
  output wire [3:0]   pat_ready,
  input  wire [1:0]   pat_lane,
  input  wire [511:0] pat_data,
  output wire         fail_valid,
  input  wire         fail_ready,
  output wire [127:0] fail_data,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  output wire         irq,
  input  wire         core_clk,
  input  wire         rate_a,
  input  wire         rate_b,
  input  wire         pclk,
  input  wire         scan_clk,
  input  wire         core_rst_n,
  input  wire         lane_rst_n,
  input  wire         presetn,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  wire          core_clk_root;
  wire          pclk_root;
  wire          core_rst_core_n;
  wire          lane_rst_core_n;
  wire          apb_rst_n;
  wire          lane_rst_apb_n;
  wire          lane_live_apb;
  wire          core_rst_apb_n;
  wire          loop_rst_n;
  reg           loop_rst_pat_n;
  reg  [3:0]    loop_rst_feed_n;
  reg           loop_rst_arb_n;
  reg           loop_rst_xbar_n;
  reg           core_rst_collect_n;
  reg  [1:0]    core_rst_log_n;
  reg           core_rst_out_n;
  wire          handshake_rst_n;
  wire [3:0]    pat_ready_reg;

  wire [3:0]    exp_valid;
  wire [511:0]  exp_data;
  wire [7:0]    exp_credit;
  wire [3:0]    rec_valid;
  wire [3:0]    rec_ready;
  wire [367:0]  rec_data;
  wire [3:0]    cfg_req;
  wire          cfg_write;
  wire [7:0]    cfg_addr;
  wire [31:0]   cfg_wdata;
  wire [3:0]    cfg_ack;
  wire [127:0]  cfg_rdata;
  wire          rate_sel_b;
  wire [11:0]   irq_req;
  wire [11:0]   irq_ack;

  wire [3:0]    flush;
  wire [3:0]    hold;
  wire [3:0]    request;
  wire [3:0]    grant;
  wire [39:0]   read_ptr;
  wire [35:0]   read_entry;
  wire [31:0]   written;
  wire [7:0]    write_grant;
  wire [7:0]    queue_pending;
  wire [63:0]   queue_row;
  wire [7:0]    queue_live;
  wire [1023:0] queue_data;
  wire [7:0]    bank_ce;
  wire [7:0]    bank_we;
  wire [63:0]   bank_addr;
  wire [1023:0] bank_rdata;
  wire [3:0]    read_valid;
  wire [11:0]   read_bank;

  wire [9:0]    log_write_count;
  wire [9:0]    log_freed_count;
  wire [1:0]    log_write;
  wire [15:0]   log_row;
  wire [187:0]  log_data;
  wire [1:0]    log_read;
  wire [7:0]    log_read_row;
  wire [1:0]    log_read_waiting;
  wire [1:0]    log_read_done;
  wire [187:0]  log_rdata;

  wire [11:0]   irq_status;
  wire [11:0]   irq_mask;
  wire [11:0]   irq_clear;
  wire          irq_mask_write;

  // clock roots and reset synchronizers
  sfd_top_clocks u_clocks (
    .core_clk       (core_clk),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .presetn        (presetn),
    .core_clk_root  (core_clk_root),
    .pclk_root      (pclk_root),
    .core_rst_core_n(core_rst_core_n),
    .lane_rst_core_n(lane_rst_core_n),
    .apb_rst_n      (apb_rst_n),
    .lane_rst_apb_n (lane_rst_apb_n),
    .lane_live_apb  (lane_live_apb),
    .core_rst_apb_n (core_rst_apb_n)
  );

  // either reset clears the expected-data loop
  assign loop_rst_n      = core_rst_core_n & lane_rst_core_n;

  // each unit takes its own copy of the synchronized resets, one cycle later,
  // so that no reset net spans the strip and all units leave reset together
  always @(posedge core_clk_root) begin
    loop_rst_pat_n     <= loop_rst_n;
    loop_rst_feed_n    <= {4{loop_rst_n}};
    loop_rst_arb_n     <= loop_rst_n;
    loop_rst_xbar_n    <= loop_rst_n;
    core_rst_collect_n <= core_rst_core_n;
    core_rst_log_n     <= {2{core_rst_core_n}};
    core_rst_out_n     <= core_rst_core_n;
  end

  assign handshake_rst_n = apb_rst_n & lane_rst_apb_n;

  // lane partitions
  sfd_lane u_lane0 (
    .rx_wclk    (rx_wclk0),
    .rx_data    (rx0_data),
    .rx_valid   (rx0_valid),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .exp_valid  (exp_valid[0]),
    .exp_data   (exp_data[127:0]),
    .exp_credit (exp_credit[1:0]),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_data   (rec_data[91:0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .rate_sel_b (rate_sel_b),
    .irq_req    (irq_req[2:0]),
    .irq_ack    (irq_ack[2:0])
  );

  sfd_lane u_lane1 (
    .rx_wclk    (rx_wclk1),
    .rx_data    (rx1_data),
    .rx_valid   (rx1_valid),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .exp_valid  (exp_valid[1]),
    .exp_data   (exp_data[255:128]),
    .exp_credit (exp_credit[3:2]),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_data   (rec_data[183:92]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .rate_sel_b (rate_sel_b),
    .irq_req    (irq_req[5:3]),
    .irq_ack    (irq_ack[5:3])
  );

  sfd_lane u_lane2 (
    .rx_wclk    (rx_wclk2),
    .rx_data    (rx2_data),
    .rx_valid   (rx2_valid),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .exp_valid  (exp_valid[2]),
    .exp_data   (exp_data[383:256]),
    .exp_credit (exp_credit[5:4]),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_data   (rec_data[275:184]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .rate_sel_b (rate_sel_b),
    .irq_req    (irq_req[8:6]),
    .irq_ack    (irq_ack[8:6])
  );

  sfd_lane u_lane3 (
    .rx_wclk    (rx_wclk3),
    .rx_data    (rx3_data),
    .rx_valid   (rx3_valid),
    .core_clk   (core_clk),
    .rate_a     (rate_a),
    .rate_b     (rate_b),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .exp_valid  (exp_valid[3]),
    .exp_data   (exp_data[511:384]),
    .exp_credit (exp_credit[7:6]),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_data   (rec_data[367:276]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .rate_sel_b (rate_sel_b),
    .irq_req    (irq_req[11:9]),
    .irq_ack    (irq_ack[11:9])
  );
  assign scan_out[39:32] = 8'd0;

  // pattern stream and write queues
  sfd_pat_in u_pat_in (
    .clk          (core_clk_root),
    .rst_n        (loop_rst_pat_n),
    .hold         (hold),
    .pat_valid    (pat_valid),
    .pat_lane     (pat_lane),
    .pat_data     (pat_data),
    .pat_ready    (pat_ready_reg),
    .read_ptr     (read_ptr),
    .write_grant  (write_grant),
    .write_issue  (bank_we),
    .queue_pending(queue_pending),
    .queue_row    (queue_row),
    .queue_live   (queue_live),
    .queue_data   (queue_data)
  );

  // the unit's reset copy lags the synchronizers by a cycle and its ready
  // register by one more, so an asserted loop reset forces pat_ready low at once
  // and no beat moves while the loop is in reset
  assign pat_ready = pat_ready_reg & {4{loop_rst_n}};

  // lane feeds, flush copies held as a reset of the feed. Only the lane reset,
  // which clears the copies, clears their synchronizers, so pat_ready stays low
  // through a core reset that meets a flush.
  sfd_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_flush_sync0 (
    .clk  (core_clk_root),
    .rst_n(lane_rst_core_n),
    .d    (flush[0]),
    .q    (hold[0])
  );

  sfd_lane_feed u_feed0 (
    .clk       (core_clk_root),
    .rst_n     (loop_rst_feed_n[0]),
    .hold      (hold[0]),
    .exp_credit(exp_credit[1:0]),
    .grant     (grant[0]),
    .written   (written[7:0]),
    .request   (request[0]),
    .read_ptr  (read_ptr[9:0])
  );

  sfd_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_flush_sync1 (
    .clk  (core_clk_root),
    .rst_n(lane_rst_core_n),
    .d    (flush[1]),
    .q    (hold[1])
  );

  sfd_lane_feed u_feed1 (
    .clk       (core_clk_root),
    .rst_n     (loop_rst_feed_n[1]),
    .hold      (hold[1]),
    .exp_credit(exp_credit[3:2]),
    .grant     (grant[1]),
    .written   (written[15:8]),
    .request   (request[1]),
    .read_ptr  (read_ptr[19:10])
  );

  sfd_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_flush_sync2 (
    .clk  (core_clk_root),
    .rst_n(lane_rst_core_n),
    .d    (flush[2]),
    .q    (hold[2])
  );

  sfd_lane_feed u_feed2 (
    .clk       (core_clk_root),
    .rst_n     (loop_rst_feed_n[2]),
    .hold      (hold[2]),
    .exp_credit(exp_credit[5:4]),
    .grant     (grant[2]),
    .written   (written[23:16]),
    .request   (request[2]),
    .read_ptr  (read_ptr[29:20])
  );

  sfd_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_flush_sync3 (
    .clk  (core_clk_root),
    .rst_n(lane_rst_core_n),
    .d    (flush[3]),
    .q    (hold[3])
  );

  sfd_lane_feed u_feed3 (
    .clk       (core_clk_root),
    .rst_n     (loop_rst_feed_n[3]),
    .hold      (hold[3]),
    .exp_credit(exp_credit[7:6]),
    .grant     (grant[3]),
    .written   (written[31:24]),
    .request   (request[3]),
    .read_ptr  (read_ptr[39:30])
  );
  // bank arbiter, bank and row of each lane's next entry
  assign read_entry = {read_ptr[38:30], read_ptr[28:20], read_ptr[18:10], read_ptr[8:0]};

  sfd_bank_arb u_arb (
    .clk          (core_clk_root),
    .rst_n        (loop_rst_arb_n),
    .request      (request),
    .read_entry   (read_entry),
    .queue_pending(queue_pending),
    .queue_row    (queue_row),
    .queue_live   (queue_live),
    .grant        (grant),
    .write_grant  (write_grant),
    .written      (written),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .read_valid   (read_valid),
    .read_bank    (read_bank)
  );

  // expected-data banks
  sfd_bank u_bank0 (
    .clk  (core_clk_root),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[7:0]),
    .wdata(queue_data[127:0]),
    .rdata(bank_rdata[127:0])
  );

  sfd_bank u_bank1 (
    .clk  (core_clk_root),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[15:8]),
    .wdata(queue_data[255:128]),
    .rdata(bank_rdata[255:128])
  );

  sfd_bank u_bank2 (
    .clk  (core_clk_root),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[23:16]),
    .wdata(queue_data[383:256]),
    .rdata(bank_rdata[383:256])
  );

  sfd_bank u_bank3 (
    .clk  (core_clk_root),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[31:24]),
    .wdata(queue_data[511:384]),
    .rdata(bank_rdata[511:384])
  );

  sfd_bank u_bank4 (
    .clk  (core_clk_root),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[39:32]),
    .wdata(queue_data[639:512]),
    .rdata(bank_rdata[639:512])
  );

  sfd_bank u_bank5 (
    .clk  (core_clk_root),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[47:40]),
    .wdata(queue_data[767:640]),
    .rdata(bank_rdata[767:640])
  );

  sfd_bank u_bank6 (
    .clk  (core_clk_root),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[55:48]),
    .wdata(queue_data[895:768]),
    .rdata(bank_rdata[895:768])
  );

  sfd_bank u_bank7 (
    .clk  (core_clk_root),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[63:56]),
    .wdata(queue_data[1023:896]),
    .rdata(bank_rdata[1023:896])
  );
  sfd_xbar u_xbar (
    .clk       (core_clk_root),
    .rst_n     (loop_rst_xbar_n),
    .read_valid(read_valid),
    .read_bank (read_bank),
    .bank_rdata(bank_rdata),
    .exp_valid (exp_valid),
    .exp_data  (exp_data)
  );

  // fail records; rec_ready is registered from the resets one cycle ahead of the
  // collector's copy, so it is low in every cycle in which the collector or the
  // lane's record FIFO is in reset
  sfd_fail_collect u_collect (
    .clk        (core_clk_root),
    .rst_n      (core_rst_collect_n),
    .ready_rst_n(loop_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .freed_count(log_freed_count),
    .write_count(log_write_count),
    .log_write  (log_write),
    .log_row    (log_row),
    .log_data   (log_data)
  );

  sfd_fail_log u_log0 (
    .clk         (core_clk_root),
    .rst_n       (core_rst_log_n[0]),
    .write       (log_write[0]),
    .write_row   (log_row[7:0]),
    .write_data  (log_data[93:0]),
    .read        (log_read[0]),
    .read_row    (log_read_row),
    .read_waiting(log_read_waiting[0]),
    .read_done   (log_read_done[0]),
    .read_data   (log_rdata[93:0])
  );

  sfd_fail_log u_log1 (
    .clk         (core_clk_root),
    .rst_n       (core_rst_log_n[1]),
    .write       (log_write[1]),
    .write_row   (log_row[15:8]),
    .write_data  (log_data[187:94]),
    .read        (log_read[1]),
    .read_row    (log_read_row),
    .read_waiting(log_read_waiting[1]),
    .read_done   (log_read_done[1]),
    .read_data   (log_rdata[187:94])
  );
  sfd_fail_out u_fail_out (
    .clk             (core_clk_root),
    .rst_n           (core_rst_out_n),
    .write_count     (log_write_count),
    .freed_count     (log_freed_count),
    .log_read        (log_read),
    .log_read_row    (log_read_row),
    .log_read_waiting(log_read_waiting),
    .log_read_done   (log_read_done),
    .log_rdata       (log_rdata),
    .fail_ready      (fail_ready),
    .fail_valid      (fail_valid),
    .fail_data       (fail_data)
  );

  // APB registers and interrupts
  sfd_apb_regs u_apb (
    .clk           (pclk_root),
    .rst_n         (apb_rst_n),
    .lane_rst_n    (lane_rst_apb_n),
    .lane_live     (lane_live_apb),
    .core_rst_n    (core_rst_apb_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .rate_sel_b    (rate_sel_b),
    .flush         (flush),
    .irq_status    (irq_status),
    .irq_mask      (irq_mask),
    .irq_clear     (irq_clear),
    .irq_mask_write(irq_mask_write)
  );

  sfd_irq u_irq (
    .clk            (pclk_root),
    .rst_n          (apb_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .irq_req        (irq_req),
    .irq_ack        (irq_ack),
    .status_clear   (irq_clear),
    .mask_write     (irq_mask_write),
    .mask_wdata     (pwdata[11:0]),
    .status         (irq_status),
    .mask           (irq_mask),
    .irq            (irq)
  );

endmodule
