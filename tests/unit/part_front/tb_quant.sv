// ================================================================
// tb_quant.sv - bfc_quant against exact reference vectors
// ================================================================

`timescale 1ns / 1ps

module tb_quant;

  localparam int MAX_CASES = 65536;
  localparam int LATENCY   = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [15:0] in_value = '0;
  logic [31:0] in_scale = '0;
  logic signed [16:0] out_q;
  logic out_raw;
  logic [15:0] out_value;

  logic [71:0] cases [MAX_CASES];
  int case_count;
  int errors;
  int checked;

  always #0.5 clk = ~clk;

  bfc_quant #(.LATENCY(LATENCY)) dut (
    .clk       (clk),
    .reset     (reset),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .in_scale  (in_scale),
    .out_q     (out_q),
    .out_raw   (out_raw),
    .out_value (out_value)
  );

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "quant.hex";
    for (int i = 0; i < MAX_CASES; i++) cases[i] = '1;
    $readmemh(path, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count] != '1) case_count++;
    if (case_count == 0) begin
      $display("FAIL no vectors in %s", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Drive at the falling edge. The input driven at falling edge k is
    // sampled at rising edge k+1 and shows at falling edge k+LATENCY.
    begin
      int sent;
      int driven [LATENCY+1];
      for (int k = 0; k <= LATENCY; k++) driven[k] = -1;
      sent = 0;
      while (checked < case_count) begin
        @(negedge clk);
        if (driven[LATENCY] >= 0) begin
          int index;
          logic signed [16:0] want_q;
          logic want_raw;
          index    = driven[LATENCY];
          want_q   = cases[index][20:4];
          want_raw = cases[index][0];
          if (out_q !== want_q || out_raw !== want_raw || out_value !== cases[index][71:56]) begin
            if (errors < 10)
              $display("MISMATCH case %0d value %h scale %h: got q %0d raw %0d, want q %0d raw %0d",
                       index, cases[index][71:56], cases[index][55:24], out_q, out_raw, want_q, want_raw);
            errors++;
          end
          checked++;
        end
        for (int k = LATENCY; k > 0; k--) driven[k] = driven[k-1];
        // idle stretches now and then exercise the lane gate
        if (sent < case_count && !(sent % 97 == 5 && $urandom_range(0, 7) != 0)) begin
          in_valid = 1'b1;
          in_value = cases[sent][71:56];
          in_scale = cases[sent][55:24];
          driven[1] = sent;
          sent++;
        end else begin
          in_valid = 1'b0;
          in_value = 16'hdead;
          driven[1] = -1;
        end
      end
    end

    if (errors == 0 && checked == case_count)
      $display("PASS tb_quant %0d cases", checked);
    else
      $display("FAIL tb_quant %0d errors in %0d cases", errors, checked);
    $finish;
  end

endmodule
