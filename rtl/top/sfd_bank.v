module sfd_bank (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output reg  [127:0] rdata
);

  wire [127:0] macro_rdata;

  // address capture in the macro is the first read stage
  sfd_sram_256x128 u_sram (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(macro_rdata)
  );

  always @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
