module sfd_lane_cfg #(
  parameter SLOTS = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                cfg_req,
  input  wire                cfg_write,
  input  wire [7:0]          cfg_addr,
  input  wire [31:0]         cfg_wdata,
  output reg                 cfg_ack,
  output reg  [31:0]         cfg_rdata,
  output reg                 flush,
  output reg  [5:0]          first_layout,
  output wire                table_write,
  output reg  [5:0]          table_addr,
  output wire [27:0]         table_data,
  input  wire                in_pattern,
  input  wire                stopped,
  input  wire [2:0]          error_cause,
  input  wire                layout_ready,
  input  wire [9:0]          last_pattern,
  input  wire                pattern_received,
  input  wire                word_received,
  input  wire                word_compared,
  input  wire                record_written,
  input  wire [3:0]          drop_count,
  input  wire [64*SLOTS-1:0] sticky,
  output reg  [64*SLOTS-1:0] sticky_clear
);

  localparam [5:0] A_CTRL           = 6'h00;
  localparam [5:0] A_STATUS         = 6'h01;
  localparam [5:0] A_TABLE_ADDR     = 6'h02;
  localparam [5:0] A_TABLE_DATA     = 6'h03;
  localparam [5:0] A_PATTERNS       = 6'h04;
  localparam [5:0] A_WORDS_RECEIVED = 6'h05;
  localparam [5:0] A_WORDS_COMPARED = 6'h06;
  localparam [5:0] A_RECORDS        = 6'h07;
  localparam [5:0] A_DROPS          = 6'h08;

  wire        request;
  wire        access;
  wire        write;
  wire [5:0]  word_addr;
  wire [4:0]  slot_index;
  wire        slot_range;
  reg  [31:0] read_value;

  reg  [31:0] patterns;
  reg  [31:0] words_received;
  reg  [31:0] words_compared;
  reg  [31:0] records;
  reg  [31:0] drops;
  reg         pattern_event;
  reg         received_event;
  reg         compared_event;
  reg         record_event;
  reg  [3:0]  drop_event;

  integer s;

  // four-phase handshake, one access per request
  sfd_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_req),
    .q    (request)
  );

  assign access     = request & ~cfg_ack;
  assign write      = access & cfg_write;
  assign word_addr  = cfg_addr[7:2];
  assign slot_index = cfg_addr[7:3] - 5'd8;
  assign slot_range = (cfg_addr[7:6] != 2'b00) & (slot_index < SLOTS[4:0]);

  // table port
  assign table_write = write & (word_addr == A_TABLE_DATA);
  assign table_data  = cfg_wdata[27:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack      <= 1'b0;
      flush        <= 1'b0;
      first_layout <= 6'd0;
      table_addr   <= 6'd0;
    end else begin
      cfg_ack <= request;
      if (write & (word_addr == A_CTRL)) begin
        flush        <= cfg_wdata[0];
        first_layout <= cfg_wdata[13:8];
      end
      if (write & (word_addr == A_TABLE_ADDR)) begin
        table_addr <= cfg_wdata[5:0];
      end else if (table_write) begin
        table_addr <= table_addr + 6'd1;
      end
    end
  end

  // sticky fails, write one to clear
  always @(*) begin
    sticky_clear = {64*SLOTS{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (write & slot_range & (slot_index == s[4:0])) begin
        if (cfg_addr[2]) begin
          sticky_clear[64*s+32 +: 32] = cfg_wdata;
        end else begin
          sticky_clear[64*s +: 32] = cfg_wdata;
        end
      end
    end
  end

  // read data, held while cfg_ack is high
  always @(*) begin
    read_value = 32'd0;
    case (word_addr)
      A_CTRL:           read_value = {18'd0, first_layout, 7'd0, flush};
      A_STATUS:         read_value = {6'd0, last_pattern, 10'd0, layout_ready, error_cause, stopped, in_pattern & ~stopped};
      A_TABLE_ADDR:     read_value = {26'd0, table_addr};
      A_PATTERNS:       read_value = patterns;
      A_WORDS_RECEIVED: read_value = words_received;
      A_WORDS_COMPARED: read_value = words_compared;
      A_RECORDS:        read_value = records;
      A_DROPS:          read_value = drops;
      default:          read_value = 32'd0;
    endcase
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (slot_range & (slot_index == s[4:0])) begin
        read_value = cfg_addr[2] ? sticky[64*s+32 +: 32] : sticky[64*s +: 32];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (access & ~cfg_write) begin
      cfg_rdata <= read_value;
    end
  end

  // counters, events registered first
  always @(posedge clk) begin
    if (!rst_n) begin
      pattern_event  <= 1'b0;
      received_event <= 1'b0;
      compared_event <= 1'b0;
      record_event   <= 1'b0;
      drop_event     <= 4'd0;
      patterns       <= 32'd0;
      words_received <= 32'd0;
      words_compared <= 32'd0;
      records        <= 32'd0;
      drops          <= 32'd0;
    end else begin
      pattern_event  <= pattern_received;
      received_event <= word_received;
      compared_event <= word_compared;
      record_event   <= record_written;
      drop_event     <= drop_count;
      patterns       <= patterns + {31'd0, pattern_event};
      words_received <= words_received + {31'd0, received_event};
      words_compared <= words_compared + {31'd0, compared_event};
      records        <= records + {31'd0, record_event};
      drops          <= drops + {28'd0, drop_event};
    end
  end

endmodule
