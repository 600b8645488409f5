// ================================================================
// bfc_clock_gate.sv - integrated clock gate wrapper
// ================================================================

// The domain's reset opens the gate, so that registers behind it see the
// clock edges that apply their synchronous reset.
module bfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic clk_gated
);

  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_mode),
    .GCLK (clk_gated)
  );

endmodule
