// ================================================================
// bfc_part_tb.sv - port-level testbench of the lane partition
// ================================================================

`timescale 1ns/1ps

module bfc_part_tb;

  // ==============================================================
  // Run settings
  // ==============================================================

  string test_name;
  int    seed;
  real   clk_period;
  int    error_count = 0;
  int    max_errors_shown = 30;
  real   watchdog_ns = 100000.0;

  localparam int  MAX_ROWS   = 8;
  localparam int  COLUMNS    = 384;
  localparam logic [31:0] SCALE_ONE = 32'h3F80_0000;
  localparam logic [15:0] NAN_VALUE = 16'h7FC0;

  // Report of a beat no earlier than this many cycles after it was on in_
  localparam int  REPORT_LATENCY = 10;

  // ==============================================================
  // Clock, reset and design under test
  // ==============================================================

  logic clk;
  logic rst_n;

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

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
  logic          olr_ready;
  logic [63:0]   olr_data;
  logic          olr_last;
  logic          olr_beat;
  logic          olr_opened;
  logic          enc_valid;
  logic          enc_ready;
  logic [127:0]  enc_data;
  logic          enc_last;
  logic [15:0]   enc_bits;
  logic          sts_busy;
  logic [20:0]   scan_out;

  bfc_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_scale    (SCALE_ONE),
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

  // ==============================================================
  // Reporting
  // ==============================================================

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= max_errors_shown)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ==============================================================
  // Expected streams
  // ==============================================================

  typedef struct {
    logic [95:0] data;
    logic [5:0]  index;
    bit          row_end;
    bit          tile_end;
  } beat_t;

  typedef struct {
    bit          last;
    logic [5:0]  index;
    logic [63:0] data;
  } hist_word_t;

  typedef struct {
    bit          last;
    int          tile;
    logic [63:0] data;
  } record_word_t;

  typedef struct {
    bit           last;
    int           bits;
    logic [127:0] data;
  } chunk_word_t;

  beat_t        send_queue[$];
  hist_word_t   expected_hist[$];
  record_word_t expected_records[$];
  chunk_word_t  expected_chunks[$];
  bit           expected_opened[$];
  longint       beat_on_input[$];

  int tiles_made;
  int hist_tiles;
  int chunk_tiles;
  int beats_made;
  int record_words_made;
  int reports_seen;
  int opened_seen;
  int hist_checked   = 0;
  int record_checked = 0;
  int chunk_checked  = 0;
  int report_checked = 0;
  int report_latency_min = 1 << 30;
  int report_latency_max = 0;

  function automatic logic [15:0] to_bf16(input int value);
    int magnitude;
    int exponent;
    if (value == 0)
      return 16'h0000;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0)
      exponent = exponent + 1;
    return {1'(value < 0), 8'(127 + exponent), 7'((magnitude << (7 - exponent)) & 32'h7F)};
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = value[7 - i];
    return result;
  endfunction

  // Raw under R = 1: NaN, infinities and 65536, whose q would exceed 32767
  function automatic logic [15:0] raw_value(input int kind);
    case (kind % 5)
      0:       return NAN_VALUE;
      1:       return 16'h7F80;
      2:       return 16'hFF80;
      3:       return 16'h4780;
      default: return 16'hC780;
    endcase
  endfunction

  // A tile of full rows from beat 0, the last row possibly shorter. Values
  // are integers under R = 1, so q is the value itself. Raw values go to
  // distinct random places before the last beat, and the last beat's first
  // lanes take last_raw_count more.
  task automatic make_tile(input int beat_count, input int raw_count, input int spread = 15,
                           input int last_raw_count = 0);
    int           q[MAX_ROWS][COLUMNS];
    bit           raw[MAX_ROWS][COLUMNS];
    logic [15:0]  value[MAX_ROWS][COLUMNS];
    int           counts[256];
    logic [20:0]  records[$];
    logic [7:0]   symbols[$];
    bit           first;
    hist_word_t   hist_word;
    record_word_t record_word;
    chunk_word_t  chunk_word;
    int           bit_count;
    int           beat_records;
    int           tile_records;

    // Values, then NaNs at random places
    for (int k = 0; k < beat_count * 6; k++) begin
      int y;
      int c;
      int v;
      y = k / COLUMNS;
      c = k % COLUMNS;
      v = int'($urandom % (2 * spread + 1)) - spread;
      q[y][c]     = v;
      raw[y][c]   = 1'b0;
      value[y][c] = to_bf16(v);
    end
    if (raw_count >= (beat_count - 1) * 6)
      raw_count = (beat_count - 1) * 6;
    for (int n = 0; n < raw_count + last_raw_count; n++) begin
      int k;
      if (n >= raw_count)
        k = (beat_count - 1) * 6 + n - raw_count;
      else if (raw_count == (beat_count - 1) * 6)
        k = n;
      else begin
        do
          k = int'($urandom % ((beat_count - 1) * 6));
        while (raw[k / COLUMNS][k % COLUMNS]);
      end
      raw[k / COLUMNS][k % COLUMNS]   = 1'b1;
      q[k / COLUMNS][k % COLUMNS]     = 0;
      value[k / COLUMNS][k % COLUMNS] = raw_value(int'($urandom % 5));
    end

    // Beats
    for (int b = 0; b < beat_count; b++) begin
      beat_t beat;
      for (int l = 0; l < 6; l++)
        beat.data[16 * l +: 16] = value[(6 * b + l) / COLUMNS][(6 * b + l) % COLUMNS];
      beat.index    = 6'(b % 64);
      beat.tile_end = b == beat_count - 1;
      beat.row_end  = b % 64 == 63 || beat.tile_end;
      send_queue.push_back(beat);
    end

    // Symbols and records in stream order, one report a beat
    for (int s = 0; s < 256; s++)
      counts[s] = 0;
    beat_records = 0;
    tile_records = 0;
    for (int k = 0; k < beat_count * 6; k++) begin
      int y;
      int c;
      int residual;
      logic [7:0] symbol;
      y = k / COLUMNS;
      c = k % COLUMNS;
      residual = q[y][c] - (c > 0 ? q[y][c - 1] : 0) - (y > 0 ? q[y - 1][c] : 0)
               + ((y > 0 && c > 0) ? q[y - 1][c - 1] : 0);
      if (raw[y][c]) begin
        symbol = 8'hFF;
        records.push_back({1'b1, 4'd0, value[y][c]});
      end
      else if (residual < -127 || residual > 127) begin
        symbol = 8'hFF;
        records.push_back({3'd0, 18'(residual)});
      end
      else
        symbol = residual >= 0 ? 8'(2 * residual) : 8'(-2 * residual - 1);
      symbols.push_back(symbol);
      counts[symbol] = counts[symbol] + 1;

      // A beat opens a record word when one of its records is a word's first
      if (symbol == 8'hFF)
        beat_records = beat_records + 1;
      if (k % 6 == 5) begin
        expected_opened.push_back(beat_records > 0
                                  && (tile_records % 6 == 0 || (tile_records + beat_records - 1) / 6 != tile_records / 6));
        tile_records = tile_records + beat_records;
        beat_records = 0;
      end
    end

    // Histogram words, touched words only
    first = 1'b1;
    for (int w = 0; w < 64; w++)
      if (counts[4 * w] + counts[4 * w + 1] + counts[4 * w + 2] + counts[4 * w + 3] > 0) begin
        hist_word.last  = 1'b0;
        hist_word.index = 6'(w);
        hist_word.data  = {16'(counts[4 * w + 3]), 16'(counts[4 * w + 2]), 16'(counts[4 * w + 1]), 16'(counts[4 * w])};
        expected_hist.push_back(hist_word);
      end
    expected_hist[expected_hist.size() - 1].last = 1'b1;

    // Record words, three records each
    for (int r = 0; r < records.size(); r += 3) begin
      record_word.data = '0;
      for (int j = 0; j < 3 && r + j < records.size(); j++)
        record_word.data[21 * j +: 21] = records[r + j];
      record_word.last = r + 3 >= records.size();
      record_word.tile = tiles_made;
      expected_records.push_back(record_word);
    end
    record_words_made = record_words_made + (tile_records + 5) / 6;

    // Chunk words under the fixed code of eight bits
    bit_count = 8 * symbols.size();
    for (int w = 0; w * 128 < bit_count; w++) begin
      chunk_word.data = '0;
      for (int j = 0; j < 16 && 16 * w + j < symbols.size(); j++)
        chunk_word.data[8 * j +: 8] = reverse8(symbols[16 * w + j]);
      chunk_word.last = (w + 1) * 128 >= bit_count;
      chunk_word.bits = bit_count;
      expected_chunks.push_back(chunk_word);
    end

    tiles_made = tiles_made + 1;
    beats_made = beats_made + beat_count;
  endtask

  // Every expectation dropped, as the partition's reset drops its state
  function automatic void reset_bookkeeping();
    send_queue.delete();
    expected_hist.delete();
    expected_records.delete();
    expected_chunks.delete();
    expected_opened.delete();
    beat_on_input.delete();
    tiles_made        = 0;
    hist_tiles        = 0;
    chunk_tiles       = 0;
    beats_made        = 0;
    record_words_made = 0;
    reports_seen      = 0;
    opened_seen       = 0;
  endfunction

  // ==============================================================
  // Top side: beats, ready, codebook broadcast
  // ==============================================================

  bit hist_hold;
  bit olr_hold;
  bit enc_hold;
  int hist_ready_percent = 70;
  int olr_ready_percent  = 70;
  int enc_ready_percent  = 60;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;
  bit in_ready_copy;
  int beats_sent;
  int code_credits;
  int codes_sent;
  int code_word;

  // Every symbol takes eight bits, so code(s) = s and the entry holds it reversed
  function automatic logic [63:0] code_entry_word(input int index);
    logic [63:0] word;
    for (int j = 0; j < 4; j++)
      word[16 * j +: 16] = {4'd8, 4'd0, reverse8(8'(4 * index + j))};
    return word;
  endfunction

  always @(posedge clk) begin : top_side
    int spend;
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_ready_copy <= 1'b0;
      hist_ready    <= 1'b0;
      olr_ready     <= 1'b0;
      enc_ready     <= 1'b0;
      cb_valid      <= 1'b0;
      cb_last       <= 1'b0;
      code_credits  = 2;
      codes_sent    = 0;
      code_word     = 0;
    end
    else begin
      // Beats, sent only after the registered copy of in_ready showed high
      in_ready_copy <= in_ready;
      in_valid      <= 1'b0;
      in_row_end    <= 1'($urandom);
      in_tile_end   <= 1'($urandom);
      if (in_ready_copy && send_queue.size() > 0) begin
        beat_t beat;
        beat = send_queue.pop_front();
        in_valid    <= 1'b1;
        in_data     <= beat.data;
        in_beat     <= beat.index;
        in_row_end  <= beat.row_end;
        in_tile_end <= beat.tile_end;
        beats_sent  = beats_sent + 1;
        beat_on_input.push_back(cycle + 1);
      end

      hist_ready <= !hist_hold && ($urandom % 100) < hist_ready_percent;
      olr_ready  <= !olr_hold && ($urandom % 100) < olr_ready_percent;
      enc_ready  <= !enc_hold && ($urandom % 100) < enc_ready_percent;

      // One broadcast for each tile whose histogram has arrived
      spend = 0;
      cb_valid <= 1'b0;
      cb_last  <= 1'b0;
      if (code_word != 0 || (codes_sent < hist_tiles && code_credits > 0)) begin
        spend = int'(code_word == 0);
        cb_valid  <= 1'b1;
        cb_index  <= 6'(code_word);
        cb_data   <= code_entry_word(code_word);
        cb_last   <= code_word == 63;
        if (code_word == 63)
          codes_sent = codes_sent + 1;
        code_word = (code_word + 1) % 64;
      end
      code_credits = code_credits + int'(cb_free) - spend;
      if (code_credits > 2)
        fail("more cb_free pulses than broadcasts");
    end
  end

  // ==============================================================
  // Output checks
  // ==============================================================

  // Copy of the partition's registered reset, and one cycle older
  bit part_reset   = 1'b0;
  bit part_reset_1 = 1'b0;
  bit started      = 1'b0;
  bit quiet;
  int hist_late    = 0;
  int olr_late     = 0;
  int enc_late     = 0;

  logic [5:0]  last_hist_index;
  logic [63:0] last_hist_data;
  logic        last_hist_last;

  always @(posedge clk) begin : checks
    // Low from the first edge after the registered reset
    if (part_reset_1) begin
      if (in_ready)           fail("in_ready high in reset");
      if (hist_valid)         fail("hist_valid high in reset");
      if (olr_valid)          fail("olr_valid high in reset");
      if (enc_valid)          fail("enc_valid high in reset");
      if (cb_free)            fail("cb_free high in reset");
      if (olr_beat)           fail("olr_beat high in reset");
      if (olr_opened)         fail("olr_opened high in reset");
    end
    part_reset_1 <= part_reset;
    part_reset   <= !rst_n;

    if (scan_out != 21'd0)
      fail("scan_out not tied low");

    // Histogram held between words. A reset can cut off a word whose data still loads.
    if (started && !quiet && !hist_valid && {hist_index, hist_data, hist_last} != {last_hist_index, last_hist_data, last_hist_last})
      fail("hist_index, hist_data or hist_last changed without hist_valid");
    last_hist_index <= hist_index;
    last_hist_data  <= hist_data;
    last_hist_last  <= hist_last;

    // Rule F: at most four words once ready has fallen
    hist_late <= hist_ready ? 0 : hist_late + int'(hist_valid);
    olr_late  <= olr_ready ? 0 : olr_late + int'(olr_valid);
    enc_late  <= enc_ready ? 0 : enc_late + int'(enc_valid);
    if (!hist_ready && hist_valid && hist_late >= 4)
      fail("histogram word beyond the slack of rule F");
    if (!olr_ready && olr_valid && olr_late >= 4)
      fail("record slot beyond the slack of rule F");
    if (!enc_ready && enc_valid && enc_late >= 4)
      fail("chunk word beyond the slack of rule F");
    if (olr_opened && !olr_beat)
      fail("olr_opened without olr_beat");

    // Words of the current run only; a reset in progress drops them
    if (!quiet) begin
      if (hist_valid) begin
        if (expected_hist.size() == 0)
          fail($sformatf("histogram word %0d not expected", hist_index));
        else begin
          hist_word_t word;
          word = expected_hist.pop_front();
          hist_checked = hist_checked + 1;
          if (hist_index != word.index || hist_data != word.data || hist_last != word.last)
            fail($sformatf("tile %0d histogram word %0d %h last %b, expected word %0d %h last %b",
                           hist_tiles, hist_index, hist_data, hist_last, word.index, word.data, word.last));
          if (word.last)
            hist_tiles = hist_tiles + 1;
        end
      end
      if (olr_valid) begin
        if (expected_records.size() == 0)
          fail($sformatf("record word %h not expected", olr_data));
        else begin
          record_word_t word;
          word = expected_records.pop_front();
          record_checked = record_checked + 1;
          if (olr_data != word.data || olr_last != word.last)
            fail($sformatf("tile %0d record slot %h last %b, expected %h last %b", word.tile, olr_data, olr_last, word.data, word.last));
          if (codes_sent <= word.tile)
            fail($sformatf("tile %0d record slot before the tile's code was broadcast", word.tile));
        end
      end
      if (olr_beat) begin
        if (expected_opened.size() == 0 || beat_on_input.size() == 0)
          fail("olr_beat for a beat not sent");
        else begin
          bit     opened;
          longint latency;
          opened  = expected_opened.pop_front();
          latency = cycle - beat_on_input.pop_front();
          report_checked = report_checked + 1;
          if (olr_opened != opened)
            fail($sformatf("report %0d: olr_opened %b, expected %b", reports_seen, olr_opened, opened));
          if (latency < REPORT_LATENCY)
            fail($sformatf("report %0d: olr_beat %0d cycles after the beat, expected at least %0d", reports_seen, latency, REPORT_LATENCY));
          if (latency < report_latency_min)
            report_latency_min = int'(latency);
          if (latency > report_latency_max)
            report_latency_max = int'(latency);
        end
        reports_seen = reports_seen + 1;
        opened_seen  = opened_seen + int'(olr_opened);
      end
      if (enc_valid) begin
        if (expected_chunks.size() == 0)
          fail("chunk word not expected");
        else begin
          chunk_word_t word;
          word = expected_chunks.pop_front();
          chunk_checked = chunk_checked + 1;
          if (enc_data != word.data || enc_last != word.last)
            fail($sformatf("tile %0d chunk word %h last %b, expected %h last %b",
                           chunk_tiles, enc_data, enc_last, word.data, word.last));
          if (word.last && int'(enc_bits) != word.bits)
            fail($sformatf("tile %0d enc_bits %0d, expected %0d", chunk_tiles, enc_bits, word.bits));
          if (word.last)
            chunk_tiles = chunk_tiles + 1;
        end
      end
    end
  end

  // ==============================================================
  // Sequences
  // ==============================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    quiet = 1'b1;
    rst_n <= 1'b0;
    wait_clk(cycles);
    reset_bookkeeping();
    rst_n <= 1'b1;
    wait_clk(4);
    quiet = 1'b0;
  endtask

  // Every tile made has left on all three streams
  task automatic wait_drained(input int limit = 20000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || chunk_tiles < tiles_made || hist_tiles < tiles_made
           || expected_records.size() > 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("not drained: %0d beats unsent, %0d of %0d tiles histogrammed, %0d encoded, %0d record words left",
                       send_queue.size(), hist_tiles, tiles_made, chunk_tiles, expected_records.size()));
        return;
      end
    end
    wait_clk(20);
    if (reports_seen != beats_made || expected_opened.size() != 0)
      fail($sformatf("%0d olr_beat reports for %0d beats", reports_seen, beats_made));
    if (opened_seen != record_words_made)
      fail($sformatf("olr_opened with %0d reports, the tiles opened %0d record words", opened_seen, record_words_made));
    if (sts_busy)
      fail("sts_busy high with every tile sent");
  endtask

  // Tile n+1 must flow while tile n's histogram waits, and tile n+2 must wait
  task automatic run_banks();
    int first_sent;
    int limit;
    hist_hold = 1'b1;
    make_tile(64, 0);
    make_tile(110, 0);
    first_sent = beats_sent;
    limit = 64 + 110 + 1;
    make_tile(40, 0);
    for (int i = 0; i < 1000 && beats_sent - first_sent < limit; i++)
      @(posedge clk);
    if (beats_sent - first_sent < limit)
      fail($sformatf("only %0d of the first two tiles' %0d beats taken while the first histogram waits",
                     beats_sent - first_sent, limit - 1));
    wait_clk(100);
    if (in_ready || send_queue.size() == 0)
      fail("the third tile's first beat did not wait for a histogram bank");
    hist_hold = 1'b0;
    wait_drained();
  endtask

  // Record counts that end the tiles' words at different places in the word FIFO
  task automatic run_records();
    for (int n = 1; n <= 12; n++)
      make_tile(8 + int'($urandom % 80), n % 7 == 0 ? 0 : n + int'($urandom % 3));
    make_tile(20, 0, 100);
    make_tile(70, 40);
    wait_drained();
  endtask

  // Records and chunk words leave on their own flow control
  task automatic run_streams();
    int slots;
    int chunks;
    int waited;

    // Chunk words while olr_ready is held low
    olr_hold = 1'b1;
    chunks = chunk_tiles;
    make_tile(64, 60);
    slots = expected_records.size();
    waited = 0;
    while (chunk_tiles == chunks && waited < 4000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (chunk_tiles == chunks)
      fail("the chunk waited for olr_ready");
    if (expected_records.size() != slots)
      fail($sformatf("%0d record slots sent while olr_ready was held low", slots - expected_records.size()));
    olr_hold = 1'b0;
    wait_drained();

    // Record slots while enc_ready is held low
    enc_hold = 1'b1;
    chunks = chunk_checked;
    make_tile(64, 60);
    waited = 0;
    while (expected_records.size() > 0 && waited < 4000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (expected_records.size() > 0)
      fail($sformatf("%0d record slots waited for enc_ready", expected_records.size()));
    if (chunk_checked != chunks)
      fail("chunk words sent while enc_ready was held low");
    enc_hold = 1'b0;
    wait_drained();
  endtask

  // Tile buffers filled exactly, symbols from the bottom and records from the top
  task automatic run_limits();
    olr_ready_percent = 30;
    make_tile(186, 185 * 6, 15, 6);
    make_tile(512, 378, 15, 6);
    wait_drained(40000);
    olr_ready_percent = 70;
  endtask

  // Resets while idle and in mid-traffic
  task automatic run_resets();
    wait_clk(10);
    if (!in_ready)
      fail("in_ready low while idle");
    core_reset(3);
    wait (in_ready);
    for (int n = 0; n < 4; n++)
      make_tile(100, 3);
    wait_clk(150);
    core_reset(5);
    wait (in_ready);
    make_tile(64, 2);
    make_tile(30, 5);
    wait_drained();
  endtask

  // ==============================================================
  // Main
  // ==============================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ports";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bfc_part_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    rst_n       = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    in_beat     = '0;
    in_row_end  = 1'b0;
    in_tile_end = 1'b0;
    hist_ready  = 1'b0;
    olr_ready   = 1'b0;
    enc_ready   = 1'b0;
    cb_valid    = 1'b0;
    cb_index    = '0;
    cb_data     = '0;
    cb_last     = 1'b0;
    hist_hold   = 1'b0;
    olr_hold    = 1'b0;
    enc_hold    = 1'b0;
    beats_sent  = 0;
    quiet       = 1'b1;
    reset_bookkeeping();

    wait_clk(4);
    rst_n <= 1'b1;
    wait_clk(4);
    quiet   = 1'b0;
    started = 1'b1;
    wait (in_ready);

    case (test_name)
      "ports": begin
        run_banks();
        run_records();
        run_streams();
        run_limits();
        run_resets();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("bfc_part_tb: %0d beats sent, %0d histogram, %0d record and %0d chunk words checked",
             beats_sent, hist_checked, record_checked, chunk_checked);
    $display("bfc_part_tb: %0d reports checked, %0d to %0d cycles after their beats", report_checked,
             report_latency_min, report_latency_max);
    if (report_checked == 0 || report_latency_min != REPORT_LATENCY)
      fail($sformatf("shortest report latency %0d cycles, expected %0d", report_latency_min, REPORT_LATENCY));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("bfc_part_tb: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
