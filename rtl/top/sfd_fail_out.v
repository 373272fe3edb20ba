module sfd_fail_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [9:0]   write_count,
  output wire [9:0]   freed_count,
  output wire [1:0]   log_read,
  output wire [7:0]   log_read_row,
  input  wire [1:0]   log_read_waiting,
  input  wire [1:0]   log_read_done,
  input  wire [187:0] log_rdata,
  input  wire         fail_ready,
  output reg          fail_valid,
  output wire [127:0] fail_data
);

  reg  [9:0]  read_count;
  reg  [93:0] prefetch [0:3];
  reg  [1:0]  prefetch_wptr;
  reg  [1:0]  prefetch_rptr;
  reg  [2:0]  prefetch_count;
  reg         valid_macro;
  reg         log_macro;
  reg  [93:0] out_data;
  wire [2:0]  committed;
  wire        issue;
  wire        queued;
  wire        load;

  // drain in queue order, one read in a command register at a time, keeping
  // room for every read in flight
  assign committed = prefetch_count
                   + {2'd0, |(log_read_waiting | log_read_done)}
                   + {2'd0, valid_macro};
  assign issue     = (read_count != write_count) & (committed < 3'd4) & ~|log_read_waiting;
  assign log_read  = {issue & read_count[0], issue & ~read_count[0]};
  assign log_read_row = read_count[8:1];

  // a row is free for a new record once its read has reached the macro
  assign freed_count = read_count - {9'd0, |log_read_waiting};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_count  <= 10'd0;
      valid_macro <= 1'b0;
    end else begin
      read_count  <= read_count + {9'd0, issue};
      valid_macro <= |log_read_done;
    end
  end

  always @(posedge clk) begin
    log_macro <= log_read_done[1];
  end

  // prefetch queue
  assign queued  = (prefetch_count != 3'd0);
  assign load    = queued & (~fail_valid | fail_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      prefetch_wptr  <= 2'd0;
      prefetch_rptr  <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      prefetch_count <= prefetch_count + {2'd0, valid_macro} - {2'd0, load};
      if (valid_macro) begin
        prefetch_wptr <= prefetch_wptr + 2'd1;
      end
      if (load) begin
        prefetch_rptr <= prefetch_rptr + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (valid_macro) begin
      prefetch[prefetch_wptr] <= log_macro ? log_rdata[187:94] : log_rdata[93:0];
    end
  end

  // output register, fail_ready reaches its load enable through two gates
  always @(posedge clk) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= queued | (fail_valid & ~fail_ready);
    end
  end

  always @(posedge clk) begin
    if (load) begin
      out_data <= prefetch[prefetch_rptr];
    end
  end

  assign fail_data = {34'd0, out_data};

endmodule
