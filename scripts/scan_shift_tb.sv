// ================================================================
// scan_shift_tb.sv - shift bench for every traced scan chain
// ================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  // Chain table and design, written by scan_shift.tcl
  `include "scan_shift_dut.svh"

  localparam int CYCLES = LONGEST + 64;

  logic [CYCLES-1:0] sent [CHAINS];
  int unsigned       state [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];

  // Each chain gets its own xorshift sequence, so a swapped or shortened
  // chain cannot match by accident.
  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    int failures;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    scan_in = '0;

    // Drive on the falling edge; a bit sent before rising edge n leaves
    // the chain after edge n + LENGTH - 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - chain_length(chain)] ^ chain_inverted(chain)))
            mismatches[chain]++;
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < 64) begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain,
                 mismatches[chain], compared[chain], chain_length(chain));
      end
    end
    $display("Shift: %0d chains, %0d cycles of 10 ns, %0d chains wrong", CHAINS, CYCLES, failures);
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
