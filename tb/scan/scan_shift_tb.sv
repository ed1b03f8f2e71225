// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  bit driven [CHAINS][$];
  int errors [CHAINS];

  // Both clocks run in phase at the shift period, and every other input floats.
  mannheim_fec dut (
    .clk      (clk),
    .aclk     (aclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    int cycles;
    int total_errors;
    bit expected;

    // read chain lengths and parities
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length or parity for chain %0d", chain);
        $error("missing chain description");
        $finish;
      end
      cycles = (2 * length[chain] > cycles) ? 2 * length[chain] : cycles;
    end
    $display("shifting %0d cycles at %.1f ns with scan_en high", cycles, PERIOD_NS);

    // shift random bits and compare every output bit once its chain is full
    // Twice the longest chain unloads at least one whole load of every chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain].push_back(1'($urandom));
        scan_in[chain] = driven[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      aclk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = driven[chain][cycle + 1 - length[chain]] ^ parity[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first miss at cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    // report each chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, parity %0d, %0d of %0d bits wrong", chain, length[chain], parity[chain],
               errors[chain], cycles + 1 - length[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d bits wrong", total_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
