// ================================================================
// bfc_part.sv - lane partition of six lanes
// ================================================================

module bfc_part (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [bfc_pkg::PART_CHAINS-1:0] scan_in,
  output logic [bfc_pkg::PART_CHAINS-1:0] scan_out,

  // Beats
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [95:0]           in_data,
  input  logic [31:0]           in_scale,
  input  logic [5:0]            in_beat,
  input  logic                  in_row_end,
  input  logic                  in_tile_end,

  // Merged histogram
  output logic                  hist_valid,
  input  logic                  hist_ready,
  output logic [5:0]            hist_index,
  output logic [63:0]           hist_data,
  output logic                  hist_last,

  // Codebook broadcast
  input  logic                  cb_valid,
  input  logic [5:0]            cb_index,
  input  logic [63:0]           cb_data,
  input  logic                  cb_last,
  output logic                  cb_free,

  // Outlier records
  output logic                  olr_valid,
  input  logic                  olr_ready,
  output logic [63:0]           olr_data,
  output logic                  olr_last,
  output logic                  olr_beat,
  output logic                  olr_opened,

  // Chunk words
  output logic                  enc_valid,
  input  logic                  enc_ready,
  output logic [127:0]          enc_data,
  output logic                  enc_last,
  output logic [15:0]           enc_bits,

  output logic                  sts_busy
);

  localparam int LANES         = bfc_pkg::LANES;
  localparam int QUANT_LATENCY = 3;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic                  in_valid_q;
  logic [95:0]           in_data_q;
  logic [31:0]           in_scale_q;
  logic [5:0]            in_beat_q;
  logic                  in_row_end_q;
  logic                  in_tile_end_q;
  logic                  hist_ready_q;
  logic                  olr_ready_q;
  logic                  cb_valid_q;
  logic [5:0]            cb_index_q;
  logic [63:0]           cb_data_q;
  logic                  cb_last_q;
  logic                  enc_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q   <= 1'b0;
      hist_ready_q <= 1'b0;
      olr_ready_q  <= 1'b0;
      cb_valid_q   <= 1'b0;
      enc_ready_q  <= 1'b0;
    end
    else begin
      in_valid_q   <= in_valid;
      hist_ready_q <= hist_ready;
      olr_ready_q  <= olr_ready;
      cb_valid_q   <= cb_valid;
      enc_ready_q  <= enc_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q     <= in_data;
    in_scale_q    <= in_scale;
    in_beat_q     <= in_beat;
    in_row_end_q  <= in_row_end;
    in_tile_end_q <= in_tile_end;
    cb_index_q    <= cb_index;
    cb_data_q     <= cb_data;
    cb_last_q     <= cb_last;
  end

  // ----------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------

  logic                  in_ready_next;
  logic                  hist_bank_free;
  logic                  buffer_free;
  logic [3:0]            queue_words;
  logic                  beat_valid;
  logic [95:0]           beat_data;
  logic [31:0]           beat_scale;
  logic [5:0]            beat_index;
  logic                  beat_row_end;
  logic                  beat_tile_end;
  logic                  ingress_busy;

  bfc_part_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid_q),
    .in_ready       (in_ready_next),
    .in_data        (in_data_q),
    .in_scale       (in_scale_q),
    .in_beat        (in_beat_q),
    .in_row_end     (in_row_end_q),
    .in_tile_end    (in_tile_end_q),
    .hist_bank_free (hist_bank_free),
    .buffer_free    (buffer_free),
    .queue_words    (queue_words),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_scale     (beat_scale),
    .beat_index     (beat_index),
    .beat_row_end   (beat_row_end),
    .beat_tile_end  (beat_tile_end),
    .busy           (ingress_busy)
  );

  // ----------------------------------------------------------------
  // Quantizers and predictor
  // ----------------------------------------------------------------

  logic [LANES*17-1:0]   quant_q;
  logic [LANES-1:0]      quant_raw;
  logic [LANES*16-1:0]   quant_value;

  for (genvar l = 0; l < LANES; l++) begin : g_quant
    bfc_quant #(
      .LATENCY (QUANT_LATENCY)
    ) u_quant (
      .clk       (clk),
      .reset     (reset),
      .test_mode (test_mode),
      .in_valid  (beat_valid),
      .in_value  (beat_data[16*l+15:16*l]),
      .in_scale  (beat_scale),
      .out_q     (quant_q[17*l+16:17*l]),
      .out_raw   (quant_raw[l]),
      .out_value (quant_value[16*l+15:16*l])
    );
  end

  logic                  sym_valid;
  logic [LANES*8-1:0]    sym_symbols;
  logic [LANES*21-1:0]   sym_records;
  logic                  sym_row_end;
  logic                  sym_tile_end;

  bfc_predict #(
    .QUANT_LATENCY (QUANT_LATENCY)
  ) u_predict (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_row_end  (beat_row_end),
    .beat_tile_end (beat_tile_end),
    .quant_q       (quant_q),
    .quant_raw     (quant_raw),
    .quant_value   (quant_value),
    .sym_valid     (sym_valid),
    .sym_symbols   (sym_symbols),
    .sym_records   (sym_records),
    .sym_row_end   (sym_row_end),
    .sym_tile_end  (sym_tile_end)
  );

  // ----------------------------------------------------------------
  // Histograms
  // ----------------------------------------------------------------

  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_pending;
  logic [LANES-1:0]      lane_valid;
  logic [LANES*6-1:0]    lane_index;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0]      lane_pop;
  logic [LANES*64-1:0]   lane_data;
  logic                  hist_busy;
  logic                  hist_valid_next;
  logic [5:0]            hist_index_next;
  logic [63:0]           hist_data_next;
  logic                  hist_last_next;

  for (genvar l = 0; l < LANES; l++) begin : g_hist
    bfc_hist u_hist (
      .clk             (clk),
      .reset           (reset),
      .test_mode       (test_mode),
      .sym_valid       (sym_valid),
      .sym_symbol      (sym_symbols[8*l+7:8*l]),
      .sym_tile_end    (sym_tile_end),
      .readout_ready   (lane_ready[l]),
      .readout_pending (lane_pending[l]),
      .readout_valid   (lane_valid[l]),
      .readout_index   (lane_index[6*l+5:6*l]),
      .readout_last    (lane_last[l]),
      .readout_pop     (lane_pop[l]),
      .readout_data    (lane_data[64*l+63:64*l]),
      .bank_done       (hist_bank_free)
    );
  end

  bfc_hist_merge u_hist_merge (
    .clk            (clk),
    .reset          (reset),
    .lane_ready     (lane_ready),
    .lane_pending   (lane_pending),
    .lane_valid     (lane_valid),
    .lane_index     (lane_index),
    .lane_last      (lane_last),
    .lane_pop       (lane_pop),
    .lane_data      (lane_data),
    .hist_bank_free (hist_bank_free),
    .busy           (hist_busy),
    .hist_valid     (hist_valid_next),
    .hist_ready     (hist_ready_q),
    .hist_index     (hist_index_next),
    .hist_data      (hist_data_next),
    .hist_last      (hist_last_next)
  );

  // ----------------------------------------------------------------
  // Outlier records and tile buffers
  // ----------------------------------------------------------------

  logic                  report_beat;
  logic                  report_opened;
  logic                  record_valid;
  logic [127:0]          record_data;
  logic                  record_end;
  logic                  record_end_valid;
  logic [127:0]          record_end_data;
  logic [10:0]           record_end_count;
  logic                  record_take;
  logic                  record_read_valid;
  logic [127:0]          record_read_data;
  logic [2:0]            record_read_count;
  logic                  record_read_last;
  logic                  olr_valid_next;
  logic [63:0]           olr_data_next;
  logic                  olr_last_next;
  logic                  pack_busy;

  bfc_outlier_pack u_outlier_pack (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .sym_valid      (sym_valid),
    .sym_symbols    (sym_symbols),
    .sym_records    (sym_records),
    .sym_tile_end   (sym_tile_end),
    .report_beat    (report_beat),
    .report_opened  (report_opened),
    .word_valid     (record_valid),
    .word_data      (record_data),
    .end_valid      (record_end),
    .end_word_valid (record_end_valid),
    .end_word_data  (record_end_data),
    .end_records    (record_end_count),
    .read_take      (record_take),
    .read_valid     (record_read_valid),
    .read_data      (record_read_data),
    .read_count     (record_read_count),
    .read_last      (record_read_last),
    .olr_ready      (olr_ready_q),
    .olr_valid      (olr_valid_next),
    .olr_data       (olr_data_next),
    .olr_last       (olr_last_next),
    .busy           (pack_busy)
  );

  logic                  tile_valid;
  logic [8:0]            tile_last_beat;
  logic [7:0]            tile_last_word;
  logic                  read_enable;
  logic                  read_first;
  logic [127:0]          read_data;
  logic                  read_release;
  logic                  buffer_busy;

  bfc_tile_buffer u_tile_buffer (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .sym_valid         (sym_valid),
    .sym_symbols       (sym_symbols),
    .sym_tile_end      (sym_tile_end),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_end_valid  (record_end_valid),
    .record_end_data   (record_end_data),
    .record_end_count  (record_end_count),
    .queue_words       (queue_words),
    .buffer_free       (buffer_free),
    .tile_valid        (tile_valid),
    .tile_last_beat    (tile_last_beat),
    .tile_last_word    (tile_last_word),
    .read_enable       (read_enable),
    .read_first        (read_first),
    .read_data         (read_data),
    .read_release      (read_release),
    .record_take       (record_take),
    .record_read_valid (record_read_valid),
    .record_read_data  (record_read_data),
    .record_read_count (record_read_count),
    .record_read_last  (record_read_last),
    .busy              (buffer_busy)
  );

  // ----------------------------------------------------------------
  // Codebooks
  // ----------------------------------------------------------------

  logic [LANES-1:0]      code_complete;
  logic                  lookup_enable;
  logic                  lookup_bank;
  logic [LANES*8-1:0]    lookup_symbols;
  logic [LANES*16-1:0]   lookup_entries;

  for (genvar l = 0; l < LANES; l++) begin : g_codebook
    bfc_codebook u_codebook (
      .clk           (clk),
      .reset         (reset),
      .write_valid   (cb_valid_q),
      .write_index   (cb_index_q),
      .write_data    (cb_data_q),
      .write_last    (cb_last_q),
      .code_complete (code_complete[l]),
      .read_enable   (lookup_enable),
      .read_bank     (lookup_bank),
      .read_symbol   (lookup_symbols[8*l+7:8*l]),
      .read_entry    (lookup_entries[16*l+15:16*l])
    );
  end

  // ----------------------------------------------------------------
  // Encoder
  // ----------------------------------------------------------------

  logic                  cb_free_next;
  logic                  enc_valid_next;
  logic [127:0]          enc_data_next;
  logic                  enc_last_next;
  logic [15:0]           enc_bits_next;
  logic                  encoder_busy;

  bfc_encoder u_encoder (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .out_ready      (enc_ready_q),
    .tile_valid     (tile_valid),
    .tile_last_beat (tile_last_beat),
    .tile_last_word (tile_last_word),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_data      (read_data),
    .read_release   (read_release),
    .code_complete  (&code_complete),
    .lookup_enable  (lookup_enable),
    .lookup_bank    (lookup_bank),
    .lookup_symbols (lookup_symbols),
    .lookup_entries (lookup_entries),
    .cb_free        (cb_free_next),
    .enc_valid      (enc_valid_next),
    .enc_data       (enc_data_next),
    .enc_last       (enc_last_next),
    .enc_bits       (enc_bits_next),
    .busy           (encoder_busy)
  );

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  // Beats in flight from the ingress through the quantizers, the predictor
  // and the histogram update count as held. The window covers the predictor
  // output (QUANT_LATENCY + 2 cycles) and the update stages behind it.
  localparam int FLIGHT = QUANT_LATENCY + 6;

  logic [FLIGHT-1:0] beat_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_flight <= '0;
    end
    else begin
      beat_flight <= {beat_flight[FLIGHT-2:0], beat_valid};
    end
  end

  // sts_busy reaches the top a cycle after the top's ingress has let go of a
  // beat, so the beat on in_valid and in the input register counts as held.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready    <= 1'b0;
      hist_valid  <= 1'b0;
      cb_free     <= 1'b0;
      olr_valid   <= 1'b0;
      olr_beat    <= 1'b0;
      olr_opened  <= 1'b0;
      enc_valid   <= 1'b0;
      sts_busy    <= 1'b0;
    end
    else begin
      in_ready    <= in_ready_next;
      hist_valid  <= hist_valid_next;
      cb_free     <= cb_free_next;
      olr_valid   <= olr_valid_next;
      olr_beat    <= report_beat;
      olr_opened  <= report_opened;
      enc_valid   <= enc_valid_next;
      sts_busy    <= in_valid | in_valid_q | ingress_busy | (|beat_flight) | hist_busy
                   | hist_valid_next | pack_busy | olr_valid | buffer_busy | encoder_busy;
    end
  end

  always_ff @(posedge clk) begin
    hist_index <= hist_index_next;
    hist_data  <= hist_data_next;
    hist_last  <= hist_last_next;
    olr_data   <= olr_data_next;
    olr_last   <= olr_last_next;
    enc_data   <= enc_data_next;
    enc_last   <= enc_last_next;
    enc_bits   <= enc_bits_next;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_inputs = scan_en ^ (^scan_in) ^ sym_row_end ^ record_end;

endmodule
