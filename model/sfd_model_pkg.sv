package sfd_model_pkg;

  localparam bit [63:0] IDLE_WORD = 64'h0707_0707_0707_0707;
  localparam bit [7:0]  HEADER_CODE = 8'hFB;
  localparam int        MAX_SLOTS = 16;

  // framing error causes
  localparam int CAUSE_NONE     = 0;
  localparam int CAUSE_WORD     = 1;
  localparam int CAUSE_SEQUENCE = 2;
  localparam int CAUSE_RANGE    = 3;
  localparam int CAUSE_EARLY    = 4;
  localparam int CAUSE_UNDERRUN = 5;
  localparam int CAUSE_ELASTIC  = 6;

  // lane register offsets
  localparam bit [7:0] REG_CTRL           = 8'h00;
  localparam bit [7:0] REG_STATUS         = 8'h04;
  localparam bit [7:0] REG_TABLE_ADDR     = 8'h08;
  localparam bit [7:0] REG_TABLE_DATA     = 8'h0C;
  localparam bit [7:0] REG_PATTERNS       = 8'h10;
  localparam bit [7:0] REG_WORDS_RECEIVED = 8'h14;
  localparam bit [7:0] REG_WORDS_COMPARED = 8'h18;
  localparam bit [7:0] REG_RECORDS        = 8'h1C;
  localparam bit [7:0] REG_DROPS          = 8'h20;
  localparam bit [7:0] REG_SLOT_FAILS     = 8'h40;

  // interrupt sources
  localparam int IRQ_FRAME_ERR = 0;
  localparam int IRQ_FAIL      = 1;
  localparam int IRQ_DROP      = 2;

  function automatic bit [63:0] make_header(int pattern, int words, int packet_bits, int packets,
                                            int next_layout);
    bit [63:0] header;
    header[63:56] = HEADER_CODE;
    header[55:46] = pattern[9:0];
    header[45:32] = words[13:0];
    header[31:22] = packet_bits[9:0];
    header[21:8]  = packets[13:0];
    header[7:6]   = 2'b00;
    header[5:0]   = next_layout[5:0];
    return header;
  endfunction

  // width is 1 to 64 and is stored minus one
  function automatic bit [27:0] make_row(bit enable, int core, int width, int offset);
    bit [27:0] row;
    int width_m1;
    width_m1 = width - 1;
    row = '0;
    row[27]    = enable;
    row[26:23] = core[3:0];
    row[22:17] = width_m1[5:0];
    row[16:7]  = offset[9:0];
    return row;
  endfunction

  function automatic bit [91:0] make_record(int core, int pattern, int cycle, bit [63:0] fails);
    bit [91:0] record;
    record[91:88] = core[3:0];
    record[87:78] = pattern[9:0];
    record[77:64] = cycle[13:0];
    record[63:0]  = fails;
    return record;
  endfunction

  function automatic bit is_header(bit [63:0] word);
    return word[63:56] == HEADER_CODE;
  endfunction

  // header checks without the sequence rule; returns 0 or CAUSE_RANGE
  function automatic int header_range_cause(bit [63:0] header);
    int words;
    int packet_bits;
    int packets;
    words = int'(header[45:32]);
    packet_bits = int'(header[31:22]);
    packets = int'(header[21:8]);
    if (words % 4 != 0 || words < 16 || words > 8192) return CAUSE_RANGE;
    if (packet_bits < 64 || packet_bits > 640) return CAUSE_RANGE;
    if (packets == 0) return CAUSE_RANGE;
    if (longint'(packets) * packet_bits > 64 * longint'(words)) return CAUSE_RANGE;
    return CAUSE_NONE;
  endfunction

  function automatic string record_text(bit [91:0] record);
    return $sformatf("core %0d pattern %0d cycle %0d fails %016h", record[91:88], record[87:78],
                     record[77:64], record[63:0]);
  endfunction

  // One lane at the word level. Words are pushed as the SerDes sends them and expected entries as the
  // source sends them; timing-dependent framing errors (4, 6, and 5 when the bench starves the lane on
  // purpose while the model already holds the entries) are told to the model with force_error.
  class sfd_lane_model;
    int k;

    // configuration
    bit [27:0] table_rows[64];
    int        first_layout;

    // expected stream
    bit [127:0] entries[$];

    // framer state
    bit in_pattern;
    bit stopped;
    bit have_previous;
    int error_cause;
    int last_pattern;
    int next_layout;
    int cur_pattern;
    int cur_words;
    int cur_packet_bits;
    int cur_packets;
    int word_index;
    bit [63:0] fail_words[];

    // active slot fields, copied from the table at the header
    bit active_enable[MAX_SLOTS];
    int active_core[MAX_SLOTS];
    int active_width[MAX_SLOTS];
    int active_offset[MAX_SLOTS];

    // outputs
    bit [91:0] records[$];
    int        record_slots[$];
    int        per_slot[MAX_SLOTS];
    bit [63:0] slot_fails[];
    int        patterns_done;
    int        words_received;
    int        words_compared;
    int        error_count;
    int        fail_events;

    // record pressure of an ideal merge serving one record a word
    int backlog;
    int max_backlog;

    // Records that some round-robin merge order can drop. A record drops only if its slot still queues
    // two when it is made, and a waiting slot is passed at most K - 1 times, so a record leaves within
    // merge_wait = K + 1 lane cycles (one spare) of being made or reaching its queue head. lane_time
    // counts headers and payload words only, because the elastic buffer may drop idle words. A merge
    // stalled by a full record FIFO can drop any record.
    bit     track_drops;
    bit     merge_may_stall;
    int     merge_wait;
    longint lane_time;
    longint slot_out_last[MAX_SLOTS];
    longint slot_out_prev[MAX_SLOTS];
    bit     record_may_drop[$];
    int     may_drop_count;

    function new(int core_slots);
      k = core_slots;
      slot_fails = new[k];
      fail_words = new[8192];
      foreach (table_rows[row]) table_rows[row] = '0;
      track_drops = 0;
      merge_may_stall = 0;
      merge_wait = k + 1;
      lane_time = 0;
      may_drop_count = 0;
      merge_drained();
      lane_reset();
    endfunction

    // every slot queue has emptied since the last record
    function void merge_drained();
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        slot_out_last[slot] = -(64'sd1 <<< 40);
        slot_out_prev[slot] = -(64'sd1 <<< 40);
      end
    endfunction

    function void note_record(int slot, longint made_at);
      bit may_drop;
      longint out_at;
      may_drop = merge_may_stall || slot_out_prev[slot] >= made_at;
      out_at = ((made_at > slot_out_last[slot]) ? made_at : slot_out_last[slot]) + longint'(merge_wait);
      slot_out_prev[slot] = slot_out_last[slot];
      slot_out_last[slot] = out_at;
      if (may_drop) may_drop_count++;
      if (track_drops) record_may_drop.push_back(may_drop);
    endfunction

    // lane reset: loop reset plus lane registers, counters and sticky fails to reset values
    function void lane_reset();
      reset();
      first_layout = 0;
      last_pattern = 0;
      patterns_done = 0;
      words_received = 0;
      words_compared = 0;
      foreach (slot_fails[slot]) slot_fails[slot] = '0;
    endfunction

    // core reset or flush: drop the pattern, empty the expected stream, clear the framing error and
    // wait for a header with any number; registers and counters are kept
    function void reset();
      entries.delete();
      in_pattern = 0;
      stopped = 0;
      have_previous = 0;
      error_cause = CAUSE_NONE;
      next_layout = -1;
      word_index = 0;
      backlog = 0;
    endfunction

    function void flush();
      reset();
    endfunction

    function void core_reset();
      reset();
    endfunction

    function void set_first_layout(int row);
      first_layout = row & 63;
    endfunction

    function void write_row(int row, bit [27:0] value);
      table_rows[row & 63] = value;
    endfunction

    function void push_entry(bit [127:0] entry);
      entries.push_back(entry);
    endfunction

    function void force_error(int cause);
      if (!stopped) begin
        stopped = 1;
        error_cause = cause;
        in_pattern = 0;
        error_count++;
      end
    endfunction

    function int layout_row_of_next();
      return (next_layout < 0) ? first_layout : next_layout;
    endfunction

    function void stop(int cause);
      force_error(cause);
    endfunction

    function void serve_merge(int arrivals);
      if (backlog + arrivals > max_backlog) max_backlog = backlog + arrivals;
      backlog = backlog + arrivals - 1;
      if (backlog < 0) backlog = 0;
    endfunction

    function void push_word(bit [63:0] word);
      if (stopped) return;
      if (in_pattern || word != IDLE_WORD) lane_time++;
      if (!in_pattern) begin
        serve_merge(0);
        if (word == IDLE_WORD) return;
        if (!is_header(word)) begin
          stop(CAUSE_WORD);
          return;
        end
        start_pattern(word);
        return;
      end
      payload_word(word);
    endfunction

    function void start_pattern(bit [63:0] header);
      int row;
      int number;
      number = int'(header[55:46]);
      if (have_previous && number != ((last_pattern + 1) & 1023)) begin
        stop(CAUSE_SEQUENCE);
        return;
      end
      if (header_range_cause(header) != CAUSE_NONE) begin
        stop(CAUSE_RANGE);
        return;
      end
      row = layout_row_of_next();
      for (int slot = 0; slot < k; slot++) begin
        bit [27:0] value;
        value = table_rows[(row + slot) & 63];
        active_enable[slot] = value[27];
        active_core[slot] = int'(value[26:23]);
        active_width[slot] = int'(value[22:17]) + 1;
        active_offset[slot] = int'(value[16:7]);
      end
      have_previous = 1;
      last_pattern = number;
      cur_pattern = number;
      cur_words = int'(header[45:32]);
      cur_packet_bits = int'(header[31:22]);
      cur_packets = int'(header[21:8]);
      next_layout = int'(header[5:0]);
      word_index = 0;
      in_pattern = 1;
    endfunction

    function void payload_word(bit [63:0] word);
      bit [127:0] entry;
      bit [63:0] fails;
      int t;
      int first_packet;
      int last_packet;
      int made;
      t = word_index;
      words_received++;
      if (entries.size() == 0) begin
        stop(CAUSE_UNDERRUN);
        return;
      end
      entry = entries.pop_front();
      fails = (word ^ entry[63:0]) & entry[127:64];
      fail_words[t] = fails;
      words_compared++;

      // fields whose last bit is in word t
      made = 0;
      first_packet = (64 * t) / cur_packet_bits - 1;
      if (first_packet < 0) first_packet = 0;
      last_packet = (64 * t + 63) / cur_packet_bits;
      if (last_packet > cur_packets - 1) last_packet = cur_packets - 1;
      for (int packet = first_packet; packet <= last_packet; packet++) begin
        for (int slot = 0; slot < k; slot++) begin
          int first_bit;
          int last_bit;
          bit [127:0] window;
          bit [63:0] vector;
          if (!active_enable[slot]) continue;
          first_bit = packet * cur_packet_bits + active_offset[slot];
          last_bit = first_bit + active_width[slot] - 1;
          if (last_bit / 64 != t) continue;
          if (first_bit / 64 == t) window = {64'd0, fail_words[t]};
          else window = {fail_words[t], fail_words[t - 1]};
          window = window >> (first_bit % 64);
          vector = window[63:0];
          if (active_width[slot] < 64) vector = vector & ((64'd1 << active_width[slot]) - 64'd1);
          if (vector != 0) begin
            records.push_back(make_record(active_core[slot], cur_pattern, packet, vector));
            record_slots.push_back(slot);
            note_record(slot, lane_time - longint'(t) + longint'(first_bit) / 64);
            per_slot[slot]++;
            slot_fails[slot] |= vector;
            fail_events++;
            made++;
          end
        end
      end
      serve_merge(made);

      word_index++;
      if (word_index == cur_words) begin
        in_pattern = 0;
        patterns_done++;
      end
    endfunction

    // expected STATUS of a lane with its shadow set loaded
    function bit [31:0] status_word(bit layout_ready);
      bit [31:0] status;
      status = '0;
      status[0] = in_pattern;
      status[1] = stopped;
      status[4:2] = error_cause[2:0];
      status[5] = layout_ready;
      status[25:16] = last_pattern[9:0];
      return status;
    endfunction

    function int record_count();
      return records.size();
    endfunction

    function bit [91:0] expect_record_for_slot(int slot, int n);
      int seen;
      seen = 0;
      foreach (records[index]) begin
        if (record_slots[index] == slot) begin
          if (seen == n) return records[index];
          seen++;
        end
      end
      return '0;
    endfunction
  endclass

endpackage
