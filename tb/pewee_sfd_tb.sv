module pewee_sfd_tb;
  timeunit 1ns;
  timeprecision 10fs;

  import sfd_model_pkg::*;

  // must equal the partition's CORE_SLOTS default
  localparam int CORE_SLOTS = 10;
  // layouts start 16 rows apart, so that layouts of up to 16 slots never overlap in the table
  localparam int LAYOUT_STRIDE = 16;
  localparam int LANES = 4;
  localparam bit [31:0] ID_VALUE = 32'h5346_4401;

  // global register addresses
  localparam bit [11:0] G_ID = 12'h000;
  localparam bit [11:0] G_CTRL = 12'h004;
  localparam bit [11:0] G_IRQ_STATUS = 12'h008;
  localparam bit [11:0] G_IRQ_MASK = 12'h00C;
  localparam bit [11:0] G_LANE_STATE = 12'h010;

  // design ports; the clocks are two-state, so that they start low without an edge at time 0 in a
  // four-state simulator either, and the processes on their edges draw alike in both simulators

  bit          core_clk;
  bit          rate_a;
  bit          rate_b;
  bit          pclk;
  bit          scan_clk;
  bit          rx_wclk [LANES];
  logic        rx_valid [LANES];
  logic [63:0] rx_data [LANES];
  logic        core_rst_n;
  logic        lane_rst_n;
  logic        presetn;
  logic        pat_valid;
  logic [1:0]  pat_lane;
  logic [511:0] pat_data;
  wire  [3:0]  pat_ready;
  wire         fail_valid;
  logic        fail_ready;
  wire [127:0] fail_data;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  logic        scan_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  // scan run: every functional clock pin is held high and scan_clk alone clocks the design, while the
  // bench's own clocks follow scan_clk
  bit   clocks_stopped;
  wire  core_clk_pin = clocks_stopped ? 1'b1 : core_clk;
  wire  rate_a_pin = clocks_stopped ? 1'b1 : rate_a;
  wire  rate_b_pin = clocks_stopped ? 1'b1 : rate_b;
  wire  pclk_pin = clocks_stopped ? 1'b1 : pclk;
  wire  rx_wclk_pin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_pin
    assign rx_wclk_pin[lane] = clocks_stopped ? 1'b1 : rx_wclk[lane];
  end

  pewee_sfd dut (
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx_wclk0   (rx_wclk_pin[0]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .rx_wclk1   (rx_wclk_pin[1]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .rx_wclk2   (rx_wclk_pin[2]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
    .rx_wclk3   (rx_wclk_pin[3]),
    .pat_valid  (pat_valid),
    .pat_lane   (pat_lane),
    .pat_data   (pat_data),
    .pat_ready  (pat_ready),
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
    .core_clk   (core_clk_pin),
    .rate_a     (rate_a_pin),
    .rate_b     (rate_b_pin),
    .pclk       (pclk_pin),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control and reporting

  string test_name;
  bit    verbose;
  int    errors;
  int    checks;
  bit    run_done;
  real   watchdog_ns;

  function automatic void fail_msg(input string text);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // random numbers: one xorshift state for each process that draws, so that the order in which the
  // processes of one edge run never changes another's draws, and every state starts from +seed

  localparam int STREAM_TEST = 0;
  localparam int STREAM_BEATS = 1;
  localparam int STREAM_READY = 2;
  // the pattern generator of lane L draws from STREAM_LANE + L
  localparam int STREAM_LANE = 3;
  localparam int STREAMS = STREAM_LANE + LANES;

  bit [63:0] rand_state [STREAMS];
  int        seed;

  function automatic void seed_streams(input int value);
    for (int stream = 0; stream < STREAMS; stream++) begin
      bit [63:0] mixed;
      mixed = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15) ^ (64'(stream + 1) * 64'hBF58_476D_1CE4_E5B9);
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      rand_state[stream] = (mixed == 0) ? 64'h2545_F491_4F6C_DD1D : mixed;
    end
  endfunction

  function automatic bit [63:0] rnd64(input int stream);
    bit [63:0] state;
    state = rand_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    rand_state[stream] = state;
    return state;
  endfunction

  function automatic int urand(input int stream, input int n);
    bit [63:0] value;
    value = rnd64(stream);
    if (n <= 1) return 0;
    return int'(value[62:32] % n);
  endfunction

  function automatic bit chance(input int stream, input int per_1024);
    return urand(stream, 1024) < per_1024;
  endfunction

  // clocks

  real core_half;
  real rx_period [LANES];
  real rx_ppm [LANES];
  real rx_phase [LANES];
  bit  rate_b_sel;

  initial begin
    real period;
    core_half = 0.33895;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    core_clk = 1'b0;
    forever begin
      #(core_half);
      if (!clocks_stopped) core_clk = ~core_clk;
    end
  end

  initial begin
    rate_a = 1'b0;
    forever begin
      #(0.5);
      if (!clocks_stopped) rate_a = ~rate_a;
    end
  end

  initial begin
    rate_b = 1'b0;
    #(0.13);
    forever begin
      #(0.8);
      if (!clocks_stopped) rate_b = ~rate_b;
    end
  end

  initial begin
    pclk = 1'b0;
    #(1.7);
    forever begin
      #(5.0);
      if (!clocks_stopped) pclk = ~pclk;
    end
  end

  // scan clock runs but selects nothing while scan_mode is 0; with the other clocks stopped the bench's
  // clocks move with it
  initial begin
    scan_clk = 1'b0;
    #(3.1);
    forever begin
      #(5.0);
      scan_clk = ~scan_clk;
      if (clocks_stopped) begin
        core_clk = scan_clk;
        pclk = scan_clk;
        for (int lane = 0; lane < LANES; lane++) rx_wclk[lane] = scan_clk;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      rx_wclk[lane] = 1'b0;
      #(0.05);
      #(rx_phase[lane]);
      forever begin
        #(rx_period[lane] * (1.0 + rx_ppm[lane] * 1.0e-6) / 2.0);
        if (!clocks_stopped) rx_wclk[lane] = ~rx_wclk[lane];
      end
    end
  end

  function automatic void set_rx_rate(input bit rate_b_now);
    for (int lane = 0; lane < LANES; lane++) rx_period[lane] = rate_b_now ? 1.6 : 1.0;
  endfunction

  // lane models, generator state and queues

  typedef struct packed {
    bit        valid;
    bit        header;
    bit        payload;
    bit [2:0]  force_cause;
    bit [63:0] data;
    bit [63:0] expected;
    bit [63:0] mask;
  } word_t;

  sfd_lane_model model [LANES];

  word_t      word_q [LANES][$];
  bit [127:0] entry_q [LANES][$];
  // A record marked may_drop is one that some round-robin order of the merge can drop at a full slot
  // queue, as the model judges it. It may be missing, and then it counts as a drop.
  typedef struct packed {
    bit        may_drop;
    bit [91:0] record;
  } expect_t;

  // The slot dimension is a power of two (MAX_SLOTS), not CORE_SLOTS. Verilator 5.046 builds a push onto
  // a queue of a non-power-of-two dimension through a temporary copy that keeps the earlier pushes of the
  // same call, so every record of a harvest also lands in the queues of the slots filled after it.
  expect_t    expect_q [LANES][MAX_SLOTS][$];

  // table copy and layouts
  bit [27:0] table_copy [LANES][64];
  int        layout_extent [LANES][64];
  int        layout_list [LANES][$];
  int        first_layout [LANES];

  // generator controls
  int  pattern_number [LANES];
  int  generate_layout [LANES];
  bit  generate_on [LANES];
  int  generate_lead;
  int  fail_rate [LANES];
  int  fail_mode [LANES];
  int  words_min;
  int  words_max;
  int  packet_extra;
  int  idle_extra;
  int  gap_rate;
  bit  same_shape;
  int  shape_words [$];
  int  shape_idles [$];
  int  shape_index [LANES];
  bit  filler_mask_random;
  int  inject [LANES];
  // payload words that carry the idle code
  int  idle_payload_rate;

  // word driver controls; a header waits until the stream has taken its pattern's entries, or with
  // header_lead set only the first header_lead of them, for patterns longer than the banks hold
  int  header_lead;
  bit  pause [LANES];
  int  entries_generated [LANES];
  int  entries_streamed [LANES];
  int  source_stalls [LANES];
  bit  idle_invalid [LANES];
  int  words_sent [LANES];
  int  payload_sent [LANES];
  // the lane pauses at the next header once this many payload words were sent
  int  payload_stop [LANES];
  int  packets_sent [LANES];

  // pattern stream controls
  bit  stream_on [LANES];
  int  stream_duty;
  bit  offer_blocked;
  int  beats_taken [LANES];
  int  blocked_offers;
  // a lane offered a beat of junk in every cycle, whatever its pat_ready shows, -1 for none
  int  offer_held;

  // scoreboard; stall_flagged counts the records flagged at a record FIFO that may be full
  int  records_expected [LANES];
  int  records_seen [LANES];
  int  records_skipped [LANES];
  int  stall_cycles [LANES];
  int  stall_flagged [LANES];
  int  records_total;
  realtime record_seen_at;

  // fail stream controls
  int  fail_ready_mode;
  int  fail_ready_duty;

  // reset views for the checkers
  int  core_reset_age;
  int  core_release_age;
  bit  flush_view [LANES];
  bit  checks_on;

  function automatic int slot_of_core(input int core);
    if (core < CORE_SLOTS) return core;
    return core - CORE_SLOTS;
  endfunction

  // records made by the model since the last call move to the per-slot queues
  function automatic void harvest(input int lane);
    while (model[lane].records.size() > 0) begin
      bit [91:0] record;
      int slot;
      expect_t expected;
      record = model[lane].records.pop_front();
      slot = model[lane].record_slots.pop_front();
      expected.record = record;
      expected.may_drop = model[lane].record_may_drop.pop_front();
      if (model[lane].merge_may_stall) stall_flagged[lane]++;
      expect_q[lane][slot].push_back(expected);
      records_expected[lane]++;
      if (slot_of_core(int'(record[91:88])) != slot) begin
        $display("BENCH FAIL bench layout breaks the core to slot rule: lane %0d slot %0d core %0d",
                 lane, slot, record[91:88]);
      end
    end
  endfunction

  function automatic int expect_pending(input int lane);
    int total;
    total = 0;
    for (int slot = 0; slot < CORE_SLOTS; slot++) total += expect_q[lane][slot].size();
    return total;
  endfunction

  // records of a lane that no merge order can drop
  function automatic int expect_owed(input int lane);
    int total;
    total = 0;
    for (int slot = 0; slot < CORE_SLOTS; slot++) begin
      for (int index = 0; index < expect_q[lane][slot].size(); index++) begin
        if (!expect_q[lane][slot][index].may_drop) total++;
      end
    end
    return total;
  endfunction

  // the droppable records still pending on a lane are taken as dropped
  function automatic void give_up_droppable(input int lane);
    for (int slot = 0; slot < CORE_SLOTS; slot++) begin
      expect_t kept [$];
      kept.delete();
      for (int index = 0; index < expect_q[lane][slot].size(); index++) begin
        if (expect_q[lane][slot][index].may_drop) records_skipped[lane]++;
        else kept.push_back(expect_q[lane][slot][index]);
      end
      expect_q[lane][slot] = kept;
    end
  endfunction

  function automatic int expect_pending_all();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += expect_pending(lane);
    return total;
  endfunction

  // layouts

  // K enabled slots, slot s uses core s or s + K, fields inside the extent
  function automatic void make_layout(input int lane, input int base, input int extent,
                                      input int disable_per_1024);
    int max_end;
    max_end = 0;
    for (int slot = 0; slot < CORE_SLOTS; slot++) begin
      int width;
      int offset;
      int core;
      bit enable;
      width = 1 + urand(STREAM_TEST, 64);
      if (width > extent) width = extent;
      if (chance(STREAM_TEST, 256)) width = 64 < extent ? 64 : extent;
      offset = urand(STREAM_TEST, extent - width + 1);
      core = slot;
      if (slot + CORE_SLOTS < 16 && chance(STREAM_TEST, 512)) core = slot + CORE_SLOTS;
      enable = !chance(STREAM_TEST, disable_per_1024);
      table_copy[lane][(base + slot) & 63] = make_row(enable, core, width, offset);
      if (offset + width > max_end) max_end = offset + width;
    end
    layout_extent[lane][base & 63] = max_end;
  endfunction

  // burst layout: eight-bit fields at offset 8 s of a 64-bit packet
  function automatic void make_burst_layout(input int lane, input int base);
    for (int slot = 0; slot < CORE_SLOTS; slot++) begin
      table_copy[lane][(base + slot) & 63] = make_row(1'b1, slot, 64 / CORE_SLOTS, slot * (64 / CORE_SLOTS));
    end
    layout_extent[lane][base & 63] = 64;
  endfunction

  // pattern generator

  function automatic void push_word(input int lane, input bit valid, input bit header, input bit payload,
                                    input bit [63:0] data, input bit [63:0] expected, input bit [63:0] mask);
    word_t word;
    word.valid = valid;
    word.header = header;
    word.payload = payload;
    word.force_cause = 3'd0;
    word.data = data;
    word.expected = expected;
    word.mask = mask;
    word_q[lane].push_back(word);
  endfunction

  function automatic void push_idles(input int lane, input int count);
    for (int index = 0; index < count; index++) begin
      push_word(lane, 1'b1, 1'b0, 1'b0, IDLE_WORD, '0, '0);
    end
  endfunction

  // one pattern: header, W payload words with their entries, then idle words
  function automatic void generate_pattern(input int lane, input int words_force, input int packet_force,
                                           input int packets_force, input bit [63:0] header_flip);
    int row;
    int extent;
    int packet_bits;
    int words;
    int packets;
    int packets_max;
    int next;
    int idles;
    int compared_bits;
    int fail_word;
    int header_index;
    int stream;
    bit [63:0] header;

    stream = STREAM_LANE + lane;
    row = generate_layout[lane];
    extent = layout_extent[lane][row];
    packet_bits = extent < 64 ? 64 : extent;
    if (packet_extra > 0) begin
      int room;
      room = 640 - packet_bits;
      if (room > packet_extra) room = packet_extra;
      packet_bits = packet_bits + urand(stream, room + 1);
    end
    if (packet_force > 0) packet_bits = packet_force;

    if (same_shape) begin
      int index;
      index = shape_index[lane];
      while (shape_words.size() <= index) begin
        shape_words.push_back(words_min + 4 * urand(stream, (words_max - words_min) / 4 + 1));
        shape_idles.push_back(4 + urand(stream, idle_extra + 1));
      end
      words = shape_words[index];
      idles = shape_idles[index];
      shape_index[lane] = index + 1;
    end else begin
      words = words_min + 4 * urand(stream, (words_max - words_min) / 4 + 1);
      idles = 4 + urand(stream, idle_extra + 1);
    end
    if (words_force > 0) words = words_force;

    packets_max = (64 * words) / packet_bits;
    packets = packets_max;
    if (!same_shape && packets_max > 1 && chance(stream, 512)) packets = packets_max - urand(stream, packets_max > 3 ? 3 : packets_max);
    if (packets_force > 0) packets = packets_force;
    compared_bits = packets * packet_bits;

    next = urand(stream, layout_list[lane].size());
    next = layout_list[lane][next];
    header = make_header(pattern_number[lane], words, packet_bits, packets, next) ^ header_flip;
    case (inject[lane])
      1: push_word(lane, 1'b1, 1'b0, 1'b0, 64'h0123_4567_89AB_CDEF, '0, '0);
      2: header[55:46] = header[55:46] + 10'd5;
      3: header[45:32] = header[45:32] + 14'd1;
      default: ;
    endcase
    header_index = word_q[lane].size();
    push_word(lane, 1'b1, 1'b1, 1'b0, header, '0, '0);
    if (inject[lane] == 5) word_q[lane][word_q[lane].size() - 1].force_cause = 3'd5;
    fail_word = (fail_mode[lane] == 3) ? urand(stream, packets < words ? packets : words) : -1;

    for (int word_index = 0; word_index < words; word_index++) begin
      bit [63:0] expected;
      bit [63:0] mask;
      bit [63:0] data;
      expected = rnd64(stream);
      if (chance(stream, 512)) mask = '1;
      else mask = rnd64(stream) | rnd64(stream);
      data = expected;
      // filler bits after the last packet
      if (64 * word_index + 64 > compared_bits) begin
        if (!filler_mask_random) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (64 * word_index + bit_index >= compared_bits) mask[bit_index] = 1'b0;
          end
        end
        data = data ^ rnd64(stream);
      end
      case (fail_mode[lane])
        1: begin
          // one failing field a word, rotating over the slots
          int field_bits;
          int bit_index;
          field_bits = 64 / CORE_SLOTS;
          bit_index = (word_index % CORE_SLOTS) * field_bits + urand(stream, field_bits);
          mask = '1;
          data = expected ^ (64'd1 << bit_index);
        end
        2: begin
          // every field fails
          mask = '1;
          data = ~expected;
        end
        3: begin
          // one record a pattern
          mask = '1;
          if (word_index == fail_word) begin
            data = expected ^ (64'd1 << ((word_index % CORE_SLOTS) * (64 / CORE_SLOTS)));
          end
        end
        default: begin
          // masked bits carry noise, which no record may show
          data = data ^ (~mask & rnd64(stream));
          if (chance(stream, fail_rate[lane])) begin
            int flips;
            flips = 1 + urand(stream, 3);
            for (int flip = 0; flip < flips; flip++) begin
              int flip_bit;
              flip_bit = urand(stream, 64);
              data[flip_bit] = ~data[flip_bit];
            end
          end
        end
      endcase
      if (idle_payload_rate > 0 && chance(stream, idle_payload_rate)) begin
        expected = IDLE_WORD;
        data = IDLE_WORD;
      end
      entry_q[lane].push_back({mask, expected});
      entries_generated[lane]++;
      model[lane].push_entry({mask, expected});
      push_word(lane, 1'b1, 1'b0, 1'b1, data, expected, mask);
      if (inject[lane] == 6 && word_index == words / 2) begin
        for (int gap = 0; gap < 24; gap++) push_word(lane, 1'b0, 1'b0, 1'b0, IDLE_WORD, '0, '0);
        word_q[lane][word_q[lane].size() - 24].force_cause = 3'd6;
      end
    end
    word_q[lane][header_index].expected = (inject[lane] == 5) ? 64'd0 : 64'(entries_generated[lane]);
    if (header_lead > 0 && words > header_lead && inject[lane] != 5) word_q[lane][header_index].expected = 64'(entries_generated[lane] - words + header_lead);
    inject[lane] = 0;

    for (int index = 0; index < idles; index++) begin
      if (gap_rate > 0 && chance(stream, gap_rate)) begin
        push_word(lane, 1'b0, 1'b0, 1'b0, IDLE_WORD, '0, '0);
      end
      push_word(lane, 1'b1, 1'b0, 1'b0, IDLE_WORD, '0, '0);
    end

    pattern_number[lane] = (pattern_number[lane] + 1) & 1023;
    generate_layout[lane] = next;
  endfunction

  // on the rising edge, clear of the falling edge at which the beat driver and the runs' steps act
  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (generate_on[lane] && word_q[lane].size() < generate_lead) begin
        generate_pattern(lane, 0, 0, 0, '0);
      end
    end
  end

  // take the fails out of every queued word of a lane
  function automatic void clear_fails(input int lane);
    for (int index = 0; index < word_q[lane].size(); index++) begin
      if (word_q[lane][index].payload) word_q[lane][index].data = word_q[lane][index].expected;
    end
  endfunction

  function automatic bit at_boundary(input int lane);
    if (word_q[lane].size() == 0) return 1'b1;
    return word_q[lane][0].header;
  endfunction

  // drop every queued word and entry of a lane and restart its stream numbering
  function automatic void restart_lane(input int lane);
    word_q[lane].delete();
    entry_q[lane].delete();
    entries_generated[lane] = 0;
    entries_streamed[lane] = 0;
    pause[lane] = 1'b1;
    generate_layout[lane] = first_layout[lane];
    pattern_number[lane] = urand(STREAM_TEST, 1024);
    shape_index[lane] = 0;
  endfunction

  function automatic void restart_shapes();
    shape_words.delete();
    shape_idles.delete();
    for (int lane = 0; lane < LANES; lane++) shape_index[lane] = 0;
  endfunction

  // A merge stalled by a full record FIFO can drop any record that finds its slot queue holding two, and
  // the FIFO of 32 is full only while 32 of the lane's records are neither delivered nor dropped. The
  // model flags every record of a lane as droppable from the point where the lane's pending records could
  // reach that, counting the other records of the same word and one record a core cycle while the FIFO's
  // read pointer crosses into the lane clock. The flag stays for 4 K lane cycles after, while the merge
  // works off the slot queues that filled during the stall.
  localparam int RECORD_FIFO_DEPTH = 32;
  localparam int FULL_CROSSING_SLACK = 8;

  function automatic void track_record_fifo(input int lane);
    if (expect_pending(lane) + CORE_SLOTS - 1 + FULL_CROSSING_SLACK >= RECORD_FIFO_DEPTH + 2) begin
      stall_cycles[lane] = 4 * CORE_SLOTS;
    end else if (stall_cycles[lane] > 0) begin
      stall_cycles[lane]--;
    end
    model[lane].merge_may_stall = (stall_cycles[lane] > 0);
  endfunction

  // traffic signature: each process folds what it drives into its own sum
  bit [63:0] word_sum [LANES];
  bit [63:0] beat_sum;
  bit [63:0] ready_sum;

  function automatic bit [63:0] fold(input bit [63:0] sum, input bit [63:0] value);
    return ((sum << 7) | (sum >> 57)) ^ value ^ 64'h9E37_79B9_7F4A_7C15;
  endfunction

  // SerDes word drivers

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    always @(negedge rx_wclk[lane]) begin
      word_t word;
      bit hold;
      hold = 1'b0;
      if (word_q[lane].size() > 0 && word_q[lane][0].header && !pause[lane] &&
          64'(entries_streamed[lane]) < word_q[lane][0].expected) begin
        hold = 1'b1;
        source_stalls[lane]++;
      end
      track_record_fifo(lane);
      if (word_q[lane].size() > 0 && !(pause[lane] && word_q[lane][0].header) && !hold) begin
        word = word_q[lane].pop_front();
        rx_valid[lane] <= word.valid;
        rx_data[lane] <= word.data;
        if (word.valid) begin
          if (verbose && word.header) note($sformatf("lane %0d header %h needs %0d entries, %0d streamed, %0d words sent", lane, word.data, word.expected, entries_streamed[lane], payload_sent[lane]));
          model[lane].push_word(word.data);
          word_sum[lane] = fold(word_sum[lane], word.data);
          words_sent[lane]++;
          if (word.payload) payload_sent[lane]++;
          if (word.payload && payload_sent[lane] == payload_stop[lane]) pause[lane] = 1'b1;
          if (word.header) packets_sent[lane] += int'(word.data[21:8]);
        end
        if (word.force_cause != 0) model[lane].force_error(int'(word.force_cause));
        harvest(lane);
      end else begin
        rx_valid[lane] <= !idle_invalid[lane];
        rx_data[lane] <= IDLE_WORD;
        if (!idle_invalid[lane]) model[lane].push_word(IDLE_WORD);
      end
    end
  end

  // pattern stream driver

  bit [3:0] ready_seen;
  bit       pat_lane_real;
  // core cycles after a loop reset's release in which real beats are offered whatever pat_ready shows;
  // the count holds while a loop reset is asserted
  int       offer_early;

  // a beat is booked at the edge that moves it, so that a stream restarted by a reset between that
  // edge and the next falling edge never loses entries to a beat of the stream before it
  always @(posedge core_clk) begin
    if (pat_valid === 1'b1 && pat_ready[pat_lane] === 1'b1) begin
      if (!core_rst_n || !lane_rst_n) begin
        fail_msg($sformatf("a beat to lane %0d moved while a loop reset was asserted", pat_lane));
      end else if (pat_lane_real) begin
        beat_sum = fold(beat_sum, {entry_q[pat_lane][0][63:0]} ^ 64'(pat_lane));
        for (int index = 0; index < 4; index++) void'(entry_q[pat_lane].pop_front());
        beats_taken[pat_lane]++;
        entries_streamed[pat_lane] += 4;
      end else if (offer_held == int'(pat_lane)) begin
        fail_msg($sformatf("a beat offered to lane %0d in every cycle, while the lane was flushed, moved", pat_lane));
      end else begin
        fail_msg($sformatf("a beat offered to lane %0d while its pat_ready was low moved", pat_lane));
      end
    end
  end

  // the same number of draws every cycle, so that the beats drawn later do not depend on how many lanes
  // were eligible
  always @(negedge core_clk) begin
    int chosen;
    int eligible [$];
    int duty_draw;
    int pick_draw;
    int blocked_draw;
    bit [63:0] junk;
    ready_seen = pat_ready;
    duty_draw = urand(STREAM_BEATS, 100);
    pick_draw = urand(STREAM_BEATS, 24);
    blocked_draw = urand(STREAM_BEATS, 4);
    junk = rnd64(STREAM_BEATS);
    eligible.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_on[lane] && (ready_seen[lane] === 1'b1 || offer_early > 0) && entry_q[lane].size() >= 4) eligible.push_back(lane);
    end
    if (offer_early > 0 && core_rst_n === 1'b1 && lane_rst_n === 1'b1) offer_early--;
    pat_lane_real = 1'b0;
    if (offer_held >= 0) begin
      pat_valid <= 1'b1;
      pat_lane <= 2'(offer_held);
      pat_data <= {8{junk}};
      blocked_offers++;
    end else if (eligible.size() > 0 && duty_draw < stream_duty) begin
      chosen = eligible[pick_draw % eligible.size()];
      pat_valid <= 1'b1;
      pat_lane <= 2'(chosen);
      pat_data <= {entry_q[chosen][3], entry_q[chosen][2], entry_q[chosen][1], entry_q[chosen][0]};
      pat_lane_real = 1'b1;
    end else if (offer_blocked && ready_seen !== 4'hF && blocked_draw == 0) begin
      // a beat to a lane that is not ready must not move
      chosen = pick_draw % LANES;
      while (ready_seen[chosen] !== 1'b0) chosen = (chosen + 1) % LANES;
      pat_valid <= 1'b1;
      pat_lane <= 2'(chosen);
      pat_data <= {8{junk}};
      blocked_offers++;
    end else begin
      pat_valid <= 1'b0;
      pat_lane <= 2'(pick_draw % LANES);
    end
  end

  // fail stream monitor and scoreboard

  bit         fail_valid_seen;
  bit         fail_ready_seen;
  bit [127:0] fail_data_seen;
  int         transfers_in_row;
  int         max_transfers_in_row;
  int         fail_cycles;

  function automatic void score_record(input bit [127:0] data);
    int lane;
    int core;
    int slot;
    bit [91:0] record;
    lane = int'(data[93:92]);
    record = data[91:0];
    core = int'(record[91:88]);
    slot = slot_of_core(core);
    records_seen[lane]++;
    records_total++;
    record_seen_at = $realtime;
    checks++;
    if (data[127:94] != 0) begin
      fail_msg($sformatf("fail_data[127:94] not zero: %h", data));
      return;
    end
    if (slot >= CORE_SLOTS) begin
      fail_msg($sformatf("lane %0d record of unknown core: %s", lane, record_text(record)));
      return;
    end
    if (expect_q[lane][slot].size() == 0) begin
      fail_msg($sformatf("lane %0d unexpected record: %s", lane, record_text(record)));
      return;
    end
    if (expect_q[lane][slot][0].record == record) begin
      void'(expect_q[lane][slot].pop_front());
      return;
    end
    for (int index = 1; index < expect_q[lane][slot].size(); index++) begin
      if (expect_q[lane][slot][index].record == record) begin
        int kept;
        kept = 0;
        for (int skip = 0; skip < index; skip++) if (!expect_q[lane][slot][skip].may_drop) kept++;
        if (kept > 0) begin
          fail_msg($sformatf("lane %0d slot %0d record %s came, %0d earlier records missing, %0d of which no merge order drops, first %s",
                             lane, slot, record_text(record), index, kept, record_text(expect_q[lane][slot][0].record)));
        end else begin
          records_skipped[lane] += index;
        end
        for (int skip = 0; skip <= index; skip++) void'(expect_q[lane][slot].pop_front());
        return;
      end
    end
    fail_msg($sformatf("lane %0d slot %0d record %s not expected, next expected %s", lane, slot, record_text(record),
                       record_text(expect_q[lane][slot][0].record)));
  endfunction

  always @(negedge core_clk) begin
    int ready_draw;
    if (checks_on) begin
      if ($isunknown(fail_valid) || $isunknown(pat_ready)) begin
        fail_msg($sformatf("fail_valid %b or pat_ready %b unknown", fail_valid, pat_ready));
      end
      if (fail_valid_seen && fail_ready_seen) begin
        score_record(fail_data_seen);
        transfers_in_row++;
        if (transfers_in_row > max_transfers_in_row) max_transfers_in_row = transfers_in_row;
      end else begin
        transfers_in_row = 0;
      end
      if (fail_valid_seen && !fail_ready_seen && core_reset_age == 0 && core_release_age > 2) begin
        if (fail_valid !== 1'b1 || fail_data !== fail_data_seen) begin
          fail_msg($sformatf("fail stream changed while not ready: valid %b data %h, held %h", fail_valid,
                             fail_data, fail_data_seen));
        end
      end
      if (fail_valid === 1'b1 && $isunknown(fail_data)) fail_msg("fail_data unknown while fail_valid");
    end
    fail_valid_seen = (fail_valid === 1'b1);
    fail_data_seen = fail_data;
    ready_draw = urand(STREAM_READY, 100);
    case (fail_ready_mode)
      0: fail_ready_seen = 1'b1;
      1: fail_ready_seen = 1'b0;
      default: fail_ready_seen = (ready_draw < fail_ready_duty);
    endcase
    fail_ready <= fail_ready_seen;
    ready_sum = fold(ready_sum, 64'(fail_ready_seen));
    fail_cycles++;
  end

  // pat_ready against resets and flush

  always @(negedge core_clk) begin
    if (!core_rst_n || !lane_rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      if (core_reset_age > 0) core_release_age = 0;
      core_reset_age = 0;
      core_release_age++;
    end
    if (checks_on) begin
      if ((core_reset_age >= 1 || (core_reset_age == 0 && core_release_age <= 2)) && pat_ready !== 4'h0) begin
        fail_msg($sformatf("pat_ready %b while a loop reset is in effect", pat_ready));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (flush_view[lane] && pat_ready[lane] !== 1'b0) begin
          fail_msg($sformatf("pat_ready[%0d] high while the lane is flushed", lane));
        end
      end
    end
  end

  // APB master

  realtime apb_free_at;
  bit      apb_abort;
  int      apb_accesses;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits);
    bit ready;
    // A delay can end exactly on a falling pclk edge, where simulators differ in whether that edge has
    // already passed. Stepping off it first makes every simulator start at the next falling edge.
    if ($realtime != apb_free_at) begin
      #(0.01);
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    apb_accesses++;
    forever begin
      #(4.9);
      ready = (pready === 1'b1);
      if (pready !== 1'b0 && pready !== 1'b1) fail_msg($sformatf("pready unknown at %h", address));
      if (ready) begin
        rdata = prdata;
        error = pslverr;
        if ($isunknown(pslverr)) fail_msg($sformatf("pslverr unknown at %h", address));
        if (!write && $isunknown(prdata)) fail_msg($sformatf("prdata unknown at %h", address));
      end
      @(posedge pclk);
      if (ready) break;
      if (apb_abort) begin
        waits = -1;
        break;
      end
      waits++;
      if (waits > 300) begin
        fail_msg($sformatf("no pready for %s at %h", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, rdata, error, waits);
    if (error) fail_msg($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b1, address, wdata, rdata, error, waits);
    if (error) fail_msg($sformatf("write of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] rdata;
    apb_read(address, rdata);
    checks++;
    if (rdata !== expected) fail_msg($sformatf("%s at %h read %h, expected %h", what, address, rdata, expected));
  endtask

  function automatic bit [11:0] lane_address(input int lane, input bit [7:0] offset);
    return 12'h400 + 12'(lane * 256) + {4'd0, offset};
  endfunction

  task automatic lane_read(input int lane, input bit [7:0] offset, output bit [31:0] rdata);
    apb_read(lane_address(lane, offset), rdata);
  endtask

  task automatic lane_write(input int lane, input bit [7:0] offset, input bit [31:0] wdata);
    apb_write(lane_address(lane, offset), wdata);
  endtask

  task automatic lane_expect(input int lane, input bit [7:0] offset, input bit [31:0] expected, input string what);
    apb_expect(lane_address(lane, offset), expected, $sformatf("lane %0d %s", lane, what));
  endtask

  // common sequences

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // low: paddr[1:0] of the write, which the registers ignore
  task automatic write_ctrl(input int lane, input bit flush, input bit [1:0] low = 2'd0);
    lane_write(lane, REG_CTRL | 8'(low), {18'd0, 6'(first_layout[lane]), 7'd0, flush});
    model[lane].set_first_layout(first_layout[lane]);
  endtask

  task automatic load_layout(input int lane, input int base);
    // a running lane may name any listed layout, and rewriting a named one has no specified outcome
    foreach (layout_list[lane][index]) begin
      if (generate_on[lane] && layout_list[lane][index] == (base & 63)) begin
        fail_msg($sformatf("bench rewrites layout %0d of lane %0d while the lane may name it", base & 63, lane));
      end
    end
    lane_write(lane, REG_TABLE_ADDR, 32'(base & 63));
    for (int slot = 0; slot < CORE_SLOTS; slot++) begin
      lane_write(lane, REG_TABLE_DATA, {4'd0, table_copy[lane][(base + slot) & 63]});
      model[lane].write_row((base + slot) & 63, table_copy[lane][(base + slot) & 63]);
    end
  endtask

  // scan inputs stay low in every functional run from the first reset release on, because the
  // functional modes leave the chain ends untimed
  bit scan_watch;

  always @(scan_watch or scan_mode or scan_en) begin
    if (scan_watch && (scan_mode !== 1'b0 || scan_en !== 1'b0)) begin
      fail_msg($sformatf("scan_mode %b, scan_en %b in a functional run", scan_mode, scan_en));
    end
  end

  // all resets low from the start, then released together
  task automatic power_on();
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    @(negedge pclk);
    #(1.3);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    if (test_name != "scan") scan_watch = 1'b1;
    repeat (4) @(negedge pclk);
    checks_on = 1'b1;
  endtask

  // layouts: count per lane, extents random unless burst
  task automatic setup_layouts(input int count, input bit burst, input int disable_per_1024);
    for (int lane = 0; lane < LANES; lane++) begin
      int base;
      base = (lane == 3 && count > 1) ? 60 : LAYOUT_STRIDE * urand(STREAM_TEST, 4);
      layout_list[lane].delete();
      for (int index = 0; index < count; index++) begin
        int row;
        row = (base + LAYOUT_STRIDE * index) & 63;
        if (burst) make_burst_layout(lane, row);
        else make_layout(lane, row, 64 + urand(STREAM_TEST, 577), disable_per_1024);
        layout_list[lane].push_back(row);
      end
      for (int index = 0; index < count; index++) begin
        load_layout(lane, (base + LAYOUT_STRIDE * index) & 63);
      end
      first_layout[lane] = base;
      write_ctrl(lane, 1'b0);
      generate_layout[lane] = base;
    end
  endtask

  // lanes stop at their next pattern boundary and the design finishes their words
  task automatic quiesce(input bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) pause[lane] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        while (!at_boundary(lane)) @(negedge core_clk);
      end
    end
    #(60.0);
  endtask

  task automatic resume(input bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) pause[lane] = 1'b0;
  endtask

  task automatic wait_records(input real limit_ns);
    realtime start;
    start = $realtime;
    while (expect_pending_all() > 0 && $realtime - start < limit_ns) begin
      bit owed;
      realtime quiet_since;
      owed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (expect_owed(lane) > 0) owed = 1'b1;
      quiet_since = (record_seen_at > start) ? record_seen_at : start;
      // only droppable records are left and none came for a while, so they were dropped
      if (!owed && $realtime - quiet_since > 300.0) break;
      @(negedge core_clk);
    end
    for (int lane = 0; lane < LANES; lane++) give_up_droppable(lane);
    if (expect_pending_all() > 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_pending(lane) > 0) begin
          fail_msg($sformatf("lane %0d: %0d expected records never came", lane, expect_pending(lane)));
          if (verbose) begin
            for (int slot = 0; slot < CORE_SLOTS; slot++) begin
              foreach (expect_q[lane][slot][index]) note($sformatf("lane %0d slot %0d missing %s", lane, slot, record_text(expect_q[lane][slot][index])));
            end
          end
        end
      end
    end
    wait_core(20);
  endtask

  task automatic read_counts(output int received [LANES], output int compared [LANES]);
    bit [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, REG_WORDS_RECEIVED, value);
      received[lane] = int'(value);
      lane_read(lane, REG_WORDS_COMPARED, value);
      compared[lane] = int'(value);
    end
  endtask

  // lane rate over a window read at quiet points
  function automatic int lane_rate(input int received, input int compared);
    longint ratio;
    if (received <= 0) return 0;
    ratio = (longint'(compared) * 100) / longint'(received);
    return int'(ratio);
  endfunction

  // counters, status and sticky fails against the model
  int base_dut [LANES][5];
  int base_model [LANES][5];

  function automatic void model_counts(input int lane, output int counts [5]);
    counts[0] = model[lane].patterns_done;
    counts[1] = model[lane].words_received;
    counts[2] = model[lane].words_compared;
    counts[3] = records_expected[lane] - records_skipped[lane] - expect_pending(lane);
    counts[4] = records_skipped[lane];
  endfunction

  task automatic read_lane_counts(input int lane, output int counts [5]);
    bit [31:0] value;
    lane_read(lane, REG_PATTERNS, value);
    counts[0] = int'(value);
    lane_read(lane, REG_WORDS_RECEIVED, value);
    counts[1] = int'(value);
    lane_read(lane, REG_WORDS_COMPARED, value);
    counts[2] = int'(value);
    lane_read(lane, REG_RECORDS, value);
    counts[3] = int'(value);
    lane_read(lane, REG_DROPS, value);
    counts[4] = int'(value);
  endtask

  // counters from here on are compared as differences
  task automatic rebase_counts(input int lane);
    int counts [5];
    int mine [5];
    read_lane_counts(lane, counts);
    model_counts(lane, mine);
    for (int index = 0; index < 5; index++) begin
      base_dut[lane][index] = counts[index];
      base_model[lane][index] = mine[index];
    end
  endtask

  task automatic check_lane(input int lane, input bit sticky);
    int counts [5];
    int mine [5];
    string names [5];
    bit [31:0] value;
    names = '{"PATTERNS", "WORDS_RECEIVED", "WORDS_COMPARED", "RECORDS", "DROPS"};
    read_lane_counts(lane, counts);
    model_counts(lane, mine);
    for (int index = 0; index < 5; index++) begin
      checks++;
      if (counts[index] - base_dut[lane][index] != mine[index] - base_model[lane][index]) begin
        fail_msg($sformatf("lane %0d %s %0d (from %0d), expected %0d (from %0d)", lane, names[index],
                           counts[index], base_dut[lane][index], mine[index], base_model[lane][index]));
      end
    end
    lane_expect(lane, REG_STATUS, model[lane].status_word(1'b1), "STATUS");
    if (sticky) begin
      for (int slot = 0; slot < CORE_SLOTS; slot++) begin
        lane_expect(lane, 8'(REG_SLOT_FAILS + 8 * slot), model[lane].slot_fails[slot][31:0], $sformatf("SLOT_FAILS %0d low", slot));
        lane_expect(lane, 8'(REG_SLOT_FAILS + 8 * slot + 4), model[lane].slot_fails[slot][63:32], $sformatf("SLOT_FAILS %0d high", slot));
      end
    end
  endtask

  task automatic show_status(input string what);
    bit [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, REG_STATUS, value);
      note($sformatf("%s: lane %0d STATUS %h (model %h), entries queued %0d, words queued %0d", what, lane, value,
                     model[lane].status_word(1'b1), entry_q[lane].size(), word_q[lane].size()));
    end
  endtask

  // the loop of every lane restarts: queues, models and numbering
  int words_cut [LANES];

  function automatic void loop_restart_all();
    for (int lane = 0; lane < LANES; lane++) begin
      words_cut[lane] = 0;
      for (int index = 0; index < word_q[lane].size() && !word_q[lane][index].header; index++) begin
        if (word_q[lane][index].payload) words_cut[lane]++;
      end
      restart_lane(lane);
      model[lane].core_reset();
      for (int slot = 0; slot < CORE_SLOTS; slot++) expect_q[lane][slot].delete();
    end
    restart_shapes();
  endfunction

  // fails off and every record of words already sent delivered, before a reset or flush
  task automatic settle_fails(input bit [3:0] lanes);
    int keep_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        fail_rate[lane] = 0;
        fail_mode[lane] = 0;
        clear_fails(lane);
      end
    end
    keep_mode = fail_ready_mode;
    fail_ready_mode = 0;
    #(100.0);
    wait_records(3000.0);
    fail_ready_mode = keep_mode;
  endtask

  // defaults

  initial begin
    errors = 0;
    checks = 0;
    checks_on = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_streams(seed);
    apb_free_at = -1.0;
    apb_abort = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pat_valid = 1'b0;
    pat_lane = '0;
    pat_data = '0;
    fail_ready = 1'b0;
    fail_ready_mode = 0;
    fail_ready_duty = 50;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    presetn = 1'b0;
    generate_lead = 400;
    words_min = 16;
    words_max = 128;
    packet_extra = 64;
    idle_extra = 2;
    gap_rate = 0;
    same_shape = 1'b0;
    filler_mask_random = 1'b1;
    stream_duty = 100;
    offer_blocked = 1'b1;
    core_reset_age = 1;
    core_release_age = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      model[lane] = new(CORE_SLOTS);
      model[lane].track_drops = 1'b1;
      rx_valid[lane] = 1'b0;
      rx_data[lane] = IDLE_WORD;
      rx_period[lane] = 1.0;
      rx_ppm[lane] = 0.0;
      rx_phase[lane] = 0.0;
      pause[lane] = 1'b1;
      idle_invalid[lane] = 1'b0;
      generate_on[lane] = 1'b0;
      stream_on[lane] = 1'b1;
      fail_rate[lane] = 0;
      fail_mode[lane] = 0;
      flush_view[lane] = 1'b0;
      first_layout[lane] = 0;
      pattern_number[lane] = 0;
      inject[lane] = 0;
      payload_stop[lane] = -1;
    end
    idle_payload_rate = 0;
    clocks_stopped = 1'b0;
    offer_early = 0;
    offer_held = -1;
    header_lead = 0;
  end

  // shared steps of the runs

  int window_received [LANES];
  int window_compared [LANES];
  int window_stalls [LANES];

  task automatic start_traffic(input bit [3:0] lanes, input real fill_ns);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) generate_on[lane] = 1'b1;
    #(fill_ns);
    resume(lanes);
  endtask

  task automatic window_open();
    int received [LANES];
    int compared [LANES];
    quiesce(4'hF);
    read_counts(received, compared);
    for (int lane = 0; lane < LANES; lane++) begin
      window_received[lane] = received[lane];
      window_compared[lane] = compared[lane];
      window_stalls[lane] = source_stalls[lane];
    end
    resume(4'hF);
  endtask

  // closes the window and returns the lowest lane rate
  task automatic window_close(input string what, input int words_needed, output int lowest);
    int received [LANES];
    int compared [LANES];
    quiesce(4'hF);
    read_counts(received, compared);
    lowest = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      int got;
      int done;
      int rate;
      got = received[lane] - window_received[lane];
      done = compared[lane] - window_compared[lane];
      rate = lane_rate(got, done);
      note($sformatf("%s lane %0d: %0d payload words received, %0d compared, rate %0d", what, lane, got, done, rate));
      if (rate < lowest) lowest = rate;
      checks++;
      if (got < words_needed) fail_msg($sformatf("%s lane %0d window holds %0d words, fewer than %0d", what, lane, got, words_needed));
      if (rate != 100) fail_msg($sformatf("%s lane %0d rate %0d", what, lane, rate));
      checks++;
      if (source_stalls[lane] != window_stalls[lane]) begin
        fail_msg($sformatf("%s lane %0d: the pattern stream fell behind, a header waited %0d lane cycles for its entries",
                           what, lane, source_stalls[lane] - window_stalls[lane]));
      end
    end
  endtask

  task automatic wait_payload(input int lane, input int words);
    int start;
    start = payload_sent[lane];
    while (payload_sent[lane] - start < words) @(negedge core_clk);
  endtask

  // final drain and register checks of every lane
  task automatic finish_lanes(input bit sticky);
    quiesce(4'hF);
    fail_ready_mode = 0;
    wait_records(4000.0);
    for (int lane = 0; lane < LANES; lane++) check_lane(lane, sticky);
  endtask

  task automatic expect_irq_status(input bit [11:0] expected, input string what);
    apb_expect(G_IRQ_STATUS, {20'd0, expected}, what);
  endtask

  // the FAIL bit of every lane that made a record since the last clear
  function automatic bit [11:0] fail_bits(input bit [3:0] lanes);
    bit [11:0] bits;
    bits = '0;
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) bits[3 * lane + 1] = 1'b1;
    return bits;
  endfunction

  // the DROP bit of every lane that lost a record since the bench last cleared every status bit
  int skipped_at_clear [LANES];

  function automatic void mark_status_clear();
    for (int lane = 0; lane < LANES; lane++) skipped_at_clear[lane] = records_skipped[lane];
  endfunction

  function automatic bit [11:0] drop_bits();
    bit [11:0] bits;
    bits = '0;
    for (int lane = 0; lane < LANES; lane++) if (records_skipped[lane] > skipped_at_clear[lane]) bits[3 * lane + 2] = 1'b1;
    return bits;
  endfunction

  // irq pulse counter (pclk)
  int irq_pulses;
  int irq_long_pulses;
  int irq_length;
  bit irq_seen;

  always @(negedge pclk) begin
    if (checks_on && presetn && $isunknown(irq)) fail_msg("irq unknown");
    if (irq === 1'b1) begin
      if (!irq_seen) irq_pulses++;
      irq_length++;
    end else begin
      if (irq_seen && irq_length >= 2) irq_long_pulses++;
      irq_length = 0;
    end
    irq_seen = (irq === 1'b1);
  end

  task automatic expect_irq(input bit level, input string what);
    repeat (2) @(negedge pclk);
    checks++;
    if (irq !== level) fail_msg($sformatf("irq %b, expected %b: %s", irq, level, what));
  endtask

  // runs

  task automatic run_workload();
    int lowest;
    int start [LANES];
    rx_ppm = '{100.0, -100.0, 60.0, -60.0};
    rx_phase = '{0.0, 0.31, 0.57, 0.83};
    power_on();
    setup_layouts(2, 1'b0, 0);
    words_min = 16;
    words_max = 256;
    generate_lead = 900;
    offer_blocked = 1'b1;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 24;
    start_traffic(4'hF, 450.0);
    wait_ns(500.0);
    window_open();
    for (int lane = 0; lane < LANES; lane++) start[lane] = payload_sent[lane];
    for (int lane = 0; lane < LANES; lane++) wait_payload(lane, 6200 - (payload_sent[lane] - start[lane]));
    window_close("workload", 6000, lowest);
    $display("FIGURE lane_rate_pct %0d", lowest);
    finish_lanes(1'b1);
    note($sformatf("workload: %0d records checked, %0d blocked offers not taken", records_total, blocked_offers));
  endtask

  // R2: lanes in step on identical clocks and pattern shapes, so their feeds ask for the same banks
  task automatic run_collide();
    int lowest;
    power_on();
    setup_layouts(1, 1'b0, 0);
    same_shape = 1'b1;
    words_min = 16;
    words_max = 64;
    idle_extra = 0;
    generate_lead = 700;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    start_traffic(4'hF, 450.0);
    window_open();
    for (int round = 0; round < 4; round++) begin
      wait_payload(0, 300);
      quiesce(4'hF);
      resume(4'hF);
    end
    window_close("collide before reset", 1000, lowest);

    // release every feed in one cycle with zero pointers
    settle_fails(4'hF);
    note("collide: core reset with all lanes running in step");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    loop_restart_all();
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    #(30.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    start_traffic(4'hF, 450.0);
    window_open();
    wait_payload(0, 1500);
    window_close("collide after reset", 1400, lowest);
    finish_lanes(1'b0);
  endtask

  // R3: lane 3 idles 2 us while lanes 0 to 2 go on
  task automatic run_idle_lane();
    int lowest;
    int low_cycles;
    int third_row;
    int beats [LANES];
    rx_ppm = '{-40.0, 80.0, 0.0, 160.0};
    power_on();
    setup_layouts(2, 1'b0, 100);
    // A third layout of lane 1 is written while the lane runs, into rows that no pattern names yet,
    // because rewriting a layout named by the running or next pattern has no specified outcome.
    third_row = (layout_list[1][0] + 2 * LAYOUT_STRIDE) & 63;
    make_layout(1, third_row, 64 + urand(STREAM_TEST, 577), 0);
    generate_lead = 800;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    start_traffic(4'hF, 450.0);
    window_open();
    wait_ns(600.0);
    load_layout(1, third_row);
    layout_list[1].push_back(third_row);
    note("idle_lane: lane 3 idles for 2 us");
    quiesce(4'h8);
    beats = beats_taken;
    low_cycles = 0;
    fork
      begin
        #(1000.0);
        idle_invalid[3] = 1'b1;
        #(1000.0);
        idle_invalid[3] = 1'b0;
      end
      begin
        repeat (2800) begin
          @(negedge core_clk);
          if (pat_ready[3] === 1'b0) low_cycles++;
        end
      end
    join
    checks++;
    if (low_cycles < 1000) fail_msg($sformatf("pat_ready[3] low for only %0d cycles while lane 3 idled", low_cycles));
    for (int lane = 0; lane < 3; lane++) begin
      checks++;
      if (beats_taken[lane] - beats[lane] < 400) fail_msg($sformatf("lane %0d took only %0d beats while lane 3 idled", lane, beats_taken[lane] - beats[lane]));
    end
    note($sformatf("idle_lane: pat_ready[3] low %0d of 2800 cycles; beats to lanes 0-2: %0d %0d %0d", low_cycles,
                   beats_taken[0] - beats[0], beats_taken[1] - beats[1], beats_taken[2] - beats[2]));
    resume(4'h8);
    wait_ns(800.0);
    window_close("idle_lane", 600, lowest);
    finish_lanes(1'b1);
  endtask

  // R4: 64 or more records queued, then fail_ready high: one distinct record a cycle
  task automatic run_drain();
    int queued;
    int lowest;
    power_on();
    setup_layouts(1, 1'b1, 0);
    generate_lead = 250;
    words_min = 16;
    words_max = 64;
    packet_extra = 0;

    // random backpressure with a steady record load
    fail_ready_mode = 2;
    fail_ready_duty = 40;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 150;
    start_traffic(4'hF, 400.0);
    window_open();
    wait_payload(0, 700);
    fail_ready_duty = 85;
    for (int lane = 0; lane < LANES; lane++) fail_mode[lane] = 1;
    wait_payload(0, 100);
    for (int lane = 0; lane < LANES; lane++) fail_mode[lane] = 0;
    wait_payload(0, 300);
    window_close("drain backpressure", 800, lowest);
    resume(4'hF);
    note($sformatf("drain: %0d records through random fail_ready", records_total));

    // queue records with fail_ready low
    settle_fails(4'hF);
    for (int lane = 0; lane < LANES; lane++) generate_on[lane] = 1'b0;
    while (word_q[0].size() + word_q[1].size() + word_q[2].size() + word_q[3].size() > 0) @(negedge core_clk);
    quiesce(4'hF);
    fail_ready_mode = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      fail_mode[lane] = 1;
      generate_pattern(lane, 40, 64, 40, '0);
      fail_mode[lane] = 0;
    end
    #(300.0);
    resume(4'hF);
    #(700.0);
    queued = expect_pending_all();
    note($sformatf("drain: %0d records queued with fail_ready low", queued));
    checks++;
    if (queued < 64) fail_msg($sformatf("only %0d records queued", queued));
    checks++;
    if (fail_valid !== 1'b1) fail_msg("fail_valid low with records queued");
    max_transfers_in_row = 0;
    fail_ready_mode = 0;
    wait_records(2000.0);
    checks++;
    if (max_transfers_in_row < queued) begin
      fail_msg($sformatf("longest run of transfers %0d, expected %0d records in consecutive cycles", max_transfers_in_row, queued));
    end
    note($sformatf("drain: %0d records left in %0d consecutive cycles", queued, max_transfers_in_row));

    // alternating fail_ready on a full log
    quiesce(4'hF);
    fail_ready_mode = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      fail_mode[lane] = 1;
      generate_pattern(lane, 40, 64, 40, '0);
      fail_mode[lane] = 0;
    end
    #(300.0);
    resume(4'hF);
    #(600.0);
    fail_ready_mode = 2;
    fail_ready_duty = 50;
    wait_records(3000.0);
    finish_lanes(1'b1);
  endtask

  // R11: 400 records in 100 ns with fail_ready high, then a log overflow with drops
  task automatic run_fail_burst();
    bit [31:0] value;
    int drops;
    int skipped_before [LANES];
    power_on();
    setup_layouts(1, 1'b1, 0);
    generate_lead = 200;
    packet_extra = 0;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 60;
    start_traffic(4'hF, 400.0);
    wait_payload(0, 400);
    if (verbose) show_status("fail_burst warm");
    settle_fails(4'hF);
    if (verbose) show_status("fail_burst settled");
    for (int lane = 0; lane < LANES; lane++) generate_on[lane] = 1'b0;
    while (word_q[0].size() + word_q[1].size() + word_q[2].size() + word_q[3].size() > 0) @(negedge core_clk);
    quiesce(4'hF);

    // burst: one record a word on every lane
    fail_ready_mode = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fail_mode[lane] = 1;
      generate_pattern(lane, 100, 64, 100, '0);
      fail_mode[lane] = 0;
    end
    #(300.0);
    if (verbose) show_status("fail_burst quiet");
    note("fail_burst: 400 records in 100 ns");
    skipped_before = records_skipped;
    resume(4'hF);
    // every word of the burst sent before the records are counted
    while (word_q[0].size() + word_q[1].size() + word_q[2].size() + word_q[3].size() > 0) @(negedge core_clk);
    quiesce(4'hF);
    wait_records(2000.0);
    if (verbose) show_status("fail_burst after burst");

    // The warm-up may drop records that the model flags, and those count. The burst itself must lose
    // none: the record FIFOs take up what the collector's two writes a cycle leave behind.
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (records_skipped[lane] != skipped_before[lane]) begin
        fail_msg($sformatf("lane %0d lost %0d records in the burst", lane, records_skipped[lane] - skipped_before[lane]));
      end
      check_lane(lane, 1'b0);
    end
    note($sformatf("fail_burst: warm-up and burst dropped %0d %0d %0d %0d records", records_skipped[0],
                   records_skipped[1], records_skipped[2], records_skipped[3]));
    expect_irq_status(fail_bits(4'hF) | drop_bits(), "IRQ_STATUS after the burst");

    // overflow: fail_ready low until logs and record FIFOs are full; a record may then drop only where
    // its lane's record FIFO may be full or the model flags it
    apb_write(G_IRQ_STATUS, 32'hFFF);
    mark_status_clear();
    quiesce(4'hF);
    fail_ready_mode = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      stall_flagged[lane] = 0;
      fail_mode[lane] = 1;
      for (int index = 0; index < 3; index++) generate_pattern(lane, 100, 64, 100, '0);
      fail_mode[lane] = 0;
    end
    #(300.0);
    if (verbose) show_status("before overflow");
    resume(4'hF);
    #(800.0);
    if (verbose) show_status("overflow");
    checks++;
    if (fail_valid !== 1'b1) fail_msg("fail_valid low with the logs full");
    fail_ready_mode = 0;
    wait_records(3000.0);
    drops = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, REG_DROPS, value);
      drops += int'(value);
    end
    note($sformatf("fail_burst: overflow dropped %0d records in the lanes, %0d counted by the scoreboard, of %0d flagged at a record FIFO that may be full",
                   drops, records_skipped[0] + records_skipped[1] + records_skipped[2] + records_skipped[3],
                   stall_flagged[0] + stall_flagged[1] + stall_flagged[2] + stall_flagged[3]));
    checks++;
    if (drops == 0) fail_msg("no drop counted after 1200 records with fail_ready low");
    expect_irq_status(fail_bits(4'hF) | drop_bits(), "IRQ_STATUS after the overflow");
    for (int lane = 0; lane < LANES; lane++) check_lane(lane, 1'b0);

    // traffic with random fails again
    if (verbose) apb_write(G_IRQ_MASK, 32'h249);
    if (verbose) apb_write(G_IRQ_STATUS, 32'hFFF);
    if (verbose) fork begin wait (irq === 1'b1); note("irq: frame error"); show_status("frame error"); end join_none
    for (int lane = 0; lane < LANES; lane++) begin
      fail_rate[lane] = 60;
      generate_on[lane] = 1'b1;
    end
    fail_ready_mode = 2;
    fail_ready_duty = 70;
    #(300.0);
    wait_payload(0, 500);
    finish_lanes(1'b1);
  endtask

  // R5: core_rst_n alone in mid-traffic with the expected FIFOs full
  task automatic run_reset_core();
    int lowest;
    int sent_before [LANES];
    bit [31:0] value;
    power_on();
    setup_layouts(2, 1'b0, 0);
    apb_write(G_IRQ_MASK, 32'h555);
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    generate_lead = 800;
    start_traffic(4'hF, 450.0);
    wait_ns(700.0);

    for (int episode = 0; episode < 2; episode++) begin
      settle_fails(4'hF);
      if (episode == 1) begin
        // records waiting in the logs are lost by the reset
        resume(4'hF);
        fail_ready_mode = 1;
        for (int lane = 0; lane < LANES; lane++) fail_mode[lane] = 1;
        wait_payload(0, 60);
        settle_fails(4'hF);
        fail_ready_mode = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int slot = 0; slot < CORE_SLOTS; slot++) begin
            records_skipped[lane] += expect_q[lane][slot].size();
          end
        end
      end
      wait_ns(100.0 + 7.0 * episode);
      for (int lane = 0; lane < LANES; lane++) sent_before[lane] = model[lane].words_received;
      if (verbose) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_read(lane, REG_WORDS_RECEIVED, value);
          note($sformatf("lane %0d WORDS_RECEIVED %0d, model %0d, payload sent %0d", lane, value, model[lane].words_received, payload_sent[lane]));
        end
        for (int lane = 0; lane < LANES; lane++) sent_before[lane] = model[lane].words_received;
      end
      note($sformatf("reset_core: core reset %0d in mid-traffic", episode));
      core_rst_n = 1'b0;
      loop_restart_all();
      // beats are offered from the first cycle after the release
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
      wait_ns(15.0);
      apb_expect(G_LANE_STATE, 32'h2, "LANE_STATE in core reset");
      lane_read(1, REG_WORDS_RECEIVED, value);
      @(negedge pclk);
      #(2.0);
      core_rst_n = 1'b1;
      fail_ready_mode = 0;
      repeat (2) @(posedge pclk);
      apb_expect(G_IRQ_MASK, 32'h555, "IRQ_MASK after core reset");
      apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after core reset");
      if (verbose) show_status("after core reset");
      for (int lane = 0; lane < LANES; lane++) begin
        lane_read(lane, REG_WORDS_RECEIVED, value);
        checks++;
        if (int'(value) > sent_before[lane] || int'(value) < sent_before[lane] - 40) begin
          fail_msg($sformatf("lane %0d WORDS_RECEIVED %0d after core reset, %0d words sent before, %0d words of the cut pattern unsent",
                             lane, value, sent_before[lane], words_cut[lane]));
        end
        rebase_counts(lane);
      end
      start_traffic(4'hF, 400.0);
      window_open();
      wait_payload(0, 900);
      window_close($sformatf("reset_core after reset %0d", episode), 800, lowest);
    end
    finish_lanes(1'b0);
  endtask

  // R5, R6: lane_rst_n alone, with and without an access pending, at both rates
  task automatic run_reset_lane();
    bit [31:0] value;
    bit [31:0] status_before;
    bit error;
    int waits;
    int lowest;
    power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      layout_list[lane].delete();
      make_layout(lane, 0, 64 + urand(STREAM_TEST, 577), 0);
      make_layout(lane, LAYOUT_STRIDE, 64 + urand(STREAM_TEST, 577), 0);
      layout_list[lane].push_back(0);
      layout_list[lane].push_back(LAYOUT_STRIDE);
      load_layout(lane, 0);
      load_layout(lane, LAYOUT_STRIDE);
      first_layout[lane] = LAYOUT_STRIDE;
      write_ctrl(lane, 1'b0);
      generate_layout[lane] = LAYOUT_STRIDE;
    end
    apb_write(G_IRQ_MASK, 32'hFFF);
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    generate_lead = 800;
    start_traffic(4'hF, 450.0);
    wait_ns(600.0);

    for (int episode = 0; episode < 2; episode++) begin
      settle_fails(4'hF);
      if (episode == 1) begin
        // run at rate B, then let the reset return the lanes to rate A
        quiesce(4'hF);
        apb_write(G_CTRL, 32'h1);
        set_rx_rate(1'b1);
        apb_expect(G_CTRL, 32'h1, "CTRL.RATE_SEL_B");
        wait_ns(100.0);
        for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
        resume(4'hF);
        wait_payload(0, 400);
        settle_fails(4'hF);
      end
      apb_read(G_IRQ_STATUS, status_before);
      note($sformatf("reset_lane: lane reset %0d, IRQ_STATUS %h", episode, status_before));
      if (episode == 0) begin
        fork
          begin
            bit [31:0] rdata;
            apb_access(1'b1, lane_address(1, REG_TABLE_ADDR), 32'h15, rdata, error, waits);
          end
          begin
            wait (psel === 1'b1);
            #(22.0);
            lane_rst_n = 1'b0;
          end
        join
        checks++;
        if (!error) fail_msg("lane write cut by lane_rst_n ended without pslverr");
      end else begin
        lane_rst_n = 1'b0;
      end
      loop_restart_all();
      for (int lane = 0; lane < LANES; lane++) begin
        model[lane].lane_reset();
        first_layout[lane] = 0;
        generate_layout[lane] = 0;
        records_expected[lane] = 0;
        records_skipped[lane] = 0;
        for (int index = 0; index < 5; index++) begin
          base_dut[lane][index] = 0;
          base_model[lane][index] = 0;
        end
      end
      set_rx_rate(1'b0);
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
      wait_ns(30.0);
      apb_expect(G_LANE_STATE, 32'h1, "LANE_STATE in lane reset");
      begin
        bit [31:0] rdata;
        apb_access(1'b0, lane_address(2, REG_STATUS), '0, rdata, error, waits);
        checks++;
        if (!error || waits != 0) fail_msg($sformatf("access to a lane in reset: pslverr %b after %0d wait cycles", error, waits));
        apb_access(1'b1, lane_address(3, REG_TABLE_ADDR), 32'h2A, rdata, error, waits);
        checks++;
        if (!error || waits != 0) fail_msg($sformatf("write to a lane in reset: pslverr %b after %0d wait cycles", error, waits));
      end
      @(negedge pclk);
      #(1.1);
      lane_rst_n = 1'b1;
      repeat (2) @(posedge pclk);
      lane_expect(0, REG_CTRL, 32'h0, "CTRL after lane reset");
      apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after lane reset");
      apb_expect(G_CTRL, 32'h0, "CTRL.RATE_SEL_B after lane reset");
      apb_expect(G_IRQ_STATUS, status_before, "IRQ_STATUS kept over lane reset");
      lane_expect(1, REG_TABLE_ADDR, 32'h0, "TABLE_ADDR after a write cut by lane reset");
      lane_expect(3, REG_TABLE_ADDR, 32'h0, "TABLE_ADDR after a write refused in lane reset");
      for (int lane = 0; lane < LANES; lane++) check_lane(lane, lane == 2);
      wait_ns(200.0);
      lane_expect(1, REG_TABLE_ADDR, 32'h0, "TABLE_ADDR 200 ns later");
      start_traffic(4'hF, 400.0);
      window_open();
      wait_payload(0, 800);
      window_close($sformatf("reset_lane after reset %0d", episode), 700, lowest);
    end
    finish_lanes(1'b1);
  endtask

  // R6, S5: presetn alone at rate B, with and without a lane access pending; rate A to B and back
  task automatic run_reset_apb();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    int waits;
    int lowest;
    int packets_at [LANES];
    rx_ppm = '{20.0, -20.0, 100.0, -160.0};
    power_on();
    setup_layouts(1, 1'b1, 0);
    packet_extra = 0;
    generate_lead = 300;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    start_traffic(4'hF, 400.0);
    wait_payload(0, 300);

    // to rate B with the lanes idle
    quiesce(4'hF);
    note("reset_apb: switching to rate B");
    apb_write(G_CTRL, 32'h1);
    set_rx_rate(1'b1);
    wait_ns(100.0);
    packets_at = packets_sent;
    window_open();
    wait_payload(0, 200);

    for (int episode = 0; episode < 2; episode++) begin
      // a record and its interrupt request close before the reset
      apb_write(G_IRQ_MASK, 32'hFFF);
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 0;
      for (int lane = 0; lane < LANES; lane++) clear_fails(lane);
      wait_ns(300.0);
      apb_write(G_IRQ_STATUS, 32'hFFF);
      for (int index = 4; index < word_q[0].size(); index++) begin
        if (word_q[0][index].payload) begin
          word_q[0][index].data[0] = ~word_q[0][index].expected[0];
          break;
        end
      end
      if (episode == 0) begin
        wait_ns(40.0 + 6.0 * 1.6);
        presetn = 1'b0;
      end else begin
        fork
          apb_access(1'b1, lane_address(2, REG_TABLE_ADDR), 32'h2A, rdata, error, waits);
          begin
            wait (penable === 1'b1);
            #(13.0);
            apb_abort = 1'b1;
            presetn = 1'b0;
          end
        join
        apb_abort = 1'b0;
      end
      note($sformatf("reset_apb: APB reset %0d%s", episode, episode == 1 ? " with a lane write pending" : ""));
      wait_ns(45.0);
      checks++;
      if (irq !== 1'b0) fail_msg("irq high in APB reset");
      @(negedge pclk);
      #(0.7);
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
      apb_expect(G_ID, ID_VALUE, "ID after APB reset");
      apb_expect(G_CTRL, 32'h1, "CTRL.RATE_SEL_B kept over APB reset");
      apb_expect(G_IRQ_MASK, 32'h0, "IRQ_MASK after APB reset");
      if (episode == 1) begin
        lane_read(2, REG_TABLE_ADDR, value);
        checks++;
        if (value != 32'h2A && value != 32'(layout_list[2][0] + CORE_SLOTS & 63)) begin
          fail_msg($sformatf("TABLE_ADDR %h after a write abandoned by APB reset", value));
        end
        lane_write(2, REG_TABLE_ADDR, 32'h5);
        lane_expect(2, REG_TABLE_ADDR, 32'h5, "TABLE_ADDR written after APB reset");
      end
      // the request in flight may set its bit once; cleared, it stays clear
      wait_ns(300.0);
      apb_read(G_IRQ_STATUS, value);
      checks++;
      if ((value & ~32'h2) != 0) fail_msg($sformatf("IRQ_STATUS %h after APB reset", value));
      apb_write(G_IRQ_STATUS, 32'hFFF);
      wait_ns(300.0);
      expect_irq_status(12'h0, "IRQ_STATUS stays clear after APB reset");
      if (episode == 1) lane_expect(2, REG_TABLE_ADDR, 32'h5, "TABLE_ADDR 600 ns after APB reset");
      // one new event sets its bit once
      apb_write(G_IRQ_MASK, 32'h010);
      for (int index = 4; index < word_q[1].size(); index++) begin
        if (word_q[1][index].payload) begin
          word_q[1][index].data[1] = ~word_q[1][index].expected[1];
          break;
        end
      end
      wait_ns(250.0);
      apb_read(G_IRQ_STATUS, value);
      checks++;
      if (value != 32'h010 && expect_pending(1) == 0 && records_expected[1] > 0) begin
        // the flipped bit may miss every field; then no event is due
        note($sformatf("IRQ_STATUS %h after one lane 1 record", value));
      end
      expect_irq(value[4], "irq follows lane 1 FAIL");
      apb_write(G_IRQ_STATUS, 32'hFFF);
      expect_irq(1'b0, "irq after clear");
      wait_ns(200.0);
      expect_irq_status(12'h0, "IRQ_STATUS after one event and its clear");
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
      wait_payload(0, 150);
    end
    window_close("reset_apb at rate B", 500, lowest);
    note($sformatf("reset_apb: packets at rate B on lane 0: %0d", packets_sent[0] - packets_at[0]));
    checks++;
    if (packets_sent[0] - packets_at[0] < 250) fail_msg("fewer than 250 packets at rate B");

    // back to rate A with the lanes idle
    note("reset_apb: switching back to rate A");
    apb_write(G_CTRL, 32'h0);
    set_rx_rate(1'b0);
    wait_ns(100.0);
    packets_at = packets_sent;
    window_open();
    wait_payload(0, 400);
    window_close("reset_apb at rate A", 350, lowest);
    note($sformatf("reset_apb: packets at rate A on lane 0: %0d", packets_sent[0] - packets_at[0]));
    checks++;
    if (packets_sent[0] - packets_at[0] < 250) fail_msg("fewer than 250 packets back at rate A");

    flush_cut_by_apb_reset(1);
    resume(4'hF);
    wait_payload(1, 300);
    finish_lanes(1'b0);
  endtask

  // An APB reset that comes after a write to a lane's CTRL has reached the lane, but before the
  // acknowledge is back in pclk: the lane takes FLUSH, the top's copy keeps the old value, and writing
  // CTRL again brings the two back together, as the specification's Flush section tells software to do.
  task automatic flush_cut_by_apb_reset(input int lane);
    bit [31:0] rdata;
    bit [31:0] value;
    bit error;
    int waits;
    settle_fails(4'(1 << lane));
    quiesce(4'hF);
    note($sformatf("reset_apb: APB reset after a write of CTRL.FLUSH reached lane %0d", lane));
    fork
      apb_access(1'b1, lane_address(lane, REG_CTRL), {18'd0, 6'(first_layout[lane]), 7'd0, 1'b1}, rdata, error, waits);
      begin
        // the request rises two pclk edges into the access phase, the lane acknowledges a few lane
        // cycles later, and the acknowledge needs two more pclk edges to come back
        wait (penable === 1'b1);
        #(30.0);
        apb_abort = 1'b1;
        presetn = 1'b0;
      end
    join
    apb_abort = 1'b0;
    wait_ns(45.0);
    @(negedge pclk);
    #(0.7);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);

    lane_read(lane, REG_CTRL, rdata);
    checks++;
    if (rdata[0] !== 1'b1) fail_msg($sformatf("lane %0d CTRL %h: the write cut by the APB reset did not land", lane, rdata));
    apb_read(G_LANE_STATE, value);
    checks++;
    if (value[4 + lane] !== 1'b0) fail_msg($sformatf("LANE_STATE %h: the top's copy of lane %0d FLUSH followed a write abandoned by APB reset", value, lane));
    note($sformatf("reset_apb: lane %0d CTRL reads %h while LANE_STATE reads %h", lane, rdata, value));

    // CTRL written again, flush and release
    flush_lane(lane, 1'b0);
    lane_expect(lane, REG_CTRL, {18'd0, 6'(first_layout[lane]), 8'd0}, "CTRL written again after APB reset");
    rebase_counts(lane);
    fail_rate[lane] = 40;
    generate_on[lane] = 1'b1;
    #(300.0);
  endtask

  // One reset alone in mid-traffic, released 2 ns after a rising pclk edge. An APB access starts at the
  // next falling edge, so that its setup phase meets the first rising pclk edge after the release, and
  // after a loop reset beats stand on the pattern port from the first core_clk edge after it.
  task automatic run_reset_first(input string which);
    bit [31:0] value;
    bit [31:0] rdata;
    bit [31:0] status_before;
    bit error;
    int waits;
    int lowest;
    int sent_before [LANES];
    int beats_before [LANES];
    int first_beat [LANES];
    bit loop_reset;
    int first_edge;
    loop_reset = (which != "apb");
    // +first_edge=N moves the setup phase of the first access to the N-th rising pclk edge
    // A lane access meets lane_rst_n as the APB logic sees it through its two-flop synchronizer up to the
    // second rising pclk edge, so the lane run starts at the third; the other runs start at the first.
    if (!$value$plusargs("first_edge=%d", first_edge)) first_edge = (which == "lane") ? 3 : 1;
    power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      layout_list[lane].delete();
      make_layout(lane, 0, 64 + urand(STREAM_TEST, 577), 0);
      make_layout(lane, LAYOUT_STRIDE, 64 + urand(STREAM_TEST, 577), 0);
      layout_list[lane].push_back(0);
      layout_list[lane].push_back(LAYOUT_STRIDE);
      load_layout(lane, 0);
      load_layout(lane, LAYOUT_STRIDE);
      first_layout[lane] = 0;
      write_ctrl(lane, 1'b0);
      generate_layout[lane] = 0;
    end
    apb_write(G_IRQ_MASK, 32'hFFF);
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    generate_lead = 800;
    start_traffic(4'hF, 450.0);
    wait_ns(700.0);

    // a loop reset loses the records in the lanes and logs, so they are delivered first
    if (loop_reset) settle_fails(4'hF);
    wait_payload(0, 100);
    apb_read(G_IRQ_STATUS, status_before);

    @(posedge pclk);
    #(1.0);
    for (int lane = 0; lane < LANES; lane++) sent_before[lane] = model[lane].words_received;
    note($sformatf("reset_%s_first: reset asserted in mid-traffic, %0d payload words sent on lane 0", which, payload_sent[0]));
    case (which)
      "core": core_rst_n = 1'b0;
      "lane": lane_rst_n = 1'b0;
      default: presetn = 1'b0;
    endcase
    if (loop_reset) begin
      offer_early = 20;
      loop_restart_all();
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    end
    if (which == "lane") begin
      for (int lane = 0; lane < LANES; lane++) begin
        model[lane].lane_reset();
        first_layout[lane] = 0;
        generate_layout[lane] = 0;
        records_expected[lane] = 0;
        records_skipped[lane] = 0;
        for (int index = 0; index < 5; index++) begin
          base_dut[lane][index] = 0;
          base_model[lane][index] = 0;
        end
      end
    end
    repeat (5) @(posedge pclk);
    #(2.0);
    beats_before = beats_taken;
    case (which)
      "core": core_rst_n = 1'b1;
      "lane": lane_rst_n = 1'b1;
      default: presetn = 1'b1;
    endcase
    note($sformatf("reset_%s_first: released; APB setup phase at rising pclk edge %0d after it", which, first_edge));

    fork
      begin
        repeat (first_edge - 1) @(posedge pclk);
        case (which)
          "core": begin
            apb_access(1'b0, lane_address(1, REG_CTRL), '0, rdata, error, waits);
            checks++;
            if (error || rdata !== {18'd0, 6'(first_layout[1]), 8'd0}) begin
              fail_msg($sformatf("lane 1 CTRL read in the first cycle after core_rst_n: %h, pslverr %b after %0d wait cycles",
                                 rdata, error, waits));
            end
          end
          "lane": begin
            apb_access(1'b1, lane_address(1, REG_TABLE_ADDR), 32'h15, rdata, error, waits);
            checks++;
            if (error) fail_msg($sformatf("lane 1 TABLE_ADDR write in the first cycle after lane_rst_n ended with pslverr after %0d wait cycles", waits));
            lane_expect(1, REG_TABLE_ADDR, 32'h15, "TABLE_ADDR written in the first cycle after lane_rst_n");
          end
          default: begin
            apb_access(1'b1, G_IRQ_MASK, 32'h555, rdata, error, waits);
            checks++;
            // the APB domain leaves reset two pclk edges after presetn rises and
            // accepts no transfer before, so the write may wait those two cycles
            if (error || waits > 2) begin
              fail_msg($sformatf("IRQ_MASK write in the first cycle after presetn: pslverr %b after %0d wait cycles", error, waits));
            end
            apb_expect(G_IRQ_MASK, 32'h555, "IRQ_MASK written in the first cycle after presetn");
          end
        endcase
        note($sformatf("reset_%s_first: first access ended after %0d wait cycles, pslverr %b", which, waits, error));
      end
      begin
        // the first beat of every lane, counted in rising core_clk edges after the release
        first_beat = '{-1, -1, -1, -1};
        if (loop_reset) begin
          for (int cycle = 1; cycle <= 20; cycle++) begin
            @(posedge core_clk);
            #(0.01);
            for (int lane = 0; lane < LANES; lane++) begin
              if (first_beat[lane] < 0 && beats_taken[lane] != beats_before[lane]) first_beat[lane] = cycle;
            end
          end
          for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            if (first_beat[lane] < 0) fail_msg($sformatf("lane %0d: no beat moved in the 20 core cycles after the release", lane));
          end
          note($sformatf("reset_%s_first: first beats moved at core edges %0d %0d %0d %0d after the release", which,
                         first_beat[0], first_beat[1], first_beat[2], first_beat[3]));
        end
      end
    join

    case (which)
      "core": begin
        apb_expect(G_IRQ_MASK, 32'hFFF, "IRQ_MASK after core reset");
        for (int lane = 0; lane < LANES; lane++) begin
          lane_read(lane, REG_WORDS_RECEIVED, value);
          checks++;
          if (int'(value) > sent_before[lane] || int'(value) < sent_before[lane] - 40) begin
            fail_msg($sformatf("lane %0d WORDS_RECEIVED %0d after core reset, %0d words sent before", lane, value, sent_before[lane]));
          end
          rebase_counts(lane);
        end
      end
      "lane": begin
        lane_write(1, REG_TABLE_ADDR, 32'h0);
        apb_expect(G_CTRL, 32'h0, "CTRL.RATE_SEL_B after lane reset");
        apb_expect(G_IRQ_STATUS, status_before, "IRQ_STATUS kept over lane reset");
        for (int lane = 0; lane < LANES; lane++) check_lane(lane, 1'b0);
      end
      default: begin
        apb_expect(G_ID, ID_VALUE, "ID after APB reset");
        apb_write(G_IRQ_MASK, 32'hFFF);
      end
    endcase
    if (loop_reset) start_traffic(4'hF, 400.0);
    window_open();
    wait_payload(0, 800);
    window_close($sformatf("reset_%s_first after the release", which), 700, lowest);
    finish_lanes(1'b0);
  endtask

  // pat_ready of a lane rises within the limit, else the run fails
  task automatic expect_ready(input int lane, input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (pat_ready[lane] !== 1'b1 && $realtime - start < limit_ns) @(negedge core_clk);
    checks++;
    if (pat_ready[lane] !== 1'b1) fail_msg($sformatf("%s: pat_ready[%0d] still low %0.0f ns on", what, lane, limit_ns));
  endtask

  // a lane restarted after a flush runs the given payload words
  task automatic rerun_lane(input int lane, input int words, input string what);
    realtime start;
    int sent;
    rebase_counts(lane);
    fail_rate[lane] = 40;
    generate_on[lane] = 1'b1;
    #(300.0);
    pause[lane] = 1'b0;
    start = $realtime;
    sent = payload_sent[lane];
    while (payload_sent[lane] - sent < words && $realtime - start < 3000.0) @(negedge core_clk);
    checks++;
    if (payload_sent[lane] - sent < words) fail_msg($sformatf("%s: lane %0d took %0d of %0d payload words in 3 us", what, lane,
                                                              payload_sent[lane] - sent, words));
  endtask

  // CTRL writes at byte offsets 1 to 3 of the register: the top's copy of FLUSH follows each of them
  task automatic run_ctrl_address();
    power_on();
    setup_layouts(2, 1'b0, 0);
    generate_lead = 500;
    words_max = 96;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    start_traffic(4'hF, 450.0);
    wait_ns(300.0);
    ctrl_address_phase();
    if (errors > 0) return;
    finish_lanes(1'b1);
  endtask

  // from traffic on every lane
  task automatic ctrl_address_phase();
    int lowest;
    note("ctrl_address: lane 1 flushed at 0x501, cleared at 0x500");
    settle_fails(4'h2);
    flush_lane(1, 1'b1, 2'd1, 2'd0);
    rerun_lane(1, 300, "FLUSH set at 0x501");
    note("ctrl_address: lane 2 flushed at 0x603, cleared at 0x601");
    settle_fails(4'h4);
    flush_lane(2, 1'b1, 2'd3, 2'd1);
    rerun_lane(2, 300, "FLUSH set at 0x603 and cleared at 0x601");
    note("ctrl_address: lane 1 flushed at 0x500, cleared at 0x502");
    settle_fails(4'h2);
    flush_lane(1, 1'b1, 2'd0, 2'd2);
    expect_ready(1, 300.0, "FLUSH cleared at 0x502");
    if (errors > 0) return;
    rerun_lane(1, 300, "FLUSH cleared at 0x502");
    if (errors > 0) return;
    window_open();
    wait_payload(1, 400);
    window_close("ctrl_address after the flushes", 300, lowest);
  endtask

  // A core reset while lane 1 is flushed: pat_ready[1] stays low through it and after it until FLUSH
  // returns to 0, with a beat offered to lane 1 in every cycle from the assertion on.
  task automatic run_flush_reset();
    power_on();
    setup_layouts(2, 1'b0, 0);
    apb_write(G_IRQ_MASK, 32'h555);
    generate_lead = 500;
    words_max = 96;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    start_traffic(4'hF, 450.0);
    wait_ns(300.0);
    flush_reset_phase();
    finish_lanes(1'b0);
  endtask

  // from traffic on every lane
  task automatic flush_reset_phase();
    int lowest;
    for (int episode = 0; episode < 2; episode++) begin
      note($sformatf("flush_reset: lane 1 flushed, core reset %0d 100 ns later", episode));
      settle_fails(4'hF);
      write_ctrl(1, 1'b1);
      wait_core(8);
      flush_view[1] = 1'b1;
      generate_on[1] = 1'b0;
      restart_lane(1);
      model[1].flush();
      for (int slot = 0; slot < CORE_SLOTS; slot++) expect_q[1][slot].delete();
      apb_expect(G_LANE_STATE, 32'h20, "LANE_STATE in flush");
      wait_ns(100.0);
      offer_held = 1;
      core_rst_n = 1'b0;
      loop_restart_all();
      for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
      wait_ns(60.0 + 2.0 * urand(STREAM_TEST, 11));
      core_rst_n = 1'b1;
      wait_ns(200.0);
      offer_held = -1;
      apb_expect(G_LANE_STATE, 32'h20, "LANE_STATE after the core reset in flush");
      flush_view[1] = 1'b0;
      write_ctrl(1, 1'b0);
      apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after flush");
      for (int lane = 0; lane < LANES; lane++) rebase_counts(lane);
      start_traffic(4'hF, 400.0);
      window_open();
      wait_payload(1, 500);
      window_close($sformatf("flush_reset after reset %0d", episode), 400, lowest);
    end
  endtask

  // Every lane at rate A, every slot on a 64-bit field at offset 0 of a 64-bit packet and every compared
  // bit failing, so that each lane offers one record a lane cycle, far beyond the fail stream. Once the
  // logs are full, with fail_ready high, a record moves in every core cycle.
  task automatic run_fail_full();
    power_on();
    fail_full_phase();
  endtask

  // from idle lanes with empty loops
  task automatic fail_full_phase();
    int empty_cycles;
    int first_empty;
    for (int lane = 0; lane < LANES; lane++) begin
      layout_list[lane].delete();
      for (int slot = 0; slot < CORE_SLOTS; slot++) table_copy[lane][slot] = make_row(1'b1, slot, 64, 0);
      layout_extent[lane][0] = 64;
      layout_list[lane].push_back(0);
      load_layout(lane, 0);
      first_layout[lane] = 0;
      write_ctrl(lane, 1'b0);
      generate_layout[lane] = 0;
      fail_mode[lane] = 2;
    end
    packet_extra = 0;
    words_min = 1024;
    words_max = 1024;
    header_lead = 400;
    generate_lead = 400;
    fail_ready_mode = 0;
    start_traffic(4'hF, 450.0);
    // the logs are full about 1.5 us after the start
    wait_ns(2000.0);
    empty_cycles = 0;
    first_empty = -1;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge core_clk);
      if (fail_valid !== 1'b1 || fail_ready !== 1'b1) begin
        empty_cycles++;
        if (first_empty < 0) first_empty = cycle;
      end
    end
    checks++;
    if (empty_cycles > 0) fail_msg($sformatf("fail_full: %0d of 2000 cycles with full logs moved no record, the first %0d cycles into the window",
                                             empty_cycles, first_empty));
    note($sformatf("fail_full: %0d of 2000 cycles with full logs moved no record, %0d records compared", empty_cycles, records_total));
    for (int lane = 0; lane < LANES; lane++) fail_mode[lane] = 0;
    settle_fails(4'hF);
    finish_lanes(1'b0);
  endtask

  // Folded runs. The flush run's lanes are quiesced and checked, then the ctrl_address and flush_reset
  // phases go on from the same traffic without a reset, because their own setup differs from the flush
  // run's only in the disabled fields and IRQ_MASK.
  task automatic run_flush_chain();
    run_flush();
    if (errors > 0) return;
    resume(4'hF);
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    wait_ns(300.0);
    ctrl_address_phase();
    if (errors > 0) return;
    finish_lanes(1'b1);
    resume(4'hF);
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 30;
    wait_ns(300.0);
    flush_reset_phase();
    finish_lanes(1'b0);
  endtask

  // Generation stops and every loop restarts under a core and lane reset before the fail_full phase,
  // because that phase rewrites layout 0, which the drain run's lanes may have named.
  task automatic run_drain_full();
    run_drain();
    if (errors > 0) return;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_on[lane] = 1'b0;
      pause[lane] = 1'b1;
    end
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    loop_restart_all();
    for (int lane = 0; lane < LANES; lane++) begin
      model[lane].lane_reset();
      first_layout[lane] = 0;
      generate_layout[lane] = 0;
      records_expected[lane] = 0;
      records_skipped[lane] = 0;
      fail_rate[lane] = 0;
      fail_mode[lane] = 0;
      for (int index = 0; index < 5; index++) begin
        base_dut[lane][index] = 0;
        base_model[lane][index] = 0;
      end
    end
    fail_ready_mode = 0;
    fail_ready_duty = 50;
    wait_ns(60.0);
    @(negedge pclk);
    #(1.3);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after the reset before fail_full");
    fail_full_phase();
  endtask

  // rate switch with the lanes idle, A to B and back, then 500 packets a lane; ports only, so that it
  // also runs on the routed netlist
  task automatic run_switch();
    int lowest;
    int packets_at [LANES];
    bit done;
    rx_ppm = '{40.0, -40.0, 120.0, -120.0};
    rx_phase = '{0.0, 0.23, 0.61, 0.87};
    power_on();
    setup_layouts(1, 1'b1, 0);
    packet_extra = 0;
    words_min = 16;
    words_max = 64;
    generate_lead = 300;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 16;
    start_traffic(4'hF, 300.0);
    wait_payload(0, 150);

    quiesce(4'hF);
    note("switch: rate A to rate B");
    apb_write(G_CTRL, 32'h1);
    set_rx_rate(1'b1);
    apb_expect(G_CTRL, 32'h1, "CTRL.RATE_SEL_B set");
    wait_ns(60.0);
    resume(4'hF);
    wait_payload(0, 150);

    quiesce(4'hF);
    note("switch: rate B back to rate A");
    apb_write(G_CTRL, 32'h0);
    set_rx_rate(1'b0);
    apb_expect(G_CTRL, 32'h0, "CTRL.RATE_SEL_B clear");
    wait_ns(60.0);
    packets_at = packets_sent;
    window_open();
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (packets_sent[lane] - packets_at[lane] < 500) done = 1'b0;
    end while (!done);
    window_close("switch back at rate A", 400, lowest);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("switch: lane %0d sent %0d packets after the return to rate A", lane, packets_sent[lane] - packets_at[lane]));
    end
    finish_lanes(1'b0);
  endtask

  // a lane that has stopped reading with the stream offered holds its 512 bank entries and 64 in its
  // expected FIFO, beyond the entries that it has compared
  task automatic check_fill(input bit [3:0] lanes, input string what);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 200 && cycles < 8000) begin
      @(negedge core_clk);
      cycles++;
      if ((pat_ready & lanes) === 4'h0) quiet++;
      else quiet = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        checks++;
        note($sformatf("%s: lane %0d took %0d entries, compared %0d", what, lane, entries_streamed[lane],
                       model[lane].words_compared));
        if (entries_streamed[lane] != model[lane].words_compared + 576) begin
          fail_msg($sformatf("%s: lane %0d took %0d entries with %0d compared, expected 512 in the banks and 64 in the FIFO beyond them",
                             what, lane, entries_streamed[lane], model[lane].words_compared));
        end
      end
    end
  endtask

  // functional run on scan_clk alone: scan_mode 1, scan_en 0, every other clock stopped high. The lanes
  // come from rate B, so each lane clock mux must leave side B on scan_clk. CTRL.RATE_SEL_B toggles
  // during the patterns, as the register does while shifting; scan_mode holds the lane clock on side A.
  task automatic run_scan();
    int stop_words [LANES];
    bit toggling;
    power_on();
    apb_write(G_CTRL, 32'h1);
    set_rx_rate(1'b1);
    wait_ns(100.0);

    note("scan: functional clocks stopped high, scan_mode 1");
    checks_on = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    presetn = 1'b0;
    #(20.0);
    clocks_stopped = 1'b1;
    scan_mode = 1'b1;
    #(20.0);
    power_on();
    apb_expect(G_ID, ID_VALUE, "ID on scan_clk");
    apb_expect(G_CTRL, 32'h0, "CTRL after the lane reset");
    setup_layouts(1, 1'b0, 0);
    for (int lane = 0; lane < LANES; lane++) lane_expect(lane, REG_TABLE_ADDR, 32'((first_layout[lane] + CORE_SLOTS) & 63), "TABLE_ADDR after the layout");

    // fixed pattern length, so that each lane stops at a known count
    words_min = 32;
    words_max = 32;
    packet_extra = 0;
    idle_extra = 12;
    generate_lead = 1300;
    idle_payload_rate = 64;
    stop_words = '{160, 224, 96, 128};
    for (int lane = 0; lane < LANES; lane++) begin
      fail_rate[lane] = 0;
      payload_stop[lane] = stop_words[lane];
    end
    toggling = 1'b1;
    fork
      begin
        int toggles;
        toggles = 0;
        while (toggling) begin
          apb_write(G_CTRL, 32'(toggles & 1));
          toggles++;
        end
        apb_write(G_CTRL, 32'h0);
        note($sformatf("scan: CTRL.RATE_SEL_B written %0d times during the patterns", toggles));
      end
      begin
        start_traffic(4'hF, 300.0);
        for (int lane = 0; lane < LANES; lane++) begin
          while (payload_sent[lane] < stop_words[lane]) @(negedge core_clk);
        end
        // clear of the clock edges, at which a write may end, so that every simulator makes as many writes
        #(1.0);
        toggling = 1'b0;
      end
    join
    apb_expect(G_CTRL, 32'h0, "CTRL.RATE_SEL_B clear");
    check_fill(4'hF, "scan");
    fail_ready_mode = 0;
    wait_records(4000.0);
    for (int lane = 0; lane < LANES; lane++) check_lane(lane, 1'b0);
    note($sformatf("scan: %0d records checked", records_total));
  endtask

  // R7 at the top: framing errors and flush of one lane while the others run
  // a lane flushed while it receives may have taken the header of its last words or not
  task automatic flush_lane(input int lane, input bit running, input bit [1:0] low_set = 2'd0,
                            input bit [1:0] low_clear = 2'd0);
    write_ctrl(lane, 1'b1, low_set);
    flush_view[lane] = 1'b0;
    wait_core(8);
    flush_view[lane] = 1'b1;
    generate_on[lane] = 1'b0;
    restart_lane(lane);
    model[lane].flush();
    for (int slot = 0; slot < CORE_SLOTS; slot++) expect_q[lane][slot].delete();
    apb_expect(G_LANE_STATE, 32'(1 << (4 + lane)), "LANE_STATE in flush");
    begin
      bit [31:0] value;
      lane_read(lane, REG_STATUS, value);
      checks++;
      if ((value & ~32'h20 & (running ? ~32'h03FF_0000 : '1)) != (model[lane].status_word(1'b0) & ~32'h20 & (running ? ~32'h03FF_0000 : '1))) begin
        fail_msg($sformatf("lane %0d STATUS %h in flush, expected %h", lane, value, model[lane].status_word(1'b0)));
      end
    end
    wait_ns(50.0);
    flush_view[lane] = 1'b0;
    write_ctrl(lane, 1'b0, low_clear);
    apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after flush");
  endtask

  task automatic frame_episode(input int lane, input int cause);
    bit [31:0] value;
    realtime start;
    note($sformatf("flush: lane %0d framing error cause %0d", lane, cause));
    if (cause == 5) begin
      // withheld entries: flush first, then a pattern with no entries
      settle_fails(4'(1 << lane));
      flush_lane(lane, 1'b1);
      stream_on[lane] = 1'b0;
      inject[lane] = 5;
      generate_pattern(lane, 0, 0, 0, '0);
      pause[lane] = 1'b0;
    end else begin
      inject[lane] = cause;
    end
    start = $realtime;
    while (!model[lane].stopped && $realtime - start < 3000.0) @(negedge core_clk);
    if (!model[lane].stopped) fail_msg($sformatf("lane %0d error of cause %0d never sent", lane, cause));
    wait_ns(150.0);
    lane_expect(lane, REG_STATUS, model[lane].status_word(1'b1) & ~32'h1 | 32'h20, "STATUS after a framing error");
    apb_read(G_IRQ_STATUS, value);
    checks++;
    if (value[3 * lane] !== 1'b1) fail_msg($sformatf("lane %0d FRAME_ERR not set: IRQ_STATUS %h", lane, value));
    for (int other = 0; other < LANES; other++) begin
      if (other != lane && value[3 * other] !== 1'b0) fail_msg($sformatf("FRAME_ERR of lane %0d set: IRQ_STATUS %h", other, value));
    end
    expect_irq(1'b1, "FRAME_ERR unmasked");
    apb_write(G_IRQ_STATUS, 32'(1 << (3 * lane)));
    apb_read(G_IRQ_STATUS, value);
    checks++;
    if (value[3 * lane] !== 1'b0) fail_msg("FRAME_ERR not cleared");
    // records made before the error come out, then the lane is flushed
    wait_records(2000.0);
    flush_lane(lane, 1'b0);
    stream_on[lane] = 1'b1;
    rebase_counts(lane);
    fail_rate[lane] = 40;
    generate_on[lane] = 1'b1;
    #(300.0);
    pause[lane] = 1'b0;
  endtask

  task automatic run_flush();
    int lowest;
    power_on();
    setup_layouts(2, 1'b0, 50);
    apb_write(G_IRQ_MASK, 32'h249);
    generate_lead = 500;
    words_max = 96;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 40;
    start_traffic(4'hF, 450.0);
    wait_ns(300.0);

    // flush of a running lane with no error
    note("flush: lane 2 flushed in mid-pattern");
    settle_fails(4'h4);
    flush_lane(2, 1'b1);
    rebase_counts(2);
    fail_rate[2] = 40;
    generate_on[2] = 1'b1;
    #(300.0);
    pause[2] = 1'b0;
    wait_payload(2, 300);

    frame_episode(0, 1);
    frame_episode(1, 5);
    frame_episode(2, 2);
    frame_episode(3, 3);
    frame_episode(0, 6);
    window_open();
    wait_payload(0, 400);
    window_close("flush after recovery", 300, lowest);
    finish_lanes(1'b1);
  endtask

  // register map, reset values, interrupts and the W1C race
  task automatic run_apb();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    int waits;
    int events;
    int pulses;
    int long_pulses;
    bit stop_writes;
    power_on();
    note("apb: reset values and register map");
    apb_expect(G_ID, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID with paddr[1:0] set");
    apb_expect(G_CTRL, 32'h0, "CTRL");
    apb_expect(G_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    apb_expect(G_IRQ_MASK, 32'h0, "IRQ_MASK");
    apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE");
    checks++;
    if (irq !== 1'b0) fail_msg("irq high after reset");
    foreach (model[lane]) begin
      lane_expect(lane, REG_CTRL, 32'h0, "CTRL");
      lane_read(lane, REG_STATUS, value);
      checks++;
      if ((value & ~32'h20) != 0) fail_msg($sformatf("lane %0d STATUS %h after reset", lane, value));
      lane_expect(lane, REG_TABLE_ADDR, 32'h0, "TABLE_ADDR");
      lane_expect(lane, REG_WORDS_RECEIVED, 32'h0, "WORDS_RECEIVED");
      lane_expect(lane, REG_DROPS, 32'h0, "DROPS");
    end
    lane_expect(1, REG_PATTERNS, 32'h0, "PATTERNS");
    lane_expect(2, REG_WORDS_COMPARED, 32'h0, "WORDS_COMPARED");
    lane_expect(3, REG_RECORDS, 32'h0, "RECORDS");
    lane_expect(0, 8'h44, 32'h0, "SLOT_FAILS 0 high");
    lane_expect(3, 8'(REG_SLOT_FAILS + 8 * (CORE_SLOTS - 1)), 32'h0, "SLOT_FAILS last low");

    // unmapped addresses
    foreach (model[index]) begin
      bit [11:0] address;
      address = (index == 0) ? 12'h014 : (index == 1) ? 12'h3FC : (index == 2) ? 12'h800 : 12'hFFC;
      apb_access(1'b0, address, '0, rdata, error, waits);
      checks++;
      if (!error || waits != 0 || rdata != 0) fail_msg($sformatf("unmapped read %h: pslverr %b waits %0d data %h", address, error, waits, rdata));
      apb_access(1'b1, address, 32'hFFFF_FFFF, rdata, error, waits);
      checks++;
      if (!error || waits != 0) fail_msg($sformatf("unmapped write %h: pslverr %b waits %0d", address, error, waits));
    end
    apb_access(1'b0, G_IRQ_MASK, '0, rdata, error, waits);
    checks++;
    if (error || waits != 0) fail_msg($sformatf("global read: pslverr %b after %0d wait cycles", error, waits));
    apb_expect(G_IRQ_MASK, 32'h0, "IRQ_MASK after unmapped writes");
    apb_expect(G_CTRL, 32'h0, "CTRL after unmapped writes");

    // global fields
    apb_write(G_ID, 32'h0);
    apb_expect(G_ID, ID_VALUE, "ID after a write");
    apb_write(G_IRQ_MASK, 32'hFFFF_FFFF);
    apb_expect(G_IRQ_MASK, 32'hFFF, "IRQ_MASK all ones");
    apb_write(12'h00E, 32'h0A5);
    apb_expect(G_IRQ_MASK, 32'h0A5, "IRQ_MASK through paddr[1:0]");
    apb_write(G_CTRL, 32'hFFFF_FFFE);
    apb_expect(G_CTRL, 32'h0, "CTRL with bit 0 clear");
    apb_write(G_IRQ_STATUS, 32'hFFFF_FFFF);
    mark_status_clear();
    apb_expect(G_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C of nothing");
    apb_write(G_LANE_STATE, 32'hFFFF_FFFF);
    apb_expect(G_LANE_STATE, 32'h0, "LANE_STATE after a write");
    apb_write(G_IRQ_MASK, 32'h0);

    // lane fields
    lane_write(2, REG_CTRL, 32'hFFFF_FFFE);
    lane_expect(2, REG_CTRL, 32'h0000_3F00, "CTRL fields");
    lane_write(2, REG_CTRL, 32'h0);
    lane_write(1, REG_TABLE_ADDR, 32'hFFFF_FFFF);
    lane_expect(1, REG_TABLE_ADDR, 32'h3F, "TABLE_ADDR field");
    table_copy[1][63] = 28'h0;
    lane_write(1, REG_TABLE_DATA, 32'hF000_0000);
    model[1].write_row(63, 28'h0);
    lane_expect(1, REG_TABLE_ADDR, 32'h0, "TABLE_ADDR wraps after a table write");
    lane_expect(1, REG_TABLE_DATA, 32'h0, "TABLE_DATA reads 0");
    lane_write(3, REG_PATTERNS, 32'h1234);
    lane_write(3, REG_STATUS, 32'hFFFF_FFFF);
    lane_write(3, 8'h24, 32'hFFFF_FFFF);
    lane_write(3, 8'(REG_SLOT_FAILS + 8 * CORE_SLOTS), 32'hFFFF_FFFF);
    lane_expect(3, REG_PATTERNS, 32'h0, "PATTERNS after a write");
    lane_expect(3, REG_STATUS, 32'h20, "STATUS after a write");
    lane_expect(3, 8'h24, 32'h0, "offset 0x24");
    lane_expect(3, 8'h3C, 32'h0, "offset 0x3C");
    lane_expect(3, 8'(REG_SLOT_FAILS + 8 * CORE_SLOTS), 32'h0, "first offset past the slots");
    lane_expect(3, 8'hFC, 32'h0, "offset 0xFC");

    // traffic with fails on every lane
    note("apb: traffic, sticky fails and interrupts");
    setup_layouts(1, 1'b1, 0);
    packet_extra = 0;
    generate_lead = 300;
    words_min = 64;
    words_max = 128;
    for (int lane = 0; lane < LANES; lane++) fail_rate[lane] = 60;
    start_traffic(4'hF, 400.0);
    wait_payload(0, 600);
    settle_fails(4'hF);
    expect_irq_status(fail_bits(4'hF) | drop_bits(), "IRQ_STATUS after fails on every lane");
    expect_irq(1'b0, "irq with every source masked");
    apb_write(G_IRQ_MASK, 32'h080);
    expect_irq(1'b1, "irq with lane 2 FAIL unmasked");
    apb_write(G_IRQ_STATUS, 32'hF7F);
    expect_irq(1'b1, "irq after clearing other bits");
    expect_irq_status(12'h080, "IRQ_STATUS after a partial clear");
    apb_write(G_IRQ_STATUS, 32'h080);
    expect_irq(1'b0, "irq after clearing its bit");
    expect_irq_status(12'h0, "IRQ_STATUS after the last clear");
    quiesce(4'hF);
    check_lane(0, 1'b1);
    resume(4'hF);
    lane_write(0, REG_SLOT_FAILS, 32'h0000_FFFF);
    lane_write(0, 8'(REG_SLOT_FAILS + 12), 32'hFFFF_0000);
    model[0].slot_fails[0][15:0] = '0;
    model[0].slot_fails[1][63:48] = '0;
    lane_expect(0, REG_SLOT_FAILS, {model[0].slot_fails[0][31:0]}, "SLOT_FAILS 0 low after W1C");
    lane_expect(0, 8'(REG_SLOT_FAILS + 12), {model[0].slot_fails[1][63:32]}, "SLOT_FAILS 1 high after W1C");

    // W1C race: back-to-back clears of lane 0 FAIL while single events arrive
    note("apb: lane 0 FAIL events under back-to-back W1C writes");
    apb_write(G_IRQ_MASK, 32'h002);
    fail_mode[0] = 3;
    for (int lane = 1; lane < LANES; lane++) fail_rate[lane] = 0;
    wait_ns(200.0);
    events = records_expected[0];
    pulses = irq_pulses;
    long_pulses = irq_long_pulses;
    stop_writes = 1'b0;
    fork
      begin
        wait_payload(0, 1400);
        fail_mode[0] = 0;
        clear_fails(0);
        // clear of the pclk edges, at which a write may end
        wait_ns(301.0);
        stop_writes = 1'b1;
      end
      begin
        while (!stop_writes) apb_write(G_IRQ_STATUS, 32'h002);
      end
    join
    events = records_expected[0] - events;
    pulses = irq_pulses - pulses;
    long_pulses = irq_long_pulses - long_pulses;
    note($sformatf("apb: %0d FAIL events gave %0d irq pulses, %0d of them two cycles long", events, pulses, long_pulses));
    checks++;
    if (pulses != events) fail_msg($sformatf("%0d events under W1C writes gave %0d irq pulses", events, pulses));
    expect_irq_status(12'h0, "IRQ_STATUS after the race");
    finish_lanes(1'b1);
  endtask

  // top

  initial begin
    real limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    limit = (test_name == "scan" || test_name == "flush_chain") ? 80000.0 : (test_name == "drain_full") ? 50000.0 : 30000.0;
    fork
      begin
        #(limit);
        fail_msg($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "collide": run_collide();
      "idle_lane": run_idle_lane();
      "drain": run_drain();
      "fail_burst": run_fail_burst();
      "reset_core": run_reset_core();
      "reset_lane": run_reset_lane();
      "reset_apb": run_reset_apb();
      "reset_core_first": run_reset_first("core");
      "reset_lane_first": run_reset_first("lane");
      "reset_apb_first": run_reset_first("apb");
      "flush": run_flush();
      "apb": run_apb();
      "switch": run_switch();
      "scan": run_scan();
      "ctrl_address": run_ctrl_address();
      "flush_reset": run_flush_reset();
      "fail_full": run_fail_full();
      "flush_chain": run_flush_chain();
      "drain_full": run_drain_full();
      default: fail_msg($sformatf("unknown run %s", test_name));
    endcase
    if (scan_watch) checks++;
    // the signature is read between core_clk edges, after the last fail_ready value has been folded in
    @(negedge core_clk);
    #(0.1);
    note($sformatf("run %s: %0d checks, %0d records compared, %0d APB accesses", test_name, checks, records_total, apb_accesses));
    note($sformatf("seed %0d: traffic signature %h %h %h %h, beats %h, fail_ready %h", seed, word_sum[0], word_sum[1],
                   word_sum[2], word_sum[3], beat_sum, ready_sum));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
