// ================================================================
// tb_part.sv - partition smoke test with a fixed code
// ================================================================

module tb_part;

  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  logic [103:0]  beat_words [MAX_BEATS];
  logic [63:0]   code_words [64];
  int            beats;
  int            tiles;
  int            seed;
  string         directory;
  int            sym_file;
  int            hist_file;
  int            olr_file;
  int            report_file;
  int            enc_file;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) directory = ".";
    if (!$value$plusargs("beats=%d", beats)) $fatal(1, "no +beats");
    if (!$value$plusargs("tiles=%d", tiles)) $fatal(1, "no +tiles");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh({directory, "/beats.hex"}, beat_words);
    $readmemh({directory, "/codes.hex"}, code_words);
    void'($urandom(seed));
    sym_file  = $fopen({directory, "/sym.log"}, "w");
    hist_file = $fopen({directory, "/hist.log"}, "w");
    olr_file  = $fopen({directory, "/olr.log"}, "w");
    enc_file  = $fopen({directory, "/enc.log"}, "w");
  end

  // ----------------------------------------------------------------
  // Partition
  // ----------------------------------------------------------------

  logic          in_valid;
  logic          in_ready;
  logic [95:0]   in_data;
  logic [5:0]    in_beat;
  logic          in_row_end;
  logic          in_tile_end;
  logic          hist_valid;
  logic          hist_ready;
  logic [5:0]    hist_index;
  logic [63:0]   hist_data;
  logic          hist_last;
  logic          cb_valid;
  logic [5:0]    cb_index;
  logic [63:0]   cb_data;
  logic          cb_last;
  logic          cb_free;
  logic          olr_valid;
  logic [63:0]   olr_data;
  logic          olr_last;
  logic          olr_ready;
  logic          olr_beat;
  logic          olr_opened;
  logic          enc_valid;
  logic          enc_ready;
  logic [127:0]  enc_data;
  logic          enc_last;
  logic [15:0]   enc_bits;
  logic          sts_busy;
  logic [20:0]   scan_out;

  bfc_part u_part (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_scale    (32'h4053_3333),
    .in_beat     (in_beat),
    .in_row_end  (in_row_end),
    .in_tile_end (in_tile_end),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_index  (hist_index),
    .hist_data   (hist_data),
    .hist_last   (hist_last),
    .cb_valid    (cb_valid),
    .cb_index    (cb_index),
    .cb_data     (cb_data),
    .cb_last     (cb_last),
    .cb_free     (cb_free),
    .olr_valid   (olr_valid),
    .olr_ready   (olr_ready),
    .olr_data    (olr_data),
    .olr_last    (olr_last),
    .olr_beat    (olr_beat),
    .olr_opened  (olr_opened),
    .enc_valid   (enc_valid),
    .enc_ready   (enc_ready),
    .enc_data    (enc_data),
    .enc_last    (enc_last),
    .enc_bits    (enc_bits),
    .sts_busy    (sts_busy)
  );

  // ----------------------------------------------------------------
  // Top side
  // ----------------------------------------------------------------

  int  sent;
  bit  in_ready_copy;
  int  code_credits;
  int  codes_sent;
  int  code_word;
  int  hist_tiles;
  int  enc_tiles;
  int  errors;
  int  hist_late;
  int  enc_late;
  int  in_stalled;
  int  reports;
  int  opened;
  int  olr_late;
  int  queue_peak;

  always @(posedge clk) begin : top_side
    int spend;
    if (!rst_n) begin
      sent          <= 0;
      in_valid      <= 1'b0;
      in_ready_copy <= 1'b0;
      hist_ready    <= 1'b0;
      olr_ready     <= 1'b0;
      enc_ready     <= 1'b0;
      cb_valid      <= 1'b0;
      cb_last       <= 1'b0;
      code_credits  <= 2;
      codes_sent    <= 0;
      code_word     <= 0;
    end
    else begin
      // Beats, rule F on the registered copy of in_ready
      in_ready_copy <= in_ready;
      in_valid      <= 1'b0;
      if (in_ready_copy && sent < beats && ($urandom % 100) < 85) begin
        in_valid    <= 1'b1;
        in_data     <= beat_words[sent][95:0];
        in_beat     <= beat_words[sent][101:96];
        in_row_end  <= beat_words[sent][102];
        in_tile_end <= beat_words[sent][103];
        sent        <= sent + 1;
      end

      // Ready with random drops
      hist_ready <= ($urandom % 100) < 70;
      olr_ready  <= ($urandom % 100) < 50;
      enc_ready  <= ($urandom % 100) < 60;

      // The fixed code for each tile whose histogram has arrived
      spend = 0;
      cb_valid <= 1'b0;
      cb_last  <= 1'b0;
      if (code_word != 0 || (codes_sent < hist_tiles && code_credits > 0)) begin
        spend = int'(code_word == 0);
        cb_valid <= 1'b1;
        cb_index <= 6'(code_word);
        cb_data  <= code_words[code_word];
        cb_last  <= (code_word == 63);
        code_word <= (code_word + 1) % 64;
        if (code_word == 63) codes_sent <= codes_sent + 1;
      end
      code_credits <= code_credits + int'(cb_free) - spend;
    end
  end

  // ----------------------------------------------------------------
  // Logs and port checks
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      hist_tiles <= 0;
      enc_tiles  <= 0;
      errors     <= 0;
      hist_late  <= 0;
      enc_late   <= 0;
      in_stalled <= 0;
      reports    <= 0;
      opened     <= 0;
      olr_late   <= 0;
      queue_peak <= 0;
    end
    else begin
      if (u_part.sym_valid) begin
        $fwrite(sym_file, "%0d %012x %032x\n", u_part.sym_tile_end, u_part.sym_symbols, u_part.sym_records);
      end
      if (hist_valid) begin
        $fwrite(hist_file, "%0d %0d %016x\n", hist_last, hist_index, hist_data);
        hist_tiles <= hist_tiles + int'(hist_last);
      end
      if (olr_valid) begin
        $fwrite(olr_file, "%0d %016x\n", olr_last, olr_data);
      end
      if (enc_valid) begin
        $fwrite(enc_file, "%0d %0d %032x\n", enc_last, enc_bits, enc_data);
        enc_tiles <= enc_tiles + int'(enc_last);
      end

      in_stalled <= in_stalled + int'(!in_ready && sent < beats);

      // At most four words after ready falls
      queue_peak <= (int'(u_part.u_tile_buffer.queue_count) > queue_peak)
                    ? int'(u_part.u_tile_buffer.queue_count) : queue_peak;
      if (u_part.u_tile_buffer.queue_count > 4'd8) begin
        $display("ERROR write queue holds %0d words", u_part.u_tile_buffer.queue_count);
        errors <= errors + 1;
      end
      reports <= reports + int'(olr_beat);
      opened  <= opened + int'(olr_opened);
      if (olr_opened && !olr_beat) begin
        $display("ERROR olr_opened without olr_beat");
        errors <= errors + 1;
      end
      olr_late  <= olr_ready ? 0 : olr_late + int'(olr_valid);
      if (!olr_ready && olr_valid && olr_late >= 4) begin
        $display("ERROR record slot beyond the slack of rule F");
        errors <= errors + 1;
      end

      hist_late <= hist_ready ? 0 : hist_late + int'(hist_valid);
      enc_late  <= enc_ready ? 0 : enc_late + int'(enc_valid);
      if (!hist_ready && hist_valid && hist_late >= 4) begin
        $display("ERROR hist word beyond the slack of rule F");
        errors <= errors + 1;
      end
      if (!enc_ready && enc_valid && enc_late >= 4) begin
        $display("ERROR enc word beyond the slack of rule F");
        errors <= errors + 1;
      end
      if (scan_out != 21'd0) begin
        $display("ERROR scan_out not tied low");
        errors <= errors + 1;
      end
    end
  end

  initial begin
    int cycles;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    cycles = 0;
    while ((sent < beats || enc_tiles < tiles) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    // the record stream can trail the chunks by a tile's slots
    repeat (300) @(posedge clk);
    while (sts_busy && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (sts_busy) begin
      $display("ERROR sts_busy still high after the last word");
      errors++;
    end
    if (enc_tiles != tiles || hist_tiles != tiles) begin
      $display("ERROR tiles: enc %0d hist %0d of %0d", enc_tiles, hist_tiles, tiles);
      errors++;
    end
    $fclose(sym_file);
    $fclose(hist_file);
    $fclose(olr_file);
    report_file = $fopen({directory, "/report.log"}, "w");
    $fwrite(report_file, "%0d %0d\n", reports, opened);
    $fclose(report_file);
    $fclose(enc_file);
    if (errors == 0) $display("PASS ports: %0d beats, %0d tiles in %0d cycles, in_ready low %0d cycles, write queue peak %0d",
                             beats, tiles, cycles, in_stalled, queue_peak);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
