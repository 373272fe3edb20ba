module sfd_pat_in (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [3:0]    hold,
  input  wire          pat_valid,
  input  wire [1:0]    pat_lane,
  input  wire [511:0]  pat_data,
  output reg  [3:0]    pat_ready,
  input  wire [39:0]   read_ptr,
  input  wire [7:0]    write_grant,
  input  wire [7:0]    write_issue,
  output wire [7:0]    queue_pending,
  output wire [63:0]   queue_row,
  output wire [7:0]    queue_live,
  output wire [1023:0] queue_data
);

  wire [3:0]  take;
  wire [31:0] beats_all;
  wire [3:0]  space_take;
  wire [3:0]  space_idle;
  wire [6:0]  beat_sel;
  wire        take_any;
  wire [1:0]  take_half;
  wire [7:0]  queue_ok_take;
  wire [7:0]  queue_ok_idle;
  wire        queues_ok;

  reg  [7:0]   in_push;
  reg  [1:0]   in_lane;
  reg  [5:0]   in_index;
  reg          in_live;
  reg  [511:0] in_data;

  // beat counters and lane space
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg  [7:0] beats;
      wire [9:0] held;

      assign take[lane] = pat_valid & (pat_lane == lane) & pat_ready[lane];

      always @(posedge clk) begin
        if (!rst_n || hold[lane]) begin
          beats <= 8'd0;
        end else if (take[lane]) begin
          beats <= beats + 8'd1;
        end
      end

      assign beats_all[8*lane +: 8] = beats;
      assign held = {beats, 2'b00} - read_ptr[10*lane +: 10];
      assign space_take[lane] = (held <= 10'd504);
      assign space_idle[lane] = (held <= 10'd508);
    end
  endgenerate

  assign take_any  = |take;
  assign beat_sel  = beats_all[8*pat_lane +: 7];
  assign take_half[0] = |(take & ~{beats_all[24], beats_all[16], beats_all[8], beats_all[0]});
  assign take_half[1] = |(take & {beats_all[24], beats_all[16], beats_all[8], beats_all[0]});

  // input register, with a push copy for each queue
  always @(posedge clk) begin
    if (!rst_n) begin
      in_push <= 8'd0;
    end else begin
      in_push <= {{4{take_any & beat_sel[0]}}, {4{take_any & ~beat_sel[0]}}};
    end
  end

  always @(posedge clk) begin
    in_lane  <= pat_lane;
    in_index <= beat_sel[6:1];
    in_live  <= ~hold[pat_lane];
    in_data  <= pat_data;
  end

  // write queues, one per bank
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue
      reg  [2:0]   pending;
      reg  [3:0]   write_slot;
      reg  [1:0]   grant_ptr;
      reg  [1:0]   data_ptr;
      reg  [7:0]   row [0:3];
      reg  [3:0]   live;
      reg  [127:0] data [0:3];
      wire         push;
      wire [3:0]   occupancy;
      wire [7:0]   head_row;
      integer      entry;

      assign push = in_push[bank];

      always @(posedge clk) begin
        if (!rst_n) begin
          pending    <= 3'd0;
          write_slot <= 4'b0001;
          grant_ptr  <= 2'd0;
          data_ptr   <= 2'd0;
        end else begin
          pending <= pending + {2'b00, push} - {2'b00, write_grant[bank]};
          if (push) begin
            write_slot <= {write_slot[2:0], write_slot[3]};
          end
          if (write_grant[bank]) begin
            grant_ptr <= grant_ptr + 2'd1;
          end
          if (write_issue[bank]) begin
            data_ptr <= data_ptr + 2'd1;
          end
        end
      end

      // entries of a held lane stay in the queue but no longer count as written
      always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
          if (push && write_slot[entry]) begin
            row[entry]  <= {in_lane, in_index};
            live[entry] <= in_live & ~hold[in_lane];
            data[entry] <= in_data[128*(bank%4) +: 128];
          end else begin
            live[entry] <= live[entry] & ~hold[row[entry][7:6]];
          end
        end
      end

      assign head_row = row[grant_ptr];
      assign queue_pending[bank]         = (pending != 3'd0);
      assign queue_row[8*bank +: 8]      = head_row;
      assign queue_live[bank]            = live[grant_ptr] & ~hold[head_row[7:6]];
      assign queue_data[128*bank +: 128] = data[data_ptr];

      // queued, being written and arriving
      assign occupancy = {1'b0, pending} + {3'b000, write_issue[bank]} + {3'b000, push};
      assign queue_ok_take[bank] = (occupancy <= 4'd2);
      assign queue_ok_idle[bank] = (occupancy <= 4'd3);
    end
  endgenerate

  // ready for the next cycle, counting the beat taken now
  assign queues_ok = (take_half[0] ? &queue_ok_take[3:0] : &queue_ok_idle[3:0])
                   & (take_half[1] ? &queue_ok_take[7:4] : &queue_ok_idle[7:4]);

  always @(posedge clk) begin
    if (!rst_n) begin
      pat_ready <= 4'b0000;
    end else begin
      pat_ready <= ~hold & ((take & space_take) | (~take & space_idle)) & {4{queues_ok}};
    end
  end

endmodule
