// ================================================================
// tb_predict.sv - bfc_predict against a grid reference
// ================================================================

`timescale 1ns / 1ps

module tb_predict;

  localparam int LANES         = 6;
  localparam int QUANT_LATENCY = 3;
  localparam int BEATS         = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic                 beat_valid = 1'b0;
  logic [5:0]           beat_index = '0;
  logic                 beat_row_end = 1'b0;
  logic                 beat_tile_end = 1'b0;
  logic [6*17-1:0]      quant_q = '0;
  logic [5:0]           quant_raw = '0;
  logic [6*16-1:0]      quant_value = '0;
  logic                 sym_valid;
  logic [6*8-1:0]       sym_symbols;
  logic [6*21-1:0]      sym_records;
  logic                 sym_row_end;
  logic                 sym_tile_end;

  always #0.5 clk = ~clk;

  bfc_predict #(.QUANT_LATENCY(QUANT_LATENCY)) dut (.*);

  // ------------------------------------------------------------
  // Reference: q of the open compressed tile by row and column
  // ------------------------------------------------------------
  int          grid [8][384];
  bit          have [8][384];
  int          tile_row;

  typedef struct {
    bit              valid;
    bit [5:0]        index;
    bit              row_end;
    bit              tile_end;
    bit [6*17-1:0]   q;
    bit [5:0]        raw;
    bit [6*16-1:0]   value;
    bit [6*8-1:0]    symbols;
    bit [6*21-1:0]   records;
  } beat_t;

  beat_t expected [$];
  beat_t delay_line [QUANT_LATENCY+1];

  int errors;
  int checked;
  int outliers;
  int tiles;
  int mid_row_tiles;

  function automatic int neighbour(int row, int column);
    if (row < 0 || column < 0) return 0;
    if (!have[row][column]) return 0;
    return grid[row][column];
  endfunction

  function automatic void reference(ref beat_t beat);
    for (int lane = 0; lane < LANES; lane++) begin
      int column;
      int q;
      int residual;
      bit [7:0] symbol;
      bit [20:0] record;
      column = 6 * beat.index + lane;
      q = beat.raw[lane] ? 0 : int'($signed(beat.q[17*lane +: 17]));
      residual = q - neighbour(tile_row, column - 1) - neighbour(tile_row - 1, column)
               + neighbour(tile_row - 1, column - 1);
      grid[tile_row][column] = q;
      have[tile_row][column] = 1'b1;
      if (beat.raw[lane]) begin
        symbol = 8'hFF;
        record = {1'b1, 4'd0, beat.value[16*lane +: 16]};
      end else begin
        record = {3'd0, 18'(residual)};
        if (residual > 127 || residual < -127) symbol = 8'hFF;
        else if (residual >= 0) symbol = 8'(2 * residual);
        else symbol = 8'(-2 * residual - 1);
      end
      beat.symbols[8*lane +: 8] = symbol;
      beat.records[21*lane +: 21] = record;
      outliers += (symbol == 8'hFF);
    end
    if (beat.tile_end) begin
      tile_row = 0;
      for (int row = 0; row < 8; row++)
        for (int column = 0; column < 384; column++)
          have[row][column] = 1'b0;
    end else if (beat.row_end) begin
      tile_row++;
    end
  endfunction

  // ------------------------------------------------------------
  // Stimulus: source rows of 64 beats, tiles closed by count,
  // by early row marks or by forced closes at any beat
  // ------------------------------------------------------------
  int source_beat;
  int source_row;
  int level [LANES];
  bit tile_fresh;

  function automatic beat_t next_beat();
    beat_t beat;
    int style;
    bit early_row;
    bit forced;
    beat.valid = 1'b1;
    beat.index = 6'(source_beat);
    early_row = source_beat != 63 && $urandom_range(0, 299) == 0;
    forced    = $urandom_range(0, 149) == 0;
    beat.row_end  = source_beat == 63 || early_row;
    beat.tile_end = early_row || forced || (source_beat == 63 && source_row == 7);
    if (tile_fresh) begin
      tiles++;
      if (source_beat != 0) mid_row_tiles++;
    end
    tile_fresh = beat.tile_end;
    style = $urandom_range(0, 99);
    for (int lane = 0; lane < LANES; lane++) begin
      int q;
      if (style < 3) q = $urandom_range(0, 1) ? 32767 : -32767;
      else if (style < 8) q = int'($urandom_range(0, 65534)) - 32767;
      else begin
        if (lane == 0) level[0] += int'($urandom_range(0, 8)) - 4;
        if (level[0] > 32000 || level[0] < -32000) level[0] = 0;
        q = level[0] + int'($urandom_range(0, 40)) - 20;
        if (q > 32767) q = 32767;
        if (q < -32767) q = -32767;
      end
      beat.raw[lane] = $urandom_range(0, 49) == 0;
      beat.value[16*lane +: 16] = 16'($urandom);
      beat.q[17*lane +: 17] = beat.raw[lane] ? 17'd0 : 17'(q);
    end
    if (beat.row_end) begin
      source_beat = 0;
      source_row = (beat.tile_end || source_row == 7) ? 0 : source_row + 1;
    end else begin
      source_beat++;
    end
    return beat;
  endfunction

  initial begin
    int sent;
    int idle_run;
    source_beat = 0;
    source_row = 0;
    tile_row = 0;
    tile_fresh = 1'b1;
    for (int lane = 0; lane < LANES; lane++) level[lane] = 0;
    for (int k = 0; k <= QUANT_LATENCY; k++) delay_line[k].valid = 1'b0;

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Source begins mid-row once, as after an earlier forced close
    source_beat = 37;
    sent = 0;
    idle_run = 0;
    while (sent < BEATS || expected.size() > 0) begin
      beat_t beat;
      @(negedge clk);

      // Check the symbol beat
      if (sym_valid) begin
        if (expected.size() == 0) begin
          $display("MISMATCH unexpected symbol beat");
          errors++;
        end else begin
          beat_t want;
          want = expected.pop_front();
          for (int lane = 0; lane < LANES; lane++) begin
            bit bad;
            bad = sym_symbols[8*lane +: 8] !== want.symbols[8*lane +: 8];
            if (want.symbols[8*lane +: 8] == 8'hFF)
              bad |= sym_records[21*lane +: 21] !== want.records[21*lane +: 21];
            if (bad) begin
              if (errors < 10)
                $display("MISMATCH beat %0d lane %0d index %0d: got %h/%h want %h/%h", checked, lane,
                         want.index, sym_symbols[8*lane +: 8], sym_records[21*lane +: 21],
                         want.symbols[8*lane +: 8], want.records[21*lane +: 21]);
              errors++;
            end
          end
          if (sym_row_end !== want.row_end || sym_tile_end !== want.tile_end) begin
            $display("MISMATCH beat %0d marks", checked);
            errors++;
          end
          checked++;
        end
      end

      // Next beat, with idle gaps of various lengths
      if (sent < BEATS && !(idle_run > 0 || $urandom_range(0, 9) == 0)) begin
        beat = next_beat();
        reference(beat);
        expected.push_back(beat);
        sent++;
      end else begin
        beat.valid = 1'b0;
        if (idle_run > 0) idle_run--;
        else if ($urandom_range(0, 3) == 0) idle_run = $urandom_range(0, 6);
      end
      for (int k = QUANT_LATENCY; k > 0; k--) delay_line[k] = delay_line[k-1];
      delay_line[0] = beat;

      beat_valid    = beat.valid;
      beat_index    = beat.valid ? beat.index : 6'($urandom);
      beat_row_end  = beat.valid & beat.row_end;
      beat_tile_end = beat.valid & beat.tile_end;
      quant_q       = delay_line[QUANT_LATENCY].q;
      quant_raw     = delay_line[QUANT_LATENCY].raw;
      quant_value   = delay_line[QUANT_LATENCY].value;
      if (sent >= BEATS && expected.size() > 0 && checked > BEATS + 10) break;
    end

    if (errors == 0 && checked == BEATS)
      $display("PASS tb_predict %0d beats, %0d tiles (%0d begin mid-row), %0d outliers",
               checked, tiles, mid_row_tiles, outliers);
    else
      $display("FAIL tb_predict %0d errors, %0d of %0d beats checked", errors, checked, BEATS);
    $finish;
  end

endmodule
