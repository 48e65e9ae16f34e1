`timescale 1ns / 10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 40ns;
  localparam int MARGIN = 64;
  localparam int LEAD = 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int misses;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + MARGIN;

    // a lone one, a lone zero, then random bits
    void'($urandom(1));
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) begin
        if (index < LEAD / 2) begin
          pattern[chain][index] = index == 0;
        end else if (index < LEAD) begin
          pattern[chain][index] = index != LEAD / 2;
        end else begin
          pattern[chain][index] = $urandom & 1;
        end
      end
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end

    // bit n enters at edge n + 1 and must leave after edge n + LENGTH
    for (int step = 0; step < cycles; step++) begin
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][step];
      end
      @(posedge clk);
      #(PERIOD / 4);
      foreach (pattern[chain]) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = step + 1;
        end
        if (step + 1 >= LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][step + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    misses = 0;
    foreach (pattern[chain]) begin
      $display("scan_shift: chain %0d length %0d first %0d mismatches %0d", chain, LENGTH[chain], first_known[chain], mismatches[chain]);
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
        misses++;
      end
    end
    $display("scan_shift: done %0d chains", CHAINS);
    if (misses != 0) begin
      $error("%0d of %0d chains fail to shift", misses, CHAINS);
    end
    $finish;
  end

endmodule
