// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Traced chains: CHAINS, LONGEST, CHAIN_LENGTH, CHAIN_INVERTS
  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 256;
  localparam realtime HALF_PERIOD = 5ns;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bit          sent [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          failed_chains;

  `DESIGN u_design (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    $display("Shifting %0d cycles into %0d chains, longest %0d", CYCLES, CHAINS, LONGEST);

    // Seed one xorshift generator per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0AC5);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next bit of every chain while the clock is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      // Compare each scan_out with the bit sent one chain length ago
      #(HALF_PERIOD - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end

      #1ns clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("  chain %2d: length %4d, %s, %0d bits compared, %0d mismatches%s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               compared[chain], mismatches[chain],
               first_mismatch[chain] >= 0 ? $sformatf(", first at cycle %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] != 0 || compared[chain] <= LONGEST) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SHIFT OK: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SHIFT FAILED: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
