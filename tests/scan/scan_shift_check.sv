// Scan shift driver and checker

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 2048
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int HISTORY = 2 * MAX_LENGTH + 64;

  int unsigned length [CHAINS];
  bit          inverting [CHAINS];
  logic [HISTORY:1] sent [CHAINS];
  int unsigned state [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_miss [CHAINS];
  logic        first_seen [CHAINS];
  logic        first_expected [CHAINS];
  int unsigned longest;
  int unsigned shifts;
  int unsigned failed;
  logic [16:0] table_word [CHAINS];
  string       table_file;

  // Read each chain's length and polarity from the netlist's trace
  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("scan shift: FAIL, no +chains=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_word[chain] = 'x;
    end
    $readmemh(table_file, table_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain]) || table_word[chain][15:0] == 0) begin
        $error("scan shift: FAIL, %s gives no length for chain %0d", table_file, chain);
        $finish;
      end
      length[chain] = table_word[chain][15:0];
      inverting[chain] = table_word[chain][16];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ 32'h1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    if (longest > MAX_LENGTH) begin
      $error("scan shift: FAIL, a chain of %0d flops is longer than the testbench's %0d", longest, MAX_LENGTH);
      $finish;
    end

    // Fill every chain, then flush a pattern longer than the longest chain
    shifts = 2 * longest + 64;
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, shifts);
    for (int cycle = 1; cycle <= shifts; cycle++) begin

      // Drive the bit that the next rising edge takes in
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      @(negedge clk);

      // After edge number cycle, the last flop holds the bit sent before edge cycle - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + longest + 64) begin
          logic expected;
          expected = sent[chain][cycle - length[chain] + 1] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle, shifts);
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > length[chain]) begin
        $display("scan shift: chain %0d PASS, %0d flops, %s, %0d bits compared", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d: scan_out %b, expected %b",
                 chain, length[chain], mismatches[chain], compared[chain], first_miss[chain], first_seen[chain],
                 first_expected[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d of %0d chains", CHAINS, CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
