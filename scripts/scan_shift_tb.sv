`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  `include "dut.svh"

  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] word;
  int wrong [CHAINS];
  int checked [CHAINS];
  logic [31:0] pattern [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;

    // Every chain is filled and then checked for at least as many bits again.
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5679 * (chain + 1);
      wrong[chain] = 0;
      checked[chain] = 0;
    end

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (length > 0 && cycle >= length) begin
          expected = sent[cycle - length][chain] ^ chain_inverts(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3)
              $display("chain %0d: bit %0d left after %0d edges as %b, expected %b",
                       chain, cycle - length, cycle, scan_out[chain], expected);
            wrong[chain]++;
          end
        end
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        word[chain] = pattern[chain][0];
      end
      sent.push_back(word);
      scan_in = word;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) == 0)
        $display("FAIL chain %0d: not traced, so not shifted", chain);
      else if (wrong[chain] > 0)
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out", chain, wrong[chain], checked[chain]);
      else
        $display("pass chain %0d: %0d bits through %0d flops, each as expected", chain, checked[chain], chain_length(chain));
      if (chain_length(chain) == 0 || wrong[chain] > 0)
        failed++;
    end
    $display("SHIFT %0d %0d", CHAINS - failed, failed);
    $finish;
  end
endmodule
