module sfd_slot (
  input  wire         clk,
  input  wire         sticky_rst_n,
  input  wire         clear,
  input  wire         start_valid,
  input  wire [5:0]   start_bit,
  input  wire         start_next,
  input  wire [5:0]   width_m1,
  input  wire [3:0]   core,
  input  wire [127:0] window,
  input  wire         compare_this,
  input  wire         compare_next,
  input  wire [13:0]  packet,
  input  wire [13:0]  packet_next,
  input  wire [9:0]   pattern,
  input  wire [63:0]  sticky_clear,
  output reg  [63:0]  sticky,
  output wire         head_valid,
  output wire [91:0]  head_record,
  input  wire         pop,
  output wire         record_made,
  output wire         drop
);

  // schedule delayed to the window
  reg         valid_d1;
  reg  [5:0]  bit_d1;
  reg         next_d1;
  reg  [5:0]  width_d1;
  reg  [3:0]  core_d1;
  reg         valid_d2;
  reg  [5:0]  bit_d2;
  reg         next_d2;
  reg  [5:0]  width_d2;
  reg  [3:0]  core_d2;
  reg         cross_d2;
  wire        field_cross;

  // extraction
  wire         take;
  wire [63:0]  extracted;
  wire [63:0]  width_mask;
  reg  [63:0]  fails;
  reg          next_d3;
  reg  [3:0]   core_d3;

  // record queue
  reg  [1:0]   count;
  reg  [91:0]  entry0;
  reg  [91:0]  entry1;
  wire [91:0]  record;
  wire         full;
  wire         accept;

  assign field_cross = (({1'b0, bit_d1} + {1'b0, width_d1}) >= 7'd64);

  always @(posedge clk) begin
    bit_d1   <= start_bit;
    next_d1  <= start_next;
    width_d1 <= width_m1;
    core_d1  <= core;
    bit_d2   <= bit_d1;
    next_d2  <= next_d1;
    width_d2 <= width_d1;
    core_d2  <= core_d1;
    cross_d2 <= field_cross;
    if (clear) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= start_valid;
      valid_d2 <= valid_d1;
    end
  end

  // a field that runs into the next word needs that word compared too
  assign take       = valid_d2 & compare_this & (~cross_d2 | compare_next);
  assign extracted  = window[{1'b0, bit_d2} +: 64];
  assign width_mask = {64{1'b1}} >> (6'd63 - width_d2);

  always @(posedge clk) begin
    next_d3 <= next_d2;
    core_d3 <= core_d2;
    if (clear | ~take) begin
      fails <= 64'd0;
    end else begin
      fails <= extracted & width_mask;
    end
  end

  // sticky fails, a fail wins over a clear
  always @(posedge clk) begin
    if (!sticky_rst_n) begin
      sticky <= 64'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | fails;
    end
  end

  // two-entry queue
  assign record      = {core_d3, pattern, next_d3 ? packet_next : packet, fails};
  assign record_made = |fails;
  assign full        = count[1];
  assign accept      = record_made & (~full | pop);
  assign drop        = record_made & full & ~pop;
  assign head_valid  = (count != 2'd0);
  assign head_record = entry0;

  always @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, accept} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      if (accept & (count == 2'd1)) begin
        entry0 <= record;
      end else begin
        entry0 <= entry1;
      end
      if (accept & (count == 2'd2)) begin
        entry1 <= record;
      end
    end else if (accept) begin
      if (count == 2'd0) begin
        entry0 <= record;
      end else begin
        entry1 <= record;
      end
    end
  end

endmodule
