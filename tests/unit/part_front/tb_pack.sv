// ================================================================
// tb_pack.sv - bfc_outlier_pack words, marks and releases
// ================================================================

`timescale 1ns / 1ps

module tb_pack;

  localparam int LANES      = 6;
  localparam int PACK_DEPTH = 21;
  localparam int PIPE_DELAY = 6;
  localparam int BEATS      = 30000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  logic         sym_valid = 1'b0;
  logic [47:0]  sym_symbols = '0;
  logic [125:0] sym_records = '0;
  logic         sym_tile_end = 1'b0;
  logic         olr_valid;
  logic [63:0]  olr_data;
  logic         olr_last;
  logic [1:0]   olr_release;
  logic [1:0]   pack_release;
  logic         pack_word_sent;

  bfc_outlier_pack #(.PACK_DEPTH(PACK_DEPTH)) dut (.*);

  // ------------------------------------------------------------
  // Reference: words and releases in order
  // ------------------------------------------------------------
  logic [64:0] want_words [$];
  int          want_release [$];
  logic [20:0] tile_records [$];
  int          errors;
  int          words_checked;
  int          releases_checked;
  int          records_total;
  int          credits;
  int          peak;

  task automatic reference(logic [47:0] symbols, logic [125:0] records, logic tile_end);
    int opened;
    opened = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (symbols[8*lane +: 8] == 8'hFF) begin
        if (tile_records.size() % 3 == 0) opened++;
        tile_records.push_back(records[21*lane +: 21]);
        records_total++;
      end
    end
    want_release.push_back(2 - opened);
    if (tile_end) begin
      for (int first = 0; first < tile_records.size(); first += 3) begin
        logic [63:0] word;
        word = '0;
        for (int slot = 0; slot < 3 && first + slot < tile_records.size(); slot++)
          word[21*slot +: 21] = tile_records[first + slot];
        want_words.push_back({first + 3 >= tile_records.size(), word});
      end
      tile_records.delete();
    end
  endtask

  logic [64:0] got_words [$];

  always @(negedge clk) begin
    if (!reset) begin
      if (olr_valid) got_words.push_back({olr_last, olr_data});
      // A word leaves before its tile ends, so compare as both arrive
      while (got_words.size() > 0 && want_words.size() > 0) begin
        logic [64:0] got;
        logic [64:0] want;
        got  = got_words.pop_front();
        want = want_words.pop_front();
        if (got !== want) begin
          if (errors < 10)
            $display("MISMATCH word %0d: %0d %h want %0d %h", words_checked, got[64], got[63:0],
                     want[64], want[63:0]);
          errors++;
        end
        words_checked++;
      end
      if (olr_release != pack_release) begin
        $display("MISMATCH olr_release differs from pack_release");
        errors++;
      end
      if (dut.count > peak) peak = dut.count;
    end
  end

  // Releases follow the beats one cycle later, in order
  logic release_due = 1'b0;

  always @(negedge clk) begin
    if (!reset) begin
      if (release_due) begin
        int want;
        want = want_release.pop_front();
        if (pack_release != 2'(want)) begin
          if (errors < 10) $display("MISMATCH release %0d: %0d want %0d", releases_checked,
                                    pack_release, want);
          errors++;
        end
        releases_checked++;
      end else if (pack_release != 2'd0) begin
        $display("MISMATCH release without a beat");
        errors++;
      end
    end
  end

  // ------------------------------------------------------------
  // Stimulus behind the ingress credit rule
  // ------------------------------------------------------------
  typedef struct {
    bit         valid;
    bit [47:0]  symbols;
    bit [125:0] records;
    bit         tile_end;
  } beat_t;

  beat_t pipe [PIPE_DELAY];

  initial begin
    int sent;
    int density;
    sent = 0;
    credits = PACK_DEPTH;
    density = 5;
    for (int k = 0; k < PIPE_DELAY; k++) pipe[k].valid = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    while ((sent < BEATS || want_words.size() > 0 || pipe[PIPE_DELAY-1].valid || sym_valid)
           && $realtime < 200000.0) begin
      beat_t beat;
      @(negedge clk);
      credits += pack_release + pack_word_sent;
      if (credits > PACK_DEPTH) begin
        $display("MISMATCH credits above PACK_DEPTH");
        errors++;
      end
      release_due = sym_valid;

      beat.valid = 1'b0;
      if (sent < BEATS && credits >= 2 && $urandom_range(0, 9) != 0) begin
        if ($urandom_range(0, 199) == 0) density = $urandom_range(0, 100);
        beat.valid = 1'b1;
        beat.tile_end = $urandom_range(0, 29) == 0 || sent == BEATS - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          beat.symbols[8*lane +: 8] = ($urandom_range(0, 99) < density) ? 8'hFF
                                                                         : 8'($urandom_range(0, 254));
          beat.records[21*lane +: 21] = 21'($urandom);
        end
        credits -= 2;
        sent++;
      end
      for (int k = PIPE_DELAY - 1; k > 0; k--) pipe[k] = pipe[k-1];
      pipe[0] = beat;

      sym_valid    = pipe[PIPE_DELAY-1].valid;
      sym_symbols  = pipe[PIPE_DELAY-1].symbols;
      sym_records  = pipe[PIPE_DELAY-1].records;
      sym_tile_end = pipe[PIPE_DELAY-1].valid && pipe[PIPE_DELAY-1].tile_end;
      if (sym_valid) reference(sym_symbols, sym_records, sym_tile_end);
    end
    repeat (4) @(negedge clk);

    if (errors == 0 && releases_checked == BEATS && got_words.size() == 0 && want_words.size() == 0 && want_release.size() == 0 && peak <= PACK_DEPTH)
      $display("PASS tb_pack %0d beats, %0d records, %0d words, peak FIFO %0d of %0d", BEATS,
               records_total, words_checked, peak, PACK_DEPTH);
    else
      $display("FAIL tb_pack %0d errors, %0d releases, peak %0d", errors, releases_checked, peak);
    $finish;
  end

endmodule
