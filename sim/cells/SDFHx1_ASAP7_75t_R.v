// ================================================================
// SDFHx1_ASAP7_75t_R.v - scan flop model with own-state trial
// ================================================================

`timescale 1ns / 1ps

// For the four-state netlist simulation only, with the trial of the plain
// flop model. The next state is the kit's function, so an unknown scan
// enable still loads D where D and SI agree.
module SDFHx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;
  reg hint;
  reg low;
  reg high;
  reg clock_seen;

  wire next_state = ~((~D & ~SE) | (~D & ~SI) | (SE & ~SI));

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
