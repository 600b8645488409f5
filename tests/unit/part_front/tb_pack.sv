// ================================================================
// tb_pack.sv - bfc_outlier_pack words, reports and slots
// ================================================================

`timescale 1ns / 1ps

module tb_pack;

  localparam int LANES = 6;
  localparam int BEATS = 30000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  logic         sym_valid = 1'b0;
  logic [47:0]  sym_symbols = '0;
  logic [125:0] sym_records = '0;
  logic         sym_tile_end = 1'b0;
  logic         report_beat;
  logic         report_opened;
  logic         word_valid;
  logic [127:0] word_data;
  logic         end_valid;
  logic         end_word_valid;
  logic [127:0] end_word_data;
  logic [10:0]  end_records;
  logic         read_take;
  logic         read_valid = 1'b0;
  logic [127:0] read_data = '0;
  logic [2:0]   read_count = '0;
  logic         read_last = 1'b0;
  logic         olr_ready = 1'b0;
  logic         olr_valid;
  logic [63:0]  olr_data;
  logic         olr_last;
  logic         busy;

  bfc_outlier_pack dut (.test_mode(1'b0), .*);

  // ------------------------------------------------------------
  // Reference: reports, words of each tile, slots
  // ------------------------------------------------------------

  typedef struct {
    bit opened;
  } report_t;

  report_t     want_reports [$];
  logic [20:0] tile_records [$];
  logic [20:0] ended_records [$][$];
  int          open_count;
  int          errors;
  int          records_total;
  int          words_checked;
  int          slots_checked;
  int          tiles_checked;

  // Words of ended tiles, handed back on read_take
  logic [129:0] read_words [$];
  logic [64:0]  want_slots [$];
  logic [127:0] got_words [$];

  task automatic reference(logic [47:0] symbols, logic [125:0] records, logic tile_end);
    int n;
    int total;
    int records_earlier;
    bit complete;
    bit flushed;
    n = 0;
    records_earlier = tile_records.size();
    for (int lane = 0; lane < LANES; lane++) begin
      if (symbols[8*lane +: 8] == 8'hFF) begin
        tile_records.push_back(records[21*lane +: 21]);
        records_total++;
        n++;
      end
    end
    total      = open_count + n;
    complete   = total > 6;
    open_count = complete ? total - 6 : total;
    flushed    = tile_end && open_count > 0;
    // a word is opened when its first record is placed
    want_reports.push_back('{opened: (tile_records.size() + 5) / 6 > (records_earlier + 5) / 6});
    if (tile_end) begin
      open_count = 0;
      ended_records.push_back(tile_records);
      tile_records.delete();
    end
  endtask

  function automatic logic [127:0] tile_word(logic [20:0] tile_records [$], int first);
    logic [127:0] word;
    word = '0;
    for (int slot = 0; slot < 6 && first + slot < tile_records.size(); slot++)
      word[21*slot +: 21] = tile_records[first + slot];
    return word;
  endfunction

  // Tile end: the pushed words and the flushed word against the records
  task automatic check_tile(logic [127:0] end_word, bit end_present, int count);
    logic [20:0] tile_records [$];
    int words;
    tile_records = ended_records.pop_front();
    words = (tile_records.size() + 5) / 6;
    if (count != tile_records.size()) begin
      if (errors < 10) $display("MISMATCH tile %0d: %0d records, want %0d", tiles_checked, count,
                                tile_records.size());
      errors++;
    end
    if (end_present) got_words.push_back(end_word);
    if (got_words.size() != words) begin
      if (errors < 10) $display("MISMATCH tile %0d: %0d words, want %0d", tiles_checked,
                                got_words.size(), words);
      errors++;
    end
    for (int w = 0; w < words; w++) begin
      logic [127:0] want;
      logic [127:0] got;
      want = tile_word(tile_records, 6 * w);
      got  = '0;
      if (got_words.size() > 0) got = got_words.pop_front();
      if (got !== want) begin
        if (errors < 10) $display("MISMATCH tile %0d word %0d: %h want %h", tiles_checked, w, got, want);
        errors++;
      end
      words_checked++;
      read_words.push_back({3'(tile_records.size() - 6 * w > 6 ? 6 : tile_records.size() - 6 * w),
                            w == words - 1, want[125:0]});
      for (int half = 0; half < 2; half++) begin
        if (tile_records.size() > 6 * w + 3 * half)
          want_slots.push_back({tile_records.size() <= 6 * w + 3 * half + 3,
                                1'b0, half ? want[125:63] : want[62:0]});
      end
    end
    got_words.delete();
    tiles_checked++;
  endtask

  // ------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------

  bit  report_due = 1'b0;

  always @(negedge clk) begin
    if (!reset) begin
      if (report_beat != report_due) begin
        $display("MISMATCH report_beat %b, want %b", report_beat, report_due);
        errors++;
      end
      if (report_beat) begin
        report_t want;
        want = want_reports.pop_front();
        if (report_opened != want.opened) begin
          if (errors < 10) $display("MISMATCH report: opened %b, want %b", report_opened, want.opened);
          errors++;
        end
      end
      if (word_valid) got_words.push_back(word_data);
      if (end_valid) check_tile(end_word_data, end_word_valid, end_records);
    end
  end

  // Slots are taken at the edge, with the ready of that cycle
  always @(posedge clk) begin
    if (!reset && olr_valid) begin
      logic [64:0] want;
      want = want_slots.pop_front();
      if ({olr_last, olr_data} !== want) begin
        if (errors < 10) $display("MISMATCH slot %0d: %b %h want %b %h", slots_checked, olr_last,
                                  olr_data, want[64], want[63:0]);
        errors++;
      end
      slots_checked++;
    end
  end

  // Tile buffer reads: a take is granted at random, data one cycle later
  bit granted = 1'b0;

  always @(posedge clk) begin
    if (granted && read_words.size() > 0) begin
      logic [129:0] word;
      word = read_words.pop_front();
      read_valid <= 1'b1;
      read_count <= word[129:127];
      read_last  <= word[126];
      read_data  <= {2'b00, word[125:0]};
    end
    else begin
      read_valid <= 1'b0;
      read_data  <= 128'(~0);
    end
  end

  always @(negedge clk) begin
    granted   = !reset && read_take && read_words.size() > 0 && $urandom_range(0, 3) != 0;
    olr_ready = !reset && $urandom_range(0, 4) != 0;
  end

  // ------------------------------------------------------------
  // Stimulus, one beat a cycle at most
  // ------------------------------------------------------------

  initial begin
    int sent;
    int density;
    sent = 0;
    density = 5;
    errors = 0;
    open_count = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    while (sent < BEATS && $realtime < 400000.0) begin
      @(posedge clk);
      #0.1;
      report_due = sym_valid;
      sym_valid = 1'b0;
      sym_tile_end = 1'b0;
      if ($urandom_range(0, 9) != 0) begin
        if ($urandom_range(0, 199) == 0) density = $urandom_range(0, 100);
        sym_valid = 1'b1;
        sym_tile_end = $urandom_range(0, 29) == 0 || sent == BEATS - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          sym_symbols[8*lane +: 8] = ($urandom_range(0, 99) < density) ? 8'hFF : 8'($urandom_range(0, 254));
          sym_records[21*lane +: 21] = 21'($urandom);
        end
        reference(sym_symbols, sym_records, sym_tile_end);
        sent++;
      end
    end
    @(posedge clk);
    #0.1;
    report_due = sym_valid;
    sym_valid = 1'b0;
    sym_tile_end = 1'b0;
    @(posedge clk);
    #0.1;
    report_due = 1'b0;
    while ((want_slots.size() > 0 || busy) && $realtime < 800000.0) @(negedge clk);

    if (errors == 0 && want_slots.size() == 0 && want_reports.size() == 0 && read_words.size() == 0)
      $display("PASS tb_pack %0d beats, %0d records, %0d words, %0d slots, %0d tiles", BEATS,
               records_total, words_checked, slots_checked, tiles_checked);
    else
      $display("FAIL tb_pack %0d errors, %0d slots left", errors, want_slots.size());
    $finish;
  end

endmodule
