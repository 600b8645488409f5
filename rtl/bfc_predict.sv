// ================================================================
// bfc_predict.sv - Lorenzo residual and symbol beat
// ================================================================

module bfc_predict #(
  parameter int QUANT_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 reset,

  // Beat side band, same cycle as the quantizer inputs
  input  logic                 beat_valid,
  input  logic [5:0]           beat_index,
  input  logic                 beat_row_end,
  input  logic                 beat_tile_end,

  // Quantizer outputs, QUANT_LATENCY cycles later, lane l at [17l+16:17l]
  input  logic [6*17-1:0]      quant_q,
  input  logic [5:0]           quant_raw,
  input  logic [6*16-1:0]      quant_value,

  // Symbol beat
  output logic                 sym_valid,
  output logic [6*8-1:0]       sym_symbols,
  output logic [6*21-1:0]      sym_records,
  output logic                 sym_row_end,
  output logic                 sym_tile_end
);

  localparam int LANES = 6;

  // ------------------------------------------------------------
  // Neighbour validity from the beat position
  // ------------------------------------------------------------
  // A tile's first row has no row above. Later rows see the row above
  // from the column where that row started within the tile.
  logic       tile_open;
  logic       row_open;
  logic       first_row;
  logic [5:0] row_start;
  logic [5:0] previous_start;

  logic       current_first_row;
  logic [5:0] current_row_start;
  logic [5:0] current_previous_start;
  logic       up_valid;
  logic       corner_valid;
  logic       left_valid;

  assign current_first_row      = tile_open ? first_row : 1'b1;
  assign current_row_start      = row_open ? row_start : beat_index;
  assign current_previous_start = row_open ? previous_start : row_start;

  assign up_valid     = !current_first_row && (beat_index >= current_previous_start);
  assign corner_valid = !current_first_row && (beat_index > current_previous_start);
  assign left_valid   = row_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open      <= 1'b0;
      row_open       <= 1'b0;
      first_row      <= 1'b1;
      row_start      <= '0;
      previous_start <= '0;
    end else if (beat_valid) begin
      tile_open      <= !beat_tile_end;
      row_open       <= !(beat_row_end || beat_tile_end);
      first_row      <= current_first_row && !beat_row_end;
      row_start      <= current_row_start;
      previous_start <= current_previous_start;
    end
  end

  // ------------------------------------------------------------
  // Side band delay to the quantizer outputs
  // ------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [5:0] index;
    logic       row_end;
    logic       tile_end;
    logic       up_valid;
    logic       corner_valid;
    logic       left_valid;
  } band_t;

  band_t band [QUANT_LATENCY+1];

  assign band[0] = '{valid:        beat_valid,
                     index:        beat_index,
                     row_end:      beat_row_end,
                     tile_end:     beat_tile_end,
                     up_valid:     up_valid,
                     corner_valid: corner_valid,
                     left_valid:   left_valid};

  for (genvar stage = 1; stage <= QUANT_LATENCY; stage++) begin : g_band
    always_ff @(posedge clk) begin
      if (reset) begin
        band[stage] <= '0;
      end else begin
        band[stage] <= band[stage-1];
      end
    end
  end

  band_t current;
  assign current = band[QUANT_LATENCY];

  // ------------------------------------------------------------
  // Line buffers, lanes 0-2 and 3-5, address = beat in row
  // ------------------------------------------------------------
  // The read is issued QUANT_LATENCY-2 cycles after the beat so that its
  // registered data meets the quantizer output. A word is read 64 beats
  // after it was written within a tile, so read and write never collide.
  band_t      read_band;
  logic [63:0] line_read [2];
  logic [63:0] line_write [2];

  assign read_band = band[QUANT_LATENCY-2];

  for (genvar half = 0; half < 2; half++) begin : g_line
    assign line_write[half] = {16'd0,
                               quant_q[17*(3*half+2) +: 16],
                               quant_q[17*(3*half+1) +: 16],
                               quant_q[17*(3*half)   +: 16]};

    bfc_sram_fakeregfile_64x64 u_line (
      .clk           (clk),
      .read_enable   (read_band.valid && read_band.up_valid),
      .read_address  (read_band.index),
      .read_data     (line_read[half]),
      .write_enable  (current.valid),
      .write_address (current.index),
      .write_data    (line_write[half]),
      .write_mask    ({16'd0, {48{1'b1}}})
    );
  end

  logic [LANES*16-1:0] line_above;

  always_ff @(posedge clk) begin
    line_above <= {line_read[1][47:0], line_read[0][47:0]};
  end

  // ------------------------------------------------------------
  // Residual
  // ------------------------------------------------------------
  logic signed [16:0] lane_q     [LANES];
  logic signed [16:0] lane_left  [LANES];
  logic signed [16:0] lane_up    [LANES];
  logic signed [16:0] lane_corner[LANES];
  logic signed [17:0] residual   [LANES];
  logic signed [16:0] previous_q;
  logic signed [16:0] previous_up;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_residual
    assign lane_q[lane]  = quant_q[17*lane +: 17];
    assign lane_up[lane] = current.up_valid ? 17'(signed'(line_above[16*lane +: 16])) : 17'sd0;

    if (lane == 0) begin : g_edge
      assign lane_left[lane]   = current.left_valid ? previous_q : 17'sd0;
      assign lane_corner[lane] = current.corner_valid ? previous_up : 17'sd0;
    end else begin : g_inner
      assign lane_left[lane]   = lane_q[lane-1];
      assign lane_corner[lane] = lane_up[lane-1];
    end

    // q - left - up + corner as q + ~left + ~up + corner + 2, reduced by
    // two carry-save stages to keep one carry chain in the stage
    logic [17:0] term_q;
    logic [17:0] term_left;
    logic [17:0] term_up;
    logic [17:0] term_corner;
    logic [17:0] save_1;
    logic [17:0] carry_1;
    logic [17:0] save_2;
    logic [17:0] carry_2;

    assign term_q      = 18'(lane_q[lane]);
    assign term_left   = ~18'(lane_left[lane]);
    assign term_up     = ~18'(lane_up[lane]);
    assign term_corner = 18'(lane_corner[lane]);

    assign save_1  = term_q ^ term_left ^ term_up;
    assign carry_1 = {(term_q[16:0] & term_left[16:0]) | (term_q[16:0] & term_up[16:0])
                      | (term_left[16:0] & term_up[16:0]), 1'b1};
    assign save_2  = save_1 ^ carry_1 ^ term_corner;
    assign carry_2 = {(save_1[16:0] & carry_1[16:0]) | (save_1[16:0] & term_corner[16:0])
                      | (carry_1[16:0] & term_corner[16:0]), 1'b1};

    assign residual[lane] = signed'(save_2 + carry_2);
  end

  // Lane 5 of the last beat, held across idle cycles
  always_ff @(posedge clk) begin
    if (current.valid) begin
      previous_q  <= lane_q[LANES-1];
      previous_up <= 17'(signed'(line_above[16*(LANES-1) +: 16]));
    end
  end

  // A raw lane keeps its BF16 bits in place of the residual
  logic [LANES*18-1:0] r_payload;
  logic [LANES-1:0]    r_raw;
  logic                r_valid;
  logic                r_row_end;
  logic                r_tile_end;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_payload[18*lane +: 18] <= quant_raw[lane] ? {2'b00, quant_value[16*lane +: 16]}
                                                  : residual[lane];
    end
    r_raw      <= quant_raw;
    r_row_end  <= current.row_end;
    r_tile_end <= current.tile_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= current.valid;
    end
  end

  // ------------------------------------------------------------
  // Symbol and record
  // ------------------------------------------------------------
  logic [7:0]  symbol [LANES];
  logic [20:0] record [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_symbol
    logic [17:0] value;
    logic        in_range;

    assign value    = r_payload[18*lane +: 18];
    assign in_range = (value[17:7] == 11'd0) || (value[17:7] == 11'h7FF);

    // zigzag of -128 is 255 as well, which is the outlier symbol
    assign symbol[lane] = (r_raw[lane] || !in_range) ? 8'hFF : ({value[6:0], 1'b0} ^ {8{value[17]}});
    assign record[lane] = r_raw[lane] ? {1'b1, 4'd0, value[15:0]} : {3'd0, value};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sym_symbols[8*lane +: 8]   <= symbol[lane];
      sym_records[21*lane +: 21] <= record[lane];
    end
    sym_row_end  <= r_row_end;
    sym_tile_end <= r_tile_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= r_valid;
    end
  end

  // Upper line buffer bits and the q sign bit are not stored
  logic unused_bits;
  assign unused_bits = ^{line_read[0][63:48], line_read[1][63:48],
                         read_band.row_end, read_band.tile_end,
                         read_band.corner_valid, read_band.left_valid};

endmodule
