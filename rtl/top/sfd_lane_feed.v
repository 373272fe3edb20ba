module sfd_lane_feed (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       hold,
  input  wire [1:0] exp_credit,
  input  wire       grant,
  input  wire [7:0] written,
  output wire       request,
  output wire [9:0] read_ptr
);

  reg  [1:0] credit_in;
  reg  [6:0] credits;
  reg        credit_ok;
  reg  [9:0] ptr;
  reg        avail;
  reg  [6:0] rows_written [0:7];
  wire       clear;
  wire [6:0] credit_sum;
  wire [9:0] ptr_next;
  wire [6:0] index_next;
  wire [7:0] unread_here;
  wire [7:0] unread_after;
  wire       avail_now;
  wire       avail_next;
  integer    bank;

  assign clear = !rst_n || hold;

  // returned credits, registered beside the partition
  always @(posedge clk) begin
    if (clear) begin
      credit_in <= 2'd0;
    end else begin
      credit_in <= exp_credit;
    end
  end

  // credit counter
  assign credit_sum = credits + {5'd0, credit_in};

  always @(posedge clk) begin
    if (clear) begin
      credits   <= 7'd64;
      credit_ok <= 1'b1;
    end else if (grant) begin
      credits   <= credit_sum - 7'd1;
      credit_ok <= (credit_sum != 7'd1);
    end else begin
      credits   <= credit_sum;
      credit_ok <= (credit_sum != 7'd0);
    end
  end

  // rows written into each bank for this lane
  always @(posedge clk) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (clear) begin
        rows_written[bank] <= 7'd0;
      end else if (written[bank]) begin
        rows_written[bank] <= rows_written[bank] + 7'd1;
      end
    end
  end

  // read pointer, entry index with one wrap bit
  assign ptr_next   = ptr + 10'd1;
  assign index_next = ptr[9:3] + 7'd1;

  // compare every bank at once, then select with the registered pointer
  genvar each;
  generate
    for (each = 0; each < 8; each = each + 1) begin : g_compare
      assign unread_here[each] = (rows_written[each] != ptr[9:3]);
      if (each == 7) begin : g_wrap
        assign unread_after[each] = (rows_written[0] != index_next);
      end else begin : g_next
        assign unread_after[each] = (rows_written[each + 1] != ptr[9:3]);
      end
    end
  endgenerate

  assign avail_now  = unread_here[ptr[2:0]];
  assign avail_next = unread_after[ptr[2:0]];

  always @(posedge clk) begin
    if (clear) begin
      ptr   <= 10'd0;
      avail <= 1'b0;
    end else if (grant) begin
      ptr   <= ptr_next;
      avail <= avail_next;
    end else begin
      avail <= avail_now;
    end
  end

  assign request  = avail & credit_ok & ~hold;
  assign read_ptr = ptr;

  // a grant always spends a credit that is held
  a_grant_has_credit : assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> (credits != 7'd0));

endmodule
