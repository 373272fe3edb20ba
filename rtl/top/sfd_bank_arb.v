module sfd_bank_arb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  request,
  input  wire [35:0] read_entry,
  input  wire [7:0]  queue_pending,
  input  wire [63:0] queue_row,
  input  wire [7:0]  queue_live,
  output wire [3:0]  grant,
  output wire [7:0]  write_grant,
  output wire [31:0] written,
  output reg  [7:0]  bank_ce,
  output reg  [7:0]  bank_we,
  output reg  [63:0] bank_addr,
  output reg  [3:0]  read_valid,
  output reg  [11:0] read_bank
);

  wire [11:0] lane_bank;
  wire [7:0]  lane_last;
  wire [31:0] bank_request;
  reg  [15:0] last_grant;

  genvar lane;
  genvar other;
  genvar bank;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_bank_of
      assign lane_bank[3*lane +: 3] = read_entry[9*lane +: 3];
      assign lane_last[2*lane +: 2] = last_grant[2*lane_bank[3*lane +: 3] +: 2];
    end
  endgenerate

  // same-cycle grant: a lane loses only to a lane ahead of it at its own bank
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_grant
      wire [1:0] lane_id;
      wire [1:0] last;
      wire [1:0] own_place;
      wire [3:0] beaten_by;

      assign lane_id   = lane;
      assign last      = lane_last[2*lane +: 2];
      assign own_place = lane_id + ~last;

      for (other = 0; other < 4; other = other + 1) begin : g_other
        if (other == lane) begin : g_self
          assign beaten_by[other] = 1'b0;
        end else begin : g_rival
          wire [1:0] rival_id;
          wire [1:0] rival_place;
          assign rival_id    = other;
          assign rival_place = rival_id + ~last;
          assign beaten_by[other] = request[other]
                                  & (lane_bank[3*other +: 3] == lane_bank[3*lane +: 3])
                                  & (rival_place < own_place);
        end
      end

      assign grant[lane] = request[lane] & ~|beaten_by;
    end
  endgenerate

  // per bank: lane reads first, then the write queue
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire       any_read;
      wire [7:0] read_row;
      wire [1:0] winner;
      wire [3:0] lane_grant;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign bank_request[4*bank + lane] = request[lane] & (lane_bank[3*lane +: 3] == bank);
        assign lane_grant[lane] = grant[lane] & (lane_bank[3*lane +: 3] == bank);
        assign written[8*lane + bank] = write_grant[bank] & queue_live[bank]
                                      & (queue_row[8*bank+6 +: 2] == lane);
      end

      assign any_read = |bank_request[4*bank +: 4];
      assign write_grant[bank] = queue_pending[bank] & ~any_read;
      assign winner = {lane_grant[3] | lane_grant[2], lane_grant[3] | lane_grant[1]};
      assign read_row = ({8{lane_grant[0]}} & {2'd0, read_entry[8:3]})
                      | ({8{lane_grant[1]}} & {2'd1, read_entry[17:12]})
                      | ({8{lane_grant[2]}} & {2'd2, read_entry[26:21]})
                      | ({8{lane_grant[3]}} & {2'd3, read_entry[35:30]});

      // granted request, the first register of the read path
      always @(posedge clk) begin
        if (!rst_n) begin
          bank_ce[bank]           <= 1'b0;
          bank_we[bank]           <= 1'b0;
          last_grant[2*bank +: 2] <= 2'd3;
        end else begin
          bank_ce[bank] <= any_read | write_grant[bank];
          bank_we[bank] <= write_grant[bank];
          if (any_read) begin
            last_grant[2*bank +: 2] <= winner;
          end
        end
      end

      always @(posedge clk) begin
        bank_addr[8*bank +: 8] <= any_read ? read_row : queue_row[8*bank +: 8];
      end

      a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0(lane_grant) && (any_read == |lane_grant));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'b0000;
    end else begin
      read_valid <= grant;
    end
  end

  always @(posedge clk) begin
    read_bank <= lane_bank;
  end

endmodule
