// ================================================================
// bfc_merge.sv - four partition histograms summed by word index
// ================================================================

module bfc_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Partition streams, partition p in field p
  input  logic [3:0]    hist_valid,
  output logic [3:0]    hist_ready,
  input  logic [23:0]   hist_index,
  // A partition counts at most 3,072 symbols a tile, so bins 15:12 stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  hist_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]    hist_last,

  // Merged stream, bin j at [14j+13:14j]
  output logic          merged_valid,
  input  logic          merged_ready,
  output logic [5:0]    merged_index,
  output logic [55:0]   merged_bins,
  output logic          merged_last,
  output logic [47:0]   merged_outliers
);

  localparam int DEPTH = 6;
  localparam int SLACK = 4;
  localparam int STORE = DEPTH - 1;

  // Queue heads, one register per partition
  logic [3:0]       head_valid;
  logic [5:0]       head_index [4];
  logic [47:0]      head_bins  [4];
  logic [3:0]       head_last;

  // Queue storage behind the heads
  logic [5:0]       store_index [4][STORE];
  logic [47:0]      store_bins  [4][STORE];
  logic             store_last  [4][STORE];

  // Pointers and fill levels
  // These are packed, because synthesis turns unpacked arrays of them into
  // memories widened to words of two queues, which renames the flip-flops.
  logic [3:0][2:0]       store_read;
  logic [3:0][2:0]       store_write;
  logic [3:0][STORE-1:0] store_fill;
  logic [3:0][DEPTH-1:0] queue_fill;

  logic [3:0]       lowest;
  logic [3:0]       take;
  logic [3:0]       done;
  logic             merge_step;
  logic             tile_end;
  logic [5:0]       lowest_index;

  // Pipeline registers
  logic             pick_valid;
  logic [5:0]       pick_index;
  logic [47:0]      pick_bins [4];
  logic             pick_last;
  logic [47:0]      pick_outliers;
  logic             pick_advance;
  logic             sum_advance;

  // ------------------------------------------------------------
  // Lowest head
  // ------------------------------------------------------------
  // Every pair of heads is compared at once rather than through a running
  // minimum, which would put four comparators in series ahead of the pops.
  always_comb begin
    lowest_index = 6'd0;
    for (int p = 0; p < 4; p++) begin
      lowest[p] = !done[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && !done[q] && head_index[q] < head_index[p])
          lowest[p] = 1'b0;
      end
      if (lowest[p])
        lowest_index = lowest_index | head_index[p];
    end
  end

  assign sum_advance  = !merged_valid || merged_ready;
  assign pick_advance = !pick_valid || sum_advance;
  assign merge_step   = pick_advance && ((head_valid | done) == 4'hF) && (done != 4'hF);
  assign take         = lowest & {4{merge_step}};
  assign tile_end     = merge_step && ((done | (lowest & head_last)) == 4'hF);

  // ------------------------------------------------------------
  // Partition queues
  // ------------------------------------------------------------
  // The head register is refilled from the storage, or straight from the
  // port when the storage is empty, in the cycle the head is taken.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic             head_open;
    logic             store_empty;
    logic             store_push;
    logic             store_pop;
    logic             head_load;
    logic [5:0]       input_index;
    logic [47:0]      input_bins;
    logic [5:0]       read_index;
    logic [47:0]      read_bins;
    logic             read_last;
    logic             head_clk;
    logic [STORE-1:0] fill_open;
    logic [STORE-1:0] fill_closed;
    logic [DEPTH-1:0] fill_taken;
    logic [DEPTH-1:0] fill_kept;
    logic             ready_taken;
    logic             ready_kept;
    logic [5:0]       head_index_register;
    logic [47:0]      head_bins_register;
    logic             head_last_register;

    assign input_index = hist_index[6*p +: 6];
    assign input_bins  = {hist_data[64*p+48 +: 12], hist_data[64*p+32 +: 12],
                          hist_data[64*p+16 +: 12], hist_data[64*p +: 12]};

    assign head_open   = take[p] || !head_valid[p];
    assign store_empty = !store_fill[p][0];
    assign store_pop   = head_open && !store_empty;
    assign store_push  = hist_valid[p] && !(head_open && store_empty);
    assign head_load   = head_open && (hist_valid[p] || !store_empty);

    // Storage slots
    for (genvar e = 0; e < STORE; e++) begin : g_slot
      logic             slot_clk;
      logic [5:0]       slot_index;
      logic [47:0]      slot_bins;
      logic             slot_last;

      bfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (store_push && (store_write[p] == 3'(e))),
        .reset     (!rst_n),
        .test_mode (test_mode),
        .clk_gated (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_index <= input_index;
        slot_bins  <= input_bins;
        slot_last  <= hist_last[p];
      end

      assign store_index[p][e] = slot_index;
      assign store_bins[p][e]  = slot_bins;
      assign store_last[p][e]  = slot_last;
    end

    // Oldest stored word as AND-OR over the decoded read pointer
    always_comb begin
      read_index = 6'd0;
      read_bins  = 48'd0;
      read_last  = 1'b0;
      for (int e = 0; e < STORE; e++) begin
        read_index = read_index | (store_index[p][e] & {6{store_read[p] == 3'(e)}});
        read_bins  = read_bins | (store_bins[p][e] & {48{store_read[p] == 3'(e)}});
        read_last  = read_last | (store_last[p][e] & (store_read[p] == 3'(e)));
      end
    end

    // Head register
    bfc_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .reset     (!rst_n),
      .test_mode (test_mode),
      .clk_gated (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_index_register <= store_empty ? input_index : read_index;
      head_bins_register  <= store_empty ? input_bins : read_bins;
      head_last_register  <= store_empty ? hist_last[p] : read_last;
    end

    assign head_index[p] = head_index_register;
    assign head_bins[p]  = head_bins_register;
    assign head_last[p]  = head_last_register;

    // Fill levels
    // The fill levels are thermometer codes, bit k set while more than k
    // words are held. Both outcomes of the take decision are prepared from
    // registers, so that take only selects between them.
    assign fill_open   = (!store_empty && !hist_valid[p]) ? {1'b0, store_fill[p][STORE-1:1]} : store_fill[p];
    assign fill_closed = hist_valid[p] ? {store_fill[p][STORE-2:0], 1'b1} : store_fill[p];
    assign fill_taken  = hist_valid[p] ? queue_fill[p] : {1'b0, queue_fill[p][DEPTH-1:1]};
    assign fill_kept   = hist_valid[p] ? {queue_fill[p][DEPTH-2:0], 1'b1} : queue_fill[p];
    assign ready_taken = hist_valid[p] ? !queue_fill[p][DEPTH-SLACK] : !queue_fill[p][DEPTH-SLACK+1];
    assign ready_kept  = hist_valid[p] ? !queue_fill[p][DEPTH-SLACK-1] : !queue_fill[p][DEPTH-SLACK];

    // Pointers and fill levels
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p]  <= 1'b0;
        store_read[p]  <= 3'd0;
        store_write[p] <= 3'd0;
        store_fill[p]  <= '0;
        queue_fill[p]  <= '0;
        hist_ready[p]  <= 1'b0;
      end
      else begin
        head_valid[p] <= (head_valid[p] && !take[p]) || !store_empty || hist_valid[p];
        if (store_push)
          store_write[p] <= (store_write[p] == 3'(STORE - 1)) ? 3'd0 : store_write[p] + 3'd1;
        if (store_pop)
          store_read[p] <= (store_read[p] == 3'(STORE - 1)) ? 3'd0 : store_read[p] + 3'd1;
        store_fill[p] <= head_open ? fill_open : fill_closed;
        queue_fill[p] <= take[p] ? fill_taken : fill_kept;
        hist_ready[p] <= take[p] ? ready_taken : ready_kept;
      end
    end
  end

  // ------------------------------------------------------------
  // Pick stage
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 4'd0;
      pick_valid <= 1'b0;
    end
    else begin
      if (merge_step)
        done <= tile_end ? 4'd0 : done | (lowest & head_last);
      if (pick_advance)
        pick_valid <= merge_step;
    end
  end

  logic             pick_clk;
  logic             sum_clk;

  bfc_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (merge_step),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (pick_clk)
  );

  // Word 63 is the last word of any tile that has it, so every partition
  // still in the tile pops its word 63 in the tile's final step and the
  // outlier counts need no holding register.
  always_ff @(posedge pick_clk) begin
    pick_index <= lowest_index;
    pick_last  <= tile_end;
    for (int p = 0; p < 4; p++) begin
      pick_bins[p] <= lowest[p] ? head_bins[p] : 48'd0;
      if (lowest[p] && head_index[p] == 6'd63)
        pick_outliers[12*p +: 12] <= head_bins[p][47:36];
      else
        pick_outliers[12*p +: 12] <= 12'd0;
    end
  end

  // ------------------------------------------------------------
  // Sum stage
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      merged_valid <= 1'b0;
    else if (sum_advance)
      merged_valid <= pick_valid;
  end

  bfc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_advance && pick_valid),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    merged_index    <= pick_index;
    merged_last     <= pick_last;
    merged_outliers <= pick_outliers;
    for (int j = 0; j < 4; j++)
      merged_bins[14*j +: 14] <= 14'(pick_bins[0][12*j +: 12]) + 14'(pick_bins[1][12*j +: 12])
                               + 14'(pick_bins[2][12*j +: 12]) + 14'(pick_bins[3][12*j +: 12]);
  end

endmodule
