// ================================================================
// bfc_quant.sv - one lane of exact BF16 prequantization
// ================================================================

module bfc_quant #(
  parameter int LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 in_valid,
  input  logic [15:0]          in_value,
  input  logic [31:0]          in_scale,

  output logic signed [16:0]   out_q,
  output logic                 out_raw,
  output logic [15:0]          out_value
);

  // ------------------------------------------------------------
  // Lane clock gate
  // ------------------------------------------------------------
  logic [LATENCY:1] stage_valid;
  logic             gated_clk;

  bfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | (|stage_valid)),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], in_valid};
    end
  end

  // ------------------------------------------------------------
  // Stage 1: significand product and shift amount
  // ------------------------------------------------------------
  // The product P sits at 2^(a-56) with a = max(e,1) + scale exponent - 228.
  logic [7:0]  value_exponent;
  logic [7:0]  value_significand;
  logic [23:0] scale_significand;
  logic [8:0]  exponent_sum;
  logic [8:0]  shift_offset;

  assign value_exponent    = in_value[14:7];
  assign value_significand = {value_exponent != 8'd0, in_value[6:0]};
  assign scale_significand = {1'b1, in_scale[22:0]};
  assign exponent_sum      = ((value_exponent == 8'd0) ? 9'd1 : {1'b0, value_exponent})
                           + {1'b0, in_scale[30:23]};
  assign shift_offset      = exponent_sum - 9'd228;

  // Sign of R is always 0, and the offset is only used in range
  logic unused_bits;
  assign unused_bits = ^{in_scale[31], shift_offset[8:7]};

  logic [31:0] s1_product;
  logic [6:0]  s1_shift;
  logic        s1_below;
  logic        s1_above;
  logic [15:0] s1_value;

  always_ff @(posedge gated_clk) begin
    s1_product <= {24'd0, value_significand} * {8'd0, scale_significand};
    s1_shift   <= shift_offset[6:0];
    s1_below   <= exponent_sum < 9'd228;
    s1_above   <= exponent_sum > 9'd299;
    s1_value   <= in_value;
  end

  // ------------------------------------------------------------
  // Stage 2: align to 16 integer and 24 fraction bits
  // ------------------------------------------------------------
  logic [103:0] aligned;
  logic         product_zero;
  logic [39:0]  window;
  logic         overflow;
  logic         sticky;

  assign aligned      = {72'd0, s1_product} << s1_shift;
  assign product_zero = s1_product == 32'd0;

  always_comb begin
    if (s1_below) begin
      window   = '0;
      overflow = 1'b0;
      sticky   = !product_zero;
    end else if (s1_above) begin
      window   = '0;
      overflow = !product_zero;
      sticky   = 1'b0;
    end else begin
      window   = aligned[71:32];
      overflow = |aligned[103:72];
      sticky   = |aligned[31:0];
    end
  end

  logic [15:0] s2_integer;
  logic [23:0] s2_fraction;
  logic        s2_overflow;
  logic        s2_sticky;
  logic [15:0] s2_value;

  always_ff @(posedge gated_clk) begin
    s2_integer  <= window[39:24];
    s2_fraction <= window[23:0];
    s2_overflow <= overflow;
    s2_sticky   <= sticky;
    s2_value    <= s1_value;
  end

  // ------------------------------------------------------------
  // Stage 3: round half away from zero, raw decision
  // ------------------------------------------------------------
  // With I the integer part and f the fraction, the value is raw when
  // |f - 1/2| 2^24 < q. Only q < 2^15 matters, so both cases reduce to
  // 15-bit comparisons once the upper fraction bits are checked.
  logic        value_sign;
  logic        special;
  logic        range_raw;
  logic        round_up;
  logic        up_raw;
  logic [15:0] down_sum;
  logic        down_raw;
  logic        raw;
  logic [16:0] signed_magnitude;

  assign value_sign = s2_value[15];
  assign special    = &s2_value[14:7];
  assign round_up   = s2_fraction[23];
  assign range_raw  = s2_overflow | s2_integer[15] | ((&s2_integer[14:0]) & round_up);

  assign up_raw     = (s2_fraction[22:15] == 8'd0) && (s2_fraction[14:0] <= s2_integer[14:0]);
  assign down_sum   = {1'b0, s2_integer[14:0]} + {1'b0, s2_fraction[14:0]} + {15'd0, s2_sticky};
  assign down_raw   = (&s2_fraction[22:15]) && down_sum[15] && (|down_sum[14:0]);

  assign raw        = special | range_raw | (round_up ? up_raw : down_raw);

  // Sign applied with one increment: -(I + u) = ~I + !u
  assign signed_magnitude = ({1'b0, s2_integer} ^ {17{value_sign}})
                          + {16'd0, value_sign ^ round_up};

  logic signed [16:0] s3_q;
  logic               s3_raw;
  logic [15:0]        s3_value;

  always_ff @(posedge gated_clk) begin
    s3_q     <= raw ? 17'sd0 : signed_magnitude;
    s3_raw   <= raw;
    s3_value <= s2_value;
  end

  // ------------------------------------------------------------
  // Optional extra output stages
  // ------------------------------------------------------------
  logic signed [16:0] delay_q     [3:LATENCY];
  logic               delay_raw   [3:LATENCY];
  logic [15:0]        delay_value [3:LATENCY];

  assign delay_q[3]     = s3_q;
  assign delay_raw[3]   = s3_raw;
  assign delay_value[3] = s3_value;

  for (genvar stage = 4; stage <= LATENCY; stage++) begin : g_delay
    always_ff @(posedge gated_clk) begin
      delay_q[stage]     <= delay_q[stage-1];
      delay_raw[stage]   <= delay_raw[stage-1];
      delay_value[stage] <= delay_value[stage-1];
    end
  end

  assign out_q     = delay_q[LATENCY];
  assign out_raw   = delay_raw[LATENCY];
  assign out_value = delay_value[LATENCY];

endmodule
