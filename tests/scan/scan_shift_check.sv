// ============================================================================
// scan_shift_check.sv : drives and checks every scan chain in shift mode
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 12
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Pattern bits beyond the longest chain
  localparam int EXTRA_BITS = 64;

  logic [15:0] table_words [2*CHAINS];
  int          length      [CHAINS];
  logic        invert      [CHAINS];
  bit          pattern     [CHAINS][$];
  int          mismatches  [CHAINS];
  int          first_bad   [CHAINS];

  string table_file;
  int    seed;
  int    longest;
  int    pattern_bits;
  int    failed;

  initial begin
    scan_in = '0;

    // Chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1])) begin
        $fatal(1, "SCAN SHIFT FAIL: %s has no entry for chain %0d", table_file, chain);
      end
      length[chain] = table_words[2*chain];
      invert[chain] = table_words[2*chain+1][0];
      if (length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no length", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Random patterns
    pattern_bits = longest + EXTRA_BITS;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    // Shift
    // The output is sampled and the next input bit applied on each falling
    // edge, so bit n leaves a chain of L flops on falling edge n + L.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - length[chain];
        if (offset >= 0 && offset < pattern_bits) begin
          if (scan_out[chain] !== (pattern[chain][offset] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
        scan_in[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d of %0d bits wrong, first on cycle %0d (length %0d, %s)",
                 chain, mismatches[chain], pattern_bits, first_bad[chain], length[chain],
                 invert[chain] ? "inverted" : "true");
      end else begin
        $display("chain %0d: %0d bits out after %0d cycles, %s", chain, pattern_bits,
                 length[chain], invert[chain] ? "inverted" : "true");
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d-bit patterns, seed %0d", CHAINS, pattern_bits, seed);
    end
    $finish;
  end

endmodule
