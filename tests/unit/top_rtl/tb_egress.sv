// ================================================================
// tb_egress.sv - egress packing against a reference stream
// ================================================================

module tb_egress;
  import bfc_pkg::*;

  localparam int TILES     = 48;
  localparam int IN_FLIGHT = 8;
  localparam int LEAD      = 8;
  localparam int BEATS     = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT nets
  logic                                  tile_valid;
  logic                                  tile_done;
  logic [31:0]                           tile_scale;
  logic [8:0]                            tile_first_beat;
  logic [9:0]                            tile_beat_count;
  logic [15:0]                           tile_sequence;
  logic                                  cb_valid;
  logic [5:0]                            cb_index;
  logic [63:0]                           cb_data;
  logic                                  code_valid;
  logic                                  code_ready;
  logic                                  code_room;
  logic [47:0]                           code_outliers;
  logic [PARTITIONS-1:0]                 enc_valid;
  logic [PARTITIONS-1:0][ENC_WIDTH-1:0]  enc_data;
  logic [PARTITIONS-1:0]                 enc_last;
  logic [PARTITIONS-1:0][15:0]           enc_bits;
  logic [PARTITIONS-1:0]                 enc_ready;
  logic                                  store_read_request;
  logic [1:0]                            store_read_partition;
  logic [2:0]                            store_read_count;
  logic [1:0]                            store_read_lane;
  logic [3:0][63:0]                      store_read_data;
  logic [PARTITIONS-1:0][7:0]            stored_words;
  logic [PARTITIONS-1:0]                 olr_valid;
  logic [PARTITIONS-1:0][63:0]           olr_data;
  logic [PARTITIONS-1:0]                 olr_ready;
  logic [PARTITIONS-1:0]                 olr_ready_copy;
  logic                                  out_valid;
  logic                                  out_ready;
  logic [OUT_WIDTH-1:0]                  out_data;
  logic                                  out_tile_end;
  logic [31:0]                           tiles_emitted;
  logic                                  busy;

  bfc_egress u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_n_pin            (rst_n),
    .test_mode            (1'b0),
    .tile_valid           (tile_valid),
    .tile_done            (tile_done),
    .tile_sent            (),
    .tile_scale           (tile_scale),
    .tile_first_beat      (tile_first_beat),
    .tile_beat_count      (tile_beat_count),
    .tile_sequence        (tile_sequence),
    .cb_valid             (cb_valid),
    .cb_index             (cb_index),
    .cb_data              (cb_data),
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
    .busy                 (busy)
  );

  bfc_outlier u_outlier (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .olr_valid      (olr_valid),
    .olr_data       (olr_data),
    .read_request   (store_read_request),
    .read_partition (store_read_partition),
    .read_count     (store_read_count),
    .read_lane      (store_read_lane),
    .read_data      (store_read_data),
    .stored_words   (stored_words),
    .olr_ready      (olr_ready)
  );

  // ------------------------------------------------------------
  // Tile contents
  // ------------------------------------------------------------

  int unsigned   outliers [TILES][PARTITIONS];
  int unsigned   bits     [TILES][PARTITIONS];
  logic [1023:0] lengths  [TILES];
  logic [31:0]   scales   [TILES];
  logic [8:0]    firsts   [TILES];
  logic [9:0]    counts   [TILES];
  // Flat stores with per tile and partition bases
  logic [63:0]   slot_store  [$];
  logic [127:0]  chunk_store [$];
  int unsigned   slot_base   [TILES][PARTITIONS];
  int unsigned   slot_count  [TILES][PARTITIONS];
  int unsigned   chunk_base  [TILES][PARTITIONS];
  int unsigned   chunk_count [TILES][PARTITIONS];
  logic [256:0]  expected [$];
  // Place of each tile in the stream, its record words and slot send times
  int unsigned   first_word   [TILES];
  int unsigned   length_word  [TILES][PARTITIONS];
  int unsigned   record_words [TILES];
  int unsigned   extra_reads  [TILES];
  int            slot_sent    [];
  int            clock_cycle = 0;
  // Code bits of every beat of a full tile, for the steady encoders
  bit            steady = 1'b0;
  int unsigned   code_min = 6;
  int unsigned   code_max = 9;
  byte unsigned  beat_bits [TILES][PARTITIONS][BEATS];

  // Record counts of the first tiles
  localparam int CASES = 12;
  localparam int unsigned CASE_RECORDS [CASES][PARTITIONS] = '{
    '{0, 0, 0, 0},
    '{0, 0, 1, 0},
    '{3, 0, 0, 2},
    '{0, 7, 0, 0},
    '{1, 3, 2, 3},
    '{0, 0, 0, 12},
    '{4, 9, 0, 0},
    '{384, 384, 384, 384},
    '{384, 0, 0, 0},
    '{0, 0, 1116, 0},
    '{0, 0, 0, 13},
    '{6, 1, 200, 5}
  };

  function automatic int unsigned pick_bits(int t, int p);
    int unsigned r;
    r = $urandom_range(0, 99);
    if (t % 7 == 3) return 36864;
    if (r < 25) return $urandom_range(1, 600);
    if (r < 60) return $urandom_range(600, 20000);
    if (r < 80) return 36864;
    if (r < 90) return $urandom_range(20000, 36864);
    case ($urandom_range(0, 5))
      0: return 128;
      1: return 129;
      2: return 255;
      3: return 256;
      4: return 257;
      default: return 384;
    endcase
  endfunction

  function automatic int unsigned pick_outliers(int t, int p);
    int unsigned r;
    r = $urandom_range(0, 99);
    if (t < CASES) return CASE_RECORDS[t][p];
    if (t % 5 == 0) return 0;
    if (t % 11 == 4) return (p == 1) ? 384 : 0;
    if (r < 30) return 0;
    if (r < 70) return $urandom_range(1, 12);
    if (r < 90) return $urandom_range(13, 120);
    return $urandom_range(121, 300);
  endfunction

  // Full tiles without records, six codes of code_min to code_max bits a beat
  function automatic int unsigned steady_bits(int t, int p);
    int unsigned total;
    total = 0;
    for (int b = 0; b < BEATS; b++) begin
      beat_bits[t][p][b] = 0;
      for (int l = 0; l < 6; l++) begin
        beat_bits[t][p][b] += 8'($urandom_range(code_min, code_max));
      end
      total += beat_bits[t][p][b];
    end
    return total;
  endfunction

  initial begin
    logic [255:0] word;
    logic [63:0]  flat [$];
    int           owner [$];
    int           position;
    steady = $test$plusargs("steady");
    void'($value$plusargs("code_min=%d", code_min));
    void'($value$plusargs("code_max=%d", code_max));
    for (int t = 0; t < TILES; t++) begin
      scales[t] = $urandom();
      firsts[t] = 9'($urandom());
      counts[t] = steady ? 10'(BEATS) : 10'($urandom_range(1, 512));
      for (int k = 0; k < 32; k++) begin
        lengths[t][32*k +: 32] = $urandom();
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        outliers[t][p] = steady ? 0 : pick_outliers(t, p);
        bits[t][p]     = steady ? steady_bits(t, p) : pick_bits(t, p);
        slot_base[t][p]   = slot_store.size();
        slot_count[t][p]  = (outliers[t][p] + 2) / 3;
        chunk_base[t][p]  = chunk_store.size();
        chunk_count[t][p] = (bits[t][p] + 127) / 128;
        for (int s = 0; s < slot_count[t][p]; s++) begin
          slot_store.push_back({$urandom(), $urandom()});
        end
        for (int w = 0; w < chunk_count[t][p]; w++) begin
          chunk_store.push_back({$urandom(), $urandom(), $urandom(), $urandom()});
        end
      end
    end

    slot_sent = new[slot_store.size()];

    // Reference stream
    for (int t = 0; t < TILES; t++) begin
      word = '0;
      word[31:0]   = scales[t];
      word[40:32]  = firsts[t];
      word[50:41]  = counts[t];
      for (int p = 0; p < PARTITIONS; p++) begin
        word[51 + 12*p +: 12] = 12'(outliers[t][p]);
      end
      word[114:99] = 16'(t);
      first_word[t] = expected.size();
      expected.push_back({1'b0, word});
      for (int k = 0; k < 4; k++) begin
        expected.push_back({1'b0, lengths[t][256*k +: 256]});
      end
      flat.delete();
      owner.delete();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < slot_count[t][p]; s++) begin
          flat.push_back(slot_store[slot_base[t][p] + s]);
          owner.push_back(p);
        end
      end
      record_words[t] = (flat.size() + 3) / 4;
      extra_reads[t]  = 0;
      position = 0;
      word = '0;
      for (int s = 0; s < flat.size(); s++) begin
        word[64*position +: 64] = flat[s];
        if ((position != 0) && (owner[s] != owner[s-1])) extra_reads[t]++;
        position++;
        if (position == 4) begin
          expected.push_back({1'b0, word});
          word = '0;
          position = 0;
        end
      end
      if (position != 0) expected.push_back({1'b0, word});
      for (int p = 0; p < PARTITIONS; p++) begin
        length_word[t][p] = expected.size();
        expected.push_back({1'b0, 240'd0, 16'(bits[t][p])});
        for (int w = 0; w < chunk_count[t][p]; w += 2) begin
          if (w + 1 < chunk_count[t][p])
            expected.push_back({1'b0, chunk_store[chunk_base[t][p] + w + 1], chunk_store[chunk_base[t][p] + w]});
          else
            expected.push_back({1'b0, 128'd0, chunk_store[chunk_base[t][p] + w]});
        end
      end
      expected[expected.size()-1][256] = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Ingress side: tile records
  // ------------------------------------------------------------

  int tiles_done_count = 0;

  assign tile_valid      = (tiles_done_count < TILES);
  assign tile_scale      = scales[tiles_done_count % TILES];
  assign tile_first_beat = firsts[tiles_done_count % TILES];
  assign tile_beat_count = counts[tiles_done_count % TILES];
  assign tile_sequence   = 16'(tiles_done_count);

  always @(posedge clk) begin
    if (rst_n && tile_done) tiles_done_count <= tiles_done_count + 1;
  end

  // ------------------------------------------------------------
  // Builder side: one broadcast and record at a time, in tile order
  // ------------------------------------------------------------

  // The 64 codebook words carry the lengths in their entries' top four
  // bits, the code bits are random. The record is offered with the last
  // word, as the builder does.
  int code_tile = 0;
  int cb_word   = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      cb_valid   <= 1'b0;
      cb_word    <= -1;
    end
    else begin
      cb_valid <= 1'b0;
      if (code_valid && code_ready) begin
        code_valid <= 1'b0;
        code_tile  <= code_tile + 1;
      end
      else if (!code_valid && (cb_word < 0) && code_room && (code_tile < TILES)
               && (code_tile < tiles_done_count + IN_FLIGHT) && (steady || ($urandom_range(0, 3) == 0))) begin
        cb_word <= 0;
      end
      else if ((cb_word >= 0) && (steady || ($urandom_range(0, 3) != 0))) begin
        cb_valid <= 1'b1;
        cb_index <= 6'(cb_word);
        for (int i = 0; i < 4; i++) begin
          cb_data[16*i +: 16] <= {lengths[code_tile][16*cb_word + 4*i +: 4], 12'($urandom())};
        end
        if (cb_word == 63) begin
          cb_word    <= -1;
          code_valid <= 1'b1;
          for (int p = 0; p < PARTITIONS; p++) code_outliers[12*p +: 12] <= 12'(outliers[code_tile][p]);
        end
        else begin
          cb_word <= cb_word + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Partitions: chunk words under rule F, records into the stores
  // ------------------------------------------------------------

  int            send_tile [PARTITIONS];
  int            send_word [PARTITIONS];
  // Steady encoders: beat, open word bits, a last word held for the next
  // step, and two register stages to enc_valid as in the partition
  int            send_beat    [PARTITIONS];
  int unsigned   open_bits    [PARTITIONS];
  bit            held_last    [PARTITIONS];
  int            held_tile    [PARTITIONS];
  logic [PARTITIONS-1:0]                 staged_valid;
  logic [PARTITIONS-1:0][ENC_WIDTH-1:0]  staged_data;
  logic [PARTITIONS-1:0]                 staged_last;
  logic [PARTITIONS-1:0][15:0]           staged_bits;
  int            stall_cycles [PARTITIONS];
  logic [3:0]    ready_copy;
  int            record_tile [PARTITIONS];
  int            record_slot [PARTITIONS];
  int            rate        [PARTITIONS];
  int            slot_rate = 2;

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      send_tile[p] = 0;
      send_word[p] = 0;
      send_beat[p] = 0;
      open_bits[p] = 0;
      held_last[p] = 1'b0;
      held_tile[p] = 0;
      stall_cycles[p] = 0;
      record_tile[p] = 0;
      record_slot[p] = 0;
      rate[p] = 1 + p;
    end
    if ($test$plusargs("fast")) begin
      for (int p = 0; p < PARTITIONS; p++) rate[p] = 0;
      slot_rate = 0;
    end
    // Partition 0 slow, the others at full rate, to fill the stages
    if ($test$plusargs("slow0")) begin
      rate[0] = 12;
      rate[1] = 0;
      rate[2] = 0;
      rate[3] = 0;
    end
  end

  always @(posedge clk) begin
    bit beat_open;
    bit final_beat;
    if (!rst_n) begin
      enc_valid  <= '0;
      staged_valid <= '0;
      ready_copy <= '0;
      olr_valid  <= '0;
      olr_ready_copy <= '0;
    end
    else begin
      clock_cycle <= clock_cycle + 1;
      ready_copy <= enc_ready;
      olr_ready_copy <= olr_ready;
      for (int p = 0; p < PARTITIONS; p++) begin
        // chunk words
        enc_valid[p] <= 1'b0;
        if (steady) begin
          // One beat a step while the copy of enc_ready is high, the word
          // two cycles later on enc_valid
          enc_valid[p]    <= staged_valid[p];
          enc_data[p]     <= staged_data[p];
          enc_last[p]     <= staged_last[p];
          enc_bits[p]     <= staged_bits[p];
          staged_valid[p] <= 1'b0;
          beat_open = (send_tile[p] < TILES) && (send_tile[p] < code_tile) && (send_tile[p] < tiles_done_count + IN_FLIGHT);
          if ((beat_open || held_last[p]) && !ready_copy[p]) stall_cycles[p]++;
          if ((beat_open || held_last[p]) && ready_copy[p]) begin
            if (held_last[p]) begin
              staged_valid[p] <= 1'b1;
              staged_data[p]  <= chunk_store[chunk_base[held_tile[p]][p] + chunk_count[held_tile[p]][p] - 1];
              staged_last[p]  <= 1'b1;
              staged_bits[p]  <= 16'(bits[held_tile[p]][p]);
              held_last[p] = 1'b0;
            end
            if (beat_open) begin
              open_bits[p] += beat_bits[send_tile[p]][p][send_beat[p]];
              final_beat = (send_beat[p] == BEATS - 1);
              if ((open_bits[p] >= 128) || final_beat) begin
                staged_valid[p] <= 1'b1;
                staged_data[p]  <= chunk_store[chunk_base[send_tile[p]][p] + send_word[p]];
                staged_last[p]  <= final_beat && (open_bits[p] <= 128);
                staged_bits[p]  <= 16'(bits[send_tile[p]][p]);
                send_word[p]++;
                if (final_beat && (open_bits[p] > 128)) begin
                  held_last[p] = 1'b1;
                  held_tile[p] = send_tile[p];
                end
                open_bits[p] = (open_bits[p] >= 128) ? open_bits[p] - 128 : 0;
              end
              if (final_beat) begin
                open_bits[p] = 0;
                send_beat[p] = 0;
                send_word[p] = 0;
                send_tile[p]++;
              end
              else begin
                send_beat[p]++;
              end
            end
          end
        end
        else if (ready_copy[p] && (send_tile[p] < TILES) && (send_tile[p] < tiles_done_count + IN_FLIGHT)
            && ($urandom_range(0, rate[p]) == 0)) begin
          enc_valid[p] <= 1'b1;
          enc_data[p]  <= chunk_store[chunk_base[send_tile[p]][p] + send_word[p]];
          enc_last[p]  <= (send_word[p] == chunk_count[send_tile[p]][p] - 1);
          enc_bits[p]  <= (send_word[p] == chunk_count[send_tile[p]][p] - 1) ? 16'(bits[send_tile[p]][p]) : 16'hxxxx;
          if (send_word[p] == chunk_count[send_tile[p]][p] - 1) begin
            send_word[p] <= 0;
            send_tile[p] <= send_tile[p] + 1;
          end
          else begin
            send_word[p] <= send_word[p] + 1;
          end
        end

        // record slots, rule F on olr_ready
        olr_valid[p] <= 1'b0;
        if ((record_tile[p] < TILES) && (record_slot[p] >= slot_count[record_tile[p]][p])) begin
          record_tile[p] <= record_tile[p] + 1;
          record_slot[p] <= 0;
        end
        else if ((record_tile[p] < TILES) && (record_tile[p] < tiles_done_count + IN_FLIGHT)
                 && olr_ready_copy[p] && ($urandom_range(0, slot_rate) == 0)) begin
          olr_valid[p]   <= 1'b1;
          olr_data[p]    <= slot_store[slot_base[record_tile[p]][p] + record_slot[p]];
          record_slot[p] <= record_slot[p] + 1;
          slot_sent[slot_base[record_tile[p]][p] + record_slot[p]] = clock_cycle;
        end
        if (u_outlier.held_slots[p] > 8'd128) begin
          $display("ERROR store %0d holds %0d slots", p, u_outlier.held_slots[p]);
          $finish;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Output side: back-pressure and checks
  // ------------------------------------------------------------

  function automatic bit slots_early(int t, int start);
    int index;
    index = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < slot_count[t][p]; s++) begin
        if (slot_sent[slot_base[t][p] + s] + LEAD > start + index / 4) return 1'b0;
        index++;
      end
    end
    return 1'b1;
  endfunction

  int            received = 0;
  int            errors = 0;
  int            cycle = 0;
  int            ready_mode = 0;
  logic          last_stalled = 1'b0;
  logic [256:0]  last_word;
  // Record words must leave at one a cycle, with one more cycle for each
  // extra read of a word shared by two partitions, in a tile whose every
  // slot was sent LEAD cycles before its word's earliest turn.
  int            word_tile = 0;
  int            header_cycle = 0;
  int            records_start = 0;
  int            spans_checked = 0;
  int            case_timed [CASES];
  // Reads of the output stages must not wait for their writes. With the
  // output always ready the four code length words follow the header, and a
  // chunk's data words its length word, at one a cycle after at most one
  // cycle for the bank's turn.
  int            length_cycle = 0;
  int            chunk_part = 0;
  int            reads_timed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((cycle % 500 == 0) && !$test$plusargs("always_ready")) ready_mode <= $urandom_range(0, 3);
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(0, 1) == 0);
      2: out_ready <= ($urandom_range(0, 9) == 0);
      default: out_ready <= ($urandom_range(0, 9) != 0);
    endcase
    if (rst_n) begin
      if (last_stalled && (!out_valid || ({out_tile_end, out_data} != last_word))) begin
        $display("ERROR cycle %0d: output changed while stalled", cycle);
        errors++;
      end
      last_stalled <= out_valid && !out_ready;
      last_word    <= {out_tile_end, out_data};
      if (out_valid && out_ready) begin
        if (received >= expected.size()) begin
          $display("ERROR cycle %0d: extra word", cycle);
          errors++;
        end
        else if ({out_tile_end, out_data} !== expected[received]) begin
          if (errors < 10)
            $display("ERROR cycle %0d: word %0d got %h/%0d expected %h/%0d", cycle, received,
                     out_data, out_tile_end, expected[received][255:0], expected[received][256]);
          errors++;
        end
        if ((word_tile < TILES) && (received == first_word[word_tile])) header_cycle = clock_cycle;
        if ((word_tile < TILES) && $test$plusargs("always_ready")) begin
          if ((received == first_word[word_tile] + 4) && (clock_cycle - header_cycle > 5)) begin
            $display("ERROR tile %0d: code length words ended %0d cycles after the header, at most 5", word_tile,
                     clock_cycle - header_cycle);
            errors++;
          end
          if (received == first_word[word_tile]) chunk_part = 0;
          if ((chunk_part < PARTITIONS) && (received == length_word[word_tile][chunk_part])) length_cycle = clock_cycle;
          if ((chunk_part < PARTITIONS)
              && (received == length_word[word_tile][chunk_part] + (chunk_count[word_tile][chunk_part] + 1) / 2)) begin
            reads_timed++;
            if (clock_cycle - length_cycle > (chunk_count[word_tile][chunk_part] + 1) / 2 + 1) begin
              $display("ERROR tile %0d partition %0d: %0d chunk data words took %0d cycles after the length word, at most %0d",
                       word_tile, chunk_part, (chunk_count[word_tile][chunk_part] + 1) / 2, clock_cycle - length_cycle,
                       (chunk_count[word_tile][chunk_part] + 1) / 2 + 1);
              errors++;
            end
            chunk_part++;
          end
        end
        if ((word_tile < TILES) && (record_words[word_tile] != 0)) begin
          if (received == first_word[word_tile] + 5) records_start = clock_cycle;
          if ((received == first_word[word_tile] + 4 + record_words[word_tile]) && $test$plusargs("always_ready")
              && slots_early(word_tile, header_cycle + 5)) begin
            spans_checked++;
            if (word_tile < CASES) case_timed[word_tile] = 1;
            if (clock_cycle - records_start + 1 > record_words[word_tile] + extra_reads[word_tile]) begin
              $display("ERROR tile %0d: %0d record words took %0d cycles, at most %0d", word_tile,
                       record_words[word_tile], clock_cycle - records_start + 1,
                       record_words[word_tile] + extra_reads[word_tile]);
              errors++;
            end
          end
        end
        if (out_tile_end) word_tile++;
        received <= received + 1;
      end
    end
  end

  initial begin
    int peak_wait;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    peak_wait = 0;
    while ((received < expected.size()) && (peak_wait < 200000)) begin
      @(posedge clk);
      peak_wait++;
    end
    repeat (20) @(posedge clk);
    if (received != expected.size()) begin
      $display("ERROR: %0d of %0d words after %0d cycles (deadlock or loss)", received, expected.size(), peak_wait);
      errors++;
    end
    if (tiles_emitted != TILES) begin
      $display("ERROR: TILES count %0d", tiles_emitted);
      errors++;
    end
    if (busy) begin
      $display("ERROR: busy after the last tile");
      errors++;
    end
    // The full stores and partition 0 alone must have been timed
    if ($test$plusargs("always_ready") && !steady && !(case_timed[7] && case_timed[8] && (spans_checked >= 10))) begin
      $display("ERROR: record timing checked on %0d tiles, full stores %0d, partition 0 alone %0d",
               spans_checked, case_timed[7], case_timed[8]);
      errors++;
    end
    // An encoder has no spare cycle, so every cycle it is held is lost to
    // the input for good
    if (steady) begin
      $display("tb_egress: encoder stall cycles %0d %0d %0d %0d", stall_cycles[0], stall_cycles[1], stall_cycles[2],
               stall_cycles[3]);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (stall_cycles[p] != 0) begin
          $display("ERROR: encoder %0d held %0d cycles by enc_ready", p, stall_cycles[p]);
          errors++;
        end
      end
    end
    if ($test$plusargs("always_ready") && (reads_timed < TILES * PARTITIONS)) begin
      $display("ERROR: chunk reads timed for %0d chunks", reads_timed);
      errors++;
    end
    if (errors == 0) $display("PASS tb_egress: %0d tiles, %0d words, %0d cycles, %0d record spans timed", TILES,
                              received, peak_wait, spans_checked);
    else             $display("FAIL tb_egress: %0d errors", errors);
    $finish;
  end

endmodule
