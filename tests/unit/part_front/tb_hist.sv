// ================================================================
// tb_hist.sv - six bfc_hist lanes and bfc_hist_merge against counts
// ================================================================

`timescale 1ns / 1ps

module tb_hist;

  localparam int LANES      = 6;
  localparam int PIPE_DELAY = 6;
  localparam int CAPACITY   = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  // ------------------------------------------------------------
  // Device: six lanes and the merge
  // ------------------------------------------------------------
  logic             sym_valid = 1'b0;
  logic [47:0]      sym_symbols = '0;
  logic             sym_tile_end = 1'b0;
  logic [5:0]       lane_ready;
  logic [5:0]       lane_pending;
  logic [35:0]      lane_index;
  logic [5:0]       lane_last;
  logic [5:0]       lane_valid;
  logic [5:0]       lane_pop;
  logic [383:0]     lane_data;
  logic             hist_bank_free;
  logic             hist_busy;
  logic             hist_valid;
  logic             hist_ready_copy;
  logic [5:0]       hist_index;
  logic [63:0]      hist_data;
  logic             hist_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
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

  bfc_hist_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .lane_ready     (lane_ready),
    .lane_pending   (lane_pending),
    .lane_index     (lane_index),
    .lane_valid     (lane_valid),
    .lane_last      (lane_last),
    .lane_pop       (lane_pop),
    .lane_data      (lane_data),
    .hist_bank_free (hist_bank_free),
    .busy           (hist_busy),
    .hist_valid     (hist_valid),
    .hist_ready     (hist_ready_copy),
    .hist_index     (hist_index),
    .hist_data      (hist_data),
    .hist_last      (hist_last)
  );

  // ------------------------------------------------------------
  // Receiver of rule F: ready flop, copy flop in the partition
  // ------------------------------------------------------------
  int   occupancy;
  int   drain_period;
  int   drain_timer;
  logic receiver_ready;
  int   errors;

  always_ff @(posedge clk) begin
    int next;
    if (reset) begin
      occupancy       = 0;
      drain_timer     = 0;
      receiver_ready  <= 1'b0;
      hist_ready_copy <= 1'b0;
    end else begin
      next = occupancy + (hist_valid ? 1 : 0);
      if (next > CAPACITY) begin
        $display("MISMATCH receiver overflow");
        errors++;
      end
      drain_timer++;
      if (next > 0 && drain_timer >= drain_period) begin
        next--;
        drain_timer = 0;
      end
      occupancy       = next;
      receiver_ready  <= (CAPACITY - next) >= 4;
      hist_ready_copy <= receiver_ready;
    end
  end

  // ------------------------------------------------------------
  // Reference counts per tile, checked word by word
  // ------------------------------------------------------------
  int counts [$][256];
  int tile_checked;
  int words_checked;
  int frees;
  int next_word;

  always @(negedge clk) begin
    if (!reset && hist_valid) begin
      int want_index;
      bit want_last;
      if (counts.size() == 0) begin
        $display("MISMATCH word with no tile");
        errors++;
      end else begin
        want_index = -1;
        for (int word = next_word; word < 64 && want_index < 0; word++)
          for (int bin = 0; bin < 4; bin++)
            if (counts[0][4*word+bin] != 0) want_index = word;
        want_last = 1'b1;
        for (int symbol = 4 * want_index + 4; symbol < 256; symbol++)
          if (counts[0][symbol] != 0) want_last = 1'b0;
        if (want_index < 0 || hist_index != want_index || hist_last != want_last) begin
          if (errors < 10)
            $display("MISMATCH tile %0d: index %0d last %0d, want %0d %0d", tile_checked, hist_index,
                     hist_last, want_index, want_last);
          errors++;
        end else begin
          for (int bin = 0; bin < 4; bin++)
            if (hist_data[16*bin +: 16] != 16'(counts[0][4*want_index+bin])) begin
              if (errors < 10)
                $display("MISMATCH tile %0d word %0d bin %0d: %0d want %0d", tile_checked, want_index,
                         bin, hist_data[16*bin +: 16], counts[0][4*want_index+bin]);
              errors++;
            end
        end
        words_checked++;
        next_word = want_index + 1;
        if (hist_last) begin
          void'(counts.pop_front());
          tile_checked++;
          next_word = 0;
        end
      end
    end
    if (!reset && hist_bank_free) frees++;
  end

  // ------------------------------------------------------------
  // Stimulus: tiles through a credit check and a pipeline delay
  // ------------------------------------------------------------
  typedef struct {
    bit        valid;
    bit [47:0] symbols;
    bit        tile_end;
  } beat_t;

  beat_t pipe [PIPE_DELAY];
  int    credits;
  int    tiles_sent;

  task automatic step(beat_t beat);
    @(negedge clk);
    if (hist_bank_free) credits++;
    for (int k = PIPE_DELAY - 1; k > 0; k--) pipe[k] = pipe[k-1];
    pipe[0] = beat;
    sym_valid    = pipe[PIPE_DELAY-1].valid;
    sym_symbols  = pipe[PIPE_DELAY-1].symbols;
    sym_tile_end = pipe[PIPE_DELAY-1].valid && pipe[PIPE_DELAY-1].tile_end;
  endtask

  function automatic bit [7:0] draw(int style, int lane, int position);
    case (style)
      0: return ($urandom_range(0, 9) == 0) ? 8'($urandom_range(0, 255))
                                              : 8'($clog2($urandom_range(1, 64)));
      1: return 8'($urandom_range(0, 255));
      2: return 8'(17 + 4 * lane);
      3: return (position % 2) ? 8'(4 * lane + 1) : 8'(200 + position % 3);
      4: return 8'(4 * ((position / 3) % 64) + position % 4);
      5: return 8'(4 * ((5 * position + lane) % 64) + lane % 4);
      6: return (position / 64 == lane) ? 8'(4 * (position % 64))
                                         : 8'(4 * (position % 3) + 1);
      default: return 8'hFF;
    endcase
  endfunction

  task automatic send_tile(int beats, int style, int idle_chance);
    int tile [256];
    for (int symbol = 0; symbol < 256; symbol++) tile[symbol] = 0;
    for (int position = 0; position < beats; position++) begin
      beat_t beat;
      beat.valid = 1'b1;
      beat.tile_end = position == beats - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.symbols[8*lane +: 8] = draw(style, lane, position);
        tile[beat.symbols[8*lane +: 8]]++;
      end
      // first beat waits for a bank
      if (position == 0) begin
        while (credits == 0) step('{valid: 1'b0, symbols: '0, tile_end: 1'b0});
        credits--;
      end
      while (idle_chance > 0 && $urandom_range(0, 99) < idle_chance)
        step('{valid: 1'b0, symbols: '0, tile_end: 1'b0});
      step(beat);
    end
    counts.push_back(tile);
    tiles_sent++;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((counts.size() > 0 || credits < 2) && guard < 100000) begin
      step('{valid: 1'b0, symbols: '0, tile_end: 1'b0});
      guard++;
    end
  endtask

  initial begin
    realtime start;
    realtime stop;
    int worst_styles [3] = '{1, 5, 6};
    credits = 2;
    drain_period = 1;
    for (int k = 0; k < PIPE_DELAY; k++) pipe[k].valid = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Short tiles, back to back, every style
    for (int tile = 0; tile < 120; tile++)
      send_tile($urandom_range(1, 6), tile % 8, 0);
    // Random lengths and styles, with idle cycles and a slow receiver
    for (int tile = 0; tile < 80; tile++) begin
      drain_period = $urandom_range(1, 3);
      send_tile($urandom_range(1, 512), $urandom_range(0, 7), $urandom_range(0, 1) * 20);
    end
    drain_period = 1;
    drain();

    // Throughput: smooth full tiles at full receiver rate
    start = $realtime;
    for (int tile = 0; tile < 8; tile++) send_tile(512, 0, 0);
    stop = $realtime;
    $display("INFO smooth tiles: %0.1f cycles per tile", (stop - start) / 8.0);
    drain();

    // Worst case: every word touched in every lane, random and strided
    foreach (worst_styles[index]) begin
      int style;
      style = worst_styles[index];
      for (int period = 1; period <= 2; period++) begin
        drain_period = period;
        start = $realtime;
        for (int tile = 0; tile < 8; tile++) send_tile(512, style, 0);
        stop = $realtime;
        $display("INFO all-word tiles style %0d, receiver 1 word per %0d cycles: %0.1f cycles per tile",
                 style, period, (stop - start) / 8.0);
        drain();
      end
    end
    drain_period = 1;

    if (errors == 0 && tile_checked == tiles_sent && frees == tiles_sent)
      $display("PASS tb_hist %0d tiles, %0d words", tile_checked, words_checked);
    else
      $display("FAIL tb_hist %0d errors, %0d of %0d tiles, %0d bank frees", errors, tile_checked,
               tiles_sent, frees);
    $finish;
  end

endmodule
