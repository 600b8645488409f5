// ================================================================
// bfc_top.sv - Boarfish-COMP top level
// ================================================================

module bfc_top
  import bfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  fab_clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  fab_rst_n,
  input  logic                  reg_rst_n,

  // Input stream
  input  logic                  in_valid,
  input  logic                  in_row_end,
  input  logic                  in_tile_end,
  input  logic [IN_WIDTH-1:0]   in_data,
  output logic                  in_ready,

  // Output stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [OUT_WIDTH-1:0]  out_data,
  output logic                  out_tile_end,

  // Pass-through bus
  input  logic                  pt_in_valid,
  input  logic [PT_WIDTH-1:0]   pt_in_data,
  output logic                  pt_out_valid,
  output logic [PT_WIDTH-1:0]   pt_out_data,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  // The top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // ------------------------------------------------------------
  // Resets, one synchronizer per domain
  // ------------------------------------------------------------

  logic core_rst_n;
  logic fab_sync_rst_n;
  logic reg_sync_rst_n;

  bfc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  bfc_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n_pin  (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fab_sync_rst_n)
  );

  bfc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_sync_rst_n)
  );

  // ------------------------------------------------------------
  // Nets between units
  // ------------------------------------------------------------

  // Beats
  logic                             beat_valid;
  logic [IN_WIDTH-1:0]              beat_data;
  logic [31:0]                      beat_scale;
  logic [5:0]                       beat_index;
  logic                             beat_row_end;
  logic                             beat_tile_end;
  logic [PARTITIONS-1:0]            beat_ready;

  // Histograms
  logic [PARTITIONS-1:0]            hist_valid;
  logic [PARTITIONS-1:0]            hist_ready;
  logic [PARTITIONS-1:0][5:0]       hist_index;
  logic [PARTITIONS-1:0][63:0]      hist_data;
  logic [PARTITIONS-1:0]            hist_last;
  logic                             merged_valid;
  logic                             merged_ready;
  logic [5:0]                       merged_index;
  logic [55:0]                      merged_bins;
  logic                             merged_last;
  logic [47:0]                      merged_outliers;

  // Codes
  logic [PARTITIONS:0]              cb_valid;
  logic [PARTITIONS:0][5:0]         cb_index;
  logic [PARTITIONS:0][63:0]        cb_data;
  logic [PARTITIONS:0]              cb_last;
  logic [PARTITIONS-1:0]            cb_free;
  logic                             code_valid;
  logic                             code_ready;
  logic                             code_room;
  logic [47:0]                      code_outliers;

  // Outlier records
  logic [PARTITIONS-1:0]            olr_valid;
  logic [PARTITIONS-1:0]            olr_ready;
  logic [PARTITIONS-1:0][63:0]      olr_data;
  // The stores count slots, so the tile mark on the record stream is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0]            olr_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS-1:0]            olr_beat;
  logic [PARTITIONS-1:0]            olr_opened;
  logic                             store_read_request;
  logic [1:0]                       store_read_partition;
  logic [2:0]                       store_read_count;
  logic [1:0]                       store_read_lane;
  logic [3:0][63:0]                 store_read_data;
  logic [PARTITIONS-1:0][7:0]       stored_words;

  // Chunks
  logic [PARTITIONS-1:0]            enc_valid;
  logic [PARTITIONS-1:0]            enc_ready;
  logic [PARTITIONS-1:0][ENC_WIDTH-1:0] enc_data;
  logic [PARTITIONS-1:0]            enc_last;
  logic [PARTITIONS-1:0][15:0]      enc_bits;

  // Tile records
  logic                             tile_valid;
  logic                             tile_done;
  logic                             tile_sent;
  logic [31:0]                      tile_scale;
  logic [8:0]                       tile_first_beat;
  logic [9:0]                       tile_beat_count;
  logic [15:0]                      tile_sequence;

  // Configuration and status
  logic                             cfg_enable;
  logic [31:0]                      cfg_scale;
  logic                             row_mark_error;
  logic                             tile_mark_error;
  logic [31:0]                      tiles_emitted;
  logic [PARTITIONS-1:0]            part_busy;
  logic                             ingress_busy;
  logic                             egress_busy;
  logic                             builder_busy;
  logic                             busy;

  // ------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------

  bfc_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + PART_CHAINS*0 +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + PART_CHAINS*0 +: PART_CHAINS]),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready[0]),
    .in_data     (beat_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .in_scale    (beat_scale),
    .in_beat     (beat_index),
    .in_row_end  (beat_row_end),
    .in_tile_end (beat_tile_end),
    .hist_valid  (hist_valid[0]),
    .hist_ready  (hist_ready[0]),
    .hist_index  (hist_index[0]),
    .hist_data   (hist_data[0]),
    .hist_last   (hist_last[0]),
    .cb_valid    (cb_valid[0]),
    .cb_index    (cb_index[0]),
    .cb_data     (cb_data[0]),
    .cb_last     (cb_last[0]),
    .cb_free     (cb_free[0]),
    .olr_valid   (olr_valid[0]),
    .olr_ready   (olr_ready[0]),
    .olr_data    (olr_data[0]),
    .olr_last    (olr_last[0]),
    .olr_beat    (olr_beat[0]),
    .olr_opened  (olr_opened[0]),
    .enc_valid   (enc_valid[0]),
    .enc_ready   (enc_ready[0]),
    .enc_data    (enc_data[0]),
    .enc_last    (enc_last[0]),
    .enc_bits    (enc_bits[0]),
    .sts_busy    (part_busy[0])
  );

  bfc_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + PART_CHAINS*1 +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + PART_CHAINS*1 +: PART_CHAINS]),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready[1]),
    .in_data     (beat_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .in_scale    (beat_scale),
    .in_beat     (beat_index),
    .in_row_end  (beat_row_end),
    .in_tile_end (beat_tile_end),
    .hist_valid  (hist_valid[1]),
    .hist_ready  (hist_ready[1]),
    .hist_index  (hist_index[1]),
    .hist_data   (hist_data[1]),
    .hist_last   (hist_last[1]),
    .cb_valid    (cb_valid[1]),
    .cb_index    (cb_index[1]),
    .cb_data     (cb_data[1]),
    .cb_last     (cb_last[1]),
    .cb_free     (cb_free[1]),
    .olr_valid   (olr_valid[1]),
    .olr_ready   (olr_ready[1]),
    .olr_data    (olr_data[1]),
    .olr_last    (olr_last[1]),
    .olr_beat    (olr_beat[1]),
    .olr_opened  (olr_opened[1]),
    .enc_valid   (enc_valid[1]),
    .enc_ready   (enc_ready[1]),
    .enc_data    (enc_data[1]),
    .enc_last    (enc_last[1]),
    .enc_bits    (enc_bits[1]),
    .sts_busy    (part_busy[1])
  );

  bfc_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + PART_CHAINS*2 +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + PART_CHAINS*2 +: PART_CHAINS]),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready[2]),
    .in_data     (beat_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .in_scale    (beat_scale),
    .in_beat     (beat_index),
    .in_row_end  (beat_row_end),
    .in_tile_end (beat_tile_end),
    .hist_valid  (hist_valid[2]),
    .hist_ready  (hist_ready[2]),
    .hist_index  (hist_index[2]),
    .hist_data   (hist_data[2]),
    .hist_last   (hist_last[2]),
    .cb_valid    (cb_valid[2]),
    .cb_index    (cb_index[2]),
    .cb_data     (cb_data[2]),
    .cb_last     (cb_last[2]),
    .cb_free     (cb_free[2]),
    .olr_valid   (olr_valid[2]),
    .olr_ready   (olr_ready[2]),
    .olr_data    (olr_data[2]),
    .olr_last    (olr_last[2]),
    .olr_beat    (olr_beat[2]),
    .olr_opened  (olr_opened[2]),
    .enc_valid   (enc_valid[2]),
    .enc_ready   (enc_ready[2]),
    .enc_data    (enc_data[2]),
    .enc_last    (enc_last[2]),
    .enc_bits    (enc_bits[2]),
    .sts_busy    (part_busy[2])
  );

  bfc_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + PART_CHAINS*3 +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + PART_CHAINS*3 +: PART_CHAINS]),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready[3]),
    .in_data     (beat_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .in_scale    (beat_scale),
    .in_beat     (beat_index),
    .in_row_end  (beat_row_end),
    .in_tile_end (beat_tile_end),
    .hist_valid  (hist_valid[3]),
    .hist_ready  (hist_ready[3]),
    .hist_index  (hist_index[3]),
    .hist_data   (hist_data[3]),
    .hist_last   (hist_last[3]),
    .cb_valid    (cb_valid[3]),
    .cb_index    (cb_index[3]),
    .cb_data     (cb_data[3]),
    .cb_last     (cb_last[3]),
    .cb_free     (cb_free[3]),
    .olr_valid   (olr_valid[3]),
    .olr_ready   (olr_ready[3]),
    .olr_data    (olr_data[3]),
    .olr_last    (olr_last[3]),
    .olr_beat    (olr_beat[3]),
    .olr_opened  (olr_opened[3]),
    .enc_valid   (enc_valid[3]),
    .enc_ready   (enc_ready[3]),
    .enc_data    (enc_data[3]),
    .enc_last    (enc_last[3]),
    .enc_bits    (enc_bits[3]),
    .sts_busy    (part_busy[3])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ------------------------------------------------------------
  // West column
  // ------------------------------------------------------------

  bfc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_pin       (rst_n),
    .test_mode       (test_mode),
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
    .busy            (ingress_busy)
  );

  // Pass-through, stage 1 in the west column and stage 2 in the east
  logic                pass_valid;
  logic [PT_WIDTH-1:0] pass_data;

  bfc_pass u_pass_west (
    .clk       (fab_clk),
    .rst_n     (fab_sync_rst_n),
    .test_mode (test_mode),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pass_valid),
    .out_data  (pass_data)
  );

  bfc_pass u_pass_east (
    .clk       (fab_clk),
    .rst_n     (fab_sync_rst_n),
    .test_mode (test_mode),
    .in_valid  (pass_valid),
    .in_data   (pass_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // ------------------------------------------------------------
  // East column
  // ------------------------------------------------------------

  bfc_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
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
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .merged_valid    (merged_valid),
    .merged_ready    (merged_ready),
    .merged_index    (merged_index),
    .merged_bins     (merged_bins),
    .merged_last     (merged_last),
    .merged_outliers (merged_outliers),
    .cb_valid        (cb_valid),
    .cb_index        (cb_index),
    .cb_data         (cb_data),
    .cb_last         (cb_last),
    .cb_free         (cb_free),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_room       (code_room),
    .code_outliers   (code_outliers),
    .busy            (builder_busy)
  );

  bfc_outlier u_outlier (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .olr_valid      (olr_valid),
    .olr_data       (olr_data),
    .olr_ready      (olr_ready),
    .read_request   (store_read_request),
    .read_partition (store_read_partition),
    .read_count     (store_read_count),
    .read_lane      (store_read_lane),
    .read_data      (store_read_data),
    .stored_words   (stored_words)
  );

  bfc_egress u_egress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rst_n_pin            (rst_n),
    .test_mode            (test_mode),
    .tile_valid           (tile_valid),
    .tile_done            (tile_done),
    .tile_sent            (tile_sent),
    .tile_scale           (tile_scale),
    .tile_first_beat      (tile_first_beat),
    .tile_beat_count      (tile_beat_count),
    .tile_sequence        (tile_sequence),
    .cb_valid             (cb_valid[PARTITIONS]),
    .cb_index             (cb_index[PARTITIONS]),
    .cb_data              (cb_data[PARTITIONS]),
    .code_valid           (code_valid),
    .code_ready           (code_ready),
    .code_room            (code_room),
    .code_outliers        (code_outliers),
    .enc_valid            (enc_valid),
    .enc_data             (enc_data),
    .enc_last             (enc_last),
    .enc_bits             (enc_bits),
    .enc_ready            (enc_ready),
    .store_read_request   (store_read_request),
    .store_read_partition (store_read_partition),
    .store_read_count     (store_read_count),
    .store_read_lane      (store_read_lane),
    .store_read_data      (store_read_data),
    .stored_words         (stored_words),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_tile_end         (out_tile_end),
    .tiles_emitted        (tiles_emitted),
    .busy                 (egress_busy)
  );

  assign busy = ingress_busy || egress_busy || builder_busy || (part_busy != '0);

  bfc_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_sync_rst_n),
    .reg_rst_n_pin   (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_scale       (cfg_scale),
    .row_mark_error  (row_mark_error),
    .tile_mark_error (tile_mark_error),
    .busy            (busy),
    .tiles_emitted   (tiles_emitted)
  );

endmodule
