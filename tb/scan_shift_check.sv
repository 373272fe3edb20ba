module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int LENGTH [CHAINS] = '{default: 1},
  parameter real PERIOD_NS = 10.0,
  // The glitch-free mux passes no lane clock until its select synchronizers have seen two scan clock
  // edges, so shifting starts after a few idle cycles.
  parameter int START_CYCLES = 8
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LENGTH = max_length();
  // every flop of the longest chain carries pattern bits before the last one leaves
  localparam int PATTERN_BITS = MAX_LENGTH + 64;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  logic sent [CHAINS][PATTERN_BITS];
  logic seen [CHAINS][CYCLES];
  int unsigned state [CHAINS];

  // scan clock: rising edge at the start of a cycle, falling edge in the middle
  initial begin
    scan_clk = 1'b0;
    #(PERIOD_NS);
    forever begin
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // a different pseudo-random sequence on every chain, so that crossed chains show
  function automatic logic next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Every scan flop of the kit has only an inverted output, so a chain of N flops with buffers between
  // them delivers its input inverted when N is odd.
  function automatic logic expected(input int chain, input int cycle);
    return sent[chain][cycle - LENGTH[chain]] ^ logic'(LENGTH[chain] % 2);
  endfunction

  // the offset and polarity that explain what a failing chain delivered, or -1
  function automatic int explain(input int chain, output bit inverted);
    for (int delay = 1; delay + PATTERN_BITS <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && fits; bit_index++) begin
          if (seen[chain][delay + bit_index] !== (sent[chain][bit_index] ^ logic'(polarity))) fits = 1'b0;
        end
        if (fits) begin
          inverted = bit'(polarity);
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  int failed_chains;
  int compared;

  initial begin
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0B5D);
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end
    scan_in = '0;
    #(PERIOD_NS * START_CYCLES);

    // Cycle k: the chain outputs are sampled at 0.7 of the period, after both edges of cycle k, and the
    // next input bit is applied at 0.75, so that bit k reaches the end of a chain of N flops in cycle k + N
    // whether its flops shift on the rising or the falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS * (cycle == 0 ? 0.7 : 0.95));
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN_BITS) begin
          compared++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      #(PERIOD_NS * 0.05);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < PATTERN_BITS) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits intact", chain, LENGTH[chain], PATTERN_BITS);
      end else begin
        automatic bit inverted;
        automatic int delay = explain(chain, inverted);
        failed_chains++;
        if (delay < 0) begin
          $error("chain %0d: %0d of %0d bits wrong from cycle %0d (value %b), no delay explains them",
                 chain, mismatches[chain], PATTERN_BITS, first_bad[chain], seen[chain][first_bad[chain]]);
        end else begin
          $error("chain %0d: the pattern arrives %s after %0d cycles, against %s after %0d flops",
                 chain, inverted ? "inverted" : "true", delay, LENGTH[chain] % 2 ? "inverted" : "true",
                 LENGTH[chain]);
        end
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d bits compared", CHAINS, MAX_LENGTH,
               compared);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
