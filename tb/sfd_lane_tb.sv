module sfd_lane_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import sfd_model_pkg::*;

  // slot count: must equal the default CORE_SLOTS of sfd_lane (4 to 10)
  localparam int K = 10;

  localparam real RATE_A_NS = 1.0;
  localparam real RATE_B_NS = 1.6;
  localparam real PCLK_NS = 10.0;
  localparam int CREDITS = 64;

  // ports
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

  // run state
  sfd_lane_model model;
  string test_name;
  int    seed;
  int    errors;
  real   core_ns;
  real   rx_ns;
  int    ppm;
  logic  pclk;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  always @(errors) begin
    if (errors >= 400) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  task automatic note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  // clocks
  initial begin
    core_clk = 0;
    #0.11;
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rate_a = 0;
    forever #(RATE_A_NS / 2.0) rate_a = ~rate_a;
  end

  initial begin
    rate_b = 0;
    #0.23;
    forever #(RATE_B_NS / 2.0) rate_b = ~rate_b;
  end

  initial begin
    rx_wclk = 0;
    #0.37;
    forever #(rx_ns / 2.0) rx_wclk = ~rx_wclk;
  end

  initial begin
    pclk = 0;
    #0.31;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // current lane clock rate, for waits only
  bit rate_is_b;

  task automatic lane_cycles(int count);
    repeat (count) begin
      if (rate_is_b) @(posedge rate_b);
      else @(posedge rate_a);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // reset views of the top: each reset reaches each domain through two flops

  logic [1:0] core_sync_core;
  logic [1:0] lane_sync_core;
  logic [1:0] flush_sync_core;
  logic [1:0] lane_sync_pclk;
  bit         flush_top;
  bit         apb_reset;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_sync_core <= 2'b00;
    else core_sync_core <= {core_sync_core[0], 1'b1};
  end

  always @(posedge core_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) lane_sync_core <= 2'b00;
    else lane_sync_core <= {lane_sync_core[0], 1'b1};
  end

  always @(posedge core_clk) flush_sync_core <= {flush_sync_core[0], flush_top};

  always @(posedge pclk or negedge lane_rst_n) begin
    if (!lane_rst_n) lane_sync_pclk <= 2'b00;
    else lane_sync_pclk <= {lane_sync_pclk[0], 1'b1};
  end

  wire core_in_reset = !core_sync_core[1] || !lane_sync_core[1];
  wire feed_reset = core_in_reset || flush_sync_core[1];
  wire lane_ok_pclk = lane_sync_pclk[1];

  // ---------------------------------------------------------------------------------------------
  // SerDes: queued words {valid, word}; idle words when the queue is empty

  bit [64:0] rx_q[$];
  int        rx_words_sent;
  int        rx_pops;
  bit        rx_quiet;
  // rx_low: cycles without a word; rx_unseen: words that the lane must drop, kept from the model
  bit        rx_low;
  bit        rx_unseen;

  // model counters after each of the last SerDes words, to bound what the lane has taken in; IN_FLIGHT
  // covers the 16-word elastic buffer and a lane pipeline whose depth the specification leaves open
  localparam int HISTORY = 64;
  localparam int IN_FLIGHT = 40;
  int hist_compared[HISTORY];
  int hist_received[HISTORY];
  int hist_patterns[HISTORY];

  function automatic void history_note(int index);
    hist_compared[index % HISTORY] = model.words_compared;
    hist_received[index % HISTORY] = model.words_received;
    hist_patterns[index % HISTORY] = model.patterns_done;
  endfunction

  // after the bench sets the model's counters from the lane's
  function automatic void history_fill();
    for (int index = 0; index < HISTORY; index++) history_note(index);
  endfunction

  always @(posedge rx_wclk) begin
    bit [64:0] item;
    #0.05;
    // a pop inside a plain if-else was seen to be hoisted and run unconditionally: keep the block form
    if (rx_low) begin
      item = {1'b0, 64'(~IDLE_WORD)};
    end else if (rx_q.size() > 0 && !rx_quiet) begin
      item = rx_q.pop_front();
      rx_pops++;
    end else begin
      item = {1'b1, IDLE_WORD};
    end
    rx_valid = item[64];
    rx_data = item[63:0];
    if (item[64] && !rx_unseen) begin
      model.push_word(item[63:0]);
      rx_words_sent++;
      history_note(rx_words_sent);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // expected-data source with credits

  bit [127:0] exp_q[$];
  int credits;
  int exp_sent;
  int credit_back;
  int exp_pct;
  int feed_reset_cycles;
  int exp_sent_total;
  // the source sends whatever the top's reset view shows, so that an entry can stand on exp_valid at
  // the first core_clk edge after a release
  bit feed_blind;

  always @(posedge core_clk) begin
    bit send;
    bit [127:0] entry;
    send = 0;
    if (feed_reset && !feed_blind) begin
      feed_reset_cycles++;
      if (feed_reset_cycles > 3 && exp_credit !== 2'b00) fail($sformatf("exp_credit %b during reset or flush", exp_credit));
      credits = CREDITS;
      exp_sent = 0;
      credit_back = 0;
    end else begin
      feed_reset_cycles = 0;
      if ($isunknown(exp_credit)) fail("exp_credit unknown");
      else begin
        credits += int'(exp_credit);
        credit_back += int'(exp_credit);
      end
      if (credits > CREDITS) begin
        fail($sformatf("credits returned beyond %0d (holding %0d)", CREDITS, credits));
        credits = CREDITS;
      end
      if (credits > 0 && exp_q.size() > 0 && $urandom_range(99) < exp_pct) begin
        send = 1;
        entry = exp_q.pop_front();
        credits--;
        exp_sent++;
        exp_sent_total++;
      end
    end
    #0.08;
    exp_valid = send;
    exp_data = send ? entry : {$urandom, $urandom, $urandom, $urandom};
  end

  // ---------------------------------------------------------------------------------------------
  // record sink and scoreboard

  int ready_pct;
  bit last_valid;
  bit last_ready;
  bit [91:0] last_data;
  int core_reset_cycles;

  // Each slot's records come as an in-order subsequence of the model's records of that slot. A record
  // may be missing only if the model marks it as one that some round-robin order of the merge can drop.
  bit [91:0] sb_q[MAX_SLOTS][$];
  bit        sb_may_drop[MAX_SLOTS][$];
  int sb_model_index;
  int sb_matched;
  int sb_skipped;
  int sb_droppable;
  int records_taken;

  function automatic void sb_pull();
    while (sb_model_index < model.records.size()) begin
      sb_q[model.record_slots[sb_model_index]].push_back(model.records[sb_model_index]);
      sb_may_drop[model.record_slots[sb_model_index]].push_back(model.record_may_drop[sb_model_index]);
      if (model.record_may_drop[sb_model_index]) sb_droppable++;
      sb_model_index++;
    end
  endfunction

  function automatic void sb_clear();
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      sb_q[slot].delete();
      sb_may_drop[slot].delete();
    end
  endfunction

  // records of the model still owed that no merge order can drop
  function automatic int sb_pending_kept();
    int total;
    sb_pull();
    total = 0;
    for (int slot = 0; slot < K; slot++)
      foreach (sb_may_drop[slot][index]) if (!sb_may_drop[slot][index]) total++;
    return total;
  endfunction

  function automatic int sb_pending();
    int total;
    sb_pull();
    total = 0;
    for (int slot = 0; slot < K; slot++) total += sb_q[slot].size();
    return total;
  endfunction

  task automatic sb_take(bit [91:0] record);
    int found_slot;
    int found_index;
    sb_pull();
    found_slot = -1;
    found_index = -1;
    for (int slot = 0; slot < K && found_slot < 0; slot++) begin
      for (int index = 0; index < sb_q[slot].size(); index++) begin
        if (sb_q[slot][index] == record) begin
          found_slot = slot;
          found_index = index;
          break;
        end
      end
    end
    if (found_slot < 0) begin
      fail($sformatf("unexpected record: %s", record_text(record)));
      for (int slot = 0; slot < K; slot++)
        if (sb_q[slot].size() > 0) $display("  slot %0d owes %0d, first %s", slot, sb_q[slot].size(), record_text(sb_q[slot][0]));
      return;
    end
    if (found_index > 0) begin
      int kept;
      kept = 0;
      for (int index = 0; index < found_index; index++) if (!sb_may_drop[found_slot][index]) kept++;
      if (kept > 0) fail($sformatf("slot %0d: record %s delivered before %0d older record(s), %0d of which no merge order drops, first %s",
                                   found_slot, record_text(record), found_index, kept,
                                   record_text(sb_q[found_slot][0])));
      sb_skipped += found_index;
    end
    for (int index = 0; index <= found_index; index++) begin
      void'(sb_q[found_slot].pop_front());
      void'(sb_may_drop[found_slot].pop_front());
    end
    sb_matched++;
  endtask

  always @(posedge core_clk) begin
    bit ready_next;
    if (core_in_reset) begin
      core_reset_cycles++;
      if (core_reset_cycles > 3 && rec_valid !== 1'b0) fail("rec_valid high during reset");
      last_valid = 0;
    end else begin
      core_reset_cycles = 0;
      if ($isunknown(rec_valid)) fail("rec_valid unknown");
      if (last_valid && !last_ready) begin
        if (rec_valid !== 1'b1) fail("rec_valid dropped while rec_ready was low");
        else if (rec_data !== last_data) fail("rec_data changed while rec_ready was low");
      end
      if (rec_valid === 1'b1 && rec_ready) begin
        if ($isunknown(rec_data)) fail("rec_data unknown");
        records_taken++;
        sb_take(rec_data);
      end
      last_valid = (rec_valid === 1'b1);
      last_ready = rec_ready;
      last_data = rec_data;
    end
    ready_next = !core_in_reset && ($urandom_range(99) < ready_pct);
    #0.08;
    rec_ready = ready_next;
  end

  // ---------------------------------------------------------------------------------------------
  // configuration requester (pclk side of the four-phase handshake)

  logic [1:0] ack_sync;
  bit cfg_busy;
  bit cfg_abort;
  int cfg_count;

  always @(posedge pclk) begin
    if (apb_reset || !lane_ok_pclk) ack_sync <= 2'b00;
    else ack_sync <= {ack_sync[0], cfg_ack};
  end

  // ok = 0 when the access was cut by a reset (the top answers pslverr)
  // One process performs every access, so that the callers stay small. ok = 0 when the access was
  // cut by a reset (the top answers pslverr).
  bit        cfg_go;
  bit        cfg_cmd_write;
  bit [7:0]  cfg_cmd_addr;
  bit [31:0] cfg_cmd_wdata;
  bit [31:0] cfg_result;
  bit        cfg_ok;

  always begin
    int wait_count;
    wait (cfg_go);
    cfg_busy = 1;
    cfg_ok = 0;
    cfg_result = '0;
    @(posedge pclk);
    while (!lane_ok_pclk || apb_reset || ack_sync[1]) @(posedge pclk);
    cfg_write <= cfg_cmd_write;
    cfg_addr <= cfg_cmd_addr;
    cfg_wdata <= cfg_cmd_wdata;
    @(posedge pclk);
    cfg_req <= 1'b1;
    wait_count = 0;
    while (1) begin
      @(posedge pclk);
      if (!lane_ok_pclk || apb_reset || cfg_abort) begin
        cfg_req <= 1'b0;
        wait_count = -1;
        break;
      end
      if (ack_sync[1]) break;
      wait_count++;
      if (wait_count > 200) begin
        fail($sformatf("no cfg_ack for access to 0x%02h", cfg_cmd_addr));
        cfg_req <= 1'b0;
        wait_count = -1;
        break;
      end
    end
    if (wait_count >= 0) begin
      cfg_result = cfg_rdata;
      if ($isunknown(cfg_rdata)) fail($sformatf("cfg_rdata unknown at 0x%02h", cfg_cmd_addr));
      if (cfg_cmd_write && cfg_cmd_addr == REG_CTRL) flush_top = cfg_cmd_wdata[0];
      cfg_req <= 1'b0;
      wait_count = 0;
      while (1) begin
        @(posedge pclk);
        if (!lane_ok_pclk || apb_reset) break;
        if (!ack_sync[1]) break;
        wait_count++;
        if (wait_count > 200) begin
          fail("cfg_ack stays high after the request fell");
          break;
        end
      end
      cfg_ok = 1;
      cfg_count++;
    end
    cfg_busy = 0;
    cfg_go = 0;
  end

  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    while (cfg_go || cfg_busy) @(posedge pclk);
    cfg_cmd_write = write;
    cfg_cmd_addr = addr;
    cfg_cmd_wdata = wdata;
    cfg_go = 1;
    wait (!cfg_go);
    rdata = cfg_result;
    ok = cfg_ok;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit ok;
    cfg_access(1, addr, data, rdata, ok);
    if (!ok) fail($sformatf("write to 0x%02h cut", addr));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    bit ok;
    cfg_access(0, addr, 32'd0, data, ok);
    if (!ok) fail($sformatf("read of 0x%02h cut", addr));
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // interrupt acknowledger: two flops and an edge flop per source, the level returns on irq_ack

  logic [2:0] irq_s1;
  logic [2:0] irq_s2;
  logic [2:0] irq_s3;
  int fires[3];
  bit irq_hold;

  always @(posedge pclk) begin
    if (apb_reset || !lane_ok_pclk) begin
      irq_s1 <= 3'b000;
      irq_s2 <= 3'b000;
      irq_s3 <= 3'b000;
    end else if (!irq_hold) begin
      irq_s1 <= irq_req;
      irq_s2 <= irq_s1;
      irq_s3 <= irq_s2;
      for (int source = 0; source < 3; source++) begin
        if (irq_s2[source] && !irq_s3[source]) begin
          fires[source]++;
          if (source == IRQ_FRAME_ERR) $display("[%0.3f ns] FRAME_ERR interrupt", $realtime);
        end
      end
    end
  end

  always @(*) irq_ack = apb_reset ? 3'b111 : irq_s2;

  // ---------------------------------------------------------------------------------------------
  // handshake protocol monitors, sampled on the lane clock sources

  bit [2:0]  mon_req;
  bit        mon_ack;
  bit [31:0] mon_rdata;
  bit        mon_cfg_req;
  bit        mon_valid;
  bit        mon_off;

  int mon_reset_cycles;

  task automatic monitor_sample();
    if (!lane_rst_n) begin
      mon_reset_cycles++;
      if (mon_reset_cycles > 4 && (cfg_ack !== 1'b0 || irq_req !== 3'b000))
        fail($sformatf("cfg_ack %b irq_req %b during lane_rst_n", cfg_ack, irq_req));
    end else begin
      mon_reset_cycles = 0;
    end
    if (!lane_rst_n || mon_off) mon_valid = 0;
    else begin
      if ($isunknown(irq_req) || $isunknown(cfg_ack)) fail("irq_req or cfg_ack unknown");
      if (mon_valid) begin
        for (int source = 0; source < 3; source++) begin
          if (!mon_req[source] && irq_req[source] && irq_ack[source])
            fail($sformatf("irq_req[%0d] rose while irq_ack was high", source));
          if (mon_req[source] && !irq_req[source] && !irq_ack[source])
            fail($sformatf("irq_req[%0d] fell without irq_ack", source));
        end
        if (!mon_ack && cfg_ack && !mon_cfg_req && !cfg_req) fail("cfg_ack rose without cfg_req");
        if (mon_ack && !cfg_ack && cfg_req) fail("cfg_ack fell while cfg_req was high");
        if (mon_ack && cfg_ack && cfg_rdata !== mon_rdata) fail("cfg_rdata changed while cfg_ack was high");
      end
      mon_valid = 1;
    end
    mon_req = irq_req;
    mon_ack = cfg_ack;
    mon_rdata = cfg_rdata;
    mon_cfg_req = cfg_req;
  endtask

  always @(posedge rate_a) if (!rate_is_b) monitor_sample();
  always @(posedge rate_b) if (rate_is_b) monitor_sample();

  // ---------------------------------------------------------------------------------------------
  // layouts and pattern generation

  bit [27:0] table_rows[64];
  int        layout_need[64];
  int        layout_starts[$];
  int        core_base;
  int        pattern_number;
  int        current_layout;
  int        fail_permille;
  int        idle_min;
  int        idle_max;
  int        gap_pct;
  bit        flip_all;
  int        sparse_slot;
  int        sparse_every;

  function automatic int core_of_row(int row);
    return (row + core_base) & 15;
  endfunction

  task automatic table_write_rows(int row, bit [27:0] values[$]);
    reg_write(REG_TABLE_ADDR, row & 63);
    foreach (values[index]) begin
      reg_write(REG_TABLE_DATA, {4'd0, values[index]});
      table_rows[(row + index) & 63] = values[index];
      model.write_row(row + index, values[index]);
    end
  endtask

  // a layout of K rows at start; mode 0 random, 1 all slots enabled, 2 minimum packet of K equal fields
  task automatic write_layout(int start, int mode);
    bit [27:0] values[$];
    int packet_limit;
    int need;
    need = 1;
    packet_limit = (mode == 2) ? 64 : (($urandom_range(3) == 0) ? 64 : $urandom_range(64, 640));
    for (int slot = 0; slot < K; slot++) begin
      int width;
      int offset;
      bit enable;
      if (mode == 2) begin
        width = 64 / K;
        offset = slot * width;
        enable = 1;
      end else begin
        case ($urandom_range(5))
          0: width = 64;
          1: width = 1;
          2: width = $urandom_range(1, 8);
          default: width = $urandom_range(1, 64);
        endcase
        if (width > packet_limit) width = packet_limit;
        offset = $urandom_range(0, packet_limit - width);
        enable = (mode == 1) ? 1'b1 : ($urandom_range(9) != 0);
      end
      values.push_back(make_row(enable, core_of_row(start + slot), width, offset));
      if (enable && offset + width > need) need = offset + width;
    end
    table_write_rows(start, values);
    layout_need[start & 63] = need;
  endtask

  // disjoint layouts at a random base, one of them wrapping past row 63
  task automatic write_layouts(int mode);
    int base;
    base = $urandom_range(63);
    layout_starts.delete();
    for (int index = 0; index < 64 / K; index++) begin
      int start;
      start = (base + index * K) & 63;
      write_layout(start, mode);
      layout_starts.push_back(start);
    end
  endtask

  function automatic int pick_layout();
    return layout_starts[$urandom_range(layout_starts.size() - 1)];
  endfunction

  // Pattern on the current layout into rx_q and the expected stream. quiet_from: payload words from
  // this index carry no fail; entries_given: entries handed to the source (-1 all, for underrun).
  // fail_bit: payload bit forced to fail; special 1: every third payload word sent as an idle word
  // (entries made for the original word), 2: the SerDes stops for 40 cycles before payload word gap_at,
  // 3: 30% of the payload words carry the idle code
  task automatic gen_pattern_body(int words, int packet_bits, int packets, int next_layout,
                                  int quiet_from, int entries_given, int idles, bit [63:0] header_flip,
                                  int fail_bit, int special, int gap_at);
    bit [63:0] header;
    int used_bits;
    int idle_count;
    idle_count = (idles >= 0) ? idles : $urandom_range(idle_min, idle_max);
    for (int index = 0; index < idle_count; index++) begin
      rx_q.push_back({1'b1, IDLE_WORD});
      if ($urandom_range(99) < gap_pct) rx_q.push_back({1'b0, 64'(~IDLE_WORD)});
    end
    header = make_header(pattern_number, words, packet_bits, packets, next_layout) ^ header_flip;
    rx_q.push_back({1'b1, header});
    used_bits = packet_bits * packets;
    for (int t = 0; t < words; t++) begin
      bit [63:0] data;
      bit [63:0] mask;
      bit [63:0] flip;
      bit [63:0] expected;
      case ($urandom_range(63))
        0: data = {$urandom, 32'h0707_0707};
        1: data = {8'hFB, 24'($urandom), $urandom};
        2: data = 64'd0;
        default: data = {$urandom, $urandom};
      endcase
      if (special == 3 && $urandom_range(9) < 3) data = IDLE_WORD;
      case ($urandom_range(7))
        0: mask = {$urandom, $urandom};
        1: mask = {$urandom, $urandom} | {$urandom, $urandom};
        default: mask = '1;
      endcase
      flip = '0;
      if (flip_all && t < quiet_from) begin
        mask = '1;
        flip = {$urandom, $urandom} | {$urandom, $urandom};
        // one slot of an equal-field layout fails only in every sparse_every-th packet
        if (sparse_every > 0) begin
          bit [63:0] field;
          field = ((64'd1 << (64 / K)) - 64'd1) << (sparse_slot * (64 / K));
          flip = flip & ~field;
          if (t % sparse_every == 0) flip[sparse_slot * (64 / K)] = 1'b1;
        end
      end else if (t < quiet_from && $urandom_range(999) < fail_permille) begin
        flip[$urandom_range(63)] = 1'b1;
        if ($urandom_range(3) == 0) flip[$urandom_range(63)] = 1'b1;
        if ($urandom_range(7) == 0) flip = {$urandom, $urandom};
      end
      if (64 * t >= used_bits) begin
        mask = '0;
        flip = {$urandom, $urandom};
      end else if (64 * t + 64 > used_bits) begin
        bit [63:0] filler;
        filler = '1 << (used_bits - 64 * t);
        flip = flip | (filler & {$urandom, $urandom});
        if (t >= quiet_from) mask = mask & ~filler | (filler & {$urandom, $urandom});
      end
      if (t >= quiet_from && 64 * t < used_bits) begin
        bit [63:0] used;
        used = (64 * t + 64 > used_bits) ? ~('1 << (used_bits - 64 * t)) : '1;
        flip = flip & ~used;
      end
      if (fail_bit >= 0 && fail_bit / 64 == t) begin
        mask[fail_bit % 64] = 1'b1;
        flip[fail_bit % 64] = 1'b1;
      end
      expected = data ^ flip;
      if (entries_given < 0 || t < entries_given) begin
        exp_q.push_back({mask, expected});
        model.push_entry({mask, expected});
      end
      if (special == 2 && t == gap_at) repeat (40) rx_q.push_back({1'b0, 64'd0});
      if (special == 1 && t % 3 == 0) rx_q.push_back({1'b1, IDLE_WORD});
      else rx_q.push_back({1'b1, data});
    end
    pattern_number = (pattern_number + 1) & 1023;
    current_layout = next_layout;
  endtask

  // a random legal pattern on the current layout
  task automatic gen_random_body(int max_words, int quiet_from, int next_layout);
    int words;
    int packet_bits;
    int packets;
    int most;
    int need;
    need = packet_floor();
    case ($urandom_range(3))
      0: words = 16;
      1: words = 4 * $urandom_range(4, 16);
      default: words = 4 * $urandom_range(4, max_words / 4);
    endcase
    case ($urandom_range(3))
      0: packet_bits = need;
      1: packet_bits = $urandom_range(need, need + 64 > 640 ? 640 : need + 64);
      default: packet_bits = $urandom_range(need, 640);
    endcase
    most = 64 * words / packet_bits;
    while (most == 0) begin
      words += 4;
      most = 64 * words / packet_bits;
    end
    packets = ($urandom_range(1) == 0) ? most : $urandom_range(1, most);
    if (next_layout < 0) next_layout = pick_layout();
    gen_pattern_body(words, packet_bits, packets, next_layout, quiet_from, -1, -1, 64'd0, -1, 0, 0);
  endtask

  // services: each runs in a process of its own, so that its code is built once
  bit        gen_go;
  bit        gen_random_kind;
  int        gen_args[10];
  bit [63:0] gen_flip;

  always begin
    wait (gen_go);
    if (gen_random_kind) gen_random_body(gen_args[0], gen_args[1], gen_args[2]);
    else gen_pattern_body(gen_args[0], gen_args[1], gen_args[2], gen_args[3], gen_args[4], gen_args[5],
                          gen_args[6], gen_flip, gen_args[7], gen_args[8], gen_args[9]);
    gen_go = 0;
  end

  task automatic gen_pattern(int words, int packet_bits, int packets, int next_layout,
                             int quiet_from = 1 << 30, int entries_given = -1, int idles = -1,
                             bit [63:0] header_flip = 64'd0, int fail_bit = -1, int special = 0, int gap_at = 0);
    gen_random_kind = 0;
    gen_args = '{words, packet_bits, packets, next_layout, quiet_from, entries_given, idles, fail_bit, special, gap_at};
    gen_flip = header_flip;
    gen_go = 1;
    wait (!gen_go);
  endtask

  task automatic gen_random(int max_words, int quiet_from = 1 << 30, int next_layout = -1);
    gen_random_kind = 1;
    gen_args = '{max_words, quiet_from, next_layout, 0, 0, 0, 0, 0, 0, 0};
    gen_go = 1;
    wait (!gen_go);
  endtask

  bit    check_go;
  string check_where;
  bit    check_exact;

  always begin
    wait (check_go);
    check_quiet_body(check_where, check_exact);
    check_go = 0;
  end

  task automatic check_quiet(string where, bit counters_exact = 1);
    check_where = where;
    check_exact = counters_exact;
    check_go = 1;
    wait (!check_go);
  endtask

  bit settle_go;

  always begin
    wait (settle_go);
    settle_body();
    settle_go = 0;
  end

  task automatic settle();
    settle_go = 1;
    wait (!settle_go);
  endtask

  bit    frame_go;
  string frame_name;
  int    frame_cause;

  always begin
    wait (frame_go);
    framing_case_body(frame_name, frame_cause);
    frame_go = 0;
  end

  task automatic framing_case(string name, int cause);
    frame_name = name;
    frame_cause = cause;
    frame_go = 1;
    wait (!frame_go);
  endtask

  // ---------------------------------------------------------------------------------------------
  // bookkeeping of lane registers expected by the bench

  int exp_records;
  int exp_drops;
  int exp_drops_checked;
  int compared_at_feed_start;
  int frame_errors_seen;
  int fires_expected_frame;
  int phase_events_base;
  int phase_drops_base;
  int phase_fires_base[3];

  task automatic phase_start();
    phase_events_base = model.fail_events;
    phase_drops_base = exp_drops;
    for (int source = 0; source < 3; source++) phase_fires_base[source] = fires[source];
    fires_expected_frame = 0;
  endtask

  task automatic wait_stream_done(int timeout_ns = 200000);
    realtime start;
    start = $realtime;
    while (rx_q.size() > 0 && !rx_quiet) begin
      lane_cycles(16);
      if ($realtime - start > timeout_ns) begin
        fail("stream did not drain");
        return;
      end
    end
  endtask

  // wait until every record expected has come or no record moved for a while
  task automatic wait_records();
    int last_taken;
    int still;
    still = 0;
    last_taken = records_taken;
    while (still < 400) begin
      core_cycles(4);
      if (sb_pending() == 0) still += 40;
      else if (records_taken == last_taken) still++;
      else still = 0;
      last_taken = records_taken;
    end
  endtask

  task automatic settle_body();
    wait_stream_done();
    lane_cycles(120);
    wait_records();
    core_cycles(20);
    model.merge_drained();
  endtask

  // checks at a quiet lane: records, counters, status, sticky fails, credits, interrupts
  task automatic check_quiet_body(string where, bit counters_exact);
    bit [31:0] data;
    int pending;
    int records_reg;
    int drops_reg;
    int expected_credits;
    int kept;
    int droppable;
    pending = sb_pending();
    kept = sb_pending_kept();
    reg_read(REG_RECORDS, data);
    records_reg = int'(data);
    reg_read(REG_DROPS, data);
    drops_reg = int'(data);
    exp_records += sb_matched;
    exp_drops += sb_skipped + pending;
    if (kept > 0)
      fail($sformatf("%s: %0d record(s) of the model never came, %0d of which no merge order drops, first of slot %0d",
                     where, pending, kept, first_pending_slot()));
    sb_clear();
    sb_matched = 0;
    sb_skipped = 0;
    if (records_reg != exp_records) fail($sformatf("%s: RECORDS %0d, expected %0d", where, records_reg, exp_records));
    if (drops_reg != exp_drops) fail($sformatf("%s: DROPS %0d, expected %0d (records delivered %0d)", where, drops_reg,
                                             exp_drops, exp_records));
    if (drops_reg - exp_drops_checked > sb_droppable)
      fail($sformatf("%s: DROPS went from %0d to %0d where at most %0d record(s) can be dropped", where,
                     exp_drops_checked, drops_reg, sb_droppable));
    droppable = sb_droppable;
    sb_droppable = 0;
    exp_drops_checked = drops_reg;
    exp_records = records_reg;
    exp_drops = drops_reg;

    check_counters(where, counters_exact);

    reg_read(REG_STATUS, data);
    if (model.stopped) begin
      // a stopped lane may go on framing: IN_PATTERN and LAYOUT_READY are not checked
      if ((data & 32'h03FF_001E) !== (model.status_word(0) & 32'h03FF_001E))
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h (bits 0 and 5 not checked)", where, data, model.status_word(0)));
    end else if (data !== model.status_word(1)) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, data, model.status_word(1)));
    end

    for (int slot = 0; slot < K; slot++) begin
      reg_expect(REG_SLOT_FAILS + 8 * slot, model.slot_fails[slot][31:0], $sformatf("SLOT_FAILS[%0d] low", slot));
      reg_expect(REG_SLOT_FAILS + 8 * slot + 4, model.slot_fails[slot][63:32], $sformatf("SLOT_FAILS[%0d] high", slot));
    end

    expected_credits = CREDITS - (exp_sent - (model.words_compared - compared_at_feed_start));
    if (!feed_reset && credits != expected_credits)
      fail($sformatf("%s: source holds %0d credits, expected %0d (sent %0d, compared %0d)", where, credits,
                     expected_credits, exp_sent, model.words_compared - compared_at_feed_start));

    if ($isunknown(scan_out)) fail($sformatf("%s: scan_out 0x%02h unknown", where, scan_out));
    check_irqs(where);
    note($sformatf("%s: checked %0d records, %0d drops (%0d droppable since the last check), %0d patterns, %0d words, status 0x%08h",
                   where, exp_records, exp_drops, droppable, model.patterns_done, model.words_compared, data));
  endtask

  // first slot owing a record that no merge order drops, else the first owing any
  function automatic int first_pending_slot();
    for (int slot = 0; slot < K; slot++)
      foreach (sb_may_drop[slot][index]) if (!sb_may_drop[slot][index]) return slot;
    for (int slot = 0; slot < K; slot++) if (sb_q[slot].size() > 0) return slot;
    return -1;
  endfunction

  task automatic check_counters(string where, bit exact);
    bit [31:0] patterns;
    bit [31:0] received;
    bit [31:0] compared;
    reg_read(REG_PATTERNS, patterns);
    reg_read(REG_WORDS_RECEIVED, received);
    reg_read(REG_WORDS_COMPARED, compared);
    if (model.stopped) begin
      // a stopped lane may go on counting patterns and received words
      if (int'(patterns) < model.patterns_done || int'(received) < int'(compared))
        fail($sformatf("%s: PATTERNS %0d and WORDS_RECEIVED %0d of a stopped lane, model %0d and %0d", where,
                       patterns, received, model.patterns_done, model.words_received));
      if (exact && compared != model.words_compared)
        fail($sformatf("%s: WORDS_COMPARED %0d, expected %0d", where, compared, model.words_compared));
      if (!exact && (int'(compared) > model.words_compared || int'(compared) < model.words_compared - 40))
        fail($sformatf("%s: WORDS_COMPARED %0d, expected %0d less at most 40 in flight", where, compared, model.words_compared));
      compared_at_feed_start += int'(compared) - model.words_compared;
      model.patterns_done = int'(patterns);
      model.words_compared = int'(compared);
      model.words_received = int'(received);
      history_fill();
    end else if (exact) begin
      if (patterns != model.patterns_done) fail($sformatf("%s: PATTERNS %0d, expected %0d", where, patterns, model.patterns_done));
      if (received != model.words_received) fail($sformatf("%s: WORDS_RECEIVED %0d, expected %0d", where, received, model.words_received));
      if (compared != model.words_compared) fail($sformatf("%s: WORDS_COMPARED %0d, expected %0d", where, compared, model.words_compared));
    end else begin
      // the lane stopped or was cut inside a pattern: words in flight are not known to the word
      if (patterns != model.patterns_done) fail($sformatf("%s: PATTERNS %0d, expected %0d", where, patterns, model.patterns_done));
      if (int'(compared) > model.words_compared || int'(compared) < model.words_compared - 40)
        fail($sformatf("%s: WORDS_COMPARED %0d, expected %0d less at most 40 in flight", where, compared, model.words_compared));
      if (received < compared || int'(received) > model.words_received + 8192)
        fail($sformatf("%s: WORDS_RECEIVED %0d against WORDS_COMPARED %0d", where, received, compared));
      compared_at_feed_start += int'(compared) - model.words_compared;
      model.words_compared = int'(compared);
      model.words_received = int'(received);
      history_fill();
    end
  endtask

  task automatic check_irqs(string where);
    int fail_fires;
    int drop_fires;
    int frame_fires;
    lane_cycles(10);
    repeat (6) @(posedge pclk);
    frame_fires = fires[IRQ_FRAME_ERR] - phase_fires_base[IRQ_FRAME_ERR];
    fail_fires = fires[IRQ_FAIL] - phase_fires_base[IRQ_FAIL];
    drop_fires = fires[IRQ_DROP] - phase_fires_base[IRQ_DROP];
    if (fires_expected_frame >= 0 ? frame_fires != fires_expected_frame : frame_fires > 1)
      fail($sformatf("%s: FRAME_ERR interrupt fired %0d times, expected %0d", where, frame_fires, fires_expected_frame));
    if ((model.fail_events - phase_events_base > 0) != (fail_fires > 0))
      fail($sformatf("%s: FAIL interrupt fired %0d times for %0d fail records", where, fail_fires,
                     model.fail_events - phase_events_base));
    if (fail_fires > model.fail_events - phase_events_base)
      fail($sformatf("%s: FAIL interrupt fired %0d times, more than %0d records", where, fail_fires,
                     model.fail_events - phase_events_base));
    if ((exp_drops - phase_drops_base > 0) != (drop_fires > 0))
      fail($sformatf("%s: DROP interrupt fired %0d times for %0d drops", where, drop_fires, exp_drops - phase_drops_base));
    if (irq_req !== 3'b000) fail($sformatf("%s: irq_req 0b%03b at a quiet lane", where, irq_req));
    phase_start();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets, flush and stream control

  task automatic clear_stream();
    rx_q.delete();
    exp_q.delete();
  endtask

  // records still owed when a reset ends an epoch were dropped, if they could be
  task automatic end_epoch(string where);
    int pending;
    int kept;
    pending = sb_pending();
    kept = sb_pending_kept();
    if (kept > 0) fail($sformatf("%s: %0d record(s) not delivered before the reset, %0d of which no merge order drops",
                                 where, pending, kept));
    sb_skipped += pending;
    sb_clear();
  endtask

  task automatic lane_reset_start();
    end_epoch("lane_rst_n");
    lane_rst_n = 0;
    rx_quiet = 1;
    clear_stream();
    model.lane_reset();
    history_fill();
    sb_matched = 0;
    sb_skipped = 0;
    sb_droppable = 0;
    exp_records = 0;
    exp_drops = 0;
    exp_drops_checked = 0;
    phase_drops_base = 0;
    flush_top = 0;
    rate_sel_b = 0;
    rate_is_b = 0;
    rx_ns = RATE_A_NS;
  endtask

  task automatic lane_reset_pulse(real hold_ns);
    lane_reset_start();
    #(hold_ns);
    lane_rst_n = 1;
    rx_quiet = 0;
  endtask

  // first pattern number and layout after a reset or flush; words wait for prime_feed
  task automatic restart_stream(int first_layout);
    rx_quiet = 1;
    pattern_number = $urandom_range(1023);
    current_layout = first_layout;
    compared_at_feed_start = model.words_compared;
    model.merge_drained();
  endtask

  // let the SerDes go once the source has sent the first entries
  task automatic prime_feed();
    int start;
    start = exp_sent;
    while (exp_q.size() > 0 && exp_sent - start < 48) @(posedge core_clk);
    core_cycles(8);
    rx_quiet = 0;
  endtask

  task automatic set_first_layout(int row, bit flush = 0);
    reg_write(REG_CTRL, {18'd0, 6'(row), 7'd0, flush});
    model.set_first_layout(row);
  endtask

  // The FLUSH write lands between cfg_req rising and cfg_ack rising at the lane, while the SerDes may
  // still send. The lane has then compared at least the words sent IN_FLIGHT words before the request
  // and at most those sent before the acknowledge.
  int flush_watch;
  int flush_low[3];
  int flush_high[3];

  always @(posedge cfg_req) begin
    if (flush_watch == 1) begin
      int index;
      index = (rx_words_sent > IN_FLIGHT) ? rx_words_sent - IN_FLIGHT : 0;
      flush_low = '{hist_compared[index % HISTORY], hist_received[index % HISTORY], hist_patterns[index % HISTORY]};
      flush_watch = 2;
    end
  end

  always @(posedge cfg_ack) begin
    if (flush_watch == 2) begin
      flush_high = '{model.words_compared, model.words_received, model.patterns_done};
      flush_watch = 0;
    end
  end

  task automatic flush_on();
    bit [31:0] data;
    bit [31:0] patterns;
    bit [31:0] received;
    bit [31:0] compared;
    flush_watch = 1;
    reg_write(REG_CTRL, {18'd0, 6'(model.first_layout), 7'd0, 1'b1});
    rx_quiet = 1;
    clear_stream();
    model.flush();
    if (flush_watch != 0) begin
      fail("flush: cfg_req and cfg_ack edges of the FLUSH write not seen at the lane");
      flush_watch = 0;
      return;
    end

    // a flushed lane drops its pattern and holds its counters
    reg_read(REG_STATUS, data);
    if ((data & 32'h03FF_001F) !== (model.status_word(0) & 32'h03FF_001F))
      fail($sformatf("STATUS 0x%08h while flushed, expected 0x%08h (bit 5 not checked)", data, model.status_word(0)));
    reg_read(REG_PATTERNS, patterns);
    reg_read(REG_WORDS_RECEIVED, received);
    reg_read(REG_WORDS_COMPARED, compared);
    if (int'(compared) < flush_low[0] || int'(compared) > flush_high[0])
      fail($sformatf("flush: WORDS_COMPARED %0d, expected %0d to %0d from the FLUSH write's handshake", compared,
                     flush_low[0], flush_high[0]));
    if (int'(received) < int'(compared) || int'(received) < flush_low[1] || int'(received) > flush_high[1])
      fail($sformatf("flush: WORDS_RECEIVED %0d, expected %0d to %0d and not below WORDS_COMPARED %0d", received,
                     flush_low[1], flush_high[1], compared));
    if (int'(patterns) < flush_low[2] || int'(patterns) > flush_high[2])
      fail($sformatf("flush: PATTERNS %0d, expected %0d to %0d", patterns, flush_low[2], flush_high[2]));
    note($sformatf("flush: landed with %0d words compared, window %0d to %0d", compared, flush_low[0], flush_high[0]));
    compared_at_feed_start += int'(compared) - model.words_compared;
    model.patterns_done = int'(patterns);
    model.words_compared = int'(compared);
    model.words_received = int'(received);
    history_fill();
  endtask

  task automatic flush_lane(int first_layout);
    flush_on();
    lane_cycles(40);
    reg_expect(REG_CTRL, {18'd0, 6'(model.first_layout), 7'd0, 1'b1}, "CTRL while flushed");
    set_first_layout(first_layout, 0);
    while (feed_reset) @(posedge core_clk);
    restart_stream(first_layout);
    lane_cycles(K + 8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // start of every run

  task automatic check_reset_values(string where);
    reg_expect(REG_CTRL, 32'd0, {where, ": CTRL"});
    reg_expect(REG_TABLE_ADDR, 32'd0, {where, ": TABLE_ADDR"});
    reg_expect(REG_PATTERNS, 32'd0, {where, ": PATTERNS"});
    reg_expect(REG_WORDS_RECEIVED, 32'd0, {where, ": WORDS_RECEIVED"});
    reg_expect(REG_WORDS_COMPARED, 32'd0, {where, ": WORDS_COMPARED"});
    reg_expect(REG_RECORDS, 32'd0, {where, ": RECORDS"});
    reg_expect(REG_DROPS, 32'd0, {where, ": DROPS"});
    reg_expect(REG_STATUS, 32'h0000_0020, {where, ": STATUS"});
    for (int slot = 0; slot < K; slot++) begin
      reg_expect(REG_SLOT_FAILS + 8 * slot, 32'd0, {where, ": SLOT_FAILS"});
      reg_expect(REG_SLOT_FAILS + 8 * slot + 4, 32'd0, {where, ": SLOT_FAILS"});
    end
  endtask

  task automatic bring_up();
    rx_quiet = 1;
    lane_rst_n = 0;
    core_rst_n = 0;
    #60;
    lane_rst_n = 1;
    core_rst_n = 1;
    rx_quiet = 0;
    repeat (4) @(posedge pclk);
    lane_cycles(20);
    check_reset_values("after reset");
    core_base = $urandom_range(15);
    phase_start();
  endtask

  function automatic int packet_floor();
    int need;
    need = 64;
    for (int slot = 0; slot < K; slot++) begin
      bit [27:0] row;
      row = table_rows[(current_layout + slot) & 63];
      if (row[27] && int'(row[16:7]) + int'(row[22:17]) + 1 > need) need = int'(row[16:7]) + int'(row[22:17]) + 1;
    end
    return need;
  endfunction

  // a stream of random patterns on random layouts
  task automatic run_stream(int patterns, int max_words);
    for (int index = 0; index < patterns; index++) begin
      while (rx_q.size() > 6000) lane_cycles(64);
      gen_random(max_words);
    end
  endtask

  // new layouts; a lane that has taken a header keeps its numbering and the layout it has named
  task automatic start_layouts(int mode);
    int first;
    write_layouts(mode);
    if (model.have_previous) begin
      rx_quiet = 1;
    end else begin
      first = pick_layout();
      set_first_layout(first);
      restart_stream(first);
    end
    lane_cycles(K + 8);
  endtask

  // the table keeps its rows over a lane reset
  task automatic start_layouts_kept();
    int first;
    for (int row = 0; row < 64; row++) model.write_row(row, table_rows[row]);
    first = pick_layout();
    set_first_layout(first);
    restart_stream(first);
    lane_cycles(K + 8);
  endtask

  task automatic wait_inside_tail(int words_left);
    while (rx_q.size() > words_left) lane_cycles(8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic test_workload();
    note("workload: rate A, K fields a packet, random fields and fails, source and sink at full rate");
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(120, 256);
    settle();
    check_quiet("workload full rate");

    note("workload: layouts with disabled slots, random sink backpressure and source gaps, denser fails");
    start_layouts(0);
    // a sink that holds back can fill the record FIFO and stall the merge, so any record may drop
    ready_pct = 45;
    model.merge_may_stall = 1;
    exp_pct = 85;
    fail_permille = 150;
    gen_random(64);
    prime_feed();
    run_stream(120, 256);
    settle();
    check_quiet("workload backpressure");
    ready_pct = 100;
    model.merge_may_stall = 0;
    exp_pct = 100;

    check_register_map();
  endtask

  task automatic check_register_map();
    bit [31:0] data;
    for (int slot = 0; slot < K; slot++) begin
      bit [63:0] clear;
      clear = {$urandom, $urandom};
      reg_write(REG_SLOT_FAILS + 8 * slot, clear[31:0]);
      reg_write(REG_SLOT_FAILS + 8 * slot + 4, clear[63:32]);
      model.slot_fails[slot] &= ~clear;
      reg_expect(REG_SLOT_FAILS + 8 * slot, model.slot_fails[slot][31:0], "SLOT_FAILS low after clear");
      reg_expect(REG_SLOT_FAILS + 8 * slot + 4, model.slot_fails[slot][63:32], "SLOT_FAILS high after clear");
    end
    for (int offset = 8'h40 + 8 * K; offset < 8'h40 + 8 * K + 8; offset += 4) begin
      reg_write(offset, '1);
      reg_expect(offset, 32'd0, $sformatf("offset 0x%02h beyond the slots", offset));
    end
    reg_expect(8'h24, 32'd0, "offset 0x24");
    reg_expect(8'h3C, 32'd0, "offset 0x3C");
    reg_expect(8'hFC, 32'd0, "offset 0xFC");
    reg_expect(REG_TABLE_DATA, 32'd0, "TABLE_DATA read");
    reg_write(REG_TABLE_ADDR, 32'hFFFF_FFC5);
    reg_expect(REG_TABLE_ADDR, 32'h0000_0005, "TABLE_ADDR keeps bits 5:0");
    reg_write(REG_CTRL, 32'hFFFF_C0FE);
    reg_expect(REG_CTRL, 32'h0000_0000, "CTRL keeps bits 13:8 and 0");
    reg_write(REG_CTRL, 32'h0000_2A00);
    reg_expect(REG_CTRL, 32'h0000_2A00, "CTRL FIRST_LAYOUT");
    model.set_first_layout(6'h2A);
    reg_write(REG_PATTERNS, '1);
    reg_write(REG_RECORDS, '1);
    reg_write(REG_DROPS, '1);
    reg_write(REG_WORDS_RECEIVED, '1);
    reg_write(REG_STATUS, '1);
    reg_expect(REG_PATTERNS, model.patterns_done, "PATTERNS after a write");
    reg_expect(REG_RECORDS, exp_records, "RECORDS after a write");
    reg_expect(REG_DROPS, exp_drops, "DROPS after a write");
    reg_expect(REG_WORDS_RECEIVED, model.words_received, "WORDS_RECEIVED after a write");
    reg_read(REG_STATUS, data);
    if (data !== model.status_word(1)) fail($sformatf("STATUS 0x%08h after a write, expected 0x%08h", data, model.status_word(1)));
    note("register map: sticky clears, unmapped offsets, read-only and write-only registers checked");
  endtask

  task automatic test_rate();
    note("rate: traffic at rate A, switch to B with the lane idle, 500 packets, back to A, 500 packets");
    start_layouts(1);
    fail_permille = 20;
    gen_random(64);
    prime_feed();
    run_stream(20, 128);
    settle();
    check_quiet("rate A before the switch");

    switch_rate(1);
    run_packets(500);
    settle();
    check_quiet("rate B, 500 packets");

    switch_rate(0);
    run_packets(500);
    settle();
    check_quiet("rate A again, 500 packets");
  endtask

  task automatic switch_rate(bit to_b);
    lane_cycles(20);
    @(posedge pclk);
    rate_sel_b <= to_b;
    rx_ns = to_b ? RATE_B_NS : RATE_A_NS;
    repeat (2) @(posedge pclk);
    rate_is_b = to_b;
    mon_valid = 0;
    lane_cycles(60);
    reg_expect(REG_STATUS, model.status_word(1), "STATUS after the rate switch");
    note($sformatf("rate: switched to rate %s", to_b ? "B" : "A"));
  endtask

  task automatic run_packets(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      while (rx_q.size() > 4000) lane_cycles(64);
      gen_random(128);
      sent += packets_of_last_pattern();
    end
  endtask

  function automatic int packets_of_last_pattern();
    for (int index = rx_q.size() - 1; index >= 0; index--) begin
      if (rx_q[index][64] && is_header(rx_q[index][63:0]) && index + int'(rx_q[index][45:32]) == rx_q.size() - 1)
        return int'(rx_q[index][21:8]);
    end
    return 1;
  endfunction

  // a long pattern whose tail has no fail, so a cut inside it leaves no record unaccounted
  task automatic gen_long_quiet(int words, int quiet_from);
    int packet_bits;
    packet_bits = packet_floor();
    gen_pattern(words, packet_bits, words * 64 / packet_bits, pick_layout(), quiet_from);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit ok;
    note("resets: lane_rst_n alone inside a pattern");
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(10, 128);
    gen_long_quiet(3072, 256);
    wait_inside_tail(600);
    wait_records();
    lane_reset_pulse(50);
    // first pclk cycle in which the top sees the lane out of reset
    while (!lane_ok_pclk) @(posedge pclk);
    cfg_access(1, REG_TABLE_ADDR, 32'd3, data, ok);
    if (!ok) fail("first access after lane_rst_n cut");
    reg_expect(REG_TABLE_ADDR, 32'd3, "TABLE_ADDR written in the first cycle after lane_rst_n");
    reg_write(REG_TABLE_ADDR, 32'd0);
    note("resets: lane_rst_n released, access in the first pclk cycle after it");
    check_reset_values("after lane_rst_n");
    phase_start();
    start_layouts_kept();
    gen_random(64);
    prime_feed();
    run_stream(10, 128);
    settle();
    check_quiet("after lane_rst_n");

    note("resets: core_rst_n alone inside a pattern");
    run_stream(4, 128);
    gen_long_quiet(3072, 256);
    wait_inside_tail(600);
    wait_records();
    end_epoch("core_rst_n");
    core_rst_n = 0;
    rx_quiet = 1;
    clear_stream();
    model.core_reset();
    #50;
    core_rst_n = 1;
    restart_stream(model.first_layout);
    // the source offers entries from the first core cycle after the release
    while (core_in_reset) @(posedge core_clk);
    gen_random(64);
    note("resets: core_rst_n released, entries offered from the first core cycle after it");
    prime_feed();
    run_stream(10, 128);
    settle();
    check_quiet("after core_rst_n", 0);
  endtask

  // a configuration write whose request rises at the next rising pclk edge; address and data were set
  // while the reset was in effect
  task automatic first_cycle_write(bit [7:0] addr, bit [31:0] wdata, string where);
    int waits;
    @(posedge pclk);
    cfg_req <= 1'b1;
    waits = 0;
    while (!ack_sync[1] && waits < 200) begin
      @(posedge pclk);
      waits++;
    end
    if (!ack_sync[1]) fail($sformatf("%s: no cfg_ack for a write whose request rose at the first pclk edge", where));
    cfg_req <= 1'b0;
    while (ack_sync[1] && waits < 400) begin
      @(posedge pclk);
      waits++;
    end
    note($sformatf("%s: write of 0x%02h acknowledged after %0d pclk edges", where, addr, waits));
    reg_expect(addr, wdata, $sformatf("%s: register written at the first pclk edge", where));
  endtask

  // One reset alone inside a pattern, released 0.6 ns before a rising pclk edge, with the first access
  // at that edge: a configuration write whose request rises there, or after core_rst_n expected entries
  // on exp_valid from the third core_clk edge after the release, the first edge at which the core side
  // is out of reset. +exp_edge=1 or 2 sends from an earlier edge, which meets the reset. The top's APB
  // reset reaches the partition as cfg_req held low and irq_ack held high.
  // Called 0.1 ns after the core_clk edge before a release: the first entry stands on exp_valid at the
  // given edge after the release. Up to the fourth edge the source sends whatever the reset view shows,
  // later it holds back until then.
  int exp_edge;

  task automatic send_from_edge(int edge_index);
    int keep_pct;
    if (edge_index > 4) begin
      keep_pct = exp_pct;
      exp_pct = 0;
      repeat (edge_index - 2) @(posedge core_clk);
      #0.1;
      exp_pct = keep_pct;
    end else if (edge_index >= 2) begin
      repeat (edge_index - 2) @(posedge core_clk);
      if (edge_index > 2) #0.1;
      feed_blind = 1;
    end
  endtask

  task automatic test_reset_first(string which);
    note($sformatf("reset_%s_first: the reset alone inside a pattern, first access at the first edge after it", which));
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(10, 128);
    gen_long_quiet(3072, 256);
    wait_inside_tail(600);
    wait_records();
    while (cfg_busy) @(posedge pclk);

    case (which)
      "lane": begin
        lane_reset_start();
        cfg_write = 1'b1;
        cfg_addr = REG_TABLE_ADDR;
        cfg_wdata = 32'd3;
        #50;
        @(posedge pclk);
        #(PCLK_NS - 0.6);
        lane_rst_n = 1;
        rx_quiet = 0;
        first_cycle_write(REG_TABLE_ADDR, 32'd3, "reset_lane_first");
        reg_write(REG_TABLE_ADDR, 32'd0);
        check_reset_values("after lane_rst_n");
        phase_start();
        start_layouts_kept();
        gen_random(64);
        prime_feed();
        run_stream(10, 128);
        settle();
        check_quiet("after lane_rst_n");
      end
      "core": begin
        end_epoch("core_rst_n");
        core_rst_n = 0;
        rx_quiet = 1;
        clear_stream();
        model.core_reset();
        restart_stream(model.first_layout);
        gen_random(64);
        #50;
        if (!$value$plusargs("exp_edge=%d", exp_edge)) exp_edge = 3;
        @(negedge core_clk);
        if (exp_edge <= 1) feed_blind = 1;
        @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        note($sformatf("reset_core_first: released, entries on exp_valid from core_clk edge %0d after it", exp_edge));
        send_from_edge(exp_edge);
        while (core_in_reset) @(posedge core_clk);
        feed_blind = 0;
        prime_feed();
        run_stream(10, 128);
        settle();
        check_quiet("after core_rst_n", 0);
      end
      default: begin
        apb_reset = 1;
        cfg_write = 1'b1;
        cfg_addr = REG_TABLE_ADDR;
        cfg_wdata = 32'd3;
        #50;
        @(posedge pclk);
        #(PCLK_NS - 0.6);
        apb_reset = 0;
        first_cycle_write(REG_TABLE_ADDR, 32'd3, "reset_apb_first");
        settle();
        check_quiet("after the APB reset");
      end
    endcase
  endtask

  // DROP requests as the lane raises them
  int drop_requests;

  always @(posedge irq_req[IRQ_DROP]) if (lane_rst_n === 1'b1) drop_requests++;

  // One record meets a core reset while slot 0's queue is full. The reset falls delay_ns after the
  // record's payload word is driven on rx_data. requests: DROP requests after the first DROPS read,
  // counted: the rise of DROPS between the read before the word and the read 300 ns after the release.
  task automatic drop_reset_case(real delay_ns, string where, output int requests, output int counted);
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] data;
    int requests_before;
    int target;

    // the record FIFO and slot 0's queue fill and later records drop, then the handshakes end
    rx_quiet = 1;
    flip_all = 1;
    gen_pattern(48, 64, 48, 0, 1 << 30, -1, 0);
    flip_all = 0;
    gen_pattern(300, 64, 300, 0, 0, -1, 0);
    prime_feed();
    wait_stream_done();
    lane_cycles(40);
    while (irq_req[IRQ_DROP] !== 1'b0 || irq_ack[IRQ_DROP] !== 1'b0) lane_cycles(1);
    lane_cycles(20);
    reg_read(REG_DROPS, drops_before);
    requests_before = drop_requests;

    // the first payload word fails in bit 0; its entry is in the lane before the word is sent
    rx_quiet = 1;
    target = rx_pops + 2;
    gen_pattern(16, 64, 16, 0, 1, -1, 0, 64'd0, 0);
    prime_feed();
    wait (rx_pops == target);
    #(delay_ns);

    // records lost with the slot queues and the record FIFO leave the scoreboard
    core_rst_n = 0;
    rx_quiet = 1;
    clear_stream();
    model.core_reset();
    sb_pull();
    sb_clear();
    #20;
    core_rst_n = 1;
    restart_stream(model.first_layout);
    #300;
    reg_read(REG_DROPS, drops_after);
    requests = drop_requests - requests_before;
    counted = int'(drops_after - drops_before);

    // the 16-word pattern is counted only if its last word arrived before the reset
    reg_read(REG_PATTERNS, data);
    if (int'(data) == model.patterns_done - 1) model.patterns_done = int'(data);
    check_counters(where, 0);
    while (core_in_reset) @(posedge core_clk);
  endtask

  // The DROP source must be set for a record exactly when DROPS counts it, also for the record that
  // meets a core reset. The reset falls at each 250 ps step from 0 to 40 ns after the word is driven.
  task automatic test_drop_reset();
    bit [27:0] values[$];
    bit [31:0] data;
    int requests;
    int counted;
    int lost_steps;
    int counted_steps;
    note("drop_reset: a record that finds slot 0's queue full meets core_rst_n, rec_ready held low");
    values.push_back(make_row(1, core_of_row(0), 64, 0));
    for (int slot = 1; slot < K; slot++) values.push_back(make_row(0, core_of_row(slot), 1, 0));
    table_write_rows(0, values);
    layout_need[0] = 64;
    set_first_layout(0);
    restart_stream(0);
    current_layout = 0;
    lane_cycles(K + 8);
    ready_pct = 0;
    fail_permille = 0;
    idle_min = 0;
    idle_max = 0;
    gap_pct = 0;
    lost_steps = 0;
    counted_steps = 0;
    for (int step = 0; step <= 160; step++) begin
      string where;
      where = $sformatf("drop_reset at %0.2f ns", 0.25 * step);
      drop_reset_case(0.25 * step, where, requests, counted);
      if (requests > 1 || counted > 1 || counted < 0)
        fail($sformatf("%s: %0d DROP requests and DROPS up by %0d for one record", where, requests, counted));
      else if ((requests != 0) != (counted != 0))
        fail($sformatf("%s: %0d DROP requests but DROPS up by %0d", where, requests, counted));
      else if (counted == 1) counted_steps++;
      else lost_steps++;
    end
    note($sformatf("drop_reset: record dropped and counted at %0d steps, lost with the reset at %0d", counted_steps,
                   lost_steps));
    if (counted_steps == 0 || lost_steps == 0)
      fail("drop_reset: the steps do not span the reset meeting the record's drop");

    // the lane compares new patterns; the bench's register copies restart from the lane's
    ready_pct = 100;
    fail_permille = 40;
    idle_min = 4;
    idle_max = 12;
    wait_records();
    sb_pull();
    sb_clear();
    sb_matched = 0;
    sb_skipped = 0;
    sb_droppable = 0;
    reg_read(REG_RECORDS, data);
    exp_records = int'(data);
    reg_read(REG_DROPS, data);
    exp_drops = int'(data);
    exp_drops_checked = exp_drops;
    lane_cycles(40);
    phase_start();
    gen_random(64);
    prime_feed();
    run_stream(10, 128);
    settle();
    check_quiet("after drop_reset", 0);
  endtask

  // headers of the train sent before cfg_req rose and up to four rx_wclk cycles after cfg_ack rose
  int train_watch;
  int train_base;
  int train_before_request;
  int train_after_ack;

  always @(posedge cfg_req) begin
    if (train_watch == 1) begin
      train_before_request = rx_pops - train_base;
      train_watch = 2;
    end
  end

  always @(posedge cfg_ack) begin
    if (train_watch == 2) begin
      train_watch = 3;
      repeat (4) @(posedge rx_wclk);
      #0.1;
      train_after_ack = rx_pops - train_base;
      train_watch = 0;
    end
  end

  task automatic test_flush();
    bit [31:0] data;
    int taken;
    note("flush: header train while FLUSH returns to 0 (first header after the release taken, no entries, cause 5)");
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(6, 128);
    settle();
    check_quiet("before the header train");
    flush_on();
    lane_cycles(20);
    for (int index = 0; index < 120; index++) rx_q.push_back({1'b1, make_header(index, 16, 64, 16, 0)});
    // Headers that arrive while FLUSH is 1 are dropped. The lane takes a header of the train that
    // arrives after FLUSH has returned to 0, with any number, and the 16 headers after it are its payload.
    // The source sends no entries, so the first payload word meets an empty expected FIFO. The model
    // is told first so that it ignores the train.
    model.force_error(CAUSE_UNDERRUN);
    fires_expected_frame = 1;
    train_base = rx_pops;
    train_watch = 1;
    rx_quiet = 0;
    reg_write(REG_CTRL, {18'd0, 6'(model.first_layout), 7'd0, 1'b0});
    while (train_watch != 0) @(posedge pclk);
    wait_stream_done();
    lane_cycles(100);
    while (feed_reset) @(posedge core_clk);
    restart_stream(model.first_layout);
    reg_read(REG_STATUS, data);
    taken = int'(data[25:16]);
    if (taken < train_before_request || taken >= train_after_ack)
      fail($sformatf("header train: LAST_PATTERN %0d, expected a header sent after the FLUSH = 0 request (%0d on) and before four rx_wclk cycles after its acknowledge (%0d)",
                     taken, train_before_request, train_after_ack));
    note($sformatf("header train: header %0d taken, %0d sent before the request, %0d by four cycles after the acknowledge",
                   taken, train_before_request, train_after_ack));
    model.last_pattern = taken;
    check_quiet("header train after the flush", 0);
    recover_after_error();

    note("flush: FLUSH inside a pattern, recovery on another first layout");
    run_stream(4, 128);
    gen_long_quiet(3072, 256);
    wait_inside_tail(900);
    wait_records();
    end_epoch("flush");
    flush_lane(pick_layout());
    gen_random(64);
    prime_feed();
    run_stream(15, 128);
    settle();
    check_quiet("after flush inside a pattern");
  endtask

  // words of a pattern in flight, with the records of its first part delivered
  task automatic inside_pattern(int words, int words_left, string where);
    run_stream(3, 128);
    gen_long_quiet(words, 256);
    wait_inside_tail(words_left);
    wait_records();
    end_epoch(where);
  endtask

  // The SerDes goes on with the pattern for 20 to 120 ns after the FLUSH write. With hold_low it then
  // sends four idle words and holds rx_valid low, FLUSH = 0 is written 200 ns later and the words start
  // again 200 ns after that. Otherwise idle words with some empty cycles follow and FLUSH = 0 is written
  // at once. No word that arrived before FLUSH returned to 0 may reach the framer.
  task automatic flush_with_words(bit hold_low, string where);
    bit [31:0] data;
    bit [31:0] patterns;
    bit [31:0] received;
    bit [31:0] compared;
    int first;
    note($sformatf("%s: FLUSH set inside a 1024-word pattern while the SerDes goes on", where));
    inside_pattern(1024, 700, where);
    reg_write(REG_CTRL, {18'd0, 6'(model.first_layout), 7'd0, 1'b1});
    rx_unseen = 1;
    #($urandom_range(20, 120));
    clear_stream();
    model.flush();
    if (hold_low) begin
      repeat (4) rx_q.push_back({1'b1, IDLE_WORD});
    end else begin
      for (int index = 0; index < 12; index++) begin
        rx_q.push_back({1'b1, IDLE_WORD});
        if ($urandom_range(2) == 0) rx_q.push_back({1'b0, 64'(~IDLE_WORD)});
      end
    end
    rx_unseen = 0;
    first = pick_layout();
    if (hold_low) begin
      while (rx_q.size() > 0) @(posedge rx_wclk);
      @(posedge rx_wclk);
      #0.2;
      rx_low = 1;
      reg_read(REG_STATUS, data);
      if ((data & 32'h03FF_001F) !== (model.status_word(0) & 32'h03FF_001F))
        fail($sformatf("%s: STATUS 0x%08h while flushed, expected 0x%08h (bit 5 not checked)", where, data,
                       model.status_word(0)));
      #200;
      set_first_layout(first, 0);
      #200;
    end else begin
      set_first_layout(first, 0);
    end

    // counters held since the flush landed
    reg_read(REG_PATTERNS, patterns);
    reg_read(REG_WORDS_RECEIVED, received);
    reg_read(REG_WORDS_COMPARED, compared);
    if (int'(compared) > model.words_compared || int'(received) > model.words_received || int'(received) < int'(compared))
      fail($sformatf("%s: WORDS_RECEIVED %0d and WORDS_COMPARED %0d after the flush, at most %0d and %0d sent", where,
                     received, compared, model.words_received, model.words_compared));
    compared_at_feed_start += int'(compared) - model.words_compared;
    model.patterns_done = int'(patterns);
    model.words_compared = int'(compared);
    model.words_received = int'(received);
    history_fill();
    while (feed_reset) @(posedge core_clk);
    restart_stream(first);
    rx_low = 0;
    gen_random(64);
    prime_feed();
    run_stream(5, 128);
    settle();
    check_quiet(where);
  endtask

  task automatic test_flush_words();
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(3, 128);
    settle();
    check_quiet("before the flushes");
    flush_with_words(1, "flush_words rx_valid low, rate A");
    flush_with_words(0, "flush_words FLUSH = 0 at once, rate A, empty idle cycles");
    switch_rate(1);
    flush_with_words(0, "flush_words FLUSH = 0 at once, rate B");
    flush_with_words(1, "flush_words rx_valid low, rate B");
  endtask

  // core_rst_n alone inside a pattern. With words_on the SerDes goes on with the pattern until the
  // release, otherwise it stops at the assertion; idle words follow, and a new pattern 100 ns after the
  // release.
  task automatic core_reset_with_words(real hold_ns, bit words_on, string where);
    note($sformatf("%s: core_rst_n low for %0.1f ns inside a pattern", where, hold_ns));
    inside_pattern(1024, 700, where);
    core_rst_n = 0;
    model.core_reset();
    exp_q.delete();
    if (words_on) rx_unseen = 1;
    else begin
      clear_stream();
      rx_quiet = 1;
    end
    #(hold_ns);
    core_rst_n = 1;
    clear_stream();
    rx_unseen = 0;
    restart_stream(model.first_layout);
    #100;
    gen_random(64);
    prime_feed();
    run_stream(4, 128);
    settle();
    check_quiet(where, 0);
  endtask

  task automatic test_reset_words();
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(3, 128);
    settle();
    check_quiet("before the resets");
    core_reset_with_words($urandom_range(20, 70), 1, "reset_words words to the release, rate A");
    core_reset_with_words($urandom_range(20, 70), 1, "reset_words words to the release, rate A");
    for (int index = 0; index < 3; index++)
      core_reset_with_words(7.0 + 0.1 * $urandom_range(120), 0, "reset_words short pulse, rate A");
    switch_rate(1);
    core_reset_with_words(20.0 + 0.1 * $urandom_range(50), 0, "reset_words short pulse, rate B");
    core_reset_with_words($urandom_range(20, 70), 1, "reset_words words to the release, rate B");
  endtask

  // layouts of K equal fields at rows 0, K, 2K and so on, so that the first layout after a lane reset
  // (row 0) is one of them
  task automatic write_layouts_from_zero();
    layout_starts.delete();
    for (int index = 0; index < 64 / K; index++) begin
      write_layout(index * K, 2);
      layout_starts.push_back(index * K);
    end
    set_first_layout(0);
    restart_stream(0);
    lane_cycles(K + 8);
  endtask

  // A reset alone with the lane idle, released 0.1 ns after a core_clk edge. The SerDes sends idle
  // words up to the header_edge-th rising rx_wclk edge after the release and from there the idles
  // given, then the pattern. Its entries stand on exp_valid from the exp_edge_first-th core_clk edge.
  task automatic reset_then_pattern(string which, real hold_ns, int header_edge, int exp_edge_first,
                                    int idles, int words, int special, string where);
    note($sformatf("%s: %s low for %0.1f ns, header at rx_wclk edge %0d, entries from core_clk edge %0d",
                   where, which, hold_ns, header_edge, exp_edge_first));
    settle();
    if (which == "lane") begin
      lane_reset_start();
      phase_start();
      for (int row = 0; row < 64; row++) model.write_row(row, table_rows[row]);
    end else begin
      end_epoch(where);
      core_rst_n = 0;
      rx_quiet = 1;
      clear_stream();
      model.core_reset();
    end
    restart_stream(model.first_layout);
    gen_pattern(words, 64, words, pick_layout(), 1 << 30, -1, idles, 64'd0, -1, special);
    #(hold_ns);
    @(posedge core_clk);
    #0.1;
    if (which == "lane") lane_rst_n = 1;
    else core_rst_n = 1;
    fork
      send_from_edge(exp_edge_first);
      begin
        repeat (header_edge - 1) @(posedge rx_wclk);
        rx_quiet = 0;
      end
    join
    while (core_in_reset) @(posedge core_clk);
    feed_blind = 0;
    run_stream(3, 64);
    settle();
    check_quiet(where);
  endtask

  // +header_edge=N moves the header to the N-th rx_wclk edge after the release
  task automatic test_reset_header();
    int header_edge;
    if (!$value$plusargs("header_edge=%d", header_edge)) header_edge = 3;
    write_layouts_from_zero();
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(3, 64);
    for (int index = 0; index < 3; index++)
      reset_then_pattern("core", $urandom_range(20, 60), header_edge, 6, 0, 32, 3, "reset_header core reset");
    for (int index = 0; index < 3; index++)
      reset_then_pattern("lane", $urandom_range(40, 60), header_edge, 6, 0, 32, 3, "reset_header lane reset");
  endtask

  task automatic test_reset_entries();
    write_layouts_from_zero();
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(3, 64);
    for (int index = 0; index < 2; index++)
      reset_then_pattern("core", $urandom_range(20, 60), 2, 3, 40, 64, 0, "reset_entries core reset");
    for (int index = 0; index < 2; index++)
      reset_then_pattern("lane", $urandom_range(40, 60), 2, 3, 40, 64, 0, "reset_entries lane reset");
  endtask

  // lane reset between the phases of a folded run, so that the next phase starts as after bring-up
  task automatic next_phase(string where);
    settle();
    lane_reset_pulse(60);
    while (!lane_ok_pclk) @(posedge pclk);
    lane_cycles(20);
    check_reset_values(where);
    phase_start();
  endtask

  task automatic recover_after_error();
    int errors_before;
    errors_before = errors;
    flush_lane(pick_layout());
    reg_expect(REG_STATUS, model.status_word(1), "STATUS after flush");
    gen_random(64);
    prime_feed();
    run_stream(8, 128);
    settle();
    check_quiet("clean compare after flush");
    if (errors > errors_before) begin
      // the failure is already reported; a lane reset lets the later cases run
      note("recovery by flush failed, lane reset to go on");
      wait_stream_done();
      mon_off = 1;
      sb_clear();
      lane_reset_pulse(60);
      while (!lane_ok_pclk) @(posedge pclk);
      lane_cycles(20);
      mon_off = 0;
      phase_start();
      start_layouts_kept();
      gen_random(64);
      prime_feed();
      run_stream(4, 64);
      settle();
      check_quiet("clean compare after lane reset");
    end
  endtask

  // settle a stream that ends in a framing error, check it, recover by flush
  task automatic framing_case_body(string name, int cause);
    fires_expected_frame = 1;
    settle();
    if (model.error_cause != cause) fail($sformatf("%s: bench model cause %0d, wanted %0d", name, model.error_cause, cause));
    check_quiet(name, cause >= CAUSE_UNDERRUN ? 0 : 1);
    note($sformatf("framing: %s checked for cause %0d, records and one FRAME_ERR", name, cause));
    recover_after_error();
  endtask

  task automatic test_framing();
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    note("framing: header code bit flipped (word outside a pattern, cause 1)");
    run_stream(3, 64);
    gen_random_flip(64'h0100_0000_0000_0000);
    run_stream(3, 64);
    framing_case("header code bit flipped", CAUSE_WORD);

    note("framing: non-idle word between patterns (cause 1)");
    run_stream(3, 64);
    rx_q.push_back({1'b1, IDLE_WORD});
    rx_q.push_back({1'b1, 64'h0707_0707_0707_0706});
    run_stream(3, 64);
    framing_case("non-idle word between patterns", CAUSE_WORD);

    note("framing: pattern number out of sequence (cause 2)");
    run_stream(3, 64);
    pattern_number = (pattern_number + 5) & 1023;
    run_stream(3, 64);
    framing_case("pattern number out of sequence", CAUSE_SEQUENCE);

    note("framing: pattern number bit flipped (cause 2)");
    run_stream(2, 64);
    gen_random_flip(64'h0000_4000_0000_0000);
    run_stream(2, 64);
    framing_case("pattern number bit flipped", CAUSE_SEQUENCE);

    note("framing: word count bit flipped to a non-multiple of four (cause 3)");
    run_stream(2, 64);
    gen_random_flip(64'h0000_0001_0000_0000);
    run_stream(2, 64);
    framing_case("word count bit flipped", CAUSE_RANGE);

    note("framing: header fields out of range (cause 3)");
    range_case(12, 64, 4);
    range_case(8196, 64, 4);
    range_case(16, 63, 4);
    range_case(16, 641, 1);
    range_case(16, 64, 0);
    range_case(16, 128, 9);

    note("framing: idle and header-like words inside patterns are payload");
    for (int index = 0; index < 6; index++) begin
      run_stream(1, 64);
      gen_pattern_with_idles();
    end
    settle();
    check_quiet("idle words inside patterns");
  endtask

  task automatic range_case(int words, int packet_bits, int packets);
    run_stream(2, 64);
    repeat (4) rx_q.push_back({1'b1, IDLE_WORD});
    rx_q.push_back({1'b1, make_header(pattern_number, words, packet_bits, packets, current_layout)});
    for (int index = 0; index < 40; index++) rx_q.push_back({1'b1, {$urandom, $urandom}});
    framing_case($sformatf("header W %0d P %0d C %0d", words, packet_bits, packets), CAUSE_RANGE);
  endtask

  // a pattern whose header has some bits flipped; its payload follows as sent
  task automatic gen_random_flip(bit [63:0] flip);
    int packet_bits;
    packet_bits = packet_floor();
    gen_pattern(32, packet_bits, 32 * 64 / packet_bits, pick_layout(), 1 << 30, -1, 4, flip);
  endtask

  // every third payload word replaced by an idle word after its entry was made
  task automatic gen_pattern_with_idles();
    int packet_bits;
    packet_bits = packet_floor();
    gen_pattern(64, packet_bits, 64 * 64 / packet_bits, pick_layout(), 1 << 30, -1, -1, 64'd0, -1, 1);
  endtask

  task automatic test_underrun();
    note("underrun: entries withheld inside a pattern (cause 5)");
    start_layouts(1);
    fail_permille = 40;
    gen_random(64);
    prime_feed();
    run_stream(4, 64);
    begin
      int packet_bits;
      packet_bits = packet_floor();
      gen_pattern(256, packet_bits, 256 * 64 / packet_bits, pick_layout(), 100, 150);
    end
    framing_case("expected-data underrun", CAUSE_UNDERRUN);

    note("underrun: SerDes stops inside a pattern, elastic buffer runs empty (cause 6)");
    run_stream(3, 64);
    begin
      int packet_bits;
      packet_bits = packet_floor();
      gen_pattern(256, packet_bits, 256 * 64 / packet_bits, pick_layout(), 60, -1, -1, 64'd0, -1, 2, 106);
      // the model stops where the SerDes stopped
      while (rx_q.size() > 190) begin
        @(posedge rx_wclk);
        #0.2;
      end
      model.force_error(CAUSE_ELASTIC);
    end
    framing_case("elastic buffer empty inside a pattern", CAUSE_ELASTIC);
  endtask

  // back-to-back patterns, each on another layout, with a fail in the last slot's first packet (R9),
  // then all slots failing in consecutive minimum packets (R10)
  task automatic test_layouts();
    note("layouts: back-to-back patterns on changing layouts, fail in the last slot's first packet");
    gap_pct = 0;
    start_layouts(1);
    fail_permille = 0;
    gen_random(64);
    prime_feed();
    for (int index = 0; index < 40; index++) begin
      int next;
      next = layout_starts[(index + 1) % layout_starts.size()];
      if (next == current_layout) next = layout_starts[(index + 2) % layout_starts.size()];
      gen_last_slot_fail(next);
    end
    settle();
    check_quiet("R9 layouts");
    if (model.per_slot[K - 1] < 40) fail($sformatf("R9: last slot made %0d records, expected 40 or more", model.per_slot[K - 1]));

    note("layouts: every slot fails in every packet of minimum length (R10)");
    foreach (layout_starts[index]) write_layout(layout_starts[index], 2);
    lane_cycles(20);
    flip_all = 1;
    for (int index = 0; index < 6; index++) gen_pattern(64, 64, 64, layout_starts[index % layout_starts.size()], 1 << 30, -1, 4);
    flip_all = 0;
    run_stream(2, 64);
    settle();
    check_quiet("R10 drops");
    if (exp_drops == 0) fail("R10: no drop counted with every slot failing in every packet");

    // Round robin serves a waiting slot within K + 1 lane cycles, so a slot that fails once in
    // 3 (K + 1) packets loses nothing while all others overflow. A merge that favours some slots
    // starves it. Both end slots are tried, for either direction of a fixed priority.
    for (int pass = 0; pass < 2; pass++) begin
      int first_record;
      int made;
      int droppable;
      sparse_slot = (pass == 0) ? 0 : K - 1;
      note($sformatf("layouts: slot %0d fails in one packet of %0d while every other slot fails in every packet",
                     sparse_slot, 3 * (K + 1)));
      first_record = model.records.size();
      sparse_every = 3 * (K + 1);
      flip_all = 1;
      for (int index = 0; index < 4; index++) gen_pattern(64, 64, 64, layout_starts[index % layout_starts.size()], 1 << 30, -1, 4);
      flip_all = 0;
      sparse_every = 0;
      run_stream(1, 64);
      settle();
      made = 0;
      droppable = 0;
      for (int index = first_record; index < model.records.size(); index++) begin
        if (model.record_slots[index] == sparse_slot) begin
          made++;
          if (model.record_may_drop[index]) droppable++;
        end
      end
      if (made < 8 || droppable > 0)
        fail($sformatf("R10: sparse slot %0d made %0d records, %0d droppable; the case needs 8 or more, none droppable",
                       sparse_slot, made, droppable));
      check_quiet($sformatf("R10 sparse slot %0d among overflowing slots", sparse_slot));
    end
    gap_pct = 10;
  endtask

  // shortest pattern with one fail in the first packet of the last slot; the entry carries the fail
  task automatic gen_last_slot_fail(int next_layout);
    int packet_bits;
    int offset;
    int width;
    bit [27:0] row;
    packet_bits = packet_floor();
    row = table_rows[(current_layout + K - 1) & 63];
    width = int'(row[22:17]) + 1;
    offset = int'(row[16:7]);
    gen_pattern(16, packet_bits, 16 * 64 / packet_bits, next_layout, 1 << 30, -1, 4, 64'd0,
                offset + $urandom_range(width - 1));
  endtask

  task automatic test_drift();
    note("drift: SerDes clock 200 ppm fast, patterns of 8192 words, short patterns at the minimum spacing");
    ppm = 200;
    rx_ns = RATE_A_NS * (1.0 - ppm * 1e-6);
    start_layouts(1);
    fail_permille = 10;
    gen_random(64);
    prime_feed();
    gen_long_pattern();
    gen_short_run(30);
    gen_long_pattern();
    settle();
    check_quiet("drift +200 ppm");

    note("drift: SerDes clock 200 ppm slow");
    ppm = -200;
    rx_ns = RATE_A_NS * (1.0 + 200 * 1e-6);
    gen_short_run(30);
    gen_long_pattern();
    gen_short_run(30);
    gen_long_pattern();
    settle();
    check_quiet("drift -200 ppm");

    note("drift: payloads not a multiple of four words, filler masked");
    ppm = 0;
    rx_ns = RATE_A_NS;
    for (int index = 0; index < 30; index++) begin
      int packet_bits;
      int packets;
      int words;
      packet_bits = packet_floor();
      packets = $urandom_range(1, 40);
      words = (packets * packet_bits + 63) / 64;
      words = (words + 3) / 4 * 4;
      if (words < 16) words = 16;
      if (64 * words / packet_bits < packets) packets = 64 * words / packet_bits;
      if ((packets * packet_bits) % 256 == 0 && packets > 1) packets--;
      gen_pattern(words, packet_bits, packets, pick_layout());
    end
    settle();
    check_quiet("filler");
  endtask

  task automatic gen_long_pattern();
    int packet_bits;
    while (rx_q.size() > 2000) lane_cycles(64);
    packet_bits = packet_floor();
    gen_pattern(8192, packet_bits, 8192 * 64 / packet_bits, pick_layout(), 1 << 30, -1, 4);
  endtask

  task automatic gen_short_run(int count);
    for (int index = 0; index < count; index++) begin
      int packet_bits;
      packet_bits = packet_floor();
      gen_pattern(16, packet_bits, 16 * 64 / packet_bits, pick_layout(), 1 << 30, -1, 4);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // configuration and interrupt handshakes under resets (R6)

  // TABLE_DATA write cut by a reset. Phases: 0 the reset comes as the request rises, 1 the request has
  // reached the lane, 2 request and acknowledge high, 3 request low and acknowledge still high.
  task automatic cut_access(int phase, bit lane_side, int row, bit [27:0] value);
    reg_write(REG_TABLE_ADDR, row);
    while (cfg_busy) @(posedge pclk);
    @(posedge pclk);
    cfg_write <= 1'b1;
    cfg_addr <= REG_TABLE_DATA;
    cfg_wdata <= {4'd0, value};
    @(posedge pclk);
    if (phase == 0 && !lane_side) begin
      apb_reset = 1;
    end else begin
      cfg_req <= 1'b1;
      if (phase == 1) begin
        lane_cycles(5);
      end else if (phase == 2) begin
        while (!cfg_ack) @(posedge rate_a);
      end else if (phase == 3) begin
        while (!ack_sync[1]) @(posedge pclk);
        cfg_req <= 1'b0;
        #0.001;
        if (!cfg_ack) fail("handshake: acknowledge fell before the reset could be placed");
      end
    end
    mon_off = 1;
    if (lane_side) begin
      lane_reset_start();
      #60;
      cfg_req <= 1'b0;
      lane_rst_n = 1;
      rx_quiet = 0;
    end else begin
      apb_reset = 1;
      cfg_req <= 1'b0;
      #55;
      apb_reset = 0;
    end
    while (!lane_ok_pclk) @(posedge pclk);
    repeat (3) @(posedge pclk);
    lane_cycles(6);
    mon_off = 0;
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack %b after the reset (phase %0d)", cfg_ack, phase));
    if (phase >= 1) begin
      table_rows[row & 63] = value;
      model.write_row(row, value);
    end
  endtask

  task automatic test_handshake();
    note("handshake: lane_rst_n and the APB reset at each phase of a table write");
    start_layouts(1);
    for (int phase = 0; phase < 4; phase++) begin
      for (int side = 0; side < 2; side++) begin
        int row;
        bit [27:0] value;
        // a lane reset while the request is only on its way is not placed: the write may land or not
        if (phase == 1 && side == 0) continue;
        row = layout_starts[(phase * 2 + side) % layout_starts.size()];
        value = table_rows[row];
        value[26:23] = value[26:23] ^ 4'h8;
        cut_access(phase, side == 0, row, value);
        if (side == 0) begin
          reg_expect(REG_TABLE_ADDR, 32'd0, $sformatf("TABLE_ADDR after lane_rst_n at phase %0d (a replay would move it)", phase));
          reg_expect(REG_CTRL, 32'd0, "CTRL after lane_rst_n");
        end else if (phase == 0) begin
          reg_expect(REG_TABLE_ADDR, row, "TABLE_ADDR after an APB reset before the request rose");
        end else begin
          reg_expect(REG_TABLE_ADDR, (row + 1) & 63, $sformatf("TABLE_ADDR after an APB reset at phase %0d (lands once)", phase));
        end
        note($sformatf("handshake: %s at phase %0d, table row %0d %s", side == 0 ? "lane_rst_n" : "APB reset",
                       phase, row, phase >= 1 ? "written once" : "kept"));
      end
    end
    reg_expect(REG_STATUS, model.status_word(1), "STATUS after the handshake resets");
    fires_expected_frame = 0;
    check_irqs("handshake resets");
    verify_layouts("table rows after cut accesses");
    irq_cases();
  endtask

  // every layout used once with fails everywhere, so each row's core number shows in the records
  task automatic verify_layouts(string where);
    int first;
    first = layout_starts[0];
    set_first_layout(first);
    restart_stream(first);
    lane_cycles(K + 8);
    flip_all = 1;
    for (int index = 0; index < layout_starts.size(); index++) begin
      int packet_bits;
      packet_bits = packet_floor();
      gen_pattern(64, packet_bits, 64 * 64 / packet_bits, layout_starts[(index + 1) % layout_starts.size()]);
      if (index == 0) prime_feed();
    end
    flip_all = 0;
    settle();
    for (int slot = 0; slot < K; slot++)
      if (model.per_slot[slot] == 0) fail($sformatf("%s: slot %0d made no record", where, slot));
    check_quiet(where);
  endtask

  // a pattern with one fail in the first packet of slot 0 of the current layout
  task automatic gen_one_fail();
    bit [27:0] row;
    int packet_bits;
    packet_bits = packet_floor();
    row = table_rows[current_layout & 63];
    gen_pattern(16, packet_bits, 16 * 64 / packet_bits, current_layout, 1 << 30, -1, 4, 64'd0,
                int'(row[16:7]));
  endtask

  task automatic irq_cases();
    note("handshake: FAIL event while the acknowledge is high is held and fires after it falls");
    fail_permille = 0;
    run_stream(1, 64);
    settle();
    check_quiet("before the held event");
    begin
      int base;
      base = fires[IRQ_FAIL];
      gen_one_fail();
      while (fires[IRQ_FAIL] == base) @(posedge pclk);
      irq_hold = 1;
      lane_cycles(30);
      if (irq_req[IRQ_FAIL] !== 1'b0) fail("FAIL request not cleared by its acknowledge");
      gen_one_fail();
      settle();
      if (irq_req[IRQ_FAIL] !== 1'b0) fail("FAIL request raised while the acknowledge was high");
      irq_hold = 0;
      repeat (8) @(posedge pclk);
      lane_cycles(20);
      if (fires[IRQ_FAIL] - base != 2)
        fail($sformatf("FAIL fired %0d times for two events, the second while acknowledged", fires[IRQ_FAIL] - base));
      check_quiet("held FAIL event");
    end

    note("handshake: FRAME_ERR pending when the APB reset comes is cleared and never fires");
    fail_permille = 0;
    run_stream(2, 64);
    settle();
    check_quiet("before the interrupt cases");
    irq_hold = 1;
    rx_q.push_back({1'b1, 64'h1234});
    while (!irq_req[IRQ_FRAME_ERR]) lane_cycles(1);
    apb_reset = 1;
    mon_off = 1;
    irq_hold = 0;
    lane_cycles(40);
    if (irq_req[IRQ_FRAME_ERR] !== 1'b0) fail("FRAME_ERR request not cleared by the acknowledge held high");
    #50;
    apb_reset = 0;
    mon_off = 0;
    fires_expected_frame = 0;
    settle();
    check_quiet("FRAME_ERR pending at an APB reset");

    note("handshake: FRAME_ERR raised while the APB reset holds the acknowledge high");
    flush_lane(pick_layout());
    gen_random(64);
    prime_feed();
    run_stream(2, 64);
    settle();
    check_quiet("clean after flush");
    apb_reset = 1;
    mon_off = 1;
    rx_q.push_back({1'b1, 64'h5678});
    wait_stream_done();
    lane_cycles(100);
    apb_reset = 0;
    mon_off = 0;
    fires_expected_frame = -1;
    settle();
    check_quiet("FRAME_ERR during an APB reset fires at most once");

    note("handshake: FRAME_ERR pending when lane_rst_n comes is lost");
    flush_lane(pick_layout());
    gen_random(64);
    prime_feed();
    settle();
    check_quiet("clean after flush");
    irq_hold = 1;
    rx_q.push_back({1'b1, 64'h9ABC});
    while (!irq_req[IRQ_FRAME_ERR]) lane_cycles(1);
    mon_off = 1;
    lane_reset_pulse(60);
    irq_hold = 0;
    while (!lane_ok_pclk) @(posedge pclk);
    lane_cycles(40);
    mon_off = 0;
    fires_expected_frame = 0;
    check_reset_values("after lane_rst_n with FRAME_ERR pending");
    check_irqs("FRAME_ERR pending at lane_rst_n");
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    errors = 0;
    core_ns = 0.6779;
    rx_ns = RATE_A_NS;
    ppm = 0;
    rate_is_b = 0;
    rx_valid = 0;
    rx_data = IDLE_WORD;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    lane_rst_n = 0;
    exp_valid = 0;
    exp_data = '0;
    rec_ready = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rate_sel_b = 0;
    flush_top = 0;
    apb_reset = 0;
    irq_hold = 0;
    flip_all = 0;
    sparse_slot = 0;
    sparse_every = 0;
    cfg_busy = 0;
    cfg_go = 0;
    gen_go = 0;
    check_go = 0;
    settle_go = 0;
    frame_go = 0;
    cfg_abort = 0;
    feed_blind = 0;
    mon_off = 0;
    mon_valid = 0;
    rx_quiet = 1;
    ready_pct = 100;
    exp_pct = 100;
    idle_min = 4;
    idle_max = 12;
    gap_pct = 10;
    fail_permille = 20;
    credits = CREDITS;
    exp_sent = 0;
    exp_sent_total = 0;
    credit_back = 0;
    feed_reset_cycles = 0;
    core_reset_cycles = 0;
    last_valid = 0;
    last_ready = 0;
    last_data = '0;
    sb_model_index = 0;
    sb_matched = 0;
    sb_skipped = 0;
    records_taken = 0;
    exp_records = 0;
    exp_drops = 0;
    exp_drops_checked = 0;
    compared_at_feed_start = 0;
    fires_expected_frame = 0;
    rx_pops = 0;
    rx_words_sent = 0;
    cfg_count = 0;
    cfg_ok = 0;
    cfg_result = '0;
    mon_req = '0;
    mon_ack = 0;
    mon_rdata = '0;
    mon_cfg_req = 0;
    mon_reset_cycles = 0;
    pattern_number = 0;
    current_layout = 0;
    core_base = 0;
    sb_clear();
    sb_droppable = 0;
    rx_q.delete();
    exp_q.delete();
    layout_starts.delete();
    for (int source = 0; source < 3; source++) fires[source] = 0;
    for (int row = 0; row < 64; row++) begin
      table_rows[row] = '0;
      layout_need[row] = 64;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 0.6779;
    void'($urandom(seed));
    model = new(K);
    model.track_drops = 1;
    flush_watch = 0;
    history_fill();
    $display("run %s, seed %0d, K %0d, core_clk %0.4f ns", test_name, seed, K, core_ns);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "resets": test_resets();
      "flush": test_flush();
      "framing": test_framing();
      "underrun": test_underrun();
      "layouts": test_layouts();
      "drift": test_drift();
      "handshake": test_handshake();
      "flush_words": test_flush_words();
      "reset_words": test_reset_words();
      "reset_header": test_reset_header();
      "reset_entries": test_reset_entries();
      "hold_words": begin
        test_flush_words();
        next_phase("hold_words: after lane_rst_n before the core resets");
        test_reset_words();
      end
      "reset_start": begin
        test_reset_header();
        next_phase("reset_start: after lane_rst_n before the entry timing");
        test_reset_entries();
      end
      "reset_lane_first": test_reset_first("lane");
      "reset_core_first": test_reset_first("core");
      "drop_reset": test_drop_reset();
      "reset_apb_first": test_reset_first("apb");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog on simulated time
  initial begin
    #250_000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
