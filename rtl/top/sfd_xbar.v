module sfd_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [3:0]    read_valid,
  input  wire [11:0]   read_bank,
  input  wire [1023:0] bank_rdata,
  output reg  [3:0]    exp_valid,
  output reg  [511:0]  exp_data
);

  reg  [3:0]    valid_macro;
  reg  [11:0]   bank_macro;
  reg  [31:0]   select;
  reg  [3:0]    valid_stage1;
  reg  [1023:0] stage1;

  // follow each read: macro capture, then output register
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_macro <= 4'b0000;
    end else begin
      valid_macro <= read_valid;
    end
  end

  always @(posedge clk) begin
    bank_macro <= read_bank;
  end

  // The registers can start in any state, so the assertion below waits until a reset has been seen.
  // A random start can also hold rst_n low for the first edge alone, so the check begins one edge
  // after that. Only the assertion reads these two flops, so synthesis removes them.
  reg reset_seen = 1'b0;
  reg check_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    check_on <= reset_seen;
  end

  genvar lane;
  genvar bank;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      for (bank = 0; bank < 8; bank = bank + 1) begin : g_select
        always @(posedge clk) begin
          if (!rst_n) begin
            select[8*lane + bank] <= 1'b0;
          end else begin
            select[8*lane + bank] <= valid_macro[lane] & (bank_macro[3*lane +: 3] == bank);
          end
        end
      end

      // stage 1: one of four banks in each half, zero when none
      always @(posedge clk) begin
        stage1[256*lane +: 128] <=
            ({128{select[8*lane + 0]}} & bank_rdata[128*0 +: 128])
          | ({128{select[8*lane + 1]}} & bank_rdata[128*1 +: 128])
          | ({128{select[8*lane + 2]}} & bank_rdata[128*2 +: 128])
          | ({128{select[8*lane + 3]}} & bank_rdata[128*3 +: 128]);
        stage1[256*lane + 128 +: 128] <=
            ({128{select[8*lane + 4]}} & bank_rdata[128*4 +: 128])
          | ({128{select[8*lane + 5]}} & bank_rdata[128*5 +: 128])
          | ({128{select[8*lane + 6]}} & bank_rdata[128*6 +: 128])
          | ({128{select[8*lane + 7]}} & bank_rdata[128*7 +: 128]);
      end

      // stage 2 below the partition: the unused half is zero
      always @(posedge clk) begin
        exp_data[128*lane +: 128] <= stage1[256*lane +: 128] | stage1[256*lane + 128 +: 128];
      end

`ifndef SYNTHESIS
      // an entry reaches the partition exactly four cycles after its registered grant, and no other
      a_exp_after_grant : assert property (@(posedge clk) disable iff (!rst_n || !check_on)
        exp_valid[lane] == $past(read_valid[lane], 4));
`endif
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1 <= 4'b0000;
      exp_valid    <= 4'b0000;
    end else begin
      valid_stage1 <= {|select[31:24], |select[23:16], |select[15:8], |select[7:0]};
      exp_valid    <= valid_stage1;
    end
  end

endmodule
