`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 64;
  localparam int CYCLES = 2 * LONGEST + EXTRA;
  localparam realtime HALF_PERIOD = 2.5;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                failures = 0;
  longint unsigned   seed = 64'd1;

  scan_shift_dut dut (
    .clock       (clock),
    .scan_enable (1'b1),
    .test_enable (1'b1),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #HALF_PERIOD clock = ~clock;

  // splitmix64 of the chain and the bit number, so that no chain sees another's pattern
  function automatic bit pattern(int chain, int position);
    longint unsigned z;
    z = seed + 64'h9e37_79b9_7f4a_7c15 * (longint'(chain) * 1_000_003 + longint'(position) + 1);
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    z = z ^ (z >> 31);
    return z[17];
  endfunction

  // a bit driven before the rising edge that ends cycle t leaves the chain in cycle t + length
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= CHAIN_LENGTH[chain] && t < 2 * CHAIN_LENGTH[chain] + EXTRA) begin
          compared[chain]++;
          if (chain_out[chain] !== (pattern(chain, t - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("FAIL chain %0d: bit %0d of the pattern leaves as %b in cycle %0d", chain,
                       t - CHAIN_LENGTH[chain], chain_out[chain], t);
            end
            mismatches[chain]++;
          end
        end
        chain_in[chain] = pattern(chain, t);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != CHAIN_LENGTH[chain] + EXTRA) failures++;
    end
    if (failures == 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
