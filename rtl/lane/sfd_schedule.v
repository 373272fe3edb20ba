module sfd_schedule #(
  parameter SLOTS = 8
) (
  input  wire               clk,
  input  wire               clear,
  input  wire [5:0]         first_layout,
  input  wire               header_accept,
  input  wire [5:0]         header_next_layout,
  input  wire [9:0]         header_packet_bits,
  input  wire [9:0]         position,
  input  wire               packet_ok,
  input  wire               packet_next_ok,
  input  wire               table_write,
  input  wire [5:0]         table_addr,
  input  wire [27:0]        table_data,
  output reg                layout_ready,
  output reg  [SLOTS-1:0]   start_valid,
  output reg  [6*SLOTS-1:0] start_bit,
  output reg  [SLOTS-1:0]   start_next,
  output reg  [6*SLOTS-1:0] width_m1,
  output reg  [4*SLOTS-1:0] core
);

  localparam integer LAST = SLOTS - 1;

  // named layout
  reg         named_by_header;
  reg  [5:0]  header_name;
  wire [5:0]  name;

  // engine
  reg  [5:0]  base;
  reg  [3:0]  index;
  reg         read_pending;
  reg  [3:0]  read_index;
  wire        restart;
  wire [5:0]  read_row;
  wire [27:0] row_data;

  // shadow and active sets
  reg  [SLOTS-1:0]    shadow_enable;
  reg  [4*SLOTS-1:0]  shadow_core;
  reg  [6*SLOTS-1:0]  shadow_width;
  reg  [10*SLOTS-1:0] shadow_offset;
  reg  [SLOTS-1:0]    active_enable;
  reg  [4*SLOTS-1:0]  active_core;
  reg  [6*SLOTS-1:0]  active_width;
  reg  [10*SLOTS-1:0] active_offset;
  reg  [11*SLOTS-1:0] active_offset_wrap;

  integer s;
  genvar  g;

  always @(posedge clk) begin
    if (clear) begin
      named_by_header <= 1'b0;
      header_name     <= 6'd0;
    end else if (header_accept) begin
      named_by_header <= 1'b1;
      header_name     <= header_next_layout;
    end
  end

  assign name     = named_by_header ? header_name : first_layout;
  assign restart  = (name != base);
  assign read_row = base + {2'd0, index};

  // table port, a register write takes it for one cycle
  sfd_sram_64x28 u_table (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write),
    .addr (table_write ? table_addr : read_row),
    .wdata(table_data),
    .rdata(row_data)
  );

  // engine reads the named layout over and over
  // held as in a reset during flush, so that the first layout is read anew
  always @(posedge clk) begin
    if (clear) begin
      base         <= 6'd0;
      index        <= 4'd0;
      read_pending <= 1'b0;
      read_index   <= 4'd0;
      layout_ready <= 1'b0;
    end else if (restart) begin
      base         <= name;
      index        <= 4'd0;
      read_pending <= 1'b0;
      layout_ready <= 1'b0;
    end else begin
      read_pending <= ~table_write;
      read_index   <= index;
      if (!table_write) begin
        if (index == LAST[3:0]) begin
          index <= 4'd0;
        end else begin
          index <= index + 4'd1;
        end
      end
      if (read_pending && (read_index == LAST[3:0])) begin
        layout_ready <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (clear) begin
        shadow_enable[s] <= 1'b0;
      end else if (!restart && read_pending && (read_index == s[3:0])) begin
        shadow_enable[s]          <= row_data[27];
        shadow_core[4*s +: 4]     <= row_data[26:23];
        shadow_width[6*s +: 6]    <= row_data[22:17];
        shadow_offset[10*s +: 10] <= row_data[16:7];
      end
    end
  end

  // copy at the header
  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (clear) begin
        active_enable[s] <= 1'b0;
      end else if (header_accept) begin
        active_enable[s]               <= shadow_enable[s];
        active_core[4*s +: 4]          <= shadow_core[4*s +: 4];
        active_width[6*s +: 6]         <= shadow_width[6*s +: 6];
        active_offset[10*s +: 10]      <= shadow_offset[10*s +: 10];
        active_offset_wrap[11*s +: 11] <= {1'b0, shadow_offset[10*s +: 10]} + {1'b0, header_packet_bits};
      end
    end
  end

  // field start in the current word: in this packet or in the next one
  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : g_start
      wire [10:0] distance;
      wire [10:0] distance_wrap;
      wire        hit;
      wire        hit_wrap;

      assign distance      = {1'b0, active_offset[10*g +: 10]} - {1'b0, position};
      assign distance_wrap = active_offset_wrap[11*g +: 11] - {1'b0, position};
      assign hit           = (distance[10:6] == 5'd0);
      assign hit_wrap      = (distance_wrap[10:6] == 5'd0);

      always @(posedge clk) begin
        if (clear) begin
          start_valid[g] <= 1'b0;
        end else begin
          start_valid[g] <= active_enable[g] & ((hit & packet_ok) | (hit_wrap & packet_next_ok));
        end
        start_bit[6*g +: 6] <= hit ? distance[5:0] : distance_wrap[5:0];
        start_next[g]       <= ~hit;
        width_m1[6*g +: 6]  <= active_width[6*g +: 6];
        core[4*g +: 4]      <= active_core[4*g +: 4];
      end
    end
  endgenerate

endmodule
