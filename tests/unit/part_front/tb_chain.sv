// ================================================================
// tb_chain.sv - front end chain, beat rate and count totals
// ================================================================

`timescale 1ns / 1ps

module tb_chain;

  localparam int LANES      = 6;
  localparam int TILES      = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  // ------------------------------------------------------------
  // Chain: ingress, quantizers, predictor, histograms, packer
  // ------------------------------------------------------------
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [95:0]  in_data = '0;
  logic [31:0]  in_scale = 32'h3F80_0000;
  logic [5:0]   in_beat = '0;
  logic         in_row_end = 1'b0;
  logic         in_tile_end = 1'b0;
  logic         hist_bank_free;
  logic         buffer_free = 1'b0;
  logic [3:0]   queue_words = '0;
  logic         beat_valid;
  logic [95:0]  beat_data;
  logic [31:0]  beat_scale;
  logic [5:0]   beat_index;
  logic         beat_row_end;
  logic         beat_tile_end;
  logic         busy;

  bfc_part_ingress u_ingress (.*);

  logic [6*17-1:0] quant_q;
  logic [5:0]      quant_raw;
  logic [6*16-1:0] quant_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_quant
    bfc_quant u_quant (
      .clk       (clk),
      .reset     (reset),
      .test_mode (1'b0),
      .in_valid  (beat_valid),
      .in_value  (beat_data[16*lane +: 16]),
      .in_scale  (beat_scale),
      .out_q     (quant_q[17*lane +: 17]),
      .out_raw   (quant_raw[lane]),
      .out_value (quant_value[16*lane +: 16])
    );
  end

  logic         sym_valid;
  logic [47:0]  sym_symbols;
  logic [125:0] sym_records;
  logic         sym_row_end;
  logic         sym_tile_end;

  bfc_predict u_predict (.*);

  logic [5:0]   lane_ready;
  logic [5:0]   lane_pending;
  logic [35:0]  lane_index;
  logic [5:0]   lane_last;
  logic [5:0]   lane_valid;
  logic [5:0]   lane_pop;
  logic [383:0] lane_data;
  logic         hist_busy;
  logic         hist_valid;
  logic [5:0]   hist_index;
  logic [63:0]  hist_data;
  logic         hist_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hist
    bfc_hist u_hist (
      .clk             (clk),
      .reset           (reset),
      .test_mode       (1'b0),
      .sym_valid       (sym_valid),
      .sym_symbol      (sym_symbols[8*lane +: 8]),
      .sym_tile_end    (sym_tile_end),
      .readout_ready   (lane_ready[lane]),
      .readout_pending (lane_pending[lane]),
      .readout_index   (lane_index[6*lane +: 6]),
      .readout_valid   (lane_valid[lane]),
      .readout_last    (lane_last[lane]),
      .readout_pop     (lane_pop[lane]),
      .readout_data    (lane_data[64*lane +: 64]),
      .bank_done       (hist_bank_free)
    );
  end

  bfc_hist_merge u_merge (.*, .hist_ready(1'b1), .busy(hist_busy));

  logic         report_beat;
  logic         report_opened;
  logic         word_valid;
  logic [127:0] word_data;
  logic         end_valid;
  logic         end_word_valid;
  logic [127:0] end_word_data;
  logic [10:0]  end_records;
  logic         read_take;
  logic         olr_valid;
  logic [63:0]  olr_data;
  logic         olr_last;
  logic         pack_busy;

  bfc_outlier_pack u_pack (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .sym_valid      (sym_valid),
    .sym_symbols    (sym_symbols),
    .sym_records    (sym_records),
    .sym_tile_end   (sym_tile_end),
    .report_beat    (report_beat),
    .report_opened  (report_opened),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .end_valid      (end_valid),
    .end_word_valid (end_word_valid),
    .end_word_data  (end_word_data),
    .end_records    (end_records),
    .read_take      (read_take),
    .read_valid     (1'b0),
    .read_data      ('0),
    .read_count     (3'd0),
    .read_last      (1'b0),
    .olr_ready      (1'b0),
    .olr_valid      (olr_valid),
    .olr_data       (olr_data),
    .olr_last       (olr_last),
    .busy           (pack_busy)
  );

  // ------------------------------------------------------------
  // Checks: totals per tile and the beat rate
  // ------------------------------------------------------------
  int errors;
  int tile_total;
  int tiles_seen;
  int symbol_beats;
  int outliers;
  int record_words;
  int buffers_done;
  int queue_level = 0;
  int sym_phase = 0;
  bit sym_first = 1'b1;

  always @(negedge clk) begin
    if (!reset) begin
      if (hist_valid) begin
        for (int bin = 0; bin < 4; bin++) tile_total += hist_data[16*bin +: 16];
        if (hist_last) begin
          if (tile_total != 6 * 512) begin
            $display("MISMATCH tile %0d holds %0d counts", tiles_seen, tile_total);
            errors++;
          end
          tile_total = 0;
          tiles_seen++;
        end
      end
      if (sym_valid) begin
        symbol_beats++;
        for (int lane = 0; lane < LANES; lane++) outliers += sym_symbols[8*lane +: 8] == 8'hFF;
        if (sym_tile_end) buffers_done++;
      end
      record_words += word_valid + end_word_valid;

      // write queue: symbol words by the beat's place, record words from the
      // packer, one word leaves a cycle
      if (queue_level > 0) queue_level--;
      if (sym_valid) begin
        queue_level += ((sym_phase == 0 && !sym_first) || sym_phase == 2 || sym_phase == 5) ? 1 : 0;
        sym_first = sym_tile_end;
        sym_phase = sym_tile_end ? 0 : (sym_phase + 1) % 8;
      end
      queue_level += word_valid + (end_valid ? 1 : 0) + end_word_valid;
      queue_words = 4'(queue_level);

      // tile buffers drain at once in this bench
      buffer_free = buffers_done > 0;
      if (buffer_free) buffers_done--;
    end
  end

  // Stall causes at the ingress
  int stall_tile;
  int stall_pack;
  int stall_empty;

  always @(negedge clk) begin
    if (!reset && !u_ingress.pop && beat_count < 512 * TILES) begin
      if (u_ingress.count == 0) stall_empty++;
      else if (!u_ingress.tile_ok) stall_tile++;
      else stall_pack++;
    end
  end

  // Trace of the first beats with +trace
  initial begin
    if ($test$plusargs("trace")) begin
      repeat (30) begin
        @(negedge clk);
        $display("beat %b %0d %h | q %0d %0d raw %b | symbols %b %h", beat_valid, beat_index,
                 beat_data[15:0], $signed(quant_q[16:0]), $signed(quant_q[33:17]), quant_raw,
                 sym_valid, sym_symbols);
      end
    end
  end

  // ------------------------------------------------------------
  // Smooth source: slowly varying values, one beat offered a cycle
  // ------------------------------------------------------------
  int  beat_count;
  real phase;


  initial begin
    realtime start;
    realtime stop;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    beat_count = 0;
    start = $realtime;
    while (beat_count < 512 * TILES) begin
      @(posedge clk);
      // the source sees the partition's ready one cycle late
      if (in_ready) begin
        in_valid <= 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          real value;
          logic [63:0] bits;
          phase = real'((beat_count % 64) * 6 + lane);
          value = (1.0 + 0.0007 * phase + 0.01 * real'(beat_count / 64 % 8)
                   + 0.2 * $sin(real'(beat_count / 512)));
          // BF16 by truncation of the double, normal values only
          bits = $realtobits(value);
          in_data[16*lane +: 16] <= {bits[63], 8'(bits[62:52] - 11'd896), bits[51:45]};
        end
        in_scale    <= 32'h42C8_0000;
        in_beat     <= 6'(beat_count % 64);
        in_row_end  <= beat_count % 64 == 63;
        in_tile_end <= beat_count % 512 == 511;
        beat_count++;
      end else begin
        in_valid <= 1'b0;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    while (tiles_seen < TILES && $realtime < 100000.0) @(negedge clk);
    stop = $realtime;
    $display("INFO %0d beats in %0.0f cycles, %0d outliers, %0d record words", symbol_beats,
             stop - start, outliers, record_words);
    $display("INFO ingress stalls: %0d empty, %0d tile credits, %0d write queue", stall_empty,
             stall_tile, stall_pack);
    if (stop - start > 512.0 * TILES + 100.0) begin
      $display("MISMATCH beat rate below one a cycle");
      errors++;
    end
    if (errors == 0 && tiles_seen == TILES && symbol_beats == 512 * TILES)
      $display("PASS tb_chain %0d tiles", tiles_seen);
    else
      $display("FAIL tb_chain %0d errors, %0d tiles", errors, tiles_seen);
    $finish;
  end

endmodule
