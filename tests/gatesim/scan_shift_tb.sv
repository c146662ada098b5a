`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_SHIFTS = 3 * MAX_LENGTH + 64;
  localparam int MARKER = 64;
  localparam int LEAST_OVERLAP = 256;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  eboli_seam dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .reg_clk         (clock),
    .reg_rst_n       (1'b1),
    .in_valid        (1'b0),
    .in_ready        (),
    .in_data         (40'd0),
    .in_band_start   (1'b0),
    .in_frame_start  (1'b0),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_data        (),
    .out_band_start  (),
    .out_frame_start (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int pattern_length;
  int shifts;
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  // expected chains from the netlist trace
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no +invert%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    pattern_length = 2 * longest + MARKER;
    shifts = pattern_length + longest;
  end

  // Each chain sees one marker in a field of zeros, at a place of its own so that
  // crossed chains show, then pseudo-random bits from a Galois LFSR seeded per chain.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int step = 0; step < shifts; step++) begin
        if (step < MARKER) begin
          pattern[chain][step] = (step == 8 + 3 * chain);
        end else begin
          pattern[chain][step] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endfunction

  // mismatches of one chain against the pattern delayed by a length, in one polarity
  function automatic int mismatches(int chain, int delay, int inverted, int limit);
    int count;
    count = 0;
    for (int step = 0; step < pattern_length && step + delay < shifts; step++) begin
      if (observed[chain][step + delay] !== (pattern[chain][step] ^ inverted[0])) begin
        count++;
        if (count >= limit) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // names as strings, since a ternary of two literals pads the shorter one
  function automatic string polarity(int inverted);
    if (inverted != 0) begin
      return "inverted";
    end
    return "true";
  endfunction

  function automatic string verdict(bit pass);
    if (pass) begin
      return "PASS";
    end
    return "FAIL";
  endfunction

  // The shift clock drives both clock ports. scan_out is sampled and scan_in changed
  // while the clocks are low, so observed[n] is the chain output after n edges.
  initial begin
    int failed;

    clock = 1'b0;
    scan_in = '0;
    #1ns;
    make_patterns();

    for (int step = 0; step < shifts; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step] = scan_out[chain];
        scan_in[chain] = pattern[chain][step];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    $display("shifts %0d pattern %0d period 10 ns", shifts, pattern_length);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      int found_inverted;
      string found_polarity;

      errors = mismatches(chain, length[chain], invert[chain], pattern_length);

      // where the pattern does arrive, for the log
      found = -1;
      found_inverted = 0;
      for (int delay = 1; delay + LEAST_OVERLAP <= shifts && found < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found < 0; inverted++) begin
          if (mismatches(chain, delay, inverted, 1) == 0) begin
            found = delay;
            found_inverted = inverted;
          end
        end
      end

      found_polarity = (found < 0) ? "none" : polarity(found_inverted);
      if (errors != 0) begin
        failed++;
      end
      $display("chain %0d expected %0d %s found %0d %s mismatches %0d %s", chain, length[chain],
               polarity(invert[chain]), found, found_polarity, errors, verdict(errors == 0));
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL %0d chains", failed);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
