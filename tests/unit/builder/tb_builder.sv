// ================================================================
// tb_builder.sv - histogram merge and Huffman builder testbench
// ================================================================

`timescale 1ns/1ps

module tb_builder;

  localparam int RECORD      = 1 + 1024 + 256;
  localparam int MAX_TILES   = 64;
  localparam int TILE_TIME   = 512;
  int latency_limit = 1536;
  localparam int READOUT     = 16;
  localparam int FULL_KINDS  = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Cases
  logic [15:0] cases [0:MAX_TILES*RECORD];
  int          tile_count;
  string       case_file;

  function automatic int kind_of(int tile);
    return int'(cases[1 + tile*RECORD]);
  endfunction

  function automatic int bin_of(int tile, int p, int s);
    return int'(cases[2 + tile*RECORD + 256*p + s]);
  endfunction

  function automatic logic [15:0] entry_of(int tile, int s);
    return cases[2 + tile*RECORD + 1024 + s];
  endfunction

  // Device under test
  logic [3:0]    hist_valid;
  logic [3:0]    hist_ready;
  logic [23:0]   hist_index;
  logic [255:0]  hist_data;
  logic [3:0]    hist_last;
  logic          merged_valid;
  logic          merged_ready;
  logic [5:0]    merged_index;
  logic [55:0]   merged_bins;
  logic          merged_last;
  logic [47:0]   merged_outliers;
  logic [4:0]       cb_copy_valid;
  logic [4:0][5:0]  cb_copy_index;
  logic [4:0][63:0] cb_copy_data;
  logic [4:0]       cb_copy_last;
  logic             cb_valid;
  logic [5:0]       cb_index;
  logic [63:0]      cb_data;
  logic             cb_last;
  logic [3:0]    cb_free;
  logic          code_valid;
  logic          code_ready;
  logic          code_room;
  logic [47:0]   code_outliers;
  logic          busy;

  bfc_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .hist_valid      (hist_valid),
    .hist_ready      (hist_ready),
    .hist_index      (hist_index),
    .hist_data       (hist_data),
    .hist_last       (hist_last),
    .merged_valid    (merged_valid),
    .merged_ready    (merged_ready),
    .merged_index    (merged_index),
    .merged_bins     (merged_bins),
    .merged_last     (merged_last),
    .merged_outliers (merged_outliers)
  );

  bfc_huff u_huff (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .merged_valid    (merged_valid),
    .merged_ready    (merged_ready),
    .merged_index    (merged_index),
    .merged_bins     (merged_bins),
    .merged_last     (merged_last),
    .merged_outliers (merged_outliers),
    .cb_valid        (cb_copy_valid),
    .cb_index        (cb_copy_index),
    .cb_data         (cb_copy_data),
    .cb_last         (cb_copy_last),
    .cb_free         (cb_free),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_room       (code_room),
    .code_outliers   (code_outliers),
    .busy            (busy)
  );

  // Run schedule: tiles in order, each with the cycle of its last beat
  int  run_tile [$];
  int  run_end [$];
  int  sent_tiles = 0;
  int  coded_tiles = 0;
  int  recorded_tiles = 0;
  int  errors = 0;
  bit  throttle = 1'b0;
  bit  egress_slow = 1'b0;
  int  code_time [$];

  // Partition senders, rule F: a word only after the registered copy of ready was high
  int  part_tile [4];
  int  part_word [4];
  int  part_run [4];
  logic [3:0] ready_copy;

  function automatic bit word_used(int tile, int p, int w);
    for (int j = 0; j < 4; j++)
      if (bin_of(tile, p, 4*w + j) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int next_word(int tile, int p, int w);
    for (int v = w; v < 64; v++)
      if (word_used(tile, p, v))
        return v;
    return 64;
  endfunction

  always @(posedge clk) begin
    ready_copy <= hist_ready;
    for (int p = 0; p < 4; p++) begin
      hist_valid[p] <= 1'b0;
      if (rst_n && part_run[p] < run_tile.size() && cycle >= run_end[part_run[p]] + READOUT + p
          && ready_copy[p] && !(throttle && ($urandom % 4 == 0))) begin
        int tile;
        int w;
        tile = run_tile[part_run[p]];
        w    = next_word(tile, p, part_word[p]);
        hist_valid[p]         <= 1'b1;
        hist_index[6*p +: 6]  <= 6'(w);
        for (int j = 0; j < 4; j++)
          hist_data[64*p + 16*j +: 16] <= 16'(bin_of(tile, p, 4*w + j));
        hist_last[p] <= next_word(tile, p, w + 1) == 64;
        if (next_word(tile, p, w + 1) == 64) begin
          part_run[p]  <= part_run[p] + 1;
          part_word[p] <= 0;
        end
        else
          part_word[p] <= w + 1;
      end
    end
  end

  // Broadcast copies
  // Every partition and the egress get a copy of their own, which must
  // equal the first in every cycle.
  assign cb_valid = cb_copy_valid[0];
  assign cb_index = cb_copy_index[0];
  assign cb_data  = cb_copy_data[0];
  assign cb_last  = cb_copy_last[0];

  always @(posedge clk) begin
    for (int d = 1; d < 5; d++) begin
      if (rst_n && (cb_copy_valid[d] !== cb_valid
                    || (cb_valid && (cb_copy_index[d] !== cb_index
                                     || cb_copy_data[d] !== cb_data
                                     || cb_copy_last[d] !== cb_last)))) begin
        $display("ERROR codebook broadcast copy %0d differs from copy 0", d);
        errors++;
      end
    end
  end

  // Codebook checker
  int cb_expected_index = 0;

  always @(posedge clk) begin
    if (rst_n && cb_valid) begin
      int tile;
      tile = run_tile[coded_tiles];
      if (int'(cb_index) != cb_expected_index) begin
        $display("ERROR tile %0d: codebook word %0d, expected %0d", tile, cb_index, cb_expected_index);
        errors++;
      end
      for (int j = 0; j < 4; j++)
        if (cb_data[16*j +: 16] !== entry_of(tile, 4*int'(cb_index) + j)) begin
          $display("ERROR tile %0d: symbol %0d entry %h, expected %h", tile, 4*int'(cb_index) + j,
                   cb_data[16*j +: 16], entry_of(tile, 4*int'(cb_index) + j));
          errors++;
        end
      if (cb_last != (cb_index == 6'd63)) begin
        $display("ERROR tile %0d: cb_last with word %0d", tile, cb_index);
        errors++;
      end
      cb_expected_index = (cb_expected_index + 1) % 64;
      if (cb_last) begin
        code_time.push_back(cycle);
        coded_tiles++;
      end
    end
  end

  // Egress model. The lengths reach the egress in the codebook words,
  // which are checked above.
  always @(posedge clk) begin
    code_ready <= rst_n && !(egress_slow && ($urandom % 8 != 0));
    code_room  <= rst_n && !(egress_slow && ($urandom % 4 == 0));
    if (rst_n && code_valid && code_ready) begin
      int tile;
      tile = run_tile[recorded_tiles];
      for (int p = 0; p < 4; p++)
        if (int'(code_outliers[12*p +: 12]) != bin_of(tile, p, 255)) begin
          $display("ERROR tile %0d: partition %0d outliers %0d, expected %0d", tile, p,
                   code_outliers[12*p +: 12], bin_of(tile, p, 255));
          errors++;
        end
      recorded_tiles++;
    end
  end

  // Encoder model: a bank frees when the encoder starts the next tile
  int encode_next = 0;
  int encode_start = -1000000;
  bit bank_held = 1'b0;

  always @(posedge clk) begin
    cb_free <= 4'd0;
    if (rst_n && encode_next < coded_tiles && cycle >= run_end[encode_next]
        && cycle >= encode_start + TILE_TIME) begin
      if (bank_held)
        cb_free <= 4'hF;
      bank_held    <= 1'b1;
      encode_start <= cycle;
      encode_next  <= encode_next + 1;
    end
    else if (rst_n && bank_held && encode_next == run_tile.size() && cycle >= encode_start + TILE_TIME) begin
      cb_free   <= 4'hF;
      bank_held <= 1'b0;
    end
  end

  // Stage occupancy probes
  int stage_start [3];
  int stage_worst [3];
  int tree_steps_worst = 0;
  int tree_start = 0;
  logic [2:0] stage_busy;
  logic [2:0] stage_busy_last;

  assign stage_busy[0] = u_huff.u_tree.state != 2'd0;
  assign stage_busy[1] = u_huff.u_depth.state != 4'd0;
  assign stage_busy[2] = u_huff.u_code.running;

  always @(posedge clk) begin
    stage_busy_last <= stage_busy;
    for (int k = 0; k < 3; k++) begin
      if (stage_busy[k] && !stage_busy_last[k])
        stage_start[k] = cycle;
      if (!stage_busy[k] && stage_busy_last[k] && cycle - stage_start[k] > stage_worst[k])
        stage_worst[k] = cycle - stage_start[k];
    end
    if (u_huff.u_tree.count_accept)
      tree_start = cycle;
    if (u_huff.u_tree.state == 2'd1 && u_huff.u_tree.steps_left == 9'd0 && cycle - tree_start > tree_steps_worst)
      tree_steps_worst = cycle - tree_start;
  end

  // Builder clock gate
  int gated_cycles = 0;

  always @(posedge clk)
    if (rst_n && !u_huff.u_gate.open_request)
      gated_cycles++;

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((coded_tiles < run_tile.size() || recorded_tiles < run_tile.size() || busy || bank_held)
           && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      $display("ERROR: builder stopped with %0d of %0d codes", coded_tiles, run_tile.size());
      errors++;
    end
  endtask

  initial begin
    int worst_latency;
    int worst_gap;
    int first_full;
    real average;

    if (!$value$plusargs("cases=%s", case_file))
      case_file = "tests/cases/builder/tiles.hex";
    $readmemh(case_file, cases);
    tile_count = int'(cases[0]);
    if ($value$plusargs("latency=%d", latency_limit))
      ;
    for (int p = 0; p < 4; p++) begin
      part_run[p]  = 0;
      part_word[p] = 0;
    end
    hist_valid = 4'd0;
    cb_free    = 4'd0;
    code_ready = 1'b0;
    code_room  = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // One tile at a time, streams throttled and the egress slow
    throttle    = 1'b1;
    egress_slow = 1'b1;
    for (int t = 0; t < tile_count; t++) begin
      run_tile.push_back(t);
      run_end.push_back(cycle + 1);
      wait_idle();
    end
    $display("single tiles: %0d codes checked, stage worst %0d / %0d / %0d cycles, tree merge %0d cycles",
             coded_tiles, stage_worst[0], stage_worst[1], stage_worst[2], tree_steps_worst);

    // Back-to-back tiles that use all 256 symbols, one every tile time
    throttle    = 1'b0;
    egress_slow = 1'b0;
    first_full  = run_tile.size();
    for (int k = 0; k < 3; k++)
      stage_worst[k] = 0;
    begin
      int base;
      int n;
      base = cycle + 4;
      n = 0;
      for (int round = 0; round < 2; round++)
        for (int t = 0; t < tile_count; t++)
          if (kind_of(t) < FULL_KINDS) begin
            run_tile.push_back(t);
            run_end.push_back(base + TILE_TIME * n);
            n++;
          end
    end
    wait_idle();

    worst_latency = 0;
    worst_gap = 0;
    for (int i = first_full; i < run_tile.size(); i++) begin
      if (code_time[i] - run_end[i] > worst_latency)
        worst_latency = code_time[i] - run_end[i];
      if (i > first_full && code_time[i] - code_time[i-1] > worst_gap)
        worst_gap = code_time[i] - code_time[i-1];
    end
    $display("back-to-back: %0d tiles, worst latency %0d cycles after the last beat, worst gap %0d, stage worst %0d / %0d / %0d",
             run_tile.size() - first_full, worst_latency, worst_gap, stage_worst[0], stage_worst[1], stage_worst[2]);
    for (int k = 0; k < 3; k++)
      if (stage_worst[k] > TILE_TIME) begin
        $display("ERROR: stage %0d held a tile %0d cycles", k + 1, stage_worst[k]);
        errors++;
      end
    if (worst_latency > latency_limit) begin
      $display("ERROR: latency %0d above %0d", worst_latency, latency_limit);
      errors++;
    end
    // Latency that stays bounded over the run means one code every tile time
    average = real'(code_time[run_tile.size()-1] - code_time[first_full]) / real'(run_tile.size() - 1 - first_full);
    $display("back-to-back: one code every %0.1f cycles on average, tiles every %0d, latency first %0d last %0d",
             average, TILE_TIME, code_time[first_full] - run_end[first_full],
             code_time[run_tile.size()-1] - run_end[run_tile.size()-1]);
    $display("builder clock gated in %0d cycles", gated_cycles);
    if (gated_cycles == 0) begin
      $display("ERROR: builder clock never gated");
      errors++;
    end

    // Back-to-back again with the streams throttled and the egress slow, so
    // that every stage also waits on the next one
    throttle    = 1'b1;
    egress_slow = 1'b1;
    begin
      int base;
      base = cycle + 4;
      for (int t = 0; t < tile_count; t++) begin
        run_tile.push_back(t);
        run_end.push_back(base + 64 * t);
      end
    end
    wait_idle();
    $display("crowded run: %0d codes checked in all", coded_tiles);

    if (errors == 0 && coded_tiles == run_tile.size())
      $display("PASS: %0d codes", coded_tiles);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
