module sfd_fail_log (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [7:0]  write_row,
  input  wire [93:0] write_data,
  input  wire        read,
  input  wire [7:0]  read_row,
  output wire        read_waiting,
  output wire        read_done,
  output wire [93:0] read_data
);

  reg          write_q;
  reg  [7:0]   write_row_q;
  reg  [93:0]  write_data_q;
  reg          read_q;
  reg  [7:0]   read_row_q;
  wire [127:0] macro_rdata;

  // registered commands; a read meeting a write waits a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= write;
      read_q  <= (read_q & write_q) | read;
    end
  end

  always @(posedge clk) begin
    write_row_q  <= write_row;
    write_data_q <= write_data;
    if (read) begin
      read_row_q <= read_row;
    end
  end

  assign read_waiting = read_q & write_q;
  assign read_done    = read_q & ~write_q;

  sfd_sram_256x128 u_sram (
    .clk  (clk),
    .ce   (write_q | read_q),
    .we   (write_q),
    .addr (write_q ? write_row_q : read_row_q),
    .wdata({34'd0, write_data_q}),
    .rdata(macro_rdata)
  );

  assign read_data = macro_rdata[93:0];

endmodule
