// ================================================================
// bfc_tb_pkg.sv - testbench arithmetic: quantizer, decoder, bound
// ================================================================

`timescale 1ns/1ps

package bfc_tb_pkg;

  localparam logic [31:0] SCALE_ONE = 32'h3F80_0000;
  localparam logic [31:0] BLOCK_ID  = 32'h4246_4301;

  // Quantization of one value: {raw, q}
  function automatic logic [32:0] quantize(input logic [15:0] value, input logic [31:0] scale);
    logic        sign;
    int          exponent;
    logic [7:0]  mv;
    int          scale_exp;
    logic [23:0] mr;
    logic [31:0] product;
    int          k;
    logic [79:0] x;
    logic [79:0] q_mag;
    logic [79:0] diff;
    logic [79:0] limit;
    int          q;

    sign      = value[15];
    exponent  = int'(value[14:7]);
    mv        = {exponent != 0, value[6:0]};
    scale_exp = int'(scale[30:23]);
    mr        = {1'b1, scale[22:0]};
    if (exponent == 255)
      return {1'b1, 32'h0};
    product = 32'(mv) * 32'(mr);
    if (product == 0)
      return {1'b0, 32'h0};
    k = (exponent < 1 ? 1 : exponent) + scale_exp - 284;
    if (k >= -8)
      return {1'b1, 32'h0};
    if (k < -47)
      return {1'b0, 32'h0};

    // Fixed point with 48 fraction bits
    x     = 80'(product) << (k + 48);
    if (x >= (80'd65535 << 47))
      return {1'b1, 32'h0};
    q_mag = (x + (80'd1 << 47)) >> 48;
    diff  = x >= (q_mag << 48) ? x - (q_mag << 48) : (q_mag << 48) - x;
    limit = (80'd1 << 47) - (q_mag << 24);
    if (diff > limit)
      return {1'b1, 32'h0};
    q = sign ? -int'(q_mag) : int'(q_mag);
    return {1'b0, q};
  endfunction

  // FP32 nearest to q/R, round to nearest even
  function automatic logic [31:0] reconstruct(input int q, input logic [31:0] scale);
    logic        sign;
    logic [65:0] numerator;
    logic [65:0] quotient;
    logic [65:0] remainder;
    logic [65:0] mantissa;
    logic [65:0] rest;
    logic [65:0] half;
    logic [31:0] bits;
    int          scale_exp;
    int          msb;
    int          exponent;
    int          lsb_exp;
    int          shift;
    bit          up;

    if (q == 0)
      return 32'h0;
    sign      = q < 0;
    numerator = 66'(sign ? -q : q) << 50;
    scale_exp = int'(scale[30:23]);
    quotient  = numerator / 66'({1'b1, scale[22:0]});
    remainder = numerator % 66'({1'b1, scale[22:0]});
    msb = 65;
    while (msb > 0 && !quotient[msb])
      msb = msb - 1;

    // quotient * 2^(100 - R exponent) is the magnitude
    exponent = msb + 100 - scale_exp;
    lsb_exp  = exponent >= -126 ? exponent - 23 : -149;
    shift    = lsb_exp - (100 - scale_exp);
    if (shift > msb + 1) begin
      mantissa = 0;
    end
    else begin
      mantissa = quotient >> shift;
      rest     = quotient & ((66'd1 << shift) - 1);
      half     = 66'd1 << (shift - 1);
      up       = rest > half || (rest == half && (remainder != 0 || mantissa[0]));
      mantissa = mantissa + 66'(up);
    end
    if (exponent >= -126)
      bits = (32'(exponent + 126) << 23) + mantissa[31:0];
    else
      bits = mantissa[31:0];
    if (bits >= 32'h7F80_0000)
      bits = 32'h7F80_0000;
    return {sign, bits[30:0]};
  endfunction

  // Exact check of |x - v| <= 1/(2R)
  function automatic bit within_bound(input logic [31:0] x, input logic [15:0] value, input logic [31:0] scale);
    logic [511:0] x_mag;
    logic [511:0] v_mag;
    logic [511:0] difference;
    logic [511:0] product;
    int           x_exp;
    int           v_exp;
    int           low;
    int           t;

    if (x[30:23] == 8'hFF || value[14:7] == 8'hFF)
      return 1'b0;
    if (x[30:23] == 0) begin
      x_mag = 512'(x[22:0]);
      x_exp = -149;
    end
    else begin
      x_mag = 512'({1'b1, x[22:0]});
      x_exp = int'(x[30:23]) - 150;
    end
    if (value[14:7] == 0) begin
      v_mag = 512'(value[6:0]);
      v_exp = -133;
    end
    else begin
      v_mag = 512'({1'b1, value[6:0]});
      v_exp = int'(value[14:7]) - 134;
    end
    low   = x_exp < v_exp ? x_exp : v_exp;
    x_mag = x_mag << (x_exp - low);
    v_mag = v_mag << (v_exp - low);
    if (x_mag == 0)
      difference = v_mag;
    else if (v_mag == 0)
      difference = x_mag;
    else if (x[31] == value[15])
      difference = x_mag > v_mag ? x_mag - v_mag : v_mag - x_mag;
    else
      difference = x_mag + v_mag;
    if (difference == 0)
      return 1'b1;
    t = 149 - int'(scale[30:23]) - low;
    if (t < 0)
      return 1'b0;
    product = difference * 512'({1'b1, scale[22:0]});
    return product <= (512'd1 << t);
  endfunction

  // Valid SCALE value: positive, normal, finite
  function automatic bit scale_valid(input logic [31:0] scale);
    return !scale[31] && scale[30:23] != 0 && scale[30:23] != 8'hFF;
  endfunction

  // FP32 bits of a normal value as a real
  function automatic real scale_real(input logic [31:0] scale);
    logic [63:0] d;
    d = {scale[31], scale[30], {3{~scale[30]}}, scale[29:23], scale[22:0], 29'h0};
    return $bitstoreal(d);
  endfunction

  // BF16 nearest to a real value
  function automatic logic [15:0] to_bf16(input real value);
    logic [63:0] d;
    logic [15:0] h;
    int          e;
    logic [52:0] m;
    logic [52:0] kept;
    logic [52:0] rest;
    int          shift;
    d = $realtobits(value);
    e = int'(d[62:52]) - 1023 + 127;
    if (d[62:0] == 0)
      return {d[63], 15'h0};
    if (e >= 255)
      return {d[63], 15'h7F80};
    m     = {1'b1, d[51:0]};
    shift = e >= 1 ? 45 : 45 + 1 - e;
    if (shift > 52)
      return {d[63], 15'h0};
    kept = m >> shift;
    rest = m & ((53'd1 << shift) - 1);
    if (rest > (53'd1 << (shift - 1)) || (rest == (53'd1 << (shift - 1)) && kept[0]))
      kept = kept + 1;
    if (e >= 1)
      h = 16'((e - 1) << 7) + kept[15:0];
    else
      h = kept[15:0];
    if (h[14:7] == 8'hFF)
      h[6:0] = 0;
    return {d[63], h[14:0]};
  endfunction

endpackage
