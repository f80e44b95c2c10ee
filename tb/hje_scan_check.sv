// Scan shift driver and checker for all chains of a netlist

`timescale 1ps/1ps

module hje_scan_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Walking one, 0110 repeated, walking zero
  localparam int PATTERN_BITS = 2 * CHAINS + 16;
  localparam int REPORT_LIMIT = 4;

  // Chain table, one word per chain: length in bits 29:0, bit 30 set when the inversion is
  // not known, bit 31 set when scan_out carries the complement of scan_in.
  logic [31:0] chain_words [CHAINS];
  int          chain_length [CHAINS];
  bit          inverted [CHAINS];
  bit          polarity_known [CHAINS];
  int          longest;

  int          cycle;
  int          right_bits [CHAINS];
  int          wrong_bits [CHAINS];
  int          errors;

  function automatic logic pattern_bit(int chain, int position);
    int step;
    step = position - 1;
    if (step < CHAINS) return step == chain;
    step -= CHAINS;
    if (step < 16) return (step % 4 == 1) || (step % 4 == 2);
    step -= 16;
    return step != chain;
  endfunction

  function automatic logic [CHAINS-1:0] pattern_word(int position);
    logic [CHAINS-1:0] word;
    word = '0;
    if (position >= 1 && position <= PATTERN_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) word[chain] = pattern_bit(chain, position);
    end
    return word;
  endfunction

  // Chain table
  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain table (+chains=FILE)");
    $readmemh(path, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][29:0] == 0) begin
        $fatal(1, "chain table %s has no length for chain %0d", path, chain);
      end
      chain_length[chain] = chain_words[chain][29:0];
      polarity_known[chain] = !chain_words[chain][30];
      inverted[chain] = chain_words[chain][31];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
  end

  // Shift
  // scan_in holds the bit for the next rising edge, and edge e loads pattern bit e.
  initial begin
    cycle = 0;
    scan_in = pattern_word(1);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    scan_in <= pattern_word(cycle + 2);
  end

  // Compare before each edge. Pattern bit e must reach scan_out just before edge e + length.
  // A chain whose inversion is not known takes the polarity of its first known bit.
  always @(negedge clk) begin
    int position;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = cycle + 1 - chain_length[chain];
      if (position >= 1 && position <= PATTERN_BITS) begin
        if (!polarity_known[chain] && !$isunknown(scan_out[chain])) begin
          inverted[chain] = scan_out[chain] != pattern_bit(chain, position);
          polarity_known[chain] = 1'b1;
        end
        expected = pattern_bit(chain, position) ^ inverted[chain];
        if (scan_out[chain] === expected) begin
          right_bits[chain]++;
        end else begin
          wrong_bits[chain]++;
          if (wrong_bits[chain] <= REPORT_LIMIT) begin
            $display("chain %0d: pattern bit %0d at shift %0d: scan_out %b, expected %b",
                     chain, position, cycle + 1, scan_out[chain], expected);
          end
        end
      end
    end
  end

  // Result
  always @(posedge clk) begin
    if (cycle == longest + PATTERN_BITS + 2) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %s, %0d of %0d pattern bits out, %0d wrong",
                 chain, chain_length[chain], inverted[chain] ? "inverted" : "not inverted",
                 right_bits[chain], PATTERN_BITS, wrong_bits[chain]);
        if (right_bits[chain] != PATTERN_BITS) errors++;
      end
      if (errors == 0) begin
        $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycle);
      end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
        $error("scan shift failed");
      end
      $finish;
    end
  end

endmodule
