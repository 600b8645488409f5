// ================================================================
// DFFHQNx1_ASAP7_75t_R.v - flop model with own-state trial
// ================================================================

`timescale 1ns / 1ps

// For the four-state netlist simulation only. The trial task is run by
// four_state_trial just before every clock edge of the testbench. When the
// flop and its next state are both unknown, it tries the flop at 0 and at
// 1 with every other flop as it is, and a next state that comes out the same
// both times is loaded at the edge instead of the unknown. This removes the
// pessimism of logic that holds both the flop and its inverse (q & ~q) and
// never invents a value that depends on anything else.
module DFFHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  output QN
);

  reg state;
  reg hint;
  reg low;
  reg high;
  reg clock_seen;

  wire next_state = D;

  assign QN = ~state;

  // A clock edge from or to an unknown may or may not load the flop
  always @(CLK) begin
    if (clock_seen === 1'b0 && CLK === 1'b1)
      state <= (state === 1'bx && next_state === 1'bx) ? hint : next_state;
    else if (clock_seen !== CLK && clock_seen !== 1'b1 && CLK !== 1'b0)
      state <= (next_state === state) ? state : 1'bx;
    clock_seen = CLK;
  end

  task trial;
    begin
      state = 1'b0;
      #0 low = next_state;
      state = 1'b1;
      #0 high = next_state;
      state = 1'bx;
      #0 hint = (low === high) ? low : 1'bx;
    end
  endtask

endmodule
