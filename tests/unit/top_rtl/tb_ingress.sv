// ================================================================
// tb_ingress.sv - ingress framing, marks, buffer space and enable
// ================================================================

module tb_ingress;
  import bfc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT nets
  logic                        in_valid;
  logic [IN_WIDTH-1:0]         in_data;
  logic                        in_row_end;
  logic                        in_tile_end;
  logic                        in_ready;
  logic                        cfg_enable;
  logic [31:0]                 cfg_scale;
  logic                        beat_valid;
  logic [IN_WIDTH-1:0]         beat_data;
  logic [31:0]                 beat_scale;
  logic [5:0]                  beat_index;
  logic                        beat_row_end;
  logic                        beat_tile_end;
  logic [PARTITIONS-1:0]       beat_ready;
  logic [PARTITIONS-1:0]       olr_beat;
  logic [PARTITIONS-1:0]       olr_opened;
  logic                        tile_valid;
  logic                        tile_done;
  logic                        tile_sent;
  logic [2:0]                  sent_delay = '0;
  logic [31:0]                 tile_scale;
  logic [8:0]                  tile_first_beat;
  logic [9:0]                  tile_beat_count;
  logic [15:0]                 tile_sequence;
  logic                        row_mark_error;
  logic                        tile_mark_error;
  logic                        busy;

  bfc_ingress u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_pin       (rst_n),
    .test_mode       (1'b0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_row_end      (in_row_end),
    .in_tile_end     (in_tile_end),
    .in_ready        (in_ready),
    .cfg_enable      (cfg_enable),
    .cfg_scale       (cfg_scale),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_scale      (beat_scale),
    .beat_index      (beat_index),
    .beat_row_end    (beat_row_end),
    .beat_tile_end   (beat_tile_end),
    .beat_ready      (beat_ready),
    .olr_beat        (olr_beat),
    .olr_opened      (olr_opened),
    .tile_valid      (tile_valid),
    .tile_done       (tile_done),
    .tile_sent       (tile_sent),
    .tile_scale      (tile_scale),
    .tile_first_beat (tile_first_beat),
    .tile_beat_count (tile_beat_count),
    .tile_sequence   (tile_sequence),
    .row_mark_error  (row_mark_error),
    .tile_mark_error (tile_mark_error),
    .busy            (busy)
  );

  // ------------------------------------------------------------
  // Source beats and the reference framing
  // ------------------------------------------------------------

  typedef struct {
    logic [IN_WIDTH-1:0] data;
    logic                row_end;
    logic                tile_end;
    int                  position;
    logic                natural_end;
    logic                row_close;
    logic                row_error;
    logic                tile_error;
  } beat_t;

  beat_t source [$];
  int    expected_row_errors = 0;
  int    expected_tile_errors = 0;

  task automatic add_beat(logic row_end, logic tile_end);
    beat_t b;
    b.data = {12{$urandom()}};
    b.data[31:0] = source.size();
    b.row_end = row_end;
    b.tile_end = tile_end;
    source.push_back(b);
  endtask

  task automatic add_rows(int rows, logic tile_mark);
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < 64; c++)
        add_beat(c == 63, tile_mark && (r == rows - 1) && (c == 63));
  endtask

  // Source counting from the marks and the 64-beat rule only
  task automatic frame_source();
    int beat = 0;
    int row = 0;
    for (int i = 0; i < source.size(); i++) begin
      logic row_close;
      logic tile_close;
      row_close  = (beat == 63) || source[i].row_end;
      tile_close = source[i].tile_end || ((row == 7) && row_close);
      source[i].position    = row * 64 + beat;
      source[i].row_close   = row_close;
      source[i].natural_end = tile_close || (source[i].row_end && (beat != 63));
      source[i].row_error   = source[i].row_end && (beat != 63);
      source[i].tile_error  = source[i].tile_end != ((row == 7) && row_close);
      if (source[i].row_error) expected_row_errors++;
      if (source[i].tile_error) expected_tile_errors++;
      if (tile_close) begin
        beat = 0;
        row = 0;
      end
      else if (row_close) begin
        beat = 0;
        row++;
      end
      else begin
        beat++;
      end
    end
  endtask

  initial begin
    // clean tile
    add_rows(8, 1'b1);
    // late row mark: 64 beats unmarked, then a mark on the 70th
    for (int c = 0; c < 64; c++) add_beat(1'b0, 1'b0);
    for (int c = 0; c < 7; c++) add_beat(c == 6, 1'b0);
    add_rows(6, 1'b1);
    // missing tile mark
    add_rows(8, 1'b0);
    // early row mark at beat 10, then the rest of the tile
    for (int c = 0; c < 11; c++) add_beat(c == 10, 1'b0);
    add_rows(7, 1'b1);
    // early tile mark in the middle of row 2
    add_rows(2, 1'b0);
    for (int c = 0; c < 21; c++) add_beat(1'b0, c == 20);
    // tile mark at the end of row 3
    add_rows(3, 1'b0);
    for (int c = 0; c < 64; c++) add_beat(c == 63, c == 63);
    // long clean stretch for the credit and enable phases
    for (int t = 0; t < 6; t++) add_rows(8, 1'b1);
    // random marks
    for (int i = 0; i < 3000; i++) add_beat($urandom_range(0, 70) == 0, $urandom_range(0, 400) == 0);
    frame_source();
  end

  // ------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------

  int   cycle = 0;
  logic starve = 1'b0;
  logic force_allowed = 1'b0;
  logic space_phase = 1'b0;
  int   scale_change_cycle = -1;
  logic [31:0] old_scale = 32'h3F80_0000;
  logic [31:0] new_scale = 32'h42C8_0000;

  always @(posedge clk) cycle <= cycle + 1;

  // Input driver
  int sent = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) sent = sent + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else if (sent < source.size() && ($urandom_range(0, 7) != 0)) begin
      in_valid    <= 1'b1;
      in_data     <= source[sent].data;
      in_row_end  <= source[sent].row_end;
      in_tile_end <= source[sent].tile_end;
    end
    else begin
      in_valid <= 1'b0;
    end
  end

  // Partition readiness, registered, mostly high
  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) beat_ready[p] <= rst_n && ($urandom_range(0, 9) != 0);
  end

  // ------------------------------------------------------------
  // Beat reports of the partitions' packers
  // ------------------------------------------------------------

  // Every sent beat is reported in order 10 to 13 cycles later. While
  // starving, every beat opens a record word, as six records a beat would.
  int   report_due    [PARTITIONS][$];
  logic report_opened [PARTITIONS][$];
  int   last_due      [PARTITIONS];
  int   tile_opened   [PARTITIONS][$];

  initial for (int p = 0; p < PARTITIONS; p++) last_due[p] = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      olr_beat[p]   <= 1'b0;
      olr_opened[p] <= 1'b0;
      if ((report_due[p].size() != 0) && (report_due[p][0] <= cycle)) begin
        void'(report_due[p].pop_front());
        olr_beat[p]   <= 1'b1;
        olr_opened[p] <= report_opened[p].pop_front();
      end
    end
  end

  task automatic report_beat();
    for (int p = 0; p < PARTITIONS; p++) begin
      logic opened;
      int   due;
      opened = starve || ($urandom_range(0, 19) == 0);
      due = cycle + 10 + $urandom_range(0, 3);
      if (due < last_due[p]) due = last_due[p];
      last_due[p] = due;
      report_due[p].push_back(due);
      report_opened[p].push_back(opened);
      tile_opened[p].push_back(opened);
    end
  endtask

  function automatic int symbol_words(int beats);
    return (3 * beats + 7) / 8;
  endfunction

  // A tile's words fit its buffer, and a close for space falls on the first
  // beat that the exact check refuses (the held beat counts as one word).
  task automatic check_space(int count, logic forced_here);
    logic refused;
    refused = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      int words;
      int sent_words;
      words = 0;
      sent_words = 0;
      for (int k = 0; k < count; k++) begin
        // beat k was admitted with the exact words of beats 0 to k-2 and the held beat
        if (k > 0 && symbol_words(k + 1) + sent_words + 2 > 256)
          fail($sformatf("partition %0d beat %0d of a tile admitted past the space check", p, k));
        words += tile_opened[p][k];
        if (k > 0) sent_words += tile_opened[p][k - 1];
      end
      sent_words = words - tile_opened[p][count - 1];
      if (symbol_words(count) + words > 256) fail($sformatf("partition %0d tile of %0d beats needs %0d words", p, count, symbol_words(count) + words));
      if (symbol_words(count + 1) + sent_words + 2 > 256) refused = 1'b1;
      for (int k = 0; k < count; k++) void'(tile_opened[p].pop_front());
    end
    if (forced_here && !refused) fail($sformatf("tile of %0d beats closed with space left", count));
  endtask

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  int          errors = 0;
  int          seen = 0;
  int          forced = 0;
  int          row_errors = 0;
  int          tile_errors = 0;
  logic [3:0]  ready_history [2];
  int          tile_first [$];
  int          tile_count [$];
  logic [31:0] tile_scales [$];
  int          tile_first_cycle [$];
  int          current_count = 0;
  logic        tile_is_open = 1'b0;
  int          records_checked = 0;

  task automatic fail(string message);
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    ready_history[1] <= ready_history[0];
    ready_history[0] <= beat_ready;
    if (!rst_n && in_ready) fail("in_ready high in reset");
    if (row_mark_error) row_errors++;
    if (tile_mark_error) tile_errors++;
    if (beat_valid) begin
      report_beat();
      if (ready_history[1] != 4'hF) fail("beat sent without a registered ready");
      if (seen >= source.size()) begin
        fail("extra beat");
      end
      else begin
        beat_t b;
        b = source[seen];
        if (beat_data !== b.data) fail($sformatf("beat %0d data", seen));
        if (beat_index != 6'(b.position % 64)) fail($sformatf("beat %0d index %0d expected %0d", seen, beat_index, b.position % 64));
        if (b.natural_end && !beat_tile_end) fail($sformatf("beat %0d lacks its tile end", seen));
        if (!b.natural_end && beat_tile_end) begin
          forced++;
          if (!force_allowed) fail($sformatf("beat %0d closed without cause", seen));
        end
        if (beat_row_end != (b.row_close || beat_tile_end)) fail($sformatf("beat %0d row end", seen));
        if (!tile_is_open) begin
          tile_first.push_back(b.position);
          tile_count.push_back(0);
          tile_scales.push_back(beat_scale);
          tile_first_cycle.push_back(cycle);
        end
        else if (beat_scale != tile_scales[tile_scales.size()-1]) begin
          fail("scale changed inside a tile");
        end
        tile_count[tile_count.size()-1]++;
        tile_is_open = !beat_tile_end;
        if (beat_tile_end) check_space(tile_count[tile_count.size()-1], !b.natural_end && space_phase);
      end
      seen++;
    end
  end

  // A beat counts as held from its transfer until its cycle on beat_valid,
  // after which the partition's own busy covers it
  always @(negedge clk) begin
    if (rst_n && (sent > seen) && !busy) fail($sformatf("busy low with %0d beats held", sent - seen));
  end

  // Egress side: take records after a delay and compare
  int record_wait = 0;

  // The last word's transfer follows its issue by a few cycles
  always @(posedge clk) begin
    sent_delay <= {sent_delay[1:0], tile_done};
  end

  assign tile_sent = sent_delay[2];

  always @(posedge clk) begin
    tile_done <= 1'b0;
    if (rst_n && tile_valid && !tile_done) begin
      record_wait++;
      if (record_wait > 20) begin
        record_wait = 0;
        if (records_checked >= tile_first.size() || (records_checked == tile_first.size() - 1 && tile_is_open)) begin
          fail("record of a tile still open");
        end
        else begin
          if (tile_first_beat != 9'(tile_first[records_checked])) fail($sformatf("record %0d first beat %0d expected %0d", records_checked, tile_first_beat, tile_first[records_checked]));
          if (tile_beat_count != 10'(tile_count[records_checked])) fail($sformatf("record %0d count %0d expected %0d", records_checked, tile_beat_count, tile_count[records_checked]));
          if (tile_sequence != 16'(records_checked)) fail($sformatf("record %0d sequence %0d", records_checked, tile_sequence));
          if (tile_scale != tile_scales[records_checked]) fail($sformatf("record %0d scale", records_checked));
          if ((scale_change_cycle >= 0) && (tile_first_cycle[records_checked] < scale_change_cycle) && (tile_scale != old_scale))
            fail($sformatf("record %0d took the new scale early", records_checked));
          if ((scale_change_cycle >= 0) && (tile_first_cycle[records_checked] > scale_change_cycle + 600) && (tile_scale != new_scale))
            fail($sformatf("record %0d kept the old scale", records_checked));
        end
        records_checked++;
        tile_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    int forced_before;
    cfg_enable = 1'b1;
    cfg_scale  = old_scale;
    in_valid   = 1'b0;
    tile_done  = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // marks
    wait (seen > 2700);
    cfg_scale = new_scale;
    scale_change_cycle = cycle;

    // every beat opens a record word in the middle of a tile
    wait (seen > 3300);
    force_allowed = 1'b1;
    space_phase = 1'b1;
    starve = 1'b1;
    forced_before = forced;
    repeat (1500) @(posedge clk);
    starve = 1'b0;
    repeat (600) @(posedge clk);
    force_allowed = 1'b0;
    space_phase = 1'b0;
    if (forced == forced_before) fail("no close for tile buffer space");
    $display("INFO forced closes for tile buffer space: %0d", forced - forced_before);

    // enable cleared in the middle of a tile
    wait (tile_is_open && (tile_count[tile_count.size()-1] > 5));
    force_allowed = 1'b1;
    forced_before = forced;
    @(posedge clk);
    cfg_enable = 1'b0;
    repeat (200) @(posedge clk);
    if (tile_is_open) fail("tile still open with the enable cleared");
    if (forced == forced_before) fail("enable clear closed nothing");
    begin
      int frozen;
      frozen = seen;
      repeat (100) @(posedge clk);
      if (seen != frozen) fail("beats admitted with the enable cleared");
    end
    cfg_enable = 1'b1;
    repeat (20) @(posedge clk);
    force_allowed = 1'b0;

    // drain, then flush the held beat
    wait (sent == source.size());
    repeat (200) @(posedge clk);
    force_allowed = 1'b1;
    cfg_enable = 1'b0;
    repeat (1000) @(posedge clk);

    if (seen != source.size()) fail($sformatf("%0d of %0d beats out", seen, source.size()));
    if (records_checked != tile_first.size()) fail($sformatf("%0d of %0d records", records_checked, tile_first.size()));
    if (row_errors != expected_row_errors) fail($sformatf("row mark errors %0d expected %0d", row_errors, expected_row_errors));
    if (tile_errors != expected_tile_errors) fail($sformatf("tile mark errors %0d expected %0d", tile_errors, expected_tile_errors));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (u_dut.outstanding[p] != 7'd0) fail($sformatf("partition %0d has %0d reports due after drain", p, u_dut.outstanding[p]));
    end
    if (busy) fail("busy after drain");

    // reset in the middle of traffic: no transfer while in reset
    cfg_enable = 1'b1;
    if (errors == 0)
      $display("PASS tb_ingress: %0d beats, %0d tiles, %0d forced closes, %0d/%0d mark errors",
               seen, records_checked, forced, row_errors, tile_errors);
    else
      $display("FAIL tb_ingress: %0d errors", errors);
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL tb_ingress: timeout, %0d of %0d beats", seen, source.size());
    $finish;
  end

endmodule
