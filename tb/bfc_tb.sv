// ================================================================
// bfc_tb.sv - top-level self-checking testbench of bfc_top
// ================================================================

`timescale 1ns/1ps

module bfc_tb;

  import bfc_tb_pkg::*;

  // ==============================================================
  // Run settings
  // ==============================================================

  string test_name;
  int    seed;
  real   clk_period;
  int    max_errors_shown = 30;
  int    error_count = 0;
  real   watchdog_ns = 200000.0;

  localparam real FAB_PERIOD  = 1.0;
  localparam real REG_PERIOD  = 4.0;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 3.0;
  localparam real FAB_RESET_NS  = 2.0;
  localparam real REG_RESET_NS  = 20.0;

  // ==============================================================
  // Clocks and resets
  // ==============================================================

  logic clk;
  logic fab_clk;
  logic reg_clk;
  logic rst_n;
  logic fab_rst_n;
  logic reg_rst_n;

  // The three clocks start at different phases, so no edges coincide
  initial begin
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.337;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.171;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==============================================================
  // Design under test
  // ==============================================================

  logic         in_valid;
  logic         in_ready;
  logic [383:0] in_data;
  logic         in_row_end;
  logic         in_tile_end;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_tile_end;
  logic         pt_in_valid;
  logic [511:0] pt_in_data;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         test_mode;
  logic         scan_en;
  logic [131:0] scan_in;
  logic [131:0] scan_out;

  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  bfc_top dut (
    .clk          (clk),
    .fab_clk      (fab_clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .fab_rst_n    (fab_rst_n),
    .reg_rst_n    (reg_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_row_end   (in_row_end),
    .in_tile_end  (in_tile_end),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_tile_end (out_tile_end),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==============================================================
  // Reporting
  // ==============================================================

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= max_errors_shown)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // ==============================================================
  // Core-domain bookkeeping
  // ==============================================================

  typedef struct packed {
    logic [383:0] data;
    logic         row_end;
    logic         tile_end;
  } source_beat_t;

  source_beat_t source_queue[$];
  logic [255:0] tile_words[$];

  longint cycle = 0;
  longint first_accept_cycle = 0;
  longint last_accept_cycle = 0;
  longint beats_accepted = 0;
  longint values_checked = 0;
  longint raw_checked = 0;
  longint records_checked = 0;
  int     records_peak = 0;
  longint tiles_decoded = 0;
  longint tiles_since_reset;
  longint forced_closes = 0;
  longint words_received = 0;
  longint last_output_cycle = 0;
  int     expected_sequence;

  // Source position by the marks and the 64-beat rule
  int source_row;
  int source_beat;
  bit expect_row_error;
  bit expect_tile_error;

  // Per-tile expectations
  logic [31:0] scale_a;
  logic [31:0] scale_b;
  int          epoch = 0;
  int          enable_state;
  bit          strict_framing = 1'b1;
  bit          flush_source;
  int          valid_gap_percent = 0;
  int          ready_low_percent = 0;
  bit          hold_out_ready_low = 1'b0;

  // Model stream comparison
  logic [256:0] model_words[8192];
  int           model_word_count = 0;
  longint       model_word_base = 0;
  bit           compare_words = 1'b0;
  bit           no_compare = 1'b0;

  typedef struct packed {
    logic [383:0] data;
    logic [9:0]   position;
    logic         must_end;
    logic [31:0]  scale_a;
    logic [31:0]  scale_b;
    logic [63:0]  cycle;
    logic [15:0]  epoch;
    logic         held;
    logic         epoch_any;
  } expected_beat_t;

  int accepted_while_disabled = 0;

  // Tile shapes expected from the admission rule
  typedef struct {
    int first;
    int count;
  } shape_t;

  shape_t expected_shapes[$];
  bit     check_shapes = 1'b0;
  int     unmarked_lengths[$];

  // Cycle of one chosen accepted beat
  longint marked_beat = -1;
  longint marked_cycle = 0;

  // Build latency bound, last beat to the tile's first word
  bit     measure_latency = 1'b0;
  longint build_latency_max = 0;
  longint run_latency_max = 0;
  int     latency_tiles = 0;
  longint first_word_cycle = 0;

  // Per-tile latency lines, one name for each tile pushed with a name
  string  latency_names[$];
  longint tile_latency[$];
  longint tile_last_beat[$];
  longint tile_end_cycle = 0;

  // Port event times for the STATUS.busy reads
  real accept_time = 0.0;
  real tile_end_time = 0.0;
  real request_time = 0.0;
  real answer_time = 0.0;

  expected_beat_t pending[$];

  // ==============================================================
  // Input driver and acceptance
  // ==============================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_valid && in_ready) begin
      expected_beat_t entry;
      bit row_closes;
      bit tile_closes;
      if (!rst_n)
        fail("in_ready high with rst_n low");
      // The input buffer takes two beats while the enable is clear
      if (enable_state == 0) begin
        accepted_while_disabled = accepted_while_disabled + 1;
        if (accepted_while_disabled > 2)
          fail("third beat accepted while CTRL.enable is clear");
      end

      row_closes  = source_beat == 63 || in_row_end;
      tile_closes = (row_closes && source_row == 7) || in_tile_end;
      if (in_row_end && source_beat != 63)
        expect_row_error = 1'b1;
      if ((in_tile_end && !(row_closes && source_row == 7)) || (row_closes && source_row == 7 && !in_tile_end))
        expect_tile_error = 1'b1;

      entry.data     = in_data;
      entry.position = 10'(source_row * 64 + source_beat);
      entry.must_end = tile_closes || (row_closes && source_beat != 63);
      entry.scale_a  = scale_a;
      entry.scale_b  = scale_b;
      entry.cycle    = 64'(cycle);
      entry.epoch    = 16'(epoch);
      entry.held     = enable_state == 0 || enable_state == 3;
      entry.epoch_any = enable_state == 3;
      pending.push_back(entry);

      if (tile_closes) begin
        source_row  = 0;
        source_beat = 0;
      end
      else if (row_closes) begin
        source_row  = source_row + 1;
        source_beat = 0;
      end
      else begin
        source_beat = source_beat + 1;
      end

      if (beats_accepted == 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      accept_time = $realtime;
      if (beats_accepted == marked_beat)
        marked_cycle = cycle;
      beats_accepted = beats_accepted + 1;
      void'(source_queue.pop_front());
    end

    // Next beat, held until accepted
    if (flush_source) begin
      source_queue.delete();
      flush_source = 1'b0;
      in_valid    <= 1'b0;
      in_row_end  <= 1'b0;
      in_tile_end <= 1'b0;
    end
    else if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end
    else if (source_queue.size() > 0 && ($urandom % 100) >= valid_gap_percent) begin
      in_valid    <= 1'b1;
      in_data     <= source_queue[0].data;
      in_row_end  <= source_queue[0].row_end;
      in_tile_end <= source_queue[0].tile_end;
    end
    else begin
      in_valid    <= 1'b0;
      in_data     <= {12{$urandom}};
      in_row_end  <= 1'($urandom);
      in_tile_end <= 1'($urandom);
    end
  end

  // ==============================================================
  // Output port: ready, stability, decoding
  // ==============================================================

  logic         last_out_valid;
  logic         last_out_ready;
  logic [255:0] last_out_data;
  logic         last_out_tile_end;
  logic         last_rst_n;

  always @(posedge clk) begin
    if (!rst_n && out_valid)
      fail("out_valid high with rst_n low");
    if (!rst_n && in_ready)
      fail("in_ready high with rst_n low");

    // Held word must stay until taken
    if (rst_n && last_rst_n && last_out_valid && !last_out_ready) begin
      if (!out_valid)
        fail("out_valid dropped before out_ready");
      else if (out_data != last_out_data || out_tile_end != last_out_tile_end)
        fail("out_data changed while out_valid && !out_ready");
    end
    last_out_valid    <= out_valid;
    last_out_ready    <= out_ready;
    last_out_data     <= out_data;
    last_out_tile_end <= out_tile_end;
    last_rst_n        <= rst_n;

    if (out_valid && out_ready && rst_n) begin
      if (compare_words && !no_compare) begin
        if (words_received - model_word_base >= model_word_count)
          fail($sformatf("output word %0d beyond the model stream of %0d words", words_received - model_word_base, model_word_count));
        else if ({out_tile_end, out_data} !== model_words[words_received - model_word_base])
          fail($sformatf("output word %0d differs from the model: %h %h, model %h", words_received - model_word_base, out_tile_end, out_data,
                         model_words[words_received - model_word_base]));
      end
      words_received = words_received + 1;
      last_output_cycle = cycle;
      tile_words.push_back(out_data);
      if (tile_words.size() == 1)
        first_word_cycle = cycle;
      if (out_tile_end) begin
        tile_end_time = $realtime;
        decode_tile();
        tile_words.delete();
      end
      else if (tile_words.size() > 2000) begin
        fail("no out_tile_end within 2000 words");
        tile_words.delete();
      end
    end

    if (hold_out_ready_low)
      out_ready <= 1'b0;
    else
      out_ready <= ($urandom % 100) >= ready_low_percent;
  end

  // Asynchronous edges of the core reset
  always @(negedge rst_n) begin
    #0.001;
    if (in_ready)
      fail("in_ready high just after rst_n fell");
    if (out_valid)
      fail("out_valid high just after rst_n fell");
    core_reset_bookkeeping();
  end

  function automatic void core_reset_bookkeeping();
    if (tile_words.size() > 0)
      note($sformatf("core reset drops a partial tile of %0d words", tile_words.size()));
    tile_words.delete();
    pending.delete();
    flush_source      = 1'b1;
    expected_sequence = 0;
    tiles_since_reset = 0;
    source_row        = 0;
    source_beat       = 0;
    expect_row_error  = 1'b0;
    expect_tile_error = 1'b0;
    scale_a           = SCALE_ONE;
    scale_b           = SCALE_ONE;
    enable_state      = 0;
    epoch             = epoch + 1;
    accepted_while_disabled = 0;
  endfunction

  // ==============================================================
  // Tile decoder
  // ==============================================================

  // Loop bounds held in variables, so the compiler keeps these loops rolled
  int partition_count = 4;
  int lane_count      = 6;
  int value_count     = 24;

  int q_values[4][3072];
  int lengths[256];
  int length_count[16];
  int first_code[16];
  int first_index[16];
  int sorted_symbols[256];
  int symbol_count[256];

  function automatic bit stream_bit(input int word_index, input int bit_index);
    return tile_words[word_index + bit_index / 256][bit_index % 256];
  endfunction

  function automatic void decode_tile();
    logic [255:0] header;
    logic [31:0]  scale;
    int           first_beat;
    int           beat_count;
    int           outlier_count[4];
    int           sequence_number;
    int           word_count;
    int           slots;
    int           slot_base[4];
    int           outlier_words;
    int           chunk_base;
    int           kraft;
    int           used;
    int           ones;
    expected_beat_t beats[$];
    string        where;
    int           tile_epoch;

    word_count = tile_words.size();
    tiles_decoded = tiles_decoded + 1;
    where = $sformatf("tile %0d", tiles_decoded - 1);
    if (word_count < 5) begin
      fail($sformatf("%s: only %0d words", where, word_count));
      return;
    end

    // Header word 0
    header          = tile_words[0];
    scale           = header[31:0];
    first_beat      = int'(header[40:32]);
    beat_count      = int'(header[50:41]);
    sequence_number = int'(header[114:99]);
    for (int p = 0; p < 4; p++) begin
      outlier_count[p] = int'(header[51 + 12 * p +: 12]);
      records_checked  = records_checked + outlier_count[p];
      if (outlier_count[p] > records_peak)
        records_peak = outlier_count[p];
    end
    if (header[255:115] != 0)
      fail($sformatf("%s: header bits 255:115 not zero", where));
    if (sequence_number != (expected_sequence & 16'hFFFF))
      fail($sformatf("%s: sequence %0d, expected %0d", where, sequence_number, expected_sequence & 16'hFFFF));
    expected_sequence = expected_sequence + 1;
    tiles_since_reset = tiles_since_reset + 1;
    if (!scale_valid(scale)) begin
      fail($sformatf("%s: header R %h is not a valid scale", where, scale));
      return;
    end
    if (beat_count < 1 || beat_count > 512 || first_beat + beat_count > 512) begin
      fail($sformatf("%s: first beat %0d, beat count %0d", where, first_beat, beat_count));
      return;
    end

    // Beats of this tile
    if (pending.size() < beat_count) begin
      fail($sformatf("%s: %0d beats in the header, only %0d accepted and not yet emitted", where, beat_count, pending.size()));
      pending.delete();
      return;
    end
    for (int i = 0; i < beat_count; i++)
      beats.push_back(pending.pop_front());
    if (check_shapes) begin
      if (expected_shapes.size() == 0)
        fail($sformatf("%s: first beat %0d, %0d beats, no tile expected", where, first_beat, beat_count));
      else begin
        shape_t shape;
        shape = expected_shapes.pop_front();
        if (shape.first != first_beat || shape.count != beat_count)
          fail($sformatf("%s: first beat %0d, %0d beats, expected %0d and %0d", where, first_beat, beat_count, shape.first, shape.count));
      end
    end
    if (measure_latency) begin
      longint latency;
      latency = first_word_cycle - longint'(beats[beat_count - 1].cycle);
      if (latency > build_latency_max)
        build_latency_max = latency;
      latency_tiles = latency_tiles + 1;
      tile_latency.push_back(latency);
      tile_last_beat.push_back(longint'(beats[beat_count - 1].cycle));
      // A first word right behind the previous tile's last one waited for the port
      if (latency_names.size() > 0)
        $display("LATENCY %s %0d after_previous %0d", latency_names.pop_front(), latency, first_word_cycle - tile_end_cycle);
    end
    tile_end_cycle = cycle;
    tile_epoch = -1;
    if (scale != beats[0].scale_a && scale != beats[0].scale_b)
      fail($sformatf("%s: R %h, the first beat expects %h or %h", where, scale, beats[0].scale_a, beats[0].scale_b));
    for (int i = 0; i < beat_count; i++) begin
      if (int'(beats[i].position) != first_beat + i) begin
        fail($sformatf("%s: beat %0d is at source position %0d, the header gives %0d", where, i, beats[i].position, first_beat + i));
        break;
      end
      if (i < beat_count - 1 && beats[i].must_end) begin
        fail($sformatf("%s: the tile runs past the close at source position %0d", where, beats[i].position));
        break;
      end
      if (!beats[i].epoch_any) begin
        if (tile_epoch < 0)
          tile_epoch = int'(beats[i].epoch);
        else if (int'(beats[i].epoch) != tile_epoch) begin
          fail($sformatf("%s: the tile spans a disable of CTRL.enable", where));
          break;
        end
      end
    end
    if (!beats[beat_count - 1].must_end) begin
      forced_closes = forced_closes + 1;
      unmarked_lengths.push_back(beat_count);
      if (strict_framing)
        fail($sformatf("%s: tile ends at source position %0d without a mark or count close", where, beats[beat_count - 1].position));
    end

    // Code lengths and canonical codes
    for (int l = 0; l < 16; l++)
      length_count[l] = 0;
    kraft = 0;
    used  = 0;
    for (int s = 0; s < 256; s++) begin
      lengths[s] = int'(tile_words[1 + s / 64][4 * (s % 64) +: 4]);
      symbol_count[s] = 0;
      if (lengths[s] > 12)
        fail($sformatf("%s: symbol %0d has length %0d", where, s, lengths[s]));
      else if (lengths[s] > 0) begin
        length_count[lengths[s]] = length_count[lengths[s]] + 1;
        kraft = kraft + (1 << (12 - lengths[s]));
        used = used + 1;
      end
    end
    if (kraft > 4096) begin
      fail($sformatf("%s: code lengths break the Kraft inequality (%0d/4096)", where, kraft));
      return;
    end
    if (used == 1 && kraft != 2048)
      fail($sformatf("%s: a single used symbol must have length 1", where));
    begin
      int code;
      int index;
      code  = 0;
      index = 0;
      for (int l = 1; l <= 12; l++) begin
        first_code[l]  = code;
        first_index[l] = index;
        for (int s = 0; s < 256; s++)
          if (lengths[s] == l) begin
            sorted_symbols[index] = s;
            index = index + 1;
          end
        code = (code + length_count[l]) << 1;
      end
    end

    // Outlier words
    slots = 0;
    for (int p = 0; p < 4; p++) begin
      slot_base[p] = slots;
      slots = slots + (outlier_count[p] + 2) / 3;
    end
    outlier_words = (slots + 3) / 4;
    chunk_base    = 5 + outlier_words;
    if (chunk_base > word_count) begin
      fail($sformatf("%s: %0d outlier words do not fit in %0d words", where, outlier_words, word_count));
      return;
    end
    for (int i = 0; i < outlier_words * 4; i++) begin
      logic [63:0] slot;
      slot = tile_words[5 + i / 4][64 * (i % 4) +: 64];
      if (i >= slots && slot != 0)
        fail($sformatf("%s: outlier padding slot %0d not zero", where, i));
      if (slot[63])
        fail($sformatf("%s: outlier slot %0d bit 63 set", where, i));
    end
    for (int p = 0; p < 4; p++)
      if (outlier_count[p] % 3 != 0) begin
        logic [63:0] slot;
        slot = tile_words[5 + (slot_base[p] + outlier_count[p] / 3) / 4][64 * ((slot_base[p] + outlier_count[p] / 3) % 4) +: 64];
        for (int j = outlier_count[p] % 3; j < 3; j++)
          if (slot[21 * j +: 21] != 0)
            fail($sformatf("%s: unused record %0d of partition %0d not zero", where, j, p));
      end

    // Chunks, in partition order
    begin
      int word_index;
      word_index = chunk_base;
      for (int p = 0; p < partition_count; p++) begin
        logic [255:0] length_word;
        int           chunk_bits;
        int           data_words;
        int           bit_pointer;
        int           records_used;
        int           escapes;
        if (word_index >= word_count) begin
          fail($sformatf("%s: stream ends before chunk %0d", where, p));
          return;
        end
        length_word = tile_words[word_index];
        chunk_bits  = int'(length_word[15:0]);
        data_words  = (chunk_bits + 255) / 256;
        if (length_word[255:16] != 0)
          fail($sformatf("%s: chunk %0d length word has bits above 15", where, p));
        if (word_index + 1 + data_words > word_count) begin
          fail($sformatf("%s: chunk %0d of %0d bits runs past the tile's last word", where, p, chunk_bits));
          return;
        end
        bit_pointer  = 0;
        records_used = 0;
        escapes      = 0;
        for (int i = 0; i < beat_count; i++) begin
          int position;
          position = first_beat + i;
          for (int lane = 0; lane < lane_count; lane++) begin
            int symbol;
            int code;
            int index;
            int q;
            int prediction;
            int residual;
            bit raw;
            logic [15:0] raw_value;
            logic [15:0] value;

            // One canonical code, first bit lowest
            symbol = -1;
            code   = 0;
            for (int l = 1; l <= 12; l++) begin
              if (bit_pointer >= chunk_bits) begin
                fail($sformatf("%s: chunk %0d runs out of bits at beat %0d lane %0d", where, p, i, lane));
                return;
              end
              code = (code << 1) | int'(stream_bit(word_index + 1, bit_pointer));
              bit_pointer = bit_pointer + 1;
              if (length_count[l] > 0 && code >= first_code[l] && code - first_code[l] < length_count[l]) begin
                symbol = sorted_symbols[first_index[l] + code - first_code[l]];
                break;
              end
            end
            if (symbol < 0) begin
              fail($sformatf("%s: chunk %0d holds no valid code at bit %0d", where, p, bit_pointer));
              return;
            end
            symbol_count[symbol] = symbol_count[symbol] + 1;

            // Prediction from the neighbours inside the tile
            index = position * 6 + lane;
            prediction = 0;
            if (lane > 0 || position % 64 > 0)
              if (index - 1 >= first_beat * 6)
                prediction = prediction + q_values[p][index - 1];
            if (index - 384 >= first_beat * 6)
              prediction = prediction + q_values[p][index - 384];
            if ((lane > 0 || position % 64 > 0) && index - 385 >= first_beat * 6)
              prediction = prediction - (q_values[p][index - 385]);

            raw = 1'b0;
            raw_value = 16'h0;
            if (symbol == 255) begin
              logic [20:0] record;
              int slot_index;
              escapes = escapes + 1;
              if (records_used >= outlier_count[p]) begin
                fail($sformatf("%s: partition %0d has more escapes than its %0d records", where, p, outlier_count[p]));
                return;
              end
              slot_index = slot_base[p] + records_used / 3;
              record = tile_words[5 + slot_index / 4][64 * (slot_index % 4) + 21 * (records_used % 3) +: 21];
              records_used = records_used + 1;
              if (record[20]) begin
                raw = 1'b1;
                raw_value = record[15:0];
                if (record[19:16] != 0)
                  fail($sformatf("%s: raw record bits 19:16 not zero", where));
                q = 0;
              end
              else begin
                if (record[19:18] != 0)
                  fail($sformatf("%s: residual record bits 19:18 not zero", where));
                residual = int'(signed'(record[17:0]));
                if (residual >= -127 && residual <= 127)
                  fail($sformatf("%s: residual record %0d fits a symbol", where, residual));
                q = prediction + residual;
              end
            end
            else begin
              residual = (symbol % 2 == 0) ? symbol / 2 : -(symbol + 1) / 2;
              q = prediction + residual;
            end
            q_values[p][index] = q;

            // Value against the beat that was sent
            value = beats[i].data[16 * (6 * p + lane) +: 16];
            check_value(where, p, i, lane, value, scale, raw, raw_value, q);
          end
        end
        if (bit_pointer != chunk_bits)
          fail($sformatf("%s: chunk %0d holds %0d bits, the codes use %0d", where, p, chunk_bits, bit_pointer));
        for (int b = chunk_bits; b < data_words * 256; b++)
          if (stream_bit(word_index + 1, b))
            fail($sformatf("%s: chunk %0d padding bit %0d set", where, p, b));
        if (records_used != outlier_count[p])
          fail($sformatf("%s: partition %0d used %0d of %0d records", where, p, records_used, outlier_count[p]));
        word_index = word_index + 1 + data_words;
      end
      if (word_index != word_count)
        fail($sformatf("%s: %0d words, the fields account for %0d", where, word_count, word_index));
    end

    // Every symbol with a length is used, and every used symbol has one
    for (int s = 0; s < 256; s++)
      if ((symbol_count[s] > 0) != (lengths[s] > 0))
        fail($sformatf("%s: symbol %0d used %0d times with length %0d", where, s, symbol_count[s], lengths[s]));

    // Lengths of the specified builder for the decoded histogram
    builder_lengths();
    begin
      int differing;
      int first;
      differing = 0;
      first     = -1;
      for (int s = 0; s < 256; s++)
        if (builder_length[s] != lengths[s]) begin
          if (first < 0)
            first = s;
          differing = differing + 1;
        end
      if (differing > 0)
        fail($sformatf("%s: %0d code lengths differ from the builder's, first symbol %0d (count %0d, length %0d, expected %0d)",
                       where, differing, first, symbol_count[first], lengths[first], builder_length[first]));
    end
  endfunction

  // ==============================================================
  // Code lengths of the specified builder
  // ==============================================================

  int symbol_key[256];
  int rank_symbol[256];
  int leaf_weight[256];
  int inner_weight[256];
  int step_leaves[256];
  int depth_count[13];
  int builder_length[256];

  // Counts below 16 exact, above that an exponent and three mantissa bits
  function automatic int bucket_key(input int count);
    int e;
    if (count < 16)
      return count;
    e = 4;
    while ((count >> (e + 1)) != 0)
      e = e + 1;
    return 8 * (e - 2) + ((count >> (e - 3)) & 7);
  endfunction

  // Smallest count of a key
  function automatic int key_weight(input int key);
    if (key < 16)
      return key;
    return (8 + key % 8) << (key / 8 - 1);
  endfunction

  function automatic void builder_lengths();
    int used;
    int leaf_next;
    int inner_next;
    int inner_count;
    int depth;
    int remaining;
    int below;
    int excess;
    int rank;
    int never;
    never = 1 << 30;
    for (int s = 0; s < 256; s++) begin
      builder_length[s] = 0;
      symbol_key[s] = symbol_count[s] > 0 ? bucket_key(symbol_count[s]) : 0;
    end
    for (int d = 0; d <= 12; d++)
      depth_count[d] = 0;

    // Rank by key, then by symbol
    used = 0;
    for (int k = 1; k < 128; k++)
      for (int s = 0; s < 256; s++)
        if (symbol_key[s] == k) begin
          rank_symbol[used] = s;
          leaf_weight[used] = key_weight(k);
          used = used + 1;
        end
    if (used == 0)
      return;
    if (used == 1) begin
      builder_length[rank_symbol[0]] = 1;
      return;
    end

    // Two-queue merge, a leaf wins a tie
    leaf_next   = 0;
    inner_next  = 0;
    inner_count = 0;
    for (int step = 0; step < used - 1; step++) begin
      int l0;
      int l1;
      int i0;
      int i1;
      l0 = leaf_next < used ? leaf_weight[leaf_next] : never;
      l1 = leaf_next + 1 < used ? leaf_weight[leaf_next + 1] : never;
      i0 = inner_next < inner_count ? inner_weight[inner_next] : never;
      i1 = inner_next + 1 < inner_count ? inner_weight[inner_next + 1] : never;
      if (l1 <= i0) begin
        inner_weight[inner_count] = l0 + l1;
        leaf_next = leaf_next + 2;
        step_leaves[step] = 2;
      end
      else if (i1 < l0) begin
        inner_weight[inner_count] = i0 + i1;
        inner_next = inner_next + 2;
        step_leaves[step] = 0;
      end
      else begin
        inner_weight[inner_count] = l0 + i0;
        leaf_next  = leaf_next + 1;
        inner_next = inner_next + 1;
        step_leaves[step] = 1;
      end
      inner_count = inner_count + 1;
    end

    // Leaves per depth from the root down, deeper leaves counted at 12
    depth     = 0;
    remaining = 1;
    below     = 0;
    for (int step = used - 2; step >= 0; step--) begin
      depth_count[depth + 1 > 12 ? 12 : depth + 1] += step_leaves[step];
      below     = below + 2 - step_leaves[step];
      remaining = remaining - 1;
      if (remaining == 0) begin
        depth     = depth + 1;
        remaining = below;
        below     = 0;
      end
    end

    // Limit
    excess = -4096;
    for (int d = 1; d <= 12; d++)
      excess = excess + (depth_count[d] << (12 - d));
    for (int i = 0; i < excess; i++) begin
      int b;
      b = 11;
      while (b > 1 && depth_count[b] == 0)
        b = b - 1;
      depth_count[b]     -= 1;
      depth_count[b + 1] += 2;
      depth_count[12]    -= 1;
    end

    // Longest codes to the lowest ranks
    rank = 0;
    for (int l = 12; l >= 1; l--)
      for (int i = 0; i < depth_count[l]; i++) begin
        builder_length[rank_symbol[rank]] = l;
        rank = rank + 1;
      end
  endfunction

  // One value: raw decision, q and the bound
  function automatic void check_value(input string where, input int p, input int beat, input int lane,
                                      input logic [15:0] value, input logic [31:0] scale,
                                      input bit raw, input logic [15:0] raw_value, input int q);
    int          q_expected;
    bit          raw_expected;
    logic [31:0] x;
    {raw_expected, q_expected} = quantize(value, scale);
    values_checked = values_checked + 1;
    if (raw) begin
      raw_checked = raw_checked + 1;
      if (raw_value != value)
        fail($sformatf("%s: beat %0d value %0d raw %h, sent %h", where, beat, 6 * p + lane, raw_value, value));
      if (!raw_expected)
        fail($sformatf("%s: beat %0d value %0d (%h, R %h) came back raw, expected q %0d", where, beat, 6 * p + lane, value, scale, q_expected));
      return;
    end
    if (q < -32767 || q > 32767)
      fail($sformatf("%s: beat %0d value %0d decodes to q %0d", where, beat, 6 * p + lane, q));
    if (raw_expected)
      fail($sformatf("%s: beat %0d value %0d (%h, R %h) must be raw, decoded q %0d", where, beat, 6 * p + lane, value, scale, q));
    else if (q != q_expected)
      fail($sformatf("%s: beat %0d value %0d (%h, R %h) decodes to q %0d, expected %0d", where, beat, 6 * p + lane, value, scale, q, q_expected));
    x = reconstruct(q, scale);
    if (!within_bound(x, value, scale))
      fail($sformatf("%s: beat %0d value %0d (%h, R %h) decodes to %h, outside 1/(2R)", where, beat, 6 * p + lane, value, scale, x));
  endfunction

  // ==============================================================
  // Pass-through
  // ==============================================================

  logic         pt_history_valid[3];
  logic [511:0] pt_history_data[3];
  bit           pt_history_quiet[3];
  bit           pt_history_first[3];
  bit           pt_history_bypass[3];
  bit           pt_release_check = 1'b0;
  longint       pt_release_checked = 0;
  int           fab_edges_since_release = 0;
  bit           fab_low_last_edge = 1'b0;
  bit           fab_low_two_edges = 1'b0;
  bit           pt_reset_done = 1'b0;
  int           pt_valid_percent = 70;
  longint       pt_checked = 0;
  longint       pt_dropped = 0;

  always @(posedge fab_clk) begin
    bit quiet;
    bit in_window;

    // The pass-through registers start unknown, and the reset reaches them
    // through the fab_clk synchronizer: pt_out_valid means nothing before
    // the third fab_clk edge of the first fab_rst_n pulse.
    if (fab_low_two_edges)
      pt_reset_done = 1'b1;

    // Output against the input two cycles back
    in_window = !pt_history_quiet[1] || !fab_rst_n || fab_low_last_edge;
    if (!pt_reset_done) begin
      // not judged before the reset has acted
    end
    else if (fab_low_two_edges && pt_out_valid)
      fail("pt_out_valid high after the second fab_clk edge of fab_rst_n");
    else if (pt_out_valid) begin
      if (!pt_history_valid[1])
        fail("pt_out_valid without pt_in_valid two fab_clk cycles earlier");
      else if (pt_out_data != pt_history_data[1])
        fail("pt_out_data differs from pt_in_data two fab_clk cycles earlier");
      else
        pt_checked = pt_checked + 1;
    end
    else if (pt_history_valid[1]) begin
      if (in_window)
        pt_dropped = pt_dropped + 1;
      else
        fail("pt_in beat lost or delayed");
    end

    // First word after fab_rst_n rises passes only with the synchronizer bypassed
    if (pt_history_first[1] && pt_history_valid[1]) begin
      if (pt_history_bypass[1] && !pt_out_valid)
        fail("test_mode: pt_in word of the first fab_clk edge after fab_rst_n rose was lost");
      else if (!pt_history_bypass[1] && pt_out_valid)
        fail("pt_in word of the first fab_clk edge after fab_rst_n rose was passed");
      else
        pt_release_checked = pt_release_checked + 1;
    end

    // Input of this cycle
    pt_history_first[1]  <= pt_history_first[0];
    pt_history_bypass[1] <= pt_history_bypass[0];
    pt_history_first[0]  <= pt_release_check && fab_rst_n && fab_edges_since_release == 0;
    pt_history_bypass[0] <= test_mode;
    if (!fab_rst_n)
      fab_edges_since_release = 0;
    else if (fab_edges_since_release < 100)
      fab_edges_since_release = fab_edges_since_release + 1;
    quiet = fab_rst_n && fab_edges_since_release > 3;
    pt_history_valid[1] <= pt_history_valid[0];
    pt_history_data[1]  <= pt_history_data[0];
    pt_history_quiet[1] <= pt_history_quiet[0] && quiet;
    pt_history_valid[0] <= pt_in_valid;
    pt_history_data[0]  <= pt_in_data;
    pt_history_quiet[0] <= quiet;
    fab_low_two_edges   <= fab_low_last_edge && !fab_rst_n;
    fab_low_last_edge   <= !fab_rst_n;

    // Next input
    pt_in_valid <= ($urandom % 100) < pt_valid_percent;
    for (int i = 0; i < 16; i++)
      pt_in_data[32 * i +: 32] <= $urandom;
  end

  // ==============================================================
  // Register port
  // ==============================================================

  logic        last_reg_req;
  logic        last_reg_ack;
  logic [31:0] last_reg_rdata;
  logic        last_reg_error;
  logic        last_reg_rst_n;

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack)
      fail("reg_ack high with reg_rst_n low");
    if (reg_rst_n && last_reg_rst_n) begin
      if (reg_ack && !last_reg_ack && !last_reg_req)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && last_reg_ack && last_reg_req)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && last_reg_ack && (reg_rdata != last_reg_rdata || reg_error != last_reg_error))
        fail("reg_rdata or reg_error changed while reg_ack was high");
    end
    if (reg_req && !last_reg_req)
      request_time = $realtime;
    if (reg_ack && !last_reg_ack)
      answer_time = $realtime;
    last_reg_req   <= reg_req;
    last_reg_ack   <= reg_ack;
    last_reg_rdata <= reg_rdata;
    last_reg_error <= reg_error;
    last_reg_rst_n <= reg_rst_n;
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack)
      fail("reg_ack high just after reg_rst_n fell");
  end

  // Extra sampling of the reset rules between the slow clock's edges
  always @(posedge clk) begin
    if (!reg_rst_n && reg_ack)
      fail("reg_ack high with reg_rst_n low");
  end

  logic [31:0] register_rdata;
  bit          register_error;
  bit          register_aborted;

  // Four-phase access; aborted when reg_rst_n cuts it
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            input bit immediate = 1'b0);
    int waited;
    register_aborted = 1'b0;
    register_error   = 1'b0;
    register_rdata   = 32'h0;

    // Immediate requests start between reg_clk edges, right after a reset ends
    if (immediate) begin
      reg_req   = 1'b1;
      reg_write = write;
      reg_addr  = address;
      reg_wdata = wdata;
    end
    else begin
      @(posedge reg_clk);
      reg_req   <= 1'b1;
      reg_write <= write;
      reg_addr  <= address;
      reg_wdata <= wdata;
    end
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        register_aborted = 1'b1;
        break;
      end
      if (reg_ack)
        break;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("no reg_ack within 200 reg_clk cycles (address %h)", address));
        register_aborted = 1'b1;
        break;
      end
    end
    register_rdata     = reg_rdata;
    register_error     = reg_error;
    reg_req   <= 1'b0;
    reg_write <= $urandom;
    reg_addr  <= $urandom;
    reg_wdata <= $urandom;
    if (register_aborted)
      return;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n)
        break;
      waited = waited + 1;
      if (waited > 200) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end
  endtask

  // Writes with the tile expectations they imply
  task automatic reg_write_checked(input logic [7:0] address, input logic [31:0] wdata, output bit error,
                                   input bit immediate = 1'b0);
    if (address == 8'h01 && scale_valid(wdata))
      scale_b = wdata;
    // The input buffer's two beats can still wait for admission as the clear lands
    if (address == 8'h00 && !wdata[0] && enable_state != 0) begin
      enable_state = 3;
      for (int i = pending.size() - 2; i < pending.size(); i++)
        if (i >= 0)
          pending[i].epoch_any = 1'b1;
    end
    if (address == 8'h00 && wdata[0])
      enable_state = enable_state == 0 ? 2 : enable_state;
    reg_access(1'b1, address, wdata, immediate);
    error = register_error;
    if (register_aborted) begin
      error = 1'b1;
      return;
    end
    if (address == 8'h01) begin
      if (!error) begin
        scale_a = wdata;
        scale_b = wdata;
      end
      else begin
        scale_b = scale_a;
      end
    end
    if (address == 8'h00) begin
      if (!error && !wdata[0]) begin
        if (enable_state != 0)
          epoch = epoch + 1;
        enable_state = 0;
        accepted_while_disabled = 0;
      end
      else if (!error && wdata[0]) begin
        // Beats held while disabled start the new tile under the current R
        foreach (pending[i])
          if (pending[i].held) begin
            pending[i].scale_b = scale_b;
            pending[i].held    = 1'b0;
          end
        enable_state = 1;
        accepted_while_disabled = 0;
      end
    end
    if (address == 8'h02 && !error) begin
      if (wdata[0])
        expect_row_error = 1'b0;
      if (wdata[1])
        expect_tile_error = 1'b0;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output bit error);
    reg_access(1'b0, address, 32'h0);
    data  = register_rdata;
    error = register_error || register_aborted;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit error;
    reg_read(address, data, error);
    if (error)
      fail($sformatf("read of %h answered with reg_error", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] wdata, input bit expected_error);
    bit error;
    reg_write_checked(address, wdata, error);
    if (error != expected_error)
      fail($sformatf("write of %h to %h: reg_error %0d, expected %0d", wdata, address, error, expected_error));
  endtask

  // ==============================================================
  // Stimulus
  // ==============================================================

  // Field in quantization steps; kind 0 smooth with noise and spikes, 1 uniform steps
  int  field_kind = 0;
  real noise_steps = 4.0;
  int  spike_per_mille = 2;
  int  spike_spacing = 0;
  int  tile_counter = 0;

  function automatic real field_steps(input int tile, input int row, input int column);
    real base;
    real noise;
    base = 90.0 * $sin(0.011 * column + 0.7 * tile + 0.05 * row) * $cos(0.031 * row + 0.0013 * column);
    noise = 0.0;
    for (int i = 0; i < 3; i++)
      noise = noise + (real'($urandom % 65536) / 32768.0 - 1.0);
    noise = noise * noise_steps;
    if (($urandom % 1000) < spike_per_mille)
      noise = noise + (($urandom % 2) ? 1.0 : -1.0) * real'(300 + $urandom % 3000);

    // Spikes every spike_spacing strip columns, moved by 13 a row
    if (spike_spacing > 0 && (column % 384) % spike_spacing == (13 * row + 7 * tile) % spike_spacing)
      noise = noise + (($urandom % 2) ? 1.0 : -1.0) * real'(400 + $urandom % 2000);
    return base + noise;
  endfunction

  function automatic logic [383:0] make_beat(input logic [31:0] scale, input int tile, input int position);
    logic [383:0] beat;
    real r;
    r = scale_real(scale);
    for (int v = 0; v < value_count; v++) begin
      int column;
      column = 384 * (v / 6) + 6 * (position % 64) + v % 6;
      if (field_kind == 1)
        beat[16 * v +: 16] = to_bf16(real'(int'($urandom % 64) - 31));
      else
        beat[16 * v +: 16] = to_bf16(field_steps(tile, position / 64, column) / r);
    end
    return beat;
  endfunction

  // One instance of the field arithmetic serves every run, at a clk edge
  logic [31:0]  generator_scale;
  int           generator_tile;
  int           generator_first;
  int           generator_count;
  bit           generator_busy = 1'b0;
  logic [383:0] generated[$];

  always @(posedge clk) begin
    if (generator_busy) begin
      for (int i = 0; i < generator_count; i++)
        generated.push_back(make_beat(generator_scale, generator_tile, generator_first + i));
      generator_busy = 1'b0;
    end
  end

  task automatic generate_beats(input logic [31:0] scale, input int tile, input int first, input int count);
    generated.delete();
    generator_scale = scale;
    generator_tile  = tile;
    generator_first = first;
    generator_count = count;
    generator_busy  = 1'b1;
    wait (!generator_busy);
  endtask

  // A source tile of 512 beats with marks
  task automatic push_tile(input logic [31:0] scale, input bit row_marks = 1'b1, input bit tile_mark = 1'b1);
    generate_beats(scale, tile_counter, 0, 512);
    for (int b = 0; b < 512; b++) begin
      source_beat_t beat;
      beat.data     = generated.pop_front();
      beat.row_end  = row_marks && b % 64 == 63;
      beat.tile_end = tile_mark && b == 511;
      source_queue.push_back(beat);
    end
    tile_counter = tile_counter + 1;
  endtask

  task automatic push_beat(input logic [383:0] data, input bit row_end, input bit tile_end);
    source_beat_t beat;
    beat.data     = data;
    beat.row_end  = row_end;
    beat.tile_end = tile_end;
    source_queue.push_back(beat);
  endtask

  task automatic wait_accepted(input int timeout_cycles = 200000);
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || in_valid) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        fail($sformatf("input stalled with %0d beats left", source_queue.size()));
        return;
      end
    end
  endtask

  // Every accepted beat decoded, output quiet
  task automatic wait_drained(input int quiet_cycles = 6000);
    wait_accepted();
    while (pending.size() > 0 || tile_words.size() > 0) begin
      @(posedge clk);
      if (cycle - last_output_cycle > quiet_cycles && cycle - last_accept_cycle > quiet_cycles) begin
        fail($sformatf("output stopped with %0d beats not emitted", pending.size()));
        pending.delete();
        tile_words.delete();
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Registers after the output drained
  task automatic check_idle_registers();
    logic [31:0] data;
    bit error;
    reg_read(8'h02, data, error);
    if (error)
      fail("STATUS read answered with reg_error");
    else begin
      if (data[0] != expect_row_error || data[1] != expect_tile_error)
        fail($sformatf("STATUS %h, expected row_mark_error %0d tile_mark_error %0d", data, expect_row_error, expect_tile_error));
      if (data[8])
        fail("STATUS.busy set with nothing in flight");
    end
    expect_read(8'h03, 32'(tiles_since_reset));
  endtask

  task automatic enable_core(input logic [31:0] scale);
    expect_write(8'h01, scale, 1'b0);
    expect_write(8'h00, 32'h1, 1'b0);
  endtask

  // ==============================================================
  // Resets
  // ==============================================================

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input real length_ns);
    fab_rst_n = 1'b0;
    #(length_ns);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up(input real length_ns);
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(length_ns + 0.213);
    rst_n     = 1'b1;
    #0.29;
    fab_rst_n = 1'b1;
    #0.53;
    reg_rst_n = 1'b1;
  endtask

  // ==============================================================
  // Runs
  // ==============================================================

  // Scales used by the runs
  localparam logic [31:0] SCALE_FOUR    = 32'h4083_3333;
  localparam logic [31:0] SCALE_FIFTY   = 32'h4249_999A;
  localparam logic [31:0] SCALE_FIVE    = 32'h40A3_3333;
  localparam logic [31:0] SCALE_HUNDRED = 32'h42C8_0000;

  // R = 4.0973, which keeps every product of the field out of the guard band
  localparam logic [31:0] SCALE_SPIKES  = 32'h4083_1D15;

  // Run times
  real run_start_ns;

  task automatic run_test(input string name);
    case (name)
      "workload":    run_workload();
      "edges":       run_edges();
      "scale":       run_scale();
      "marks":       run_marks();
      "outliers":    run_outliers();
      "outliers5":   run_outliers5();
      "worst":       run_worst();
      "latency":     run_latency();
      "stalls":      run_stalls();
      "rst_core":    run_rst_core();
      "rst_fab":     run_rst_fab();
      "rst_reg":     run_rst_reg();
      "rst_fab_reg": run_rst_fab_reg();
      "rst_min":     run_rst_min();
      "rst_edge":    run_rst_edge();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic real print_rate(input string figure, input bit with_cycles = 1'b1);
    real rate;
    longint span;
    span = last_accept_cycle - first_accept_cycle + 1;
    rate = real'(beats_accepted * 24) / real'(span);
    $display("FIGURE %s %0.3f", figure, rate);
    if (with_cycles)
      $display("FIGURE cycles %0d", span);
    return rate;
  endfunction

  // Largest build latency of one part, kept for the run's figure
  function automatic void print_part_latency(input string figure);
    $display("FIGURE %s %0d", figure, build_latency_max);
    if (build_latency_max > run_latency_max)
      run_latency_max = build_latency_max;
    build_latency_max = 0;
  endfunction

  // Rate over the beats from marked_beat on
  function automatic real print_segment_rate(input string figure);
    real rate;
    rate = real'((beats_accepted - marked_beat) * 24) / real'(last_accept_cycle - marked_cycle + 1);
    $display("FIGURE %s %0.3f", figure, rate);
    return rate;
  endfunction

  // ------------------------------------------------------------
  // Sustained workload, output always ready
  // ------------------------------------------------------------

  task automatic run_workload();
    watchdog_ns = 60000.0;
    power_up(20.0);
    wait_clk(10);
    load_model_case("workload");
    if (model_beat_count == 0) begin
      note("no model case tests/cases/workload, the bench generates the field");
      enable_core(SCALE_FOUR);
      for (int t = 0; t < 8; t++)
        push_tile(SCALE_FOUR);
    end
    else begin
      compare_words = model_word_count > 0;
      enable_core(model_scales[0]);
      push_model_beats();
    end
    wait_drained();
    check_idle_registers();
    if (forced_closes != 0)
      fail($sformatf("%0d forced closes on the workload", forced_closes));

    // One beat every cycle at full rate
    if (print_rate("values_per_cycle") < 24.0)
      fail("workload below 24 values a cycle");
  endtask

  // ------------------------------------------------------------
  // Ties and range edges, checked after decoding
  // ------------------------------------------------------------

  logic [15:0] special_values[$];
  int          specials_skipped;

  function automatic void add_special(input logic [15:0] value, input logic [31:0] scale);
    special_values.push_back(value);
  endfunction

  // Values whose nearest FP32 would overflow are counted; the accepted range of R
  // leaves none, so any count fails the run
  logic [31:0] filter_scale;
  bit          filter_busy = 1'b0;
  logic [15:0] filter_kept[$];

  always @(posedge clk) begin
    if (filter_busy) begin
      filter_kept.delete();
      foreach (special_values[i]) begin
        logic [32:0] quantized;
        quantized = quantize(special_values[i], filter_scale);
        if (!quantized[32] && quantized[31:0] != 0 && reconstruct(int'(quantized[31:0]), filter_scale)[30:23] == 8'hFF)
          specials_skipped = specials_skipped + 1;
        else
          filter_kept.push_back(special_values[i]);
      end
      special_values = filter_kept;
      filter_busy = 1'b0;
    end
  end

  // Zeros carrying the special values, one per partition and beat, ended by a tile mark
  task automatic push_special_tiles(input logic [31:0] scale);
    int count;
    filter_scale = scale;
    filter_busy  = 1'b1;
    wait (!filter_busy);
    do begin
      count = (special_values.size() + 3) / 4 + 1;
      if (count > 512)
        count = 512;
      wait_accepted();
      expect_write(8'h01, scale, 1'b0);
      for (int b = 0; b < count; b++) begin
        logic [383:0] data;
        data = '0;
        for (int p = 0; p < 4; p++)
          if (special_values.size() > 0)
            data[16 * (6 * p + int'($urandom % 6)) +: 16] = special_values.pop_front();
        push_beat(data, b % 64 == 63, b == count - 1);
      end
    end while (special_values.size() > 0);
  endtask

  // Counts of symbols 1 and 2 (first) and 3 and 4 (second) in each tile.
  // Symbol 0 takes the rest, so its count reaches the keys above 84.
  localparam int KEY_TILES = 21;
  localparam int KEY_FIRST [KEY_TILES] = '{6144, 5632, 5120, 4608, 4096, 3840, 3584, 3328, 3072, 2560, 2304,
                                           1664, 1536, 1280,  960,  320, 2816, 1792, 1152,  832,  768};
  localparam int KEY_SECOND[KEY_TILES] = '{   0,    0,    0,    0,    0,    0,    0,    0,    0,  256,  256,
                                            640,  512,  256,   64,  192, 1920, 1408,  896, 1024, 1216};

  // A full source tile under R = 1 with chosen symbol counts. Even rows hold
  // r at even strip columns and zeros elsewhere, odd rows are all zeros, so
  // each column pair gives residuals r and -r in both rows and q never leaves
  // the exact BF16 integers. Each pair adds 2 to symbols 2r and 2r - 1.
  task automatic push_key_tile(input int first_count, input int second_count);
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      int row;
      data = '0;
      row  = b / 64;
      if (row % 2 == 0)
        for (int p = 0; p < 4; p++)
          for (int l = 0; l < 6; l += 2) begin
            int pair;
            pair = ((row / 2) * 4 + p) * 192 + (6 * (b % 64) + l) / 2;
            if (pair < first_count / 2)
              data[16 * (6 * p + l) +: 16] = 16'h3F80;
            else if (pair < (first_count + second_count) / 2)
              data[16 * (6 * p + l) +: 16] = 16'h4000;
          end
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  task automatic run_edges();
    logic [31:0] scale;
    watchdog_ns = 120000.0;
    strict_framing = 1'b0;
    specials_skipped = 0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_ONE);

    // Model case, word for word
    load_model_case("edges");
    if (model_beat_count > 0) begin
      compare_words = model_word_count > 0;
      push_model_beats();
      wait_drained();
      compare_words = 1'b0;
    end
    else begin
      note("no model case tests/cases/edges");
    end

    // Every exponent, ties at k + 1/2, symbol edges, 32767.5
    scale = SCALE_ONE;
    for (int e = 0; e < 256; e++)
      for (int m = 0; m < 4; m++)
        for (int s = 0; s < 2; s++)
          add_special({1'(s), 8'(e), 7'(m == 0 ? 7'h00 : m == 1 ? 7'h01 : m == 2 ? 7'h40 : 7'h7F)}, scale);
    for (int k = 0; k < 128; k++) begin
      add_special(to_bf16(real'(k) + 0.5), scale);
      add_special(to_bf16(-real'(k) - 0.5), scale);
    end
    for (int i = 0; i < 10; i++) begin
      int magnitude;
      magnitude = i == 0 ? 126 : i == 1 ? 127 : i == 2 ? 128 : i == 3 ? 129 : i == 4 ? 254 :
                  i == 5 ? 255 : i == 6 ? 256 : i == 7 ? 32512 : i == 8 ? 32640 : 32768;
      add_special(to_bf16(real'(magnitude)), scale);
      add_special(to_bf16(-real'(magnitude)), scale);
    end
    push_special_tiles(scale);

    // Exact ties with R = 3
    scale = 32'h4040_0000;
    for (int k = 0; k < 128; k++) begin
      add_special(to_bf16(real'(k) + 0.5), scale);
      add_special(to_bf16(-real'(k) - 0.5), scale);
      add_special(to_bf16((real'(k) + 0.5) / 3.0), scale);
    end
    push_special_tiles(scale);

    // 32640 x (1 + 2^-8) is exactly 32767.5, one step below it gives 32767
    for (int j = 0; j < 2; j++) begin
      scale = j == 0 ? 32'h3F80_8000 : 32'h3F80_7FFF;
      for (int v = 16'h46F8; v <= 16'h4701; v++) begin
        add_special(16'(v), scale);
        add_special(16'(v) | 16'h8000, scale);
      end
      push_special_tiles(scale);
    end

    // Subnormal inputs under the largest R accepted
    scale = 32'h7E7F_FFFF;
    for (int m = 1; m < 128; m++) begin
      add_special(16'(m), scale);
      add_special(16'(m) | 16'h8000, scale);
    end
    for (int e = 1; e < 12; e++)
      for (int m = 0; m < 128; m += 21)
        add_special({1'b0, 8'(e), 7'(m)}, scale);
    push_special_tiles(scale);

    // Positive subnormals kept raw under R near 2^125. Each m x Mr is less
    // than 128 above 2^30, so X lies within 2^-24 above the tie at 1/2.
    for (int i = 0; i < 3; i++) begin
      logic [15:0] value;
      value = i == 0 ? 16'h007F : i == 1 ? 16'h0064 : 16'h0041;
      scale = i == 0 ? 32'h7E01_0205 : i == 1 ? 32'h7E23_D70B : 32'h7E7C_0FC1;
      for (int copy = 0; copy < 24; copy++)
        add_special(value, scale);
      push_special_tiles(scale);
    end

    // A tile of zeros uses symbol 0 alone
    wait_accepted();
    for (int b = 0; b < 512; b++)
      push_beat('0, b % 64 == 63, b == 511);

    // Symbol counts in every bucket key from 60 to 91
    wait_accepted();
    expect_write(8'h01, SCALE_ONE, 1'b0);
    for (int t = 0; t < KEY_TILES; t++)
      push_key_tile(KEY_FIRST[t], KEY_SECOND[t]);

    // Largest inputs under the smallest R accepted
    scale = 32'h0380_0000;
    for (int e = 230; e < 255; e++)
      for (int m = 0; m < 128; m += 9) begin
        add_special({1'b0, 8'(e), 7'(m)}, scale);
        add_special({1'b1, 8'(e), 7'(m)}, scale);
      end
    push_special_tiles(scale);

    // The review's case (R 100, v 2.125) and values near ties under R 100
    scale = SCALE_HUNDRED;
    add_special(16'h4008, scale);
    add_special(16'hC008, scale);
    for (int k = 0; k < 400; k++)
      add_special(to_bf16((real'(k) + 0.5) / 100.0), scale);
    push_special_tiles(scale);

    wait_drained();
    check_idle_registers();
    if (specials_skipped != 0)
      fail($sformatf("%0d values decode to an overflowing FP32 under an accepted R", specials_skipped));
  endtask

  // ------------------------------------------------------------
  // R changed mid-stream, enable cleared mid-tile, register map
  // ------------------------------------------------------------

  task automatic run_scale();
    longint start;
    logic [31:0] data;
    bit error;
    int tiles_before;
    watchdog_ns = 100000.0;
    strict_framing = 1'b0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FIFTY);

    // SCALE written while a tile is in flight
    for (int t = 0; t < 3; t++)
      push_tile(SCALE_FIFTY);
    wait (beats_accepted >= 700);
    expect_write(8'h01, SCALE_FIVE, 1'b0);
    reg_read(8'h02, data, error);
    if (error || !data[8])
      fail($sformatf("STATUS.busy clear during traffic (%h, error %0d)", data, error));
    for (int t = 0; t < 2; t++)
      push_tile(SCALE_FIVE);

    // Back-to-back SCALE writes across tiles
    wait (beats_accepted >= 1900);
    for (int i = 0; i < 4; i++)
      expect_write(8'h01, i == 0 ? 32'h4124_CCCD : i == 1 ? 32'h4202_CCCD : i == 2 ? 32'h3F02_8F5C : SCALE_FIFTY, 1'b0);
    wait_drained();

    // 300 beats at R 50, enable cleared, R 5, enable set
    start = beats_accepted;
    push_tile(SCALE_FIFTY);
    wait (beats_accepted >= start + 300);
    expect_write(8'h00, 32'h0, 1'b0);
    expect_write(8'h01, SCALE_FIVE, 1'b0);
    wait_clk(100);
    expect_write(8'h00, 32'h1, 1'b0);
    wait_drained();
    if (forced_closes == 0)
      fail("clearing CTRL.enable closed no tile");

    // Refused SCALE values leave SCALE unchanged
    for (int i = 0; i < 11; i++) begin
      logic [31:0] bad;
      bad = i == 0 ? 32'h0000_0000 : i == 1 ? 32'h8000_0000 : i == 2 ? 32'hBF80_0000 : i == 3 ? 32'h7F80_0000 :
            i == 4 ? 32'h7FC0_0000 : i == 5 ? 32'h0040_0000 : i == 6 ? 32'hFF80_0000 :
            i == 7 ? 32'h7E80_0000 : i == 8 ? 32'h7F00_0000 : i == 9 ? 32'h037F_FFFF : 32'h0080_0000;
      expect_write(8'h01, bad, 1'b1);
      expect_read(8'h01, SCALE_FIVE);
    end

    // Register map
    expect_read(8'h04, BLOCK_ID);
    expect_read(8'h00, 32'h1, 32'h1);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h05 : i == 1 ? 8'h06 : i == 2 ? 8'h41 : 8'hFF;
      reg_read(address, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h gave %h, reg_error %0d", address, data, error));
      expect_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    reg_write_checked(8'h03, 32'h1234_5678, error);
    reg_write_checked(8'h04, 32'h1234_5678, error);
    expect_read(8'h04, BLOCK_ID);
    expect_read(8'h01, SCALE_FIVE);
    check_idle_registers();

    // One more tile under the final R
    push_tile(SCALE_FIVE);
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Late, missing and early marks
  // ------------------------------------------------------------

  task automatic expect_status(input bit row_error, input bit tile_error);
    logic [31:0] data;
    bit error;
    if (row_error != expect_row_error || tile_error != expect_tile_error)
      fail($sformatf("bench mark model gives %0d %0d, the case expects %0d %0d", expect_row_error, expect_tile_error, row_error, tile_error));
    reg_read(8'h02, data, error);
    if (error || data[0] != row_error || data[1] != tile_error)
      fail($sformatf("STATUS %h, expected row_mark_error %0d tile_mark_error %0d", data, row_error, tile_error));
  endtask

  task automatic clear_status(input logic [31:0] bits);
    expect_write(8'h02, bits, 1'b0);
  endtask

  // Beats of one source tile; rows may end early or late
  task automatic push_marked(input int count, input int row_mark_at[$], input int tile_mark_at);
    generate_beats(SCALE_FOUR, tile_counter, 0, count);
    for (int b = 0; b < count; b++) begin
      bit row_end;
      row_end = 1'b0;
      foreach (row_mark_at[i])
        if (row_mark_at[i] == b)
          row_end = 1'b1;
      push_beat(generated.pop_front(), row_end, b == tile_mark_at);
    end
    tile_counter = tile_counter + 1;
  endtask

  // A lone beat from idle, then STATUS reads until the tile has left. The
  // reg_clk edges fall 0.171 ns after clk edges, so the first read's request
  // is first sampled delay + 0.171 ns after the beat's transfer.
  task automatic busy_trial(input int delay);
    logic [383:0] beat;
    logic [31:0]  data;
    bit           error;
    real          start;
    real          transfer;
    real          sample;
    int           rounds;
    int           lead;
    longint       tiles_before;
    longint       transfer_cycle;
    bit           ended;

    wait_drained();
    generate_beats(SCALE_FOUR, tile_counter, 0, 1);
    beat = generated.pop_front();
    tile_counter = tile_counter + 1;
    tiles_before = tiles_decoded;

    // Beat at clk edge lead + 2 after the first one, request raised after
    // reg_clk edge rounds - 1
    rounds = (delay + 6) / 4 < 2 ? 2 : (delay + 6) / 4;
    lead   = 4 * rounds - delay - 3;
    @(posedge reg_clk);
    start = $realtime;
    @(posedge clk);
    transfer = $realtime + real'(lead + 2) * clk_period;
    sample   = start + 4.0 * real'(rounds);
    fork
      begin
        wait_clk(lead);
        #0.1;
        push_beat(beat, 1'b0, 1'b1);
      end
      begin
        #(start + 4.0 * real'(rounds - 1) + 0.1 - $realtime);
        reg_access(1'b0, 8'h02, 32'h0, 1'b1);
      end
    join
    transfer_cycle = last_accept_cycle;
    if (accept_time < transfer - 0.01 || accept_time > transfer + 0.01 || request_time < sample - 0.01 || request_time > sample + 0.01)
      fail($sformatf("busy trial %0d: beat at %0.3f ns and request at %0.3f ns, planned %0.3f and %0.3f", delay, accept_time, request_time, transfer, sample));

    // Busy until the last word, clear once a request follows it by a clk edge
    for (int reads = 0; reads < 400; reads++) begin
      if (reads > 0)
        reg_access(1'b0, 8'h02, 32'h0);
      data  = register_rdata;
      error = register_error || register_aborted;
      ended = tiles_decoded > tiles_before;
      if (error)
        fail("STATUS read answered with reg_error");
      else if ((!ended || answer_time < tile_end_time) && !data[8])
        fail($sformatf("STATUS %h without busy: request sampled %0.3f ns after the beat at cycle %0d, answered by cycle %0d, %s",
                       data, request_time - accept_time, transfer_cycle, transfer_cycle + longint'((answer_time - accept_time) / clk_period),
                       ended ? $sformatf("last word at cycle %0d", last_output_cycle) : "tile not yet emitted"));
      else if (ended && request_time > tile_end_time + clk_period && data[8])
        fail($sformatf("STATUS %h with busy: request sampled %0.3f ns after the last word at cycle %0d",
                       data, request_time - tile_end_time, last_output_cycle));
      if (ended && request_time > tile_end_time + clk_period)
        break;
      if (reads == 399)
        fail($sformatf("busy trial %0d: tile not emitted within 400 STATUS reads", delay));
    end
  endtask

  task automatic run_marks();
    int marks[$];
    watchdog_ns = 150000.0;
    spike_per_mille = 0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);

    // Marks as counted
    push_tile(SCALE_FOUR);
    wait_drained();
    expect_status(0, 0);

    // Early row mark: row 2 has 40 beats
    marks = {63, 127, 167, 231, 295, 359, 423, 487};
    push_marked(488, marks, 487);
    wait_drained();
    expect_status(1, 0);
    clear_status(32'h1);
    expect_status(0, 0);

    // Late row mark: row 0 unmarked, mark on beat 5 of row 1
    marks = {69, 133, 197, 261, 325, 389, 453};
    push_marked(454, marks, 453);
    wait_drained();
    expect_status(1, 0);
    clear_status(32'h3);

    // Rows without marks
    marks = {};
    push_marked(512, marks, 511);
    wait_drained();
    expect_status(0, 0);

    // Missing tile mark
    marks = {63, 127, 191, 255, 319, 383, 447, 511};
    push_marked(512, marks, -1);
    wait_drained();
    expect_status(0, 1);
    clear_status(32'h2);
    expect_status(0, 0);

    // Early tile mark inside row 1, then a full tile
    marks = {63};
    push_marked(100, marks, 99);
    push_tile(SCALE_FOUR);
    wait_drained();
    expect_status(0, 1);
    clear_status(32'h1);
    expect_status(0, 1);
    clear_status(32'h2);

    // Late tile mark: on beat 4 of the next tile
    marks = {63, 127, 191, 255, 319, 383, 447, 511};
    push_marked(512, marks, -1);
    marks = {};
    push_marked(5, marks, 4);
    push_tile(SCALE_FOUR);
    wait_drained();
    expect_status(0, 1);

    // Both marks early on one beat; partial clears
    marks = {63, 127, 191, 202};
    push_marked(203, marks, 202);
    wait_drained();
    expect_status(1, 1);
    clear_status(32'h1);
    expect_status(0, 1);
    clear_status(32'h0);
    expect_status(0, 1);
    clear_status(32'h102);
    expect_status(0, 0);

    // One-beat tiles behind tiles of zeros. At one bit a value, chunks of 491
    // and 470 beats end 2 and 4 bits into a 128-bit chunk word, so their last
    // beat leaves a remainder word as the one-beat tile starts.
    for (int t = 0; t < 2; t++) begin
      int count;
      count = t == 0 ? 491 : 470;
      for (int b = 0; b < count; b++)
        push_beat('0, b % 64 == 63, b == count - 1);
      generate_beats(SCALE_FOUR, tile_counter, 0, 1);
      push_beat(generated.pop_front(), 1'b0, 1'b1);
      tile_counter = tile_counter + 1;
    end

    // A one-beat tile behind a full tile whose chunks end 2 bits into a word.
    // A residual pair in row 7 of each strip gives symbols 1 and 2 codes of
    // 2 bits (3,074 bits a chunk). A full tile ends on the last beat of a
    // group of eight, so the encoder has the next tile's word in time and the
    // one-beat tile's beat follows the remainder word without a gap.
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      data = '0;
      if (b == 448)
        for (int p = 0; p < partition_count; p++)
          data[96 * p +: 16] = 16'h3E80;
      push_beat(data, b % 64 == 63, b == 511);
    end
    generate_beats(SCALE_FOUR, tile_counter, 0, 1);
    push_beat(generated.pop_front(), 1'b0, 1'b1);
    tile_counter = tile_counter + 1;
    push_tile(SCALE_FOUR);
    wait_drained();
    expect_status(0, 1);
    clear_status(32'h2);

    // STATUS.busy over the life of a one-beat tile, read at eleven phases
    for (int delay = 0; delay <= 10; delay++)
      busy_trial(delay);
    wait_drained();
    expect_status(0, 1);
    clear_status(32'h2);

    push_tile(SCALE_FOUR);
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Outlier bursts that force short tiles
  // ------------------------------------------------------------

  task automatic run_outliers();
    watchdog_ns = 150000.0;
    strict_framing = 1'b0;
    ready_low_percent = 30;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_ONE);
    for (int t = 0; t < 3; t++) begin
      generate_beats(SCALE_ONE, t, 0, 512);
      for (int b = 0; b < 512; b++) begin
        logic [383:0] data;
        data = generated.pop_front();
        if (b >= 40 + 30 * t && b < 240 + 30 * t)
          for (int v = 0; v < 24; v++)
            case ($urandom % 8)
              0:       data[16 * v +: 16] = 16'h7FC1;
              1:       data[16 * v +: 16] = 16'hFF80;
              2:       data[16 * v +: 16] = 16'h4780;
              default: data[16 * v +: 16] = to_bf16((($urandom % 2) ? 1.0 : -1.0) * real'(200 + $urandom % 20000));
            endcase
        push_beat(data, b % 64 == 63, b == 511);
      end
    end
    wait_drained();
    if (forced_closes == 0)
      fail("no tile was closed early by outlier space");
    else
      note($sformatf("%0d tiles closed early", forced_closes));
    run_record_path();
    check_idle_registers();
    if (values_checked != beats_accepted * 24)
      fail($sformatf("%0d of %0d values decoded", values_checked, beats_accepted * 24));
  endtask

  // ------------------------------------------------------------
  // 5% outliers at full rate, spread evenly and in bursts
  // ------------------------------------------------------------

  // Raw values: NaN, infinities and 65536, whose q would exceed 32767
  function automatic logic [15:0] raw_value(input int kind);
    case (kind % 5)
      0:       return 16'h7FC1;
      1:       return 16'h7F80;
      2:       return 16'hFF80;
      3:       return 16'h4780;
      default: return 16'hC780;
    endcase
  endfunction

  // Outliers at distinct random values of one beat
  function automatic logic [383:0] add_outliers(input logic [383:0] beat, input int count);
    int placed;
    placed = 0;
    while (placed < count) begin
      int v;
      v = int'($urandom % 24);
      if (beat[16 * v + 7 +: 8] != 8'hFF && beat[16 * v +: 16] != 16'h4780 && beat[16 * v +: 16] != 16'hC780) begin
        beat[16 * v +: 16] = raw_value(int'($urandom % 5));
        placed = placed + 1;
      end
    end
    return beat;
  endfunction

  // A value whose product under an R of 4 or more is beyond 32767.5
  function automatic logic [15:0] range_raw();
    return {1'($urandom), 8'(141 + $urandom % 4), 7'($urandom)};
  endfunction

  // Counts at the start of a group of tiles
  longint segment_words;
  longint segment_closes;
  longint segment_tiles;
  longint segment_values;
  longint segment_records;

  function automatic void start_segment();
    marked_beat     = beats_accepted;
    segment_words   = words_received;
    segment_closes  = forced_closes;
    segment_tiles   = tiles_decoded;
    segment_values  = values_checked;
    segment_records = records_checked;
    records_peak    = 0;
  endfunction

  // Full source tiles from an idle block, taken at one beat a cycle without a forced close
  task automatic check_segment(input string figure, input string name);
    real rate;
    wait_drained();
    rate = print_segment_rate(figure);
    note($sformatf("%s: %0d beats in %0d cycles, %0d tiles, %0.2f%% outliers, at most %0d records a partition-tile, %0.1f output bits a beat",
                   name, beats_accepted - marked_beat, last_accept_cycle - marked_cycle + 1, tiles_decoded - segment_tiles,
                   100.0 * real'(records_checked - segment_records) / real'(values_checked - segment_values), records_peak,
                   256.0 * real'(words_received - segment_words) / real'(beats_accepted - marked_beat)));
    if (forced_closes != segment_closes)
      fail($sformatf("%s: %0d tiles closed early", name, forced_closes - segment_closes));
    if (rate < 24.0)
      fail($sformatf("%s below 24 values a cycle: %0d beats from cycle %0d to %0d", name, beats_accepted - marked_beat,
                     marked_cycle, last_accept_cycle));
  endtask

  task automatic run_outliers5();
    real rate;
    watchdog_ns = 100000.0;
    strict_framing = 1'b0;
    spike_per_mille = 0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);

    // Even: 6 outliers every 5 beats. Bursts: 24 every 5 beats in the
    // first 32 of every 128 beats. Both give 5% of the values.
    for (int t = 0; t < 6; t++) begin
      generate_beats(SCALE_FOUR, t, 0, 512);
      for (int b = 0; b < 512; b++) begin
        logic [383:0] data;
        int count;
        data = generated.pop_front();
        if (t % 2 == 0)
          count = 1 + (b % 5 == 0);
        else
          count = b % 128 < 32 ? 4 + (b % 5 == 0) : 0;
        push_beat(add_outliers(data, count), b % 64 == 63, b == 511);
      end
    end
    wait_drained();
    check_idle_registers();
    rate = print_rate("values_per_cycle_outliers", 1'b0);
    note($sformatf("%0d of %0d values raw, %0d tiles, %0d closed early", raw_checked, values_checked, tiles_decoded, forced_closes));
    if (rate < 24.0)
      fail("5% outliers below 24 values a cycle");

    // Each value of beats 100 to 147 raw by range with probability 1/2
    expect_write(8'h01, SCALE_SPIKES, 1'b0);
    start_segment();
    for (int t = 0; t < 16; t++) begin
      generate_beats(SCALE_SPIKES, tile_counter, 0, 512);
      for (int b = 0; b < 512; b++) begin
        logic [383:0] data;
        data = generated.pop_front();
        if (b >= 100 && b < 148)
          for (int v = 0; v < value_count; v++)
            if ($urandom % 2)
              data[16 * v +: 16] = range_raw();
        push_beat(data, b % 64 == 63, b == 511);
      end
      tile_counter = tile_counter + 1;
    end
    check_segment("values_per_cycle_runs", "runs");

    // Isolated spikes every 40 strip columns, four outliers each. A
    // partition-tile holds at most 292 records, so no beat waits for space.
    spike_spacing = 40;
    start_segment();
    for (int t = 0; t < 16; t++)
      push_tile(SCALE_SPIKES);
    check_segment("values_per_cycle_spikes", "spikes");
    spike_spacing = 0;

    check_idle_registers();
    if (values_checked != beats_accepted * 24)
      fail($sformatf("%0d of %0d values decoded", values_checked, beats_accepted * 24));
  endtask

  // ------------------------------------------------------------
  // Record path: space closes, dense runs, closes at 3 and 6 modulo 8
  // ------------------------------------------------------------

  // Source position and open tile of the admission rule
  int plan_row;
  int plan_beat;
  int plan_first;
  int plan_count;
  int plan_records[4];
  int plan_held[4];

  // BF16 of a small integer, exact
  function automatic logic [15:0] small_value(input int value);
    int magnitude;
    int exponent;
    if (value == 0)
      return 16'h0000;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0)
      exponent = exponent + 1;
    return {1'(value < 0), 8'(127 + exponent), 7'((magnitude << (7 - exponent)) & 32'h7F)};
  endfunction

  function automatic void plan_close();
    shape_t shape;
    if (plan_first < 0)
      return;
    shape.first = plan_first;
    shape.count = plan_count;
    expected_shapes.push_back(shape);
    plan_first = -1;
  endfunction

  // One beat under R = 1. Integers up to 15 keep every residual a symbol,
  // so a partition's records are exactly its raw values. The tile shape
  // follows the space check with the held beat counted as one opened word.
  task automatic plan_push(input int records[4], input bit row_end, input bit tile_end);
    logic [383:0] data;
    bit           row_closes;
    bit           tile_closes;
    bit           fits;

    for (int p = 0; p < 4; p++) begin
      logic [5:0] used;
      int         placed;
      for (int l = 0; l < 6; l++)
        data[16 * (6 * p + l) +: 16] = small_value(int'($urandom % 31) - 15);
      used   = '0;
      placed = 0;
      while (placed < records[p]) begin
        int l;
        l = int'($urandom % 6);
        if (!used[l]) begin
          used[l] = 1'b1;
          data[16 * (6 * p + l) +: 16] = raw_value(int'($urandom % 5));
          placed = placed + 1;
        end
      end
    end

    // Space check before the beat joins the open tile
    row_closes  = plan_beat == 63 || row_end;
    tile_closes = (row_closes && plan_row == 7) || tile_end;
    if (plan_first >= 0) begin
      fits = 1'b1;
      for (int p = 0; p < 4; p++)
        if ((3 * (plan_count + 1) + 7) / 8 + (plan_records[p] + 5) / 6 + 2 > 256)
          fits = 1'b0;
      if (fits) begin
        for (int p = 0; p < 4; p++)
          plan_records[p] = plan_records[p] + plan_held[p];
        plan_count = plan_count + 1;
      end
      else begin
        plan_close();
      end
    end
    if (plan_first < 0) begin
      plan_first = plan_row * 64 + plan_beat;
      plan_count = 1;
      for (int p = 0; p < 4; p++)
        plan_records[p] = 0;
    end
    for (int p = 0; p < 4; p++)
      plan_held[p] = records[p];
    if (tile_closes || (row_closes && plan_beat != 63))
      plan_close();

    if (tile_closes) begin
      plan_row  = 0;
      plan_beat = 0;
    end
    else if (row_closes) begin
      plan_row  = plan_row + 1;
      plan_beat = 0;
    end
    else begin
      plan_beat = plan_beat + 1;
    end
    push_beat(data, row_end, tile_end);
  endtask

  task automatic plan_dense(input int count, input int records, input bit row_end_last, input bit tile_end_last = 1'b0);
    int all[4];
    for (int p = 0; p < 4; p++)
      all[p] = records;
    for (int b = 0; b < count; b++)
      plan_push(all, row_end_last && b == count - 1, tile_end_last && b == count - 1);
  endtask

  // Source pauses with its last beat held, then the enable is cleared
  task automatic plan_enable_close();
    wait_accepted();
    wait_clk(40);
    expect_write(8'h00, 32'h0, 1'b0);
    plan_close();
    expect_write(8'h00, 32'h1, 1'b0);
  endtask

  task automatic run_record_path();
    int     records[4];
    int     lengths[8];
    bit     residue_seen[8];
    longint span;

    wait_drained();
    ready_low_percent = 0;
    check_shapes = 1'b1;
    plan_first   = -1;
    plan_row     = 0;
    plan_beat    = 0;

    // Full tiles at the space limit. The limit pattern puts 372 records in
    // beats 0 to 508, then 6, 6 and 1: 378 records in the first 510 beats
    // refuse beat 512. With 366 in beats 0 to 508 the whole tile fits.
    // Tile 0 has the pattern in every partition, tile 1 in partition 3
    // alone, and tile 2 the fitting one in partition 1.
    for (int t = 0; t < 3; t++)
      for (int b = 0; b < 512; b++) begin
        for (int p = 0; p < 4; p++) begin
          int spread;
          spread = t == 2 ? 366 : 372;
          if (t == 0 || (t == 1 && p == 3) || (t == 2 && p == 1))
            records[p] = b < 509 ? (b + 1) * spread / 509 - b * spread / 509 : b < 511 ? 6 : 1;
          else
            records[p] = b % 4 == 0;
        end
        plan_push(records, b % 64 == 63, b == 511);
      end

    // Outliers only: closes at 186 beats while the input keeps flowing
    wait_accepted();
    marked_beat = beats_accepted;
    plan_dense(512, 6, 1'b0);
    wait_accepted();
    span = last_accept_cycle - marked_cycle + 1;
    note($sformatf("512 beats of outliers only taken in %0d cycles", span));
    if (span > 1024)
      fail($sformatf("512 beats of outliers only took %0d cycles, under one beat in two", span));

    // Mark closes at 3 and 6 modulo 8 within a dense run
    lengths = '{3, 6, 11, 14, 19, 22, 27, 30};
    for (int r = 0; r < 8; r++)
      plan_dense(lengths[r], 6, 1'b1, r == 7);

    // Count closes after a space close: 186 and 6, then 189 and 3
    for (int t = 0; t < 2; t++) begin
      for (int r = 0; r < 5; r++)
        plan_dense(5, 6, 1'b1);
      if (t == 1)
        plan_dense(5, 0, 1'b0);
      plan_dense(t == 0 ? 192 : 187, 6, 1'b0);
    end

    // Enable closes at 3 and 6 beats with the source paused
    plan_dense(3, 6, 1'b0);
    plan_enable_close();
    plan_dense(6, 6, 1'b0);
    plan_enable_close();
    plan_dense(5, 6, 1'b1);
    wait_drained();
    if (expected_shapes.size() != 0)
      fail($sformatf("%0d expected tiles not emitted", expected_shapes.size()));
    check_shapes = 1'b0;

    // Enable cleared in each cycle from 8 before a dense row to its 24th.
    // The row starts at a set phase of reg_clk, so the points do not depend
    // on the seed.
    unmarked_lengths.delete();
    for (int t = -8; t < 24; t++) begin
      wait_accepted();
      wait_clk(20);
      @(posedge reg_clk);
      fork
        begin
          wait_clk(t < 0 ? 3 - t : 3 - t % 4);
          plan_dense(40, 6, 1'b1);
        end
        begin
          repeat (t < 0 ? 0 : t / 4)
            @(posedge reg_clk);
          expect_write(8'h00, 32'h0, 1'b0);
          expect_write(8'h00, 32'h1, 1'b0);
        end
      join
    end
    wait_drained();
    for (int i = 0; i < 8; i++)
      residue_seen[i] = 1'b0;
    foreach (unmarked_lengths[i])
      residue_seen[unmarked_lengths[i] % 8] = 1'b1;
    begin
      string lengths_seen;
      lengths_seen = "";
      foreach (unmarked_lengths[i])
        lengths_seen = {lengths_seen, $sformatf(" %0d", unmarked_lengths[i])};
      note($sformatf("enable closes in dense rows after%s beats", lengths_seen));
    end
    if (!residue_seen[3] || !residue_seen[6])
      fail("no enable close in a dense row at 3 or 6 beats modulo 8");
  endtask

  // ------------------------------------------------------------
  // Worst case: every histogram word touched
  // ------------------------------------------------------------

  // A source tile under R = 1 whose even rows step lane by lane with the
  // residuals of symbols 4w to 4w + 3, w = (5i + 11l + 7p + 3t) mod 63 at
  // tile beat i. Each step's sign keeps q within 126, and the odd rows of
  // zeros repeat the steps negated, so every lane meets a new histogram word
  // in every beat.
  task automatic push_spread_tile(input int tile);
    int level[4];
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      data = '0;
      if (b % 64 == 0)
        level = '{0, 0, 0, 0};
      if ((b / 64) % 2 == 0)
        for (int p = 0; p < partition_count; p++)
          for (int l = 0; l < lane_count; l++) begin
            int w;
            w = (5 * b + 11 * l + 7 * p + 3 * tile) % 63;
            if (level[p] > 0)
              level[p] = level[p] - 2 * w - 1 - int'($urandom % 2);
            else
              level[p] = level[p] + 2 * w + int'($urandom % 2);
            data[16 * (6 * p + l) +: 16] = small_value(level[p]);
          end
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  // Slots of one even row of a strip column pair. Each of the row pair's
  // words 0 to 3 takes eight, a zero (z) one and the filler (f) the rest.
  // The gaps are chosen so that a held bit out of step marks a bin that
  // already holds a symbol.
  localparam string TIE_ROW = "ff2f0f0ff1ff03fff203f1ff1f3f2f1f201ff23ff2fff31ff30z3ff1f0310f22";

  // A source tile under R = 1 laid out as the key tiles, whose symbol
  // counts sit at a Huffman tie. Group g takes the residuals 2w + 1 of the
  // words w = g mod 4, four words to each pair of rows, so that symbols
  // 4w + 1, 4w + 2 and 0 all count 192. Word 0 also holds symbol 0, so
  // residual 4 stands in for it. The filler's symbols lie outside the group.
  task automatic push_tie_tile(input int group);
    int filler;
    filler = group < 2 ? 62 : 66;
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      int row;
      data = '0;
      row  = b / 64;
      if (row % 2 == 0)
        for (int p = 0; p < partition_count; p++)
          for (int k = 0; k < 3; k++) begin
            byte slot;
            int  word;
            int  x;
            slot = TIE_ROW[b % 64];
            if (slot == "f")
              x = filler;
            else if (slot == "z")
              x = 0;
            else begin
              word = group + 4 * (4 * (row / 2) + (int'(slot - "0") + 3 * p + k) % 4);
              x    = word == 0 ? 4 : 2 * word + 1;
            end
            data[16 * (6 * p + 2 * k) +: 16] = small_value(x);
          end
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  // Slot tiles
  localparam int SLOT_WORDS = 7;
  localparam int SLOT_FIRST = 8;
  localparam int FILLER     = 62;
  localparam int UNSET      = 1000;

  int slot_value[4][4][384];
  int slot_need[128];

  // A source tile under R = 1 whose first row fills the seven slots of
  // words 1 to 7 in every lane, with every bin in every slot. The odd rows
  // are zeros, so an even-row position adds one to each symbol of its pair
  // {2a - 1, 2a}. A loss tile puts symbols 3 to 36 at 192, the lowest count
  // of key 44, and a gain tile puts symbols 3 to 32 at 207, the highest.
  task automatic push_slot_tile(input int tile, input bit gain);
    int tie_last;
    int next_pair;
    tie_last = gain ? 16 : 18;
    for (int pair = 0; pair < 128; pair++)
      slot_need[pair] = pair >= 2 && pair <= tie_last ? (gain ? 207 : 192) : 0;

    // Held hits
    for (int p = 0; p < partition_count; p++)
      for (int c = 0; c < 384; c++) begin
        int beat;
        int word;
        int hit;
        int symbol;
        beat = c / 6;
        word = 0;
        hit  = 0;
        if (beat < SLOT_WORDS)
          word = beat + 1;
        else if (beat >= SLOT_FIRST && beat < SLOT_FIRST + 7 * SLOT_WORDS) begin
          word = (beat - SLOT_FIRST) % SLOT_WORDS + 1;
          hit  = (beat - SLOT_FIRST) / SLOT_WORDS + 1;
        end
        for (int d = 0; d < 4; d++)
          slot_value[p][d][c] = UNSET;
        if (word > 0) begin
          symbol = 4 * word + (word + hit + c % 6 + p + tile) % 4;
          slot_value[p][0][c] = symbol % 2 == 0 ? symbol / 2 : -(symbol + 1) / 2;
          slot_need[(symbol + 1) / 2] -= 1;
        end

        // Row 2 touches every word of every lane, so that the readout of
        // this bank keeps the port through the next slot tile's held hits.
        if (beat < 32) begin
          slot_value[p][1][c] = 4 * ((beat + c % 6) % 32) + 2;
          slot_need[slot_value[p][1][c]] -= 1;
        end
      end

    // Tie pairs, then the filler, each signed towards q = 0
    next_pair = 0;
    for (int d = 0; d < 4; d++)
      for (int p = 0; p < partition_count; p++) begin
        int level;
        level = 0;
        for (int c = 0; c < 384; c++) begin
          int pair;
          if (d == 0 && slot_value[p][d][c] != UNSET)
            level = level + slot_value[p][d][c];
          else begin
            pair = slot_value[p][d][c];
            if (pair == UNSET) begin
              pair = FILLER;
              while (d > 0 && next_pair <= tie_last && slot_need[next_pair] <= 0)
                next_pair = next_pair + 1;
              if (d > 0 && next_pair <= tie_last) begin
                pair = next_pair;
                slot_need[next_pair] -= 1;
              end
            end
            level = level > 0 ? level - pair : level + pair;
          end
          if (level > 255 || level < -255)
            fail($sformatf("slot tile: q %0d at column %0d of partition %0d", level, c, p));
          slot_value[p][d][c] = level;
        end
      end

    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      data = '0;
      if ((b / 64) % 2 == 0)
        for (int p = 0; p < partition_count; p++)
          for (int l = 0; l < lane_count; l++)
            data[16 * (6 * p + l) +: 16] = small_value(slot_value[p][b / 128][6 * (b % 64) + l]);
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  // Lanes of partition 0 set against each other. The held and free words
  // of a lane sit in rings of 64, because Verilator shares one queue among
  // the elements of an array of queues.
  int spending_lane;
  int spending_left;
  int lane_touched[6];
  int lane_counted_at[6][64];
  int held_ring[6][64];
  int held_head[6];
  int held_tail[6];
  int free_ring[6][64];
  int free_head[6];
  int free_tail[6];
  int lane_word[6];

  // Words of partition 0 at one tile beat. Each lane keeps its touched
  // words that hold an extra symbol and those that hold none, oldest first,
  // and word 63 fills in once the others are used.
  function automatic void next_set_words(input int beat);
    if (beat == 0) begin
      spending_left = 0;
      for (int l = 0; l < lane_count; l++) begin
        lane_touched[l] = 0;
        held_head[l]    = 0;
        held_tail[l]    = 0;
        free_head[l]    = 0;
        free_tail[l]    = 0;
      end
    end

    // The lane holding the most spends them all in one run
    if (spending_left == 0) begin
      spending_lane = 0;
      for (int l = 1; l < lane_count; l++)
        if (held_tail[l] - held_head[l] > held_tail[spending_lane] - held_head[spending_lane])
          spending_lane = l;
      spending_left = held_tail[spending_lane] - held_head[spending_lane];
    end

    for (int l = 0; l < lane_count; l++) begin
      int word;
      if (l == spending_lane && held_tail[l] > held_head[l]) begin
        word = held_ring[l][held_head[l] % 64];
        held_head[l] = held_head[l] + 1;
        free_ring[l][free_tail[l] % 64] = word;
        free_tail[l] = free_tail[l] + 1;
        lane_counted_at[l][word] = beat;
      end
      else if (free_tail[l] > free_head[l] && lane_counted_at[l][free_ring[l][free_head[l] % 64]] <= beat - 3) begin
        word = free_ring[l][free_head[l] % 64];
        free_head[l] = free_head[l] + 1;
        held_ring[l][held_tail[l] % 64] = word;
        held_tail[l] = held_tail[l] + 1;
      end
      else if (lane_touched[l] < 63) begin
        word = lane_touched[l];
        lane_touched[l] = lane_touched[l] + 1;
        free_ring[l][free_tail[l] % 64] = word;
        free_tail[l] = free_tail[l] + 1;
        lane_counted_at[l][word] = beat;
      end
      else
        word = 63;
      lane_word[l] = word;
    end
    if (spending_left > 0)
      spending_left = spending_left - 1;
  endfunction

  // q from the prediction and the symbol of the word nearest 0, lowest
  // symbol on a tie. Symbol 255 is left out, as it means an outlier.
  function automatic int nearest_value(input int prediction, input int word);
    int best;
    best = 1 << 20;
    for (int s = 4 * word; s < 4 * word + 4 && s < 255; s++) begin
      int value;
      value = prediction + (s % 2 == 0 ? s / 2 : -(s + 1) / 2);
      if ((value < 0 ? -value : value) < (best < 0 ? -best : best))
        best = value;
    end
    return best;
  endfunction

  int set_above[4][384];
  int set_current[4][384];

  // Loop bounds held in variables, so the compiler keeps these loops rolled
  int word_count     = 64;
  int set_tile_count = 16;

  // A source tile under R = 1. Partition 0 follows the set words, the
  // others draw random words. Every value is built back through the
  // predictor from its symbol.
  task automatic push_set_lanes_tile();
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      if (b % 64 == 0)
        for (int p = 0; p < partition_count; p++)
          for (int c = 0; c < 384; c++)
            set_above[p][c] = b == 0 ? 0 : set_current[p][c];
      next_set_words(b);

      for (int p = 0; p < partition_count; p++)
        for (int l = 0; l < lane_count; l++) begin
          int column;
          int prediction;
          int value;
          column = 6 * (b % 64) + l;
          prediction = set_above[p][column];
          if (column > 0)
            prediction = prediction + set_current[p][column - 1] - set_above[p][column - 1];

          // A random draw whose value passes 127 is drawn again, because
          // the field would otherwise grow past the exact BF16 integers.
          if (p == 0)
            value = nearest_value(prediction, lane_word[l]);
          else begin
            int draws;
            draws = 0;
            do begin
              value = nearest_value(prediction, int'($urandom % 64));
              draws = draws + 1;
            end while ((value > 127 || value < -127) && draws < 8);
            if (value > 127 || value < -127)
              for (int w = 0; w < word_count; w++) begin
                int other;
                other = nearest_value(prediction, w);
                if ((other < 0 ? -other : other) < (value < 0 ? -value : value))
                  value = other;
              end
          end

          if (value > 255 || value < -255)
            fail($sformatf("set lanes: q %0d at beat %0d, lane %0d of partition %0d is no exact BF16 integer", value, b, l, p));
          set_current[p][column] = value;
          data[16 * (6 * p + l) +: 16] = small_value(value);
        end
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  task automatic run_worst();
    longint plain_latency;
    longint filled_latency;
    watchdog_ns = 100000.0;
    power_up(20.0);
    wait_clk(10);
    measure_latency = 1'b1;
    load_model_case("worst");
    if (model_beat_count == 0) begin
      note("no model case tests/cases/worst, the bench draws uniform steps");
      field_kind = 1;
      enable_core(SCALE_ONE);
      for (int t = 0; t < 4; t++)
        push_tile(SCALE_ONE);
    end
    else begin
      compare_words = model_word_count > 0;
      enable_core(model_scales[0]);
      push_model_beats();
    end
    wait_drained();
    check_idle_registers();

    // SCALE writes between source tiles pause the input; those cycles are left out
    last_accept_cycle = last_accept_cycle - paused_cycles;
    if (print_rate("worst_values_per_cycle") < 24.0)
      fail("worst case below 24 values a cycle");
    print_part_latency("worst_build_latency_max");

    // Model case noise28, from a reset because its words start at sequence 0
    pulse_core_reset(20.0);
    wait_clk(10);
    load_model_case("noise28");
    if (model_beat_count == 0) begin
      fail("no model case tests/cases/noise28");
    end
    else begin
      compare_words = model_word_count > 0;
      enable_core(model_scales[0]);
      start_segment();
      push_model_beats();
      check_segment("noise28_values_per_cycle", "noise28");
      check_idle_registers();
      print_part_latency("noise28_build_latency_max");
    end

    // A new histogram word in every lane and beat, R = 1
    compare_words = 1'b0;
    expect_write(8'h01, SCALE_ONE, 1'b0);
    start_segment();
    for (int t = 0; t < 16; t++) begin
      latency_names.push_back($sformatf("spread %0d", t));
      push_spread_tile(t);
    end
    check_segment("spread_values_per_cycle", "spread");
    check_idle_registers();

    // A tile's first word leaves only after its code and the previous tile's
    // last word, which the ports cannot tell apart. The limit is therefore the
    // code's 1,536 cycles plus one tile time of output.
    print_part_latency("spread_build_latency_max");
    build_latency_max = run_latency_max;
    $display("FIGURE build_latency_max %0d", build_latency_max);
    if (latency_tiles == 0)
      fail("no tile measured for the build latency");
    else if (build_latency_max > 2048)
      fail($sformatf("first word %0d cycles after the last beat, above 2,048", build_latency_max));
    build_latency_max = 0;

    // Counts at a Huffman tie, each group in both banks. The first four tie
    // tiles are each followed by a spread tile and a slot tile. The spread
    // tile's readout keeps the port through the slot tile's held hits, and
    // the short build of the tie tile leaves the builder free to take that
    // readout without a pause. The first two slot tiles check losses and
    // the last two gains.
    for (int t = 0; t < 8; t++) begin
      latency_names.push_back($sformatf("tie %0d", t));
      push_tie_tile(t / 2);
      if (t < 4) begin
        latency_names.push_back($sformatf("spread %0d", 16 + t));
        latency_names.push_back($sformatf("slot %0d %s", t, t >= 2 ? "gain" : "loss"));
        push_spread_tile(16 + t);
        push_slot_tile(t, t >= 2);
      end
    end
    wait_drained();
    check_idle_registers();
    print_part_latency("tie_slot_build_latency_max");

    // Partition 0's lanes spend held symbols in turns, from a core reset
    pulse_core_reset(20.0);
    wait_clk(10);
    expect_read(8'h01, SCALE_ONE);
    expect_write(8'h00, 32'h1, 1'b0);
    start_segment();
    for (int t = 0; t < set_tile_count; t++) begin
      latency_names.push_back($sformatf("setlanes %0d", t));
      push_set_lanes_tile();
    end
    check_segment("setlanes_values_per_cycle", "set lanes");
    print_part_latency("setlanes_build_latency_max");
    if (records_checked != segment_records)
      fail($sformatf("set lanes: %0d outlier records, the tiles should hold none", records_checked - segment_records));
    check_idle_registers();

    // Seven held symbols a word cost the readout no cycle, so tile A must
    // leave no later behind the filled tile than behind the plain one.
    latency_pair("held plain", 1'b0, 1'b0, plain_latency);
    set_pattern(7, 3, 0, 0);
    latency_pair("held filled", 1'b0, 1'b1, filled_latency);
    if (filled_latency > plain_latency)
      fail($sformatf("filled slots: tile A's first word %0d cycles after its last beat, %0d in the plain pair",
                     filled_latency, plain_latency));
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Build latency under held symbols spent lane after lane
  // ------------------------------------------------------------

  // Slot pattern of a latency tile
  int lat_words     = 4;
  int lat_fill      = 4;
  int lat_turn      = 0;
  int lat_gap       = 3;
  int lat_part_gap  = 2;
  int lat_lanes     = 24;
  int lat_order     = 0;
  int lat_jitter    = 1;

  int plan_word[4][512][6];
  int plan_tile;
  bit plan_pattern;
  int plan_above[4][384];
  int plan_current[4][384];
  int plan_fallbacks = 0;
  int plan_peak = 0;

  function automatic int residual_of(input int symbol);
    return symbol % 2 == 0 ? symbol / 2 : -(symbol + 1) / 2;
  endfunction

  // Value of the word's symbol nearest 0. In row 1 the value also keeps
  // its difference from row 0 within 127, which holds the row within 254.
  // With other set, the word's other symbol of the same sign is taken where
  // the value stays within 200, so the counts spread over all four symbols.
  function automatic int planned_value(input int prediction, input int word, input int step_left, input bit limited,
                                       input bit other = 1'b0);
    int best;
    int second;
    best   = 1 << 20;
    second = 1 << 20;
    for (int s = 4 * word; s < 4 * word + 4 && s < 255; s++) begin
      int value;
      int step;
      value = prediction + residual_of(s);
      step  = step_left + residual_of(s);
      if (!limited || (step <= 127 && step >= -127))
        if ((value < 0 ? -value : value) < (best < 0 ? -best : best))
          best = value;
    end
    if (!other)
      return best;

    for (int s = 4 * word; s < 4 * word + 4 && s < 255; s++) begin
      int value;
      int step;
      value = prediction + residual_of(s);
      step  = step_left + residual_of(s);
      if (value != best && (value > prediction) == (best > prediction) && (!limited || (step <= 127 && step >= -127)))
        if ((value < 0 ? -value : value) < (second < 0 ? -second : second))
          second = value;
    end
    return second <= 200 && second >= -200 ? second : best;
  endfunction

  // Fixed bit of a tile position, so that tile A is the same in every pair
  function automatic bit position_bit(input int tile, input int p, input int b, input int l);
    int unsigned mixed;
    mixed = (unsigned'(tile) * 32'd7919 + unsigned'(p) * 32'd104729 + unsigned'(b) * 32'd613 + unsigned'(l) * 32'd17) * 32'd2654435761;
    return mixed[19];
  endfunction

  // Words of one tile, K = lat_words. Without the pattern every lane steps
  // through all 64 words. With it, every lane touches words 1 to K in beats
  // 0 to K - 1 and fills their slots in turn from beat lat_fill, and the
  // lanes then hit their K full words in K consecutive beats, one lane
  // after the other. Other beats of rows 0 and 1 keep off words 1 to K,
  // because a hit in a cycle the readout has not claimed reads the word and
  // empties its slots.
  function automatic void plan_latency_tile(input int tile, input bit pattern);
    int turn_at[24];
    int at;
    plan_tile    = tile;
    plan_pattern = pattern;
    for (int q = 0; q < 24; q++)
      turn_at[q] = -1000;
    at = lat_fill + 7 * lat_words + lat_turn;
    for (int k = 0; k < lat_lanes && k < 24; k++) begin
      int lane;
      int next;
      lane = lat_order == 0 ? k : 6 * (k % 4) + k / 4;
      next = lat_order == 0 ? k + 1 : 6 * ((k + 1) % 4) + (k + 1) / 4;
      turn_at[lane] = at;
      at = at + lat_words + (lane / 6 != next / 6 ? lat_part_gap : lat_gap);
    end

    for (int p = 0; p < partition_count; p++)
      for (int l = 0; l < lane_count; l++)
        for (int b = 0; b < 512; b++) begin
          int w;
          int q;
          q = 6 * p + l;
          w = (5 * b + 11 * l + 7 * p + 3 * tile) % 64;
          if (pattern && b < 128) begin
            if (w >= 1 && w <= lat_words)
              w = w + 32;
            if (b < lat_words)
              w = b + 1;
            else if (b >= lat_fill && b < lat_fill + 7 * lat_words)
              w = (b - lat_fill) % lat_words + 1;
            else if (b >= turn_at[q] && b < turn_at[q] + lat_words)
              w = b - turn_at[q] + 1;
          end
          plan_word[p][b][l] = w;
        end
  endfunction

  // A source tile under R = 1 from the planned words. Row 0 has nothing
  // above it, and row 1 keeps its differences from row 0 small, so the
  // pattern rows stay exact BF16 integers without a change of word.
  task automatic push_planned_tile();
    for (int b = 0; b < 512; b++) begin
      logic [383:0] data;
      int row;
      row = b / 64;
      if (b % 64 == 0)
        for (int p = 0; p < partition_count; p++)
          for (int c = 0; c < 384; c++)
            plan_above[p][c] = row == 0 ? 0 : plan_current[p][c];

      for (int p = 0; p < partition_count; p++)
        for (int l = 0; l < lane_count; l++) begin
          int column;
          int left;
          int upper_left;
          int prediction;
          int value;
          column     = 6 * (b % 64) + l;
          left       = column > 0 ? plan_current[p][column - 1] : 0;
          upper_left = column > 0 ? plan_above[p][column - 1] : 0;
          prediction = left + plan_above[p][column] - upper_left;
          value      = planned_value(prediction, plan_word[p][b][l], left - upper_left, row == 1,
                                      lat_jitter != 0 && !(plan_pattern && b < 128) && position_bit(plan_tile, p, b, l));

          // Outside the pattern rows a value past 255 takes the word whose value lies nearest 0
          if (value > 255 || value < -255) begin
            plan_fallbacks = plan_fallbacks + 1;
            for (int w = 0; w < word_count; w++) begin
              int other;
              other = planned_value(prediction, w, 0, 1'b0);
              if ((other < 0 ? -other : other) < (value < 0 ? -value : value))
                value = other;
            end
          end
          if (value > 255 || value < -255)
            fail($sformatf("latency tile: q %0d at beat %0d, lane %0d of partition %0d is no exact BF16 integer", value, b, l, p));
          if ((value < 0 ? -value : value) > plan_peak)
            plan_peak = value < 0 ? -value : value;
          plan_current[p][column] = value;
          data[16 * (6 * p + l) +: 16] = small_value(value);
        end
      push_beat(data, b % 64 == 63, b == 511);
    end
  endtask

  function automatic string pattern_name();
    return $sformatf("K%0d fill%0d turn%0d gap%0d/%0d lanes%0d order%0d", lat_words, lat_fill, lat_turn, lat_gap,
                     lat_part_gap, lat_lanes, lat_order);
  endfunction

  // Tile A from an idle block and tile B right behind it. B's first rows
  // meet A's readout, and A's first word leaves within a few cycles of its
  // code, so A's latency moves with its readout alone.
  task automatic latency_pair(input string name, input bit spread_first, input bit pattern, output longint latency);
    latency_names.push_back({name, " A"});
    latency_names.push_back({name, " B"});
    // The same spread tile in every pair
    if (spread_first) begin
      void'($urandom(5));
      push_spread_tile(5);
    end
    else begin
      plan_latency_tile(0, 1'b0);
      push_planned_tile();
    end
    plan_latency_tile(1, pattern);
    push_planned_tile();
    wait_drained();
    wait_clk(100);
    latency = tile_latency[tile_latency.size() - 2];
`ifdef LAT_PROBE
    print_probe({name, " A"}, tile_latency.size() - 2);
`endif
  endtask

`ifdef LAT_PROBE
  // Diagnostic build only. Each partition's last histogram word and the
  // codebook broadcast's last word, seen on the partitions' ports.
  longint probe_hist_last0[$];
  longint probe_hist_last1[$];
  longint probe_hist_last2[$];
  longint probe_hist_last3[$];
  longint probe_cb_last[$];
  longint probe_cb_first[$];
  longint probe_words0[$];
  longint probe_words1[$];
  longint probe_words2[$];
  longint probe_words3[$];

  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_part0.hist_valid)
        probe_words0.push_back(cycle);
      if (dut.u_part1.hist_valid)
        probe_words1.push_back(cycle);
      if (dut.u_part2.hist_valid)
        probe_words2.push_back(cycle);
      if (dut.u_part3.hist_valid)
        probe_words3.push_back(cycle);
      if (dut.u_part0.hist_valid && dut.u_part0.hist_last)
        probe_hist_last0.push_back(cycle);
      if (dut.u_part1.hist_valid && dut.u_part1.hist_last)
        probe_hist_last1.push_back(cycle);
      if (dut.u_part2.hist_valid && dut.u_part2.hist_last)
        probe_hist_last2.push_back(cycle);
      if (dut.u_part3.hist_valid && dut.u_part3.hist_last)
        probe_hist_last3.push_back(cycle);
      if (dut.u_part0.cb_valid && dut.u_part0.cb_last)
        probe_cb_last.push_back(cycle);
      if (dut.u_part0.cb_valid && dut.u_part0.cb_index == 0)
        probe_cb_first.push_back(cycle);
    end

  // Times of tile n, from its last beat on in_
  function automatic void print_probe(input string name, input int tile);
    longint beat;
    beat = tile_last_beat[tile];
    $display("PROBE %s readout %0d %0d %0d %0d code %0d to %0d", name, probe_hist_last0[tile] - beat, probe_hist_last1[tile] - beat,
             probe_hist_last2[tile] - beat, probe_hist_last3[tile] - beat, probe_cb_first[tile] - beat, probe_cb_last[tile] - beat);
    print_word_times("0", probe_words0, tile > 0 ? probe_hist_last0[tile - 1] : 0, probe_hist_last0[tile], beat);
    print_word_times("1", probe_words1, tile > 0 ? probe_hist_last1[tile - 1] : 0, probe_hist_last1[tile], beat);
    print_word_times("2", probe_words2, tile > 0 ? probe_hist_last2[tile - 1] : 0, probe_hist_last2[tile], beat);
    print_word_times("3", probe_words3, tile > 0 ? probe_hist_last3[tile - 1] : 0, probe_hist_last3[tile], beat);
  endfunction

  // Word cycles of one partition's tile, from the tile's last beat
  function automatic void print_word_times(input string part, input longint words[$], input longint after, input longint last,
                                           input longint beat);
    string line;
    line = "";
    foreach (words[i])
      if (words[i] > after && words[i] <= last)
        line = {line, $sformatf(" %0d", words[i] - beat)};
    $display("PROBEWORDS %s%s", part, line);
  endfunction
`endif

  function automatic void set_pattern(input int words, input int gap, input int lanes, input int order);
    lat_words    = words;
    lat_fill     = words;
    lat_turn     = 0;
    lat_gap      = gap;
    lat_part_gap = 2;
    lat_lanes    = lanes;
    lat_order    = order;
  endfunction

  task automatic pattern_figure(input string figure, input bit spread_first, input longint base);
    longint latency;
    latency_pair(figure, spread_first, 1'b1, latency);
    $display("FIGURE latency_%s %0d", figure, latency);
    $display("FIGURE latency_%s_delay %0d", figure, latency - base);
    note($sformatf("%s: %s", figure, pattern_name()));
  endtask

  longint run_chain_max;

  // Full tiles back to back, each one's first rows against its
  // predecessor's readout
  task automatic latency_chain(input string figure, input bit pattern, input int tiles);
    start_segment();
    build_latency_max = 0;
    for (int t = 0; t < tiles; t++) begin
      latency_names.push_back($sformatf("%s %0d", figure, t));
      plan_latency_tile(2 + t, pattern);
      push_planned_tile();
    end
    check_segment($sformatf("%s_values_per_cycle", figure), figure);
`ifdef LAT_PROBE
    for (int t = 0; t < tiles; t++)
      print_probe($sformatf("%s %0d", figure, t), tile_latency.size() - tiles + t);
`endif
    if (records_checked != segment_records)
      fail($sformatf("%s: %0d outlier records, the tiles should hold none", figure, records_checked - segment_records));
    run_chain_max = build_latency_max;
    print_part_latency($sformatf("%s_build_latency_max", figure));
    wait_clk(100);
  endtask

  task automatic run_latency();
    longint base;
    longint latency;
    watchdog_ns = 20000000.0;
    power_up(20.0);
    wait_clk(10);
    measure_latency = 1'b1;
    enable_core(SCALE_ONE);
    void'($value$plusargs("lat_jitter=%d", lat_jitter));

    // Readout without held symbols
    latency_pair("base", 1'b0, 1'b0, base);
    $display("FIGURE latency_base %0d", base);
    latency_pair("spread", 1'b1, 1'b0, latency);
    $display("FIGURE latency_spread %0d", latency);

    // Sweeps of the pattern, back to back and from idle
    if ($test$plusargs("lat_chain_sweep")) begin
      for (int words = 3; words <= 7; words++)
        for (int gap = 2; gap <= 4; gap++)
          for (int lanes = 6; lanes <= 24; lanes = lanes + 6) begin
            set_pattern(words, gap, lanes, 0);
            latency_chain("chain", 1'b1, 8);
            $display("CHAINSWEEP %s max %0d", pattern_name(), run_chain_max);
          end
    end
    else if ($test$plusargs("lat_sweep")) begin
      int words_first;
      int words_last;
      int fill_last;
      int turn_first;
      int turn_last;
      int gap_first;
      int gap_last;
      int part_first;
      int part_last;
      int lanes_step;
      int order_first;
      int order_last;
      void'($value$plusargs("lat_words=%d", lat_words));
      void'($value$plusargs("lat_turn=%d", lat_turn));
      void'($value$plusargs("lat_gap=%d", lat_gap));
      void'($value$plusargs("lat_part_gap=%d", lat_part_gap));
      void'($value$plusargs("lat_order=%d", lat_order));
      words_first = lat_words;
      words_last  = lat_words;
      fill_last   = 0;
      turn_first  = lat_turn;
      turn_last   = lat_turn;
      gap_first   = lat_gap;
      gap_last    = lat_gap;
      part_first  = lat_part_gap;
      part_last   = lat_part_gap;
      lanes_step  = 24;
      order_first = lat_order;
      order_last  = lat_order;
      void'($value$plusargs("lat_words_last=%d", words_last));
      void'($value$plusargs("lat_fill_last=%d", fill_last));
      void'($value$plusargs("lat_turn_first=%d", turn_first));
      void'($value$plusargs("lat_turn_last=%d", turn_last));
      void'($value$plusargs("lat_gap_last=%d", gap_last));
      void'($value$plusargs("lat_part_gap_last=%d", part_last));
      void'($value$plusargs("lat_lanes_step=%d", lanes_step));
      void'($value$plusargs("lat_order_last=%d", order_last));
      for (int order = order_first; order <= order_last; order++)
        for (int words = words_first; words <= words_last; words++)
          for (int fill = 0; fill <= fill_last; fill++)
            for (int turn = turn_first; turn <= turn_last; turn++)
              for (int gap = gap_first; gap <= gap_last; gap++)
                for (int part_gap = part_first; part_gap <= part_last; part_gap++)
                  for (int lanes = lanes_step; lanes <= 24; lanes = lanes + lanes_step) begin
                    lat_order    = order;
                    lat_words    = words;
                    lat_fill     = words + fill;
                    lat_turn     = turn;
                    lat_gap      = gap;
                    lat_part_gap = part_gap;
                    lat_lanes    = lanes;
                    latency_pair(pattern_name(), 1'b0, 1'b1, latency);
                    $display("SWEEP %s latency %0d delay %0d", pattern_name(), latency, latency - base);
                  end
    end
    else begin
      // Three beats of reads between turns, the best gap of the sweep. The
      // next lane's claims return only after the merges resume.
      set_pattern(4, 3, 1, 0);
      pattern_figure("one_lane", 1'b0, base);
      set_pattern(4, 3, 6, 0);
      pattern_figure("one_partition", 1'b0, base);
      set_pattern(3, 3, 24, 0);
      pattern_figure("three_words", 1'b0, base);
      set_pattern(7, 3, 24, 0);
      pattern_figure("seven_words", 1'b0, base);
      set_pattern(4, 3, 24, 1);
      pattern_figure("partitions_alternate", 1'b0, base);
      set_pattern(4, 3, 24, 0);
      pattern_figure("all_lanes", 1'b0, base);
      pattern_figure("spread_all_lanes", 1'b1, latency);

      // Back to back
      latency_chain("chain_plain", 1'b0, 16);
      set_pattern(4, 3, 0, 0);
      latency_chain("chain_filled", 1'b1, 16);
      set_pattern(4, 3, 24, 0);
      latency_chain("chain_slots", 1'b1, 16);
    end
    note($sformatf("largest |q| %0d, %0d values moved to another word", plan_peak, plan_fallbacks));
    if (records_checked != 0)
      fail($sformatf("%0d outlier records, the latency tiles should hold none", records_checked));
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Random gaps and output stalls
  // ------------------------------------------------------------

  task automatic run_stalls();
    longint held_from;
    watchdog_ns = 150000.0;
    // Output stalls hold records in the tile buffers but never close a tile
    valid_gap_percent = 30;
    ready_low_percent = 40;
    spike_per_mille = 10;
    pt_valid_percent = 50;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_HUNDRED);
    for (int t = 0; t < 4; t++)
      push_tile(SCALE_HUNDRED);
    wait (beats_accepted >= 600);
    hold_out_ready_low = 1'b1;
    wait_clk(2500);
    hold_out_ready_low = 1'b0;
    wait (beats_accepted >= 1500);
    ready_low_percent = 90;
    wait_clk(3000);
    ready_low_percent = 10;
    wait_drained();
    check_idle_registers();

    // Output held while seven tiles without outliers arrive. The outlier
    // stores stay empty, so the input stops only when the tile pipeline is full.
    spike_per_mille = 0;
    noise_steps = 12.0;
    valid_gap_percent = 0;
    hold_out_ready_low = 1'b1;
    held_from = beats_accepted;
    for (int t = 0; t < 7; t++)
      push_tile(SCALE_HUNDRED);
    wait_clk(8000);
    note($sformatf("%0d beats accepted behind the held output, %0d waiting", beats_accepted - held_from, source_queue.size()));
    hold_out_ready_low = 1'b0;
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Core reset alone, mid-traffic and under back-pressure
  // ------------------------------------------------------------

  // Feeds full tiles while enabled
  bit feeder_on;

  task automatic feeder(input logic [31:0] scale);
    forever begin
      @(posedge clk);
      if (feeder_on && source_queue.size() < 64 && !flush_source)
        push_tile_rest(scale);
    end
  endtask

  int feed_position;

  // Continues the source tile after a reset restarted it
  task automatic push_tile_rest(input logic [31:0] scale);
    int count;
    count = 512 - feed_position < 128 ? 512 - feed_position : 128;
    generate_beats(scale, tile_counter, feed_position, count);
    for (int b = feed_position; b < feed_position + count; b++) begin
      source_beat_t beat;
      beat.data     = generated.pop_front();
      beat.row_end  = b % 64 == 63;
      beat.tile_end = b == 511;
      source_queue.push_back(beat);
    end
    feed_position = feed_position + count;
    if (feed_position >= 512) begin
      feed_position = 0;
      tile_counter  = tile_counter + 1;
    end
  endtask

  always @(negedge rst_n)
    feed_position = 0;

  // Completes the source tile, then stops
  task automatic stop_feeder();
    feeder_on = 1'b0;
    @(posedge clk);
    while (feed_position != 0)
      push_tile_rest(SCALE_FOUR);
  endtask

  // Enable after a core reset; a refused write is repeated
  task automatic reenable(input logic [31:0] scale);
    bit error;
    for (int i = 0; i < 20; i++) begin
      reg_write_checked(8'h01, scale, error);
      if (!error)
        break;
    end
    for (int i = 0; i < 20; i++) begin
      reg_write_checked(8'h00, 32'h1, error);
      if (!error)
        break;
    end
    if (error)
      fail("CTRL write refused twenty times after reset");
  endtask

  task automatic run_rst_core();
    logic [31:0] data;
    bit error;
    watchdog_ns = 120000.0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);
    feeder_on = 1'b1;
    fork
      feeder(SCALE_FOUR);
    join_none

    // Mid-traffic
    for (int i = 0; i < 3; i++) begin
      wait_clk(700 + 300 * i + int'($urandom % 200));
      #0.123;
      pulse_core_reset(30.0 + 10.0 * i);
      reenable(SCALE_FOUR);
    end

    // Register requests while the core is in reset
    wait_clk(500);
    #0.41;
    rst_n = 1'b0;
    wait_clk(20);
    reg_write_checked(8'h01, SCALE_FIVE, error);
    if (!error)
      fail("SCALE write during core reset answered without reg_error");
    reg_read(8'h04, data, error);
    if (!error)
      fail("ID read during core reset answered without reg_error");
    wait_clk(7);
    #0.211;
    rst_n = 1'b1;

    // First cycle after release: register write and a waiting beat
    reg_write_checked(8'h00, 32'h1, error, 1'b1);
    expect_read(8'h01, SCALE_ONE);
    expect_read(8'h00, 32'(!error), 32'h1);
    if (error)
      note("CTRL write in the first cycle after reset was refused");
    reenable(SCALE_FOUR);

    // Under output back-pressure: encoder gates closed
    wait_clk(300);
    hold_out_ready_low = 1'b1;
    wait_clk(3000);
    #0.377;
    pulse_core_reset(20.0);
    wait_clk(50);
    hold_out_ready_low = 1'b0;
    reenable(SCALE_FOUR);
    wait_clk(2500);
    hold_out_ready_low = 1'b1;
    wait_clk(1500);
    #0.61;
    pulse_core_reset(CORE_RESET_NS);
    hold_out_ready_low = 1'b0;
    reenable(SCALE_FOUR);
    wait_clk(2000);
    stop_feeder();
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Fabric reset alone
  // ------------------------------------------------------------

  task automatic run_rst_fab();
    watchdog_ns = 80000.0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);
    fab_reset_trials();
    wait_drained();
    check_idle_registers();
    check_reset_bypass();
  endtask

  task automatic fab_reset_trials();
    for (int t = 0; t < 3; t++)
      push_tile(SCALE_FOUR);
    for (int i = 0; i < 8; i++) begin
      wait_clk(150 + int'($urandom % 100));
      pt_valid_percent = 100;
      #(0.05 * real'(i));
      pulse_fab_reset(i < 3 ? FAB_RESET_NS : 4.0 + 5.0 * real'(i));
      wait_clk(5);
      pt_valid_percent = 70;
    end
  endtask

  // The core is held in reset while test_mode is high, because every
  // clock gate then stays open and the compressor's state means nothing.
  task automatic check_reset_bypass();
    longint checked;
    rst_n = 1'b0;
    wait_clk(4);
    checked = pt_release_checked;
    pt_valid_percent = 100;
    for (int bypass = 0; bypass < 2; bypass++) begin
      test_mode = 1'(bypass);
      repeat (4) @(posedge fab_clk);
      #0.3;
      fab_rst_n = 1'b0;
      repeat (3) @(posedge fab_clk);
      #0.3;
      pt_release_check = 1'b1;
      fab_rst_n = 1'b1;
      repeat (2) @(posedge fab_clk);
      pt_release_check = 1'b0;
      repeat (4) @(posedge fab_clk);
    end
    test_mode = 1'b0;
    pt_valid_percent = 70;
    if (pt_release_checked - checked != 2)
      fail($sformatf("%0d of 2 words after fab_rst_n checked for the test_mode bypass", pt_release_checked - checked));

    wait_clk(4);
    rst_n = 1'b1;
    wait_clk(10);
    expect_read(8'h00, 32'h0);
    expect_read(8'h01, SCALE_ONE);
  endtask

  // ------------------------------------------------------------
  // Register reset alone
  // ------------------------------------------------------------

  task automatic run_rst_reg();
    watchdog_ns = 100000.0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);
    reg_reset_trials();
    wait_drained();
    check_idle_registers();
  endtask

  // Both side domains in one run, the core kept running
  task automatic run_rst_fab_reg();
    watchdog_ns = 150000.0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);
    reg_reset_trials();
    wait_drained();
    fab_reset_trials();
    wait_drained();
    check_idle_registers();
    check_reset_bypass();
  endtask

  task automatic reg_reset_trials();
    logic [31:0] data;
    logic [31:0] old_scale;
    logic [31:0] new_scale;
    bit error;
    for (int t = 0; t < 4; t++)
      push_tile(SCALE_FOUR);
    for (int i = 0; i < 12; i++) begin
      old_scale = scale_a;
      new_scale = 32'h4080_3333 + 32'((i + 1) << 19);
      fork
        reg_write_checked(8'h01, new_scale, error);
        begin
          wait (reg_req);
          #(2.3 * real'(i) + 0.1);
          pulse_reg_reset(REG_RESET_NS + 4.0 * real'(i % 3));
        end
      join

      // First reg_clk cycle after release
      reg_read(8'h01, data, error);
      if (error)
        fail("SCALE read after reg_rst_n answered with reg_error");
      else if (data != old_scale && data != new_scale)
        fail($sformatf("SCALE %h after reg_rst_n, expected %h or %h", data, old_scale, new_scale));
      else begin
        scale_a = data;
        scale_b = data;
      end
      expect_read(8'h04, BLOCK_ID);
      expect_read(8'h00, 32'h1, 32'h1);
      wait_clk(100);
    end
  endtask

  // ------------------------------------------------------------
  // Minimum-length resets, alone, together, across a register request
  // ------------------------------------------------------------

  task automatic run_rst_min();
    logic [31:0] data;
    logic [31:0] old_scale;
    logic [31:0] new_scale;
    bit error;
    bit write_error;
    watchdog_ns = 150000.0;

    // Together from the power-up state
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.213;
    #(FAB_RESET_NS);
    fab_rst_n = 1'b1;
    #(CORE_RESET_NS - FAB_RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    reenable(SCALE_FOUR);
    feeder_on = 1'b1;
    fork
      feeder(SCALE_FOUR);
    join_none
    wait_clk(800);

    // Alone at random points
    for (int i = 0; i < 3; i++) begin
      #(real'($urandom % 1000) / 1000.0 * 0.8 + 0.113);
      pulse_core_reset(CORE_RESET_NS);
      reenable(SCALE_FOUR);
      wait_clk(200 + int'($urandom % 300));
      pulse_fab_reset(FAB_RESET_NS);
      wait_clk(100 + int'($urandom % 300));
      pulse_reg_reset(REG_RESET_NS);
      expect_read(8'h04, BLOCK_ID);
      wait_clk(100 + int'($urandom % 300));
    end

    // In each cycle of a SCALE write crossing to the core and back
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 24; delay++) begin
        old_scale = scale_a;
        new_scale = 32'h4000_3333 + 32'((kind * 32 + delay + 1) << 14);
        fork
          reg_write_checked(8'h01, new_scale, write_error);
          begin
            wait (reg_req);
            #(real'(delay) + 0.07);
            if (kind == 0)
              pulse_core_reset(CORE_RESET_NS);
            else if (kind == 1)
              pulse_reg_reset(REG_RESET_NS);
            else
              fork
                pulse_core_reset(CORE_RESET_NS);
                pulse_reg_reset(REG_RESET_NS);
                pulse_fab_reset(FAB_RESET_NS);
              join
          end
        join
        for (int tries = 0; tries < 20; tries++) begin
          reg_read(8'h01, data, error);
          if (!error)
            break;
        end
        if (error)
          fail("SCALE read refused twenty times after reset");
        else if (kind == 0 && data != SCALE_ONE && !(data == new_scale && !write_error))
          fail($sformatf("SCALE %h after core reset at %0d ns into a write (reg_error %0d)", data, delay, write_error));
        else if (kind == 1 && data != old_scale && data != new_scale)
          fail($sformatf("SCALE %h after reg_rst_n at %0d ns into a write, expected %h or %h", data, delay, old_scale, new_scale));
        else if (kind == 2 && data != SCALE_ONE)
          fail($sformatf("SCALE %h after all resets at %0d ns into a write", data, delay));
        scale_a = data;
        scale_b = data;
        if (kind != 1)
          reenable(SCALE_FOUR);
        wait_clk(30 + int'($urandom % 40));
      end
    stop_feeder();
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Resets within a cycle of a handshake, access right after
  // ------------------------------------------------------------

  task automatic at_clk_offset(input real offset);
    @(posedge clk);
    if (offset < 0.0)
      #(clk_period + offset);
    else
      #(offset);
  endtask

  task automatic run_rst_edge();
    logic [31:0] data;
    bit error;
    watchdog_ns = 100000.0;
    power_up(20.0);
    wait_clk(10);
    enable_core(SCALE_FOUR);
    feeder_on = 1'b1;
    fork
      feeder(SCALE_FOUR);
    join_none

    // Core reset around an input or output transfer
    for (int i = 0; i < 5; i++) begin
      real offset;
      offset = i == 0 ? -0.3 : i == 1 ? -0.05 : i == 2 ? 0.02 : i == 3 ? 0.25 : 0.5;
      wait_clk(400);
      wait (in_valid && in_ready);
      at_clk_offset(offset);
      pulse_core_reset(CORE_RESET_NS);
      reenable(SCALE_FOUR);
      wait_clk(2600);
      wait (out_valid && out_ready);
      at_clk_offset(offset);
      pulse_core_reset(CORE_RESET_NS);
      reenable(SCALE_FOUR);
    end

    // Register reset around reg_ack
    for (int i = 0; i < 8; i++) begin
      fork
        reg_read(8'h04, data, error);
        begin
          wait (reg_ack);
          #(real'(i) * 0.5 + 0.01);
          pulse_reg_reset(REG_RESET_NS);
        end
      join

      // Request raised in the first reg_clk cycle after release
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = 8'h04;
      begin
        int waited;
        waited = 0;
        while (!reg_ack && waited < 200) begin
          @(posedge reg_clk);
          waited = waited + 1;
        end
        if (!reg_ack)
          fail("no reg_ack for a request raised as reg_rst_n ended");
        else if (reg_error || reg_rdata != BLOCK_ID)
          fail($sformatf("ID read raised as reg_rst_n ended gave %h, reg_error %0d", reg_rdata, reg_error));
        @(posedge reg_clk);
        reg_req = 1'b0;
        while (reg_ack)
          @(posedge reg_clk);
      end
    end

    // Fabric reset around a pass-through beat, beat in the first cycle after
    for (int i = 0; i < 6; i++) begin
      pt_valid_percent = 100;
      @(posedge fab_clk);
      #(0.1 + 0.15 * real'(i));
      pulse_fab_reset(FAB_RESET_NS);
      wait_clk(10);
      pt_valid_percent = 70;
      wait_clk(50);
    end

    stop_feeder();
    wait_drained();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------
  // Model case files
  // ------------------------------------------------------------

  logic [385:0] model_beats[8192];
  logic [31:0]  model_scales[256];
  int           model_beat_count = 0;
  int           model_scale_count = 0;
  longint       paused_cycles = 0;

  // Data lines of a hex file, comments and blank lines skipped
  function automatic int count_lines(input string path);
    int    handle;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      int start;
      start = 0;
      while (start < line.len() && (line[start] == " " || line[start] == "\t"))
        start = start + 1;
      if (start < line.len() && line[start] != "/" && line[start] != "\n" && line[start] != "\r")
        count = count + 1;
    end
    $fclose(handle);
    return count;
  endfunction

  // Reads tests/cases/NAME: input.hex, scale.hex and expect.hex if present
  task automatic load_model_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    model_word_base   = words_received;
    model_beat_count  = count_lines({directory, "input.hex"});
    model_scale_count = count_lines({directory, "scale.hex"});
    model_word_count  = count_lines({directory, "expect.hex"});
    if (model_beat_count > 8192 || model_scale_count > 256 || model_word_count > 8192) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      model_beat_count  = 0;
      model_scale_count = 0;
      model_word_count  = 0;
      return;
    end
    if (model_beat_count > 0)
      $readmemh({directory, "input.hex"}, model_beats, 0, model_beat_count - 1);
    if (model_scale_count > 0)
      $readmemh({directory, "scale.hex"}, model_scales, 0, model_scale_count - 1);
    if (model_word_count > 0)
      $readmemh({directory, "expect.hex"}, model_words, 0, model_word_count - 1);
    if (model_beat_count > 0 && model_scale_count == 0)
      fail($sformatf("case %s has beats but no scale.hex", name));
    $display("bfc_tb: case %s, %0d beats, %0d source tiles, %0d expected words", name, model_beat_count, model_scale_count, model_word_count);
  endtask

  // Source tiles of the case, SCALE written between them while the input is idle
  task automatic push_model_beats();
    int tile;
    int row;
    int beat;
    longint pause_start;
    tile = 0;
    row  = 0;
    beat = 0;
    for (int i = 0; i < model_beat_count; i++) begin
      bit row_closes;
      bit tile_closes;
      if (row == 0 && beat == 0) begin
        if (tile >= model_scale_count) begin
          fail("case has more source tiles than scales");
          return;
        end
        if (model_scales[tile] != scale_a) begin
          pause_start = cycle;
          wait_accepted();
          if (beats_accepted > 0)
            pause_start = last_accept_cycle;
          expect_write(8'h01, model_scales[tile], !scale_valid(model_scales[tile]));
          if (beats_accepted > 0)
            paused_cycles = paused_cycles + cycle - pause_start;
        end
      end
      push_beat(model_beats[i][383:0], model_beats[i][384], model_beats[i][385]);
      row_closes  = beat == 63 || model_beats[i][384];
      tile_closes = (row_closes && row == 7) || model_beats[i][385];
      if (tile_closes) begin
        row  = 0;
        beat = 0;
        tile = tile + 1;
      end
      else if (row_closes) begin
        row = row + 1;
        beat = 0;
      end
      else begin
        beat = beat + 1;
      end
    end
  endtask

  // ==============================================================
  // Main
  // ==============================================================

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    no_compare = $test$plusargs("nocompare");
    for (int i = 0; i < 3; i++) begin
      pt_history_valid[i]  = 1'b0;
      pt_history_quiet[i]  = 1'b0;
      pt_history_first[i]  = 1'b0;
      pt_history_bypass[i] = 1'b0;
    end

    rst_n       = 1'b0;
    fab_rst_n   = 1'b0;
    reg_rst_n   = 1'b0;
    test_mode   = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    in_row_end  = 1'b0;
    in_tile_end = 1'b0;
    out_ready   = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 8'h0;
    reg_wdata   = 32'h0;

    core_reset_bookkeeping();
    flush_source = 1'b0;

    $display("bfc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    run_test(test_name);
    finish_run();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("bfc_tb: %0d beats accepted, %0d tiles decoded, %0d values checked (%0d raw), %0d forced closes",
             beats_accepted, tiles_decoded, values_checked, raw_checked, forced_closes);
    $display("bfc_tb: %0d pass-through beats checked, %0d dropped at fab_rst_n", pt_checked, pt_dropped);
    if (pt_release_checked > 0)
      $display("bfc_tb: %0d first words after fab_rst_n checked against test_mode", pt_release_checked);
    if (pt_checked == 0)
      fail("no pass-through beat checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("bfc_tb: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
