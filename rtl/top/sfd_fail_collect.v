module sfd_fail_collect (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_rst_n,
  input  wire [3:0]   rec_valid,
  input  wire [367:0] rec_data,
  output reg  [3:0]   rec_ready,
  input  wire [9:0]   freed_count,
  output reg  [9:0]   write_count,
  output wire [1:0]   log_write,
  output wire [15:0]  log_row,
  output wire [187:0] log_data
);

  wire [3:0]   head_valid;
  wire [367:0] head;
  wire [3:0]   first;
  wire [3:0]   second;
  wire [3:0]   pick_first;
  wire [3:0]   pick_second;
  wire [3:0]   taken;
  reg  [9:0]   freed_seen;
  wire [9:0]   held;
  wire         take_two;
  reg          space_one;
  reg          space_two;
  wire [3:0]   to_log0;
  wire [3:0]   to_log1;
  wire [1:0]   last_lane;
  reg  [1:0]   rotate;

  // three-entry buffer per lane, written beside the partition and read at the
  // selection. rec_ready counts with the read count of the last cycle, so the
  // third entry keeps one record a cycle moving.
  genvar lane;
  genvar other;
  genvar slot;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg  [91:0] entry [0:2];
      reg  [2:0]  write_slot;
      reg  [2:0]  head_slot;
      reg  [1:0]  buffer_writes;
      reg  [1:0]  buffer_reads;
      reg         taken_last;
      wire        moved;
      wire [1:0]  writes_next;
      wire [1:0]  buffer_held;
      wire [2:0]  next_slot;
      wire [91:0] head_now;
      wire [91:0] head_after;
      wire [1:0]  lane_id;
      wire [1:0]  place;
      wire [3:0]  ahead;

      assign moved       = rec_valid[lane] & rec_ready[lane];
      assign writes_next = buffer_writes + {1'b0, moved};
      assign buffer_held = writes_next - buffer_reads;

      always @(posedge clk) begin
        if (!rst_n) begin
          write_slot      <= 3'b001;
          buffer_writes   <= 2'd0;
          rec_ready[lane] <= 1'b0;
        end else begin
          buffer_writes   <= writes_next;
          rec_ready[lane] <= ready_rst_n & (buffer_held != 2'd3);
          if (moved) begin
            write_slot <= {write_slot[1:0], write_slot[2]};
          end
        end
      end

      for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
        always @(posedge clk) begin
          if (moved && write_slot[slot]) begin
            entry[slot] <= rec_data[92*lane +: 92];
          end
        end
      end

      // the head pointer beside the partition follows a take one cycle late,
      // so the oldest two entries are offered and the selection picks one
      always @(posedge clk) begin
        if (!rst_n) begin
          head_slot    <= 3'b001;
          taken_last   <= 1'b0;
          buffer_reads <= 2'd0;
        end else begin
          taken_last <= taken[lane];
          if (taken_last) begin
            head_slot <= next_slot;
          end
          if (taken[lane]) begin
            buffer_reads <= buffer_reads + 2'd1;
          end
        end
      end

      assign next_slot  = {head_slot[1:0], head_slot[2]};
      assign head_now   = ({92{head_slot[0]}} & entry[0])
                        | ({92{head_slot[1]}} & entry[1])
                        | ({92{head_slot[2]}} & entry[2]);
      assign head_after = ({92{next_slot[0]}} & entry[0])
                        | ({92{next_slot[1]}} & entry[1])
                        | ({92{next_slot[2]}} & entry[2]);

      assign head_valid[lane]    = (buffer_writes != buffer_reads);
      assign head[92*lane +: 92] = taken_last ? head_after : head_now;

      // rotating priority: place 0 is the lane after the last one taken
      assign lane_id = lane;
      assign place   = lane_id - rotate;
      for (other = 0; other < 4; other = other + 1) begin : g_ahead
        if (other == lane) begin : g_self
          assign ahead[other] = 1'b0;
        end else begin : g_rival
          wire [1:0] rival_id;
          wire [1:0] rival_place;
          assign rival_id    = other;
          assign rival_place = rival_id - rotate;
          assign ahead[other] = head_valid[other] & (rival_place < place);
        end
      end

      assign first[lane]  = head_valid[lane] & (ahead == 4'b0000);
      assign second[lane] = head_valid[lane] & (ahead != 4'b0000) & ((ahead & (ahead - 4'd1)) == 4'b0000);
    end
  endgenerate

  // Up to two records a cycle while the logs have room, counted with the
  // rows freed two cycles before. With the logs full, a row freed by a read
  // of one log is written three cycles after that read, when the drain,
  // reading the logs in turn, reads the other log, so the write does not make
  // the drain's read wait.
  always @(posedge clk) begin
    if (!rst_n) begin
      freed_seen <= 10'd0;
    end else begin
      freed_seen <= freed_count;
    end
  end

  assign held     = write_count - freed_seen;
  assign take_two = |pick_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      space_one <= 1'b1;
      space_two <= 1'b1;
    end else if (take_two) begin
      space_one <= (held <= 10'd509);
      space_two <= (held <= 10'd508);
    end else if (|pick_first) begin
      space_one <= (held <= 10'd510);
      space_two <= (held <= 10'd509);
    end else begin
      space_one <= (held <= 10'd511);
      space_two <= (held <= 10'd510);
    end
  end

  assign pick_first  = first & {4{space_one}};
  assign pick_second = second & {4{space_two}};
  assign taken       = pick_first | pick_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 10'd0;
    end else begin
      write_count <= write_count + {9'd0, |pick_first} + {9'd0, take_two};
    end
  end

  assign last_lane = (|pick_second) ? {pick_second[3] | pick_second[2], pick_second[3] | pick_second[1]}
                                    : {pick_first[3] | pick_first[2], pick_first[3] | pick_first[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 2'd0;
    end else if (|taken) begin
      rotate <= last_lane + 2'd1;
    end
  end

  // record q goes to log q mod 2, row (q div 2) mod 256
  assign to_log0 = write_count[0] ? pick_second : pick_first;
  assign to_log1 = write_count[0] ? pick_first : pick_second;
  assign log_write = {|to_log1, |to_log0};
  assign log_row   = {write_count[8:1], write_count[8:1] + {7'd0, write_count[0]}};

  assign log_data[93:0] =
      ({94{to_log0[0]}} & {2'd0, head[92*0 +: 92]})
    | ({94{to_log0[1]}} & {2'd1, head[92*1 +: 92]})
    | ({94{to_log0[2]}} & {2'd2, head[92*2 +: 92]})
    | ({94{to_log0[3]}} & {2'd3, head[92*3 +: 92]});
  assign log_data[187:94] =
      ({94{to_log1[0]}} & {2'd0, head[92*0 +: 92]})
    | ({94{to_log1[1]}} & {2'd1, head[92*1 +: 92]})
    | ({94{to_log1[2]}} & {2'd2, head[92*2 +: 92]})
    | ({94{to_log1[3]}} & {2'd3, head[92*3 +: 92]});

endmodule
