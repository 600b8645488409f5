// ================================================================
// tb_encoder.sv - encoder, codebook and tile buffer unit test
// ================================================================

module tb_encoder;

  localparam int LANES     = 6;
  localparam int MAX_TILES = 256;
  localparam int MAX_BEATS = 512 * MAX_TILES;
  localparam int MAX_WORDS = 300 * MAX_TILES;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // ----------------------------------------------------------------
  // Stimulus and expected words
  // ----------------------------------------------------------------

  logic [63:0]             code_words [64*MAX_TILES];
  logic [8*LANES:0]        beat_words [MAX_BEATS];
  logic [144:0]            expect_words [MAX_WORDS];
  int                      tiles;
  int                      beats;
  int                      words;
  int                      seed;
  int                      ready_percent;
  int                      valid_percent;
  int                      reset_at;
  bit                      force_stall;

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) directory = ".";
    if (!$value$plusargs("tiles=%d", tiles)) $fatal(1, "no +tiles");
    if (!$value$plusargs("beats=%d", beats)) $fatal(1, "no +beats");
    if (!$value$plusargs("words=%d", words)) $fatal(1, "no +words");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 80;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    $readmemh({directory, "/codes.hex"}, code_words);
    $readmemh({directory, "/beats.hex"}, beat_words);
    $readmemh({directory, "/words.hex"}, expect_words);
    void'($urandom(seed));
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                  sym_valid;
  logic [8*LANES-1:0]    sym_symbols;
  logic                  sym_tile_end;
  logic                  buffer_free;
  logic                  tile_valid;
  logic [8:0]            tile_last_beat;
  logic [7:0]            tile_last_word;
  logic                  read_enable;
  logic                  read_first;
  logic [127:0]          read_data;
  logic                  read_release;
  logic                  buffer_busy;

  logic                  cb_valid;
  logic [5:0]            cb_index;
  logic [63:0]           cb_data;
  logic                  cb_last;
  logic [LANES-1:0]      code_complete;
  logic                  lookup_enable;
  logic                  lookup_bank;
  logic [8*LANES-1:0]    lookup_symbols;
  logic [16*LANES-1:0]   lookup_entries;

  logic                  out_ready;
  logic                  cb_free;
  logic                  enc_valid;
  logic [127:0]          enc_data;
  logic                  enc_last;
  logic [15:0]           enc_bits;
  logic                  encoder_busy;

  bfc_tile_buffer u_tile_buffer (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .sym_valid      (sym_valid),
    .sym_symbols    (sym_symbols),
    .sym_tile_end   (sym_tile_end),
    // Symbols only: no record words, and the record reader idles
    .record_valid      (1'b0),
    .record_data       ('0),
    .record_end_valid  (1'b0),
    .record_end_data   ('0),
    .record_end_count  (11'd0),
    .queue_words       (),
    .buffer_free    (buffer_free),
    .tile_valid     (tile_valid),
    .tile_last_beat (tile_last_beat),
    .tile_last_word (tile_last_word),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_data      (read_data),
    .read_release   (read_release),
    .record_take       (1'b0),
    .record_read_valid (),
    .record_read_data  (),
    .record_read_count (),
    .record_read_last  (),
    .busy           (buffer_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_codebook
    bfc_codebook u_codebook (
      .clk           (clk),
      .reset         (reset),
      .write_valid   (cb_valid),
      .write_index   (cb_index),
      .write_data    (cb_data),
      .write_last    (cb_last),
      .code_complete (code_complete[l]),
      .read_enable   (lookup_enable),
      .read_bank     (lookup_bank),
      .read_symbol   (lookup_symbols[8*l+7:8*l]),
      .read_entry    (lookup_entries[16*l+15:16*l])
    );
  end

  bfc_encoder u_encoder (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .out_ready      (out_ready),
    .tile_valid     (tile_valid),
    .tile_last_beat (tile_last_beat),
    .tile_last_word (tile_last_word),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_data      (read_data),
    .read_release   (read_release),
    .code_complete  (&code_complete),
    .lookup_enable  (lookup_enable),
    .lookup_bank    (lookup_bank),
    .lookup_symbols (lookup_symbols),
    .lookup_entries (lookup_entries),
    .cb_free        (cb_free),
    .enc_valid      (enc_valid),
    .enc_data       (enc_data),
    .enc_last       (enc_last),
    .enc_bits       (enc_bits),
    .busy           (encoder_busy)
  );

  // ----------------------------------------------------------------
  // Top side: codes on bank credits, beats on buffer credits
  // ----------------------------------------------------------------

  int  code_credits;
  int  buffer_credits;
  int  code_tile;
  int  code_word;
  int  beat_count;
  bit  in_tile;
  int  errors;
  int  received;
  bit  ready_previous;
  int  ready_mode_left;
  int  ready_now;
  int  stalled;
  int  bank_switches;
  int  pending_words;
  int  pending_single;

  always @(posedge clk) begin : top_side
    int spend_code;
    int spend_buffer;
    if (reset) begin
      code_credits    <= 2;
      buffer_credits  <= 5;
      code_tile       <= 0;
      code_word       <= 0;
      beat_count      <= 0;
      in_tile         <= 1'b0;
      cb_valid        <= 1'b0;
      cb_last         <= 1'b0;
      sym_valid       <= 1'b0;
      out_ready       <= 1'b0;
      ready_mode_left <= 0;
      ready_now       <= 100;
    end
    else begin
      // Broadcast, one code per bank credit, with gaps
      spend_code = 0;
      cb_valid <= 1'b0;
      cb_last  <= 1'b0;
      if (code_tile < tiles && (code_word != 0 || code_credits > 0) && ($urandom % 100) < 90) begin
        spend_code = int'(code_word == 0);
        cb_valid <= 1'b1;
        cb_index <= 6'(code_word);
        cb_data  <= code_words[64*code_tile + code_word];
        cb_last  <= (code_word == 63);
        if (code_word == 63) begin
          code_word <= 0;
          code_tile <= code_tile + 1;
        end
        else begin
          code_word <= code_word + 1;
        end
      end
      code_credits <= code_credits + int'(cb_free) - spend_code;

      // Beats, a new tile only on a buffer credit
      spend_buffer = 0;
      sym_valid <= 1'b0;
      if (beat_count < beats && (in_tile || buffer_credits > 0) && ($urandom % 100) < valid_percent) begin
        spend_buffer = int'(!in_tile);
        sym_valid    <= 1'b1;
        sym_symbols  <= beat_words[beat_count][8*LANES-1:0];
        sym_tile_end <= beat_words[beat_count][8*LANES];
        beat_count   <= beat_count + 1;
        in_tile      <= !beat_words[beat_count][8*LANES];
      end
      buffer_credits <= buffer_credits + int'(buffer_free) - spend_buffer;

      // Back-pressure in runs: always ready, mostly stalled, or random
      if (ready_mode_left == 0) begin
        ready_mode_left <= 1 + $urandom % 200;
        case ($urandom % 4)
          0:       ready_now <= 100;
          1:       ready_now <= 5;
          default: ready_now <= ready_percent;
        endcase
      end
      else begin
        ready_mode_left <= ready_mode_left - 1;
      end
      out_ready <= ($urandom % 100) < ready_now && !force_stall;
    end
  end

  // Credit bounds
  always @(posedge clk) begin
    if (!reset && (code_credits > 2 || buffer_credits > 5 || code_credits < 0 || buffer_credits < 0)) begin
      $display("ERROR credits out of range: code %0d buffer %0d", code_credits, buffer_credits);
      errors <= errors + 1;
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      received       <= 0;
      errors         <= 0;
      ready_previous <= 1'b0;
      stalled        <= 0;
      bank_switches  <= 0;
      pending_words  <= 0;
      pending_single <= 0;
    end
    else begin
      ready_previous <= out_ready;
      stalled        <= stalled + int'(!out_ready && encoder_busy);
      bank_switches  <= bank_switches + int'(cb_free);
      if (u_encoder.step) begin
        pending_words  <= pending_words + int'(u_encoder.pending);
        pending_single <= pending_single + int'(u_encoder.pending && u_encoder.rotate_valid && u_encoder.rotate_last);
      end
      if (cb_valid && lookup_enable && lookup_bank == g_codebook[0].u_codebook.write_bank) begin
        $display("ERROR broadcast into the bank that the encoder reads");
        errors <= errors + 1;
      end
      if (enc_valid) begin
        if (!ready_previous) begin
          $display("ERROR word %0d sent without ready in the cycle before", received);
          errors <= errors + 1;
        end
        if (received >= words) begin
          $display("ERROR extra word %0d", received);
          errors <= errors + 1;
        end
        else if ({enc_last, enc_bits, enc_data} !== expect_words[received]) begin
          $display("ERROR word %0d: got last %0d bits %0d data %032x", received, enc_last, enc_bits, enc_data);
          $display("          expected last %0d bits %0d data %032x", expect_words[received][144],
                   expect_words[received][143:128], expect_words[received][127:0]);
          errors <= errors + 1;
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    int cycles;
    force_stall = 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Reset in the middle of a stall: the gated pipeline must restart clean
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      force_stall = 1'b1;
      repeat (30) @(posedge clk);
      if (u_encoder.pointer == 7'd0 && !u_encoder.pipe_busy) begin
        $display("NOTE reset taken with an idle encoder");
      end
      reset <= 1'b1;
      repeat (3) @(posedge clk);
      force_stall = 1'b0;
      reset <= 1'b0;
    end
    cycles = 0;
    while ((received < words || beat_count < beats) && cycles < 200000 && errors < 10) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
    if (received != words) begin
      $display("ERROR received %0d of %0d words", received, words);
      errors++;
    end
    if (encoder_busy || buffer_busy) begin
      $display("ERROR busy after the last word");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d tiles, %0d beats, %0d words in %0d cycles, %0d stalled, %0d banks freed, %0d pending (%0d with a single-beat tile)",
               tiles, beats, words, cycles, stalled, bank_switches, pending_words, pending_single);
    end
    else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
