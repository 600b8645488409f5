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
  // Readout time: tile end at the lanes to bank release
  // ------------------------------------------------------------
  // A bank completes 4 cycles after its tile's last symbol, its 64 words
  // leave at the receiver's rate and the release follows 2 cycles after the
  // last read. A lane can lose at most 9 claimed cycles a tile to symbols on
  // words with seven slots held, and the merge waits for all six lanes, so
  // up to 54 cycles are added. The bound is 124 cycles for a receiver that
  // takes a word every cycle and 188 for one that takes a word every second
  // cycle.
  localparam int LANE_DELAY = 9;

  function automatic int readout_bound(int period);
    return 4 + 64 * period + 2 + LANES * LANE_DELAY;
  endfunction

  int cycle;
  int end_cycle  [$];
  int free_cycle [$];

  always @(posedge clk) begin
    cycle++;
    if (!reset && sym_valid && sym_tile_end) end_cycle.push_back(cycle);
    if (!reset && hist_bank_free) free_cycle.push_back(cycle);
  end

  function automatic int longest_readout(int first, int last);
    int longest;
    longest = 0;
    for (int tile = first; tile < last; tile++)
      if (free_cycle[tile] - end_cycle[tile] > longest) longest = free_cycle[tile] - end_cycle[tile];
    return longest;
  endfunction

  // ------------------------------------------------------------
  // Stimulus: tiles through a credit check and a pipeline delay
  // ------------------------------------------------------------
  localparam int STYLES    = 11;
  localparam int STAGGERED = 9;
  localparam int SLOTS     = 10;

  typedef struct {
    bit        valid;
    bit [47:0] symbols;
    bit        tile_end;
  } beat_t;

  beat_t pipe [PIPE_DELAY];
  int    credits;
  int    credit_waits;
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

  // Uniform spread (7) and stride (8) touch every word of a lane and never
  // repeat a word within three symbols.
  function automatic bit [7:0] draw(int style, int lane, int position, int salt);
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
      7: return 8'((97 * position + 41 * lane + 13 * salt) % 255);
      8: return 8'(4 * ((5 * position + 11 * lane + salt) % 63) + (position + lane) % 4);
      default: return 8'hFF;
    endcase
  endfunction

  // Staggered lanes: each lane hits again every word it touched three or
  // more beats before, and the lane with the most words hit twice then hits
  // them all a third time in one run while the others go on. Word 63 is the
  // filler. The twice-hit and the free touched words of a lane are kept in
  // two rings.
  int spending_lane;
  int spending_left;
  int touched_words [LANES];
  int written_at    [LANES][64];
  int held_ring     [LANES][64];
  int free_ring     [LANES][64];
  int held_head     [LANES];
  int held_tail     [LANES];
  int free_head     [LANES];
  int free_tail     [LANES];

  function automatic bit [47:0] staggered_beat(int position);
    bit [47:0] symbols;
    int        word;
    if (position == 0) begin
      spending_left = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        touched_words[lane] = 0;
        held_head[lane]     = 0;
        held_tail[lane]     = 0;
        free_head[lane]     = 0;
        free_tail[lane]     = 0;
      end
    end

    if (spending_left == 0) begin
      spending_lane = 0;
      for (int lane = 1; lane < LANES; lane++)
        if (held_tail[lane] - held_head[lane] > held_tail[spending_lane] - held_head[spending_lane])
          spending_lane = lane;
      spending_left = held_tail[spending_lane] - held_head[spending_lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int oldest_free;
      oldest_free = free_ring[lane][free_head[lane] % 64];
      if (lane == spending_lane && held_tail[lane] > held_head[lane]) begin
        word = held_ring[lane][held_head[lane]++ % 64];
        free_ring[lane][free_tail[lane]++ % 64] = word;
        written_at[lane][word] = position;
      end else if (free_tail[lane] > free_head[lane]
                   && written_at[lane][oldest_free] <= position - 3) begin
        word = free_ring[lane][free_head[lane]++ % 64];
        held_ring[lane][held_tail[lane]++ % 64] = word;
      end else if (touched_words[lane] < 63) begin
        word = touched_words[lane]++;
        free_ring[lane][free_tail[lane]++ % 64] = word;
        written_at[lane][word] = position;
      end else begin
        word = 63;
      end
      symbols[8*lane +: 8] = 8'(4 * word + (position + lane) % 4);
    end
    if (spending_left > 0) spending_left--;
    return symbols;
  endfunction

  // Slot attack: during the readout of the previous bank each lane fills the
  // seven slots of its hot words and then, in a run of its own, hits each
  // full word once, so every such hit costs its readout a claimed cycle. The
  // runs follow one another and the merge waits for each. While another
  // lane's run holds the merge a lane sends the filler (word 63), because
  // its readout claims no cycles then and a hit on a held word would only
  // empty the slots. FIRST_RUN and RUN_GAP were tuned on the present lanes.
  localparam int FIRST_RUN  = 50;
  localparam int RUN_GAP    = 3;
  localparam int ATTACK_END = 140;
  localparam int HOT_MAX    = 8;
  localparam int HOT_WORDS [LANES] = '{6, 6, 7, 7, 7, 8};

  int run_start  [LANES];
  int slots_held [LANES][HOT_MAX];
  int last_hit   [LANES][HOT_MAX];
  int next_hot   [LANES];

  function automatic bit other_run(int lane, int position);
    for (int other = 0; other < LANES; other++)
      if (other != lane && position >= run_start[other] + RUN_GAP
          && position < run_start[other] + HOT_WORDS[other] + RUN_GAP)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [47:0] slot_beat(int position);
    bit [47:0] symbols;
    if (position == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        run_start[lane] = lane == 0 ? FIRST_RUN : run_start[lane-1] + HOT_WORDS[lane-1] + RUN_GAP;
        next_hot[lane]  = 0;
        for (int hot = 0; hot < HOT_MAX; hot++) slots_held[lane][hot] = 0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int word;
      word = 63;
      if (position < HOT_WORDS[lane]) begin
        word = position;
      end else if (position < ATTACK_END && !other_run(lane, position)) begin
        for (int k = 0; k < HOT_WORDS[lane] && word == 63; k++) begin
          int hot;
          hot = (next_hot[lane] + k) % HOT_WORDS[lane];
          if (last_hit[lane][hot] <= position - 3) begin
            if (slots_held[lane][hot] < 7) begin
              slots_held[lane][hot]++;
              word = hot;
            end else if (position >= run_start[lane]) begin
              slots_held[lane][hot] = 0;
              word = hot;
            end
          end
        end
        if (word != 63) next_hot[lane] = (word + 1) % HOT_WORDS[lane];
      end else if (position >= ATTACK_END) begin
        // sweep for the next readout
        word = (position - ATTACK_END) % 64;
      end

      if (word < HOT_MAX) last_hit[lane][word] = position;
      symbols[8*lane +: 8] = 8'(4 * word + (position + lane) % 4);
    end
    return symbols;
  endfunction

  task automatic send_tile(int beats, int style, int idle_chance);
    int tile [256];
    for (int symbol = 0; symbol < 256; symbol++) tile[symbol] = 0;
    for (int position = 0; position < beats; position++) begin
      beat_t beat;
      beat.valid = 1'b1;
      beat.tile_end = position == beats - 1;
      if (style == STAGGERED) begin
        beat.symbols = staggered_beat(position);
      end else if (style == SLOTS) begin
        beat.symbols = slot_beat(position);
      end else begin
        for (int lane = 0; lane < LANES; lane++)
          beat.symbols[8*lane +: 8] = draw(style, lane, position, tiles_sent);
      end
      for (int lane = 0; lane < LANES; lane++) tile[beat.symbols[8*lane +: 8]]++;
      // first beat waits for a bank
      if (position == 0) begin
        while (credits == 0) begin
          step('{valid: 1'b0, symbols: '0, tile_end: 1'b0});
          credit_waits++;
        end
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

  // Eight full tiles back to back, timed from the first beat to the last
  int slow_runs;

  task automatic full_tiles(int style, int period);
    realtime start;
    realtime stop;
    int      first;
    int      waits;
    int      longest;
    drain_period = period;
    first = tiles_sent;
    waits = credit_waits;
    start = $realtime;
    for (int tile = 0; tile < 8; tile++) send_tile(512, style, 0);
    stop = $realtime;
    drain();
    waits   = credit_waits - waits;
    longest = longest_readout(first, tiles_sent);
    $display("INFO style %0d, receiver period %0d: %0.1f cycles a tile, %0d credit waits, readout %0d of %0d",
             style, period, (stop - start) / 8.0, waits, longest, readout_bound(period));
    if (waits != 0 || longest > readout_bound(period)) begin
      $display("MISMATCH style %0d: readout %0d cycles (bound %0d), %0d credit waits", style, longest,
               readout_bound(period), waits);
      slow_runs++;
    end
  endtask

  initial begin
    int worst_styles [8] = '{1, 5, 6, 7, 8, 0, STAGGERED, SLOTS};
    credits = 2;
    drain_period = 1;
    for (int k = 0; k < PIPE_DELAY; k++) pipe[k].valid = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Short tiles, back to back, every style
    for (int tile = 0; tile < 150; tile++)
      send_tile($urandom_range(1, 6), tile % STYLES, 0);
    // Random lengths and styles, with idle cycles and a slow receiver
    for (int tile = 0; tile < 100; tile++) begin
      drain_period = $urandom_range(1, 3);
      send_tile($urandom_range(1, 512), $urandom_range(0, STYLES - 1), $urandom_range(0, 1) * 20);
    end
    drain_period = 1;
    drain();

    // Full tiles at one beat a cycle
    foreach (worst_styles[index])
      for (int period = 1; period <= 2; period++)
        full_tiles(worst_styles[index], period);

    if (errors == 0 && slow_runs == 0 && tile_checked == tiles_sent && frees == tiles_sent)
      $display("PASS tb_hist %0d tiles, %0d words", tile_checked, words_checked);
    else
      $display("FAIL tb_hist %0d errors, %0d slow runs, %0d of %0d tiles, %0d bank frees", errors,
               slow_runs, tile_checked, tiles_sent, frees);
    $finish;
  end

endmodule
