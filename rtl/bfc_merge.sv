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

  // Input queues, one per partition
  logic [5:0]   queue_index [4][DEPTH];
  logic [47:0]  queue_bins  [4][DEPTH];
  logic         queue_last  [4][DEPTH];
  logic [2:0]   queue_read  [4];
  logic [2:0]   queue_write [4];
  logic [2:0]   queue_count [4];

  logic [3:0]   head_valid;
  logic [5:0]   head_index [4];
  logic [47:0]  head_bins  [4];
  logic [3:0]   head_last;
  logic [3:0]   take;
  logic [3:0]   done;
  logic [3:0]   done_next;
  logic         merge_step;
  logic         tile_end;
  logic [5:0]   lowest;

  // Pipeline registers
  logic         pick_valid;
  logic [5:0]   pick_index;
  logic [47:0]  pick_bins [4];
  logic         pick_last;
  logic [47:0]  pick_outliers;
  logic         pick_advance;
  logic         sum_advance;
  logic [47:0]  outlier_count;

  // Queue heads as AND-OR over the decoded read pointer, which maps
  // smaller than an indexed select
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_valid[p] = queue_count[p] != 3'd0;
      head_index[p] = 6'd0;
      head_bins[p]  = 48'd0;
      head_last[p]  = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        head_index[p] = head_index[p] | (queue_index[p][e] & {6{queue_read[p] == 3'(e)}});
        head_bins[p]  = head_bins[p] | (queue_bins[p][e] & {48{queue_read[p] == 3'(e)}});
        head_last[p]  = head_last[p] | (queue_last[p][e] & (queue_read[p] == 3'(e)));
      end
    end
  end

  // Lowest index among partitions still in the tile
  always_comb begin
    lowest = 6'd63;
    for (int p = 0; p < 4; p++) begin
      if (!done[p] && head_index[p] < lowest)
        lowest = head_index[p];
    end
  end

  assign sum_advance  = !merged_valid || merged_ready;
  assign pick_advance = !pick_valid || sum_advance;
  assign merge_step   = pick_advance && ((head_valid | done) == 4'hF) && (done != 4'hF);

  always_comb begin
    for (int p = 0; p < 4; p++)
      take[p] = merge_step && !done[p] && head_index[p] == lowest;
    done_next = done | (take & head_last);
    tile_end  = merge_step && done_next == 4'hF;
  end

  // Queue storage and flow control
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [2:0] count_next;

    assign count_next = queue_count[p] + {2'd0, hist_valid[p]} - {2'd0, take[p]};

    for (genvar e = 0; e < DEPTH; e++) begin : g_slot
      logic        slot_clk;
      logic [5:0]  slot_index;
      logic [47:0] slot_bins;
      logic        slot_last;

      bfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (hist_valid[p] && (queue_write[p] == 3'(e))),
        .reset     (!rst_n),
        .test_mode (test_mode),
        .clk_gated (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_index <= hist_index[6*p +: 6];
        slot_bins  <= {hist_data[64*p+48 +: 12], hist_data[64*p+32 +: 12],
                       hist_data[64*p+16 +: 12], hist_data[64*p +: 12]};
        slot_last  <= hist_last[p];
      end

      assign queue_index[p][e] = slot_index;
      assign queue_bins[p][e]  = slot_bins;
      assign queue_last[p][e]  = slot_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read[p]  <= 3'd0;
        queue_write[p] <= 3'd0;
        queue_count[p] <= 3'd0;
        hist_ready[p]  <= 1'b0;
      end
      else begin
        if (hist_valid[p])
          queue_write[p] <= (queue_write[p] == 3'(DEPTH - 1)) ? 3'd0 : queue_write[p] + 3'd1;
        if (take[p])
          queue_read[p] <= (queue_read[p] == 3'(DEPTH - 1)) ? 3'd0 : queue_read[p] + 3'd1;
        queue_count[p] <= count_next;
        hist_ready[p]  <= count_next <= 3'(DEPTH - SLACK);
      end
    end
  end

  // Pick stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done          <= 4'd0;
      pick_valid    <= 1'b0;
      outlier_count <= 48'd0;
    end
    else begin
      if (merge_step)
        done <= tile_end ? 4'd0 : done_next;
      if (pick_advance)
        pick_valid <= merge_step;
      if (tile_end)
        outlier_count <= 48'd0;
      else
        for (int p = 0; p < 4; p++)
          if (take[p] && head_index[p] == 6'd63)
            outlier_count[12*p +: 12] <= head_bins[p][47:36];
    end
  end

  logic pick_clk;
  logic sum_clk;

  bfc_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (merge_step),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_index <= lowest;
    pick_last  <= tile_end;
    for (int p = 0; p < 4; p++) begin
      pick_bins[p] <= take[p] ? head_bins[p] : 48'd0;
      if (take[p] && head_index[p] == 6'd63)
        pick_outliers[12*p +: 12] <= head_bins[p][47:36];
      else
        pick_outliers[12*p +: 12] <= outlier_count[12*p +: 12];
    end
  end

  // Sum stage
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
