// ================================================================
// bfc_pass.sv - one pass-through pipeline stage
// ================================================================

module bfc_pass
  import bfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [PT_WIDTH-1:0] in_data,
  output logic                out_valid,
  output logic [PT_WIDTH-1:0] out_data
);

  logic reset;
  logic data_clk;

  assign reset = ~rst_n;

  // Valid on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  // Data behind its own gate
  bfc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
