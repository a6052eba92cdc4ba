// ============================================================================
// scan_flush.sv : random flush through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush #(
  parameter int    CHAINS = 4,
  parameter string LEVEL  = "lane"
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 100 MHz shift clock, and the bits compared behind the longest chain
  localparam int HALF_NS      = 5;
  localparam int WINDOW       = 64;
  localparam int REPORT_LIMIT = 4;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // The chain list is traced from the netlist under test, one chain a line
  // with its length and polarity
  //   chain 16  scan_in[16]  scan_out[16]   1377 flops  inverted
  function automatic bit read_chains(input string path, output int lengths[int], output bit polarity[int]);
    int    file;
    string line;
    int    chain;
    string in_name;
    string out_name;
    int    length;
    string unit;
    string sense;
    int    items;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_%s: cannot read %s", LEVEL, path);
      return 0;
    end
    while ($fgets(line, file) != 0) begin
      items = $sscanf(line, "chain %d %s %s %d %s %s", chain, in_name, out_name, length, unit, sense);
      if (items != 6 || unit != "flops" || (sense != "true" && sense != "inverted")) begin
        $display("scan_%s: cannot read %s: %s", LEVEL, path, line);
        $fclose(file);
        return 0;
      end
      if (in_name != $sformatf("scan_in[%0d]", chain) || out_name != $sformatf("scan_out[%0d]", chain)) begin
        $display("scan_%s: chain %0d is listed on %s and %s", LEVEL, chain, in_name, out_name);
        $fclose(file);
        return 0;
      end
      if (lengths.exists(chain)) begin
        $display("scan_%s: chain %0d is listed twice in %s", LEVEL, chain, path);
        $fclose(file);
        return 0;
      end
      lengths[chain]  = length;
      polarity[chain] = sense == "inverted";
    end
    $fclose(file);
    return 1;
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift generator a chain, each from its own seed, so that a chain
  // that continues from another one is seen.
  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int lengths[int];
  bit inverted[int];
  bit sent[][];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  int longest;
  int cycles;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Sampled just ahead of rising edge number cycle. A chain of length L then
  // shows the bit that entered before edge cycle - L, inverted where the
  // chain list says so.
  task automatic sample(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   depth;
      logic seen;
      bit   expected;

      depth = cycle - lengths[chain];
      if (depth < 0) continue;
      seen = scan_out[chain];
      if ($isunknown(seen)) begin
        unknowns[chain]++;
        if (unknowns[chain] <= REPORT_LIMIT) begin
          $display("chain %2d cycle %0d: scan_out is %b", chain, cycle, seen);
        end
        continue;
      end
      expected = sent[chain][depth] ^ inverted[chain];
      compared[chain]++;
      if (seen != expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT) begin
          $display("chain %2d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string       path;
    int unsigned seed;
    int unsigned state;
    int          failed;
    bit          readable;

    clk     = 1'b0;
    scan_in = '0;

    // Lengths
    readable = 1'b1;
    if ($value$plusargs("chains=%s", path)) begin
      readable &= read_chains(path, lengths, inverted);
    end else begin
      $display("scan_%s: no chain list given (+chains=)", LEVEL);
      readable = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!lengths.exists(chain) || lengths[chain] <= 0) begin
        $display("scan_%s: no length for chain %0d", LEVEL, chain);
        readable = 1'b0;
      end
    end
    if (!readable || lengths.num() != CHAINS) begin
      $display("CHECK scan_%s FAIL none 0", LEVEL);
      $error("scan_%s: chain lengths unknown", LEVEL);
      $finish;
    end

    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + WINDOW;

    // Pattern
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sent = new[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      state = seed * 32'h9e37_79b9 + chain + 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        sent[chain][cycle] = state[31];
      end
    end

    // Shift with the pattern on scan_in in each low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_NS - 1);
      sample(cycle);
      #1;
      clk = 1'b1;
      #HALF_NS;
      clk = 1'b0;
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;

      pass = compared[chain] >= WINDOW && mismatches[chain] == 0 && unknowns[chain] == 0;
      failed += !pass;
      $display("chain %2d  length %4d  %s  compared %4d  mismatches %4d  unknown %4d  %s",
               chain, lengths[chain], inverted[chain] ? "inverted" : "true    ", compared[chain],
               mismatches[chain], unknowns[chain], pass ? "PASS" : "FAIL");
    end
    $display("scan_%s: %0d chains, longest %0d, %0d shift cycles, seed %0d", LEVEL, CHAINS, longest, cycles, seed);
    if (failed == 0) begin
      $display("CHECK scan_%s PASS %0d 0", LEVEL, failed);
    end else begin
      $display("CHECK scan_%s FAIL %0d 0", LEVEL, failed);
      $error("scan_%s: %0d of %0d chains do not shift", LEVEL, failed, CHAINS);
    end
    $finish;
  end

endmodule
