// ================================================================
// bfc_encoder.sv - six code lookups a cycle into chunk words
// ================================================================

module bfc_encoder #(
  parameter int LANES = bfc_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  // Registered copy of enc_ready
  input  logic                  out_ready,

  // Tile buffer
  input  logic                  tile_valid,
  input  logic [8:0]            tile_last_beat,
  input  logic [7:0]            tile_last_word,
  output logic                  read_enable,
  output logic                  read_first,
  input  logic [127:0]          read_data,
  output logic                  read_release,

  // Codebooks
  input  logic                  code_complete,
  output logic                  lookup_enable,
  output logic                  lookup_bank,
  output logic [8*LANES-1:0]    lookup_symbols,
  input  logic [16*LANES-1:0]   lookup_entries,
  output logic                  cb_free,

  // Chunk words
  output logic                  enc_valid,
  output logic [bfc_pkg::ENC_WIDTH-1:0] enc_data,
  output logic                  enc_last,
  output logic [15:0]           enc_bits,

  output logic                  busy
);

  localparam int MAX_CODE_BITS = bfc_pkg::MAX_CODE_BITS;
  localparam int ENC_WIDTH     = bfc_pkg::ENC_WIDTH;
  localparam int BEAT_BITS  = 8 * LANES;
  localparam int FIELD_BITS = MAX_CODE_BITS * LANES;
  localparam int LEVELS     = $clog2(LANES);
  localparam int WORD_BITS  = ENC_WIDTH;
  localparam int BUFFER_BITS = 128;

  // ----------------------------------------------------------------
  // Pipeline clock
  // ----------------------------------------------------------------

  // The gate closes when the pipeline is empty, and while the registered
  // enc_ready is low, which stalls every stage at once. Fetches from the
  // tile buffer run on the free clock, because the buffer's port is shared
  // with the record reads and a fetched word must be taken when it lands.
  logic step;
  logic pipe_clock;
  logic pipe_busy;
  logic code_ready;
  logic lookup_bank_next;

  logic                  beat_valid;
  logic                  beat_last;
  logic                  beat_first;
  logic                  beat_bank;
  logic [BEAT_BITS-1:0]  beat_symbols;

  assign step = out_ready & pipe_busy;

  bfc_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (step),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (pipe_clock)
  );

  // ----------------------------------------------------------------
  // Fetch from the tile buffer
  // ----------------------------------------------------------------

  logic [7:0]                   fetch_left;
  logic                         fetch_room;
  logic                         fetch_issue;
  logic                         tile_start;
  logic                         in_flight;
  logic [1:0]                   word_count;
  logic                         word_head;
  logic                         word_tail;
  logic [1:0]                   word_pops;
  logic [BUFFER_BITS-1:0]       words [2];

  logic                         next_valid;
  logic [8:0]                   next_last_beat;
  logic                         next_bank;

  // Two word registers, the one in flight counted, keep one beat a cycle
  assign fetch_room  = ({1'b0, word_count} + {2'd0, in_flight}) < 3'd2;
  assign fetch_issue = fetch_room & (fetch_left != 8'd0);
  assign tile_start  = fetch_room & (fetch_left == 8'd0) & ~next_valid & tile_valid & code_ready;

  // A read during reset changes no state, so reset is left off the enable
  assign read_enable = fetch_issue | tile_start;
  assign read_first  = tile_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_left     <= 8'd0;
      in_flight      <= 1'b0;
      word_count     <= 2'd0;
      word_head      <= 1'b0;
      word_tail      <= 1'b0;
      next_last_beat <= 9'd0;
      next_bank      <= 1'b0;
    end
    else begin
      in_flight  <= read_enable;
      word_count <= word_count + 2'(in_flight) - word_pops;
      if (in_flight) begin
        word_tail <= ~word_tail;
      end
      if (word_pops[0]) begin
        word_head <= ~word_head;
      end
      if (tile_start) begin
        fetch_left     <= tile_last_word;
        next_last_beat <= tile_last_beat;
        next_bank      <= lookup_bank_next;
      end
      else if (fetch_issue) begin
        fetch_left <= fetch_left - 8'd1;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic word_clock;

    bfc_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (in_flight && (word_tail == 1'(w))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (word_clock)
    );

    logic [BUFFER_BITS-1:0] word;

    always_ff @(posedge word_clock) begin
      word <= read_data;
    end

    assign words[w] = word;
  end

  // ----------------------------------------------------------------
  // Beats out of the word stream
  // ----------------------------------------------------------------

  // Beat k of eight sits at bit 48k of three words. Beats 2 and 5 straddle
  // two words, and the word is dropped after beats 2, 5 and 7 and after the
  // tile's last beat.
  logic                         extract_active;
  logic [2:0]                   extract_phase;
  logic [8:0]                   extract_left;
  logic                         extract_bank;
  logic                         extract_first;
  logic                         straddle;
  logic                         produce;
  logic                         extract_last;
  logic                         extract_load;
  logic [BUFFER_BITS-1:0]       head_word;
  logic [31:0]                  next_word;
  logic [BEAT_BITS-1:0]         extracted;

  assign head_word    = words[word_head];
  assign next_word    = words[~word_head][31:0];
  assign straddle     = (extract_phase == 3'd2) | (extract_phase == 3'd5);
  assign produce      = extract_active & (word_count >= (straddle ? 2'd2 : 2'd1));
  assign extract_last = (extract_left == 9'd0);
  assign extract_load = next_valid & (~extract_active | (produce & extract_last));

  always_comb begin
    word_pops = 2'd0;
    if (step & produce) begin
      if (extract_last) begin
        word_pops = straddle ? 2'd2 : 2'd1;
      end
      else if (straddle | (extract_phase == 3'd7)) begin
        word_pops = 2'd1;
      end
    end
  end

  always_comb begin
    case (extract_phase)
      3'd0:    extracted = head_word[47:0];
      3'd1:    extracted = head_word[95:48];
      3'd2:    extracted = {next_word[15:0], head_word[127:96]};
      3'd3:    extracted = head_word[63:16];
      3'd4:    extracted = head_word[111:64];
      3'd5:    extracted = {next_word[31:0], head_word[127:112]};
      3'd6:    extracted = head_word[79:32];
      default: extracted = head_word[127:80];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid     <= 1'b0;
      extract_active <= 1'b0;
      extract_phase  <= 3'd0;
      extract_left   <= 9'd0;
      extract_bank   <= 1'b0;
      extract_first  <= 1'b0;
    end
    else begin
      if (tile_start) begin
        next_valid <= 1'b1;
      end
      else if (step & extract_load) begin
        next_valid <= 1'b0;
      end
      if (step) begin
        if (extract_load) begin
          extract_active <= 1'b1;
          extract_phase  <= 3'd0;
          extract_left   <= next_last_beat;
          extract_bank   <= next_bank;
          extract_first  <= 1'b1;
        end
        else if (produce) begin
          extract_active <= ~extract_last;
          extract_phase  <= extract_phase + 3'd1;
          extract_left   <= extract_left - 9'd1;
          extract_first  <= 1'b0;
        end
      end
    end
  end

  assign read_release = step & produce & extract_last;

  // ----------------------------------------------------------------
  // Code banks and credits
  // ----------------------------------------------------------------

  // These registers run on the free clock, because codes complete while
  // the pipeline is stalled or idle. The previous tile's bank is freed at the
  // first lookup of the next tile, not at its start, because a stall can
  // hold the previous tile's last lookups in the beat stage.
  logic [1:0]            code_count;
  logic                  bank_held;

  assign code_ready = (code_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      code_count       <= 2'd0;
      lookup_bank_next <= 1'b0;
      bank_held        <= 1'b0;
      cb_free          <= 1'b0;
    end
    else begin
      code_count <= code_count + 2'(code_complete) - 2'(tile_start);
      cb_free    <= lookup_enable & beat_first & bank_held;
      if (tile_start) begin
        lookup_bank_next <= ~lookup_bank_next;
      end
      if (lookup_enable) begin
        bank_held <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Beat stage
  // ----------------------------------------------------------------

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_first <= 1'b0;
    end
    else begin
      beat_valid <= produce;
      beat_last  <= produce & extract_last;
      beat_first <= produce & extract_first;
    end
  end

  always_ff @(posedge pipe_clock) begin
    beat_bank    <= extract_bank;
    beat_symbols <= extracted;
  end

  assign lookup_enable  = step & ~reset & beat_valid;
  assign lookup_bank    = beat_bank;
  assign lookup_symbols = beat_symbols;

  // ----------------------------------------------------------------
  // Lookup stage (codebook read in flight)
  // ----------------------------------------------------------------

  logic                  lookup_valid;
  logic                  lookup_last;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_last  <= 1'b0;
    end
    else begin
      lookup_valid <= beat_valid;
      lookup_last  <= beat_last;
    end
  end

  // ----------------------------------------------------------------
  // Entry stage
  // ----------------------------------------------------------------

  logic                    entry_valid;
  logic                    entry_last;
  logic [16*LANES-1:0]     entry_data;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_last  <= 1'b0;
    end
    else begin
      entry_valid <= lookup_valid;
      entry_last  <= lookup_last;
    end
  end

  always_ff @(posedge pipe_clock) begin
    entry_data <= lookup_entries;
  end

  // ----------------------------------------------------------------
  // Prefix sum of code lengths
  // ----------------------------------------------------------------

  logic [LEVELS:0][LANES-1:0][6:0]        prefix;
  logic [LANES-1:0][MAX_CODE_BITS-1:0]    code_masked;

  for (genvar i = 0; i < LANES; i++) begin : g_entry
    logic [3:0]               length;
    logic [MAX_CODE_BITS-1:0] code;
    logic [MAX_CODE_BITS-1:0] length_mask;

    assign length      = entry_data[16*i+15:16*i+12];
    assign code        = entry_data[16*i+11:16*i];
    assign length_mask = ~({MAX_CODE_BITS{1'b1}} << length);
    assign code_masked[i] = code & length_mask;
    assign prefix[0][i]   = {3'd0, length};
  end

  // Kogge-Stone, log2(LANES) adder levels
  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      if (i >= (1 << d)) begin : g_add
        assign prefix[d+1][i] = prefix[d][i] + prefix[d][i-(1<<d)];
      end
      else begin : g_pass
        assign prefix[d+1][i] = prefix[d][i];
      end
    end
  end

  logic                                   offset_valid;
  logic                                   offset_last;
  logic [LANES-1:0][MAX_CODE_BITS-1:0]    offset_code;
  logic [LANES-1:0][6:0]                  offset_position;
  logic [6:0]                             offset_total;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      offset_valid <= 1'b0;
      offset_last  <= 1'b0;
    end
    else begin
      offset_valid <= entry_valid;
      offset_last  <= entry_last;
    end
  end

  always_ff @(posedge pipe_clock) begin
    offset_code        <= code_masked;
    offset_position[0] <= 7'd0;
    for (int i = 1; i < LANES; i++) begin
      offset_position[i] <= prefix[LEVELS][i-1];
    end
    offset_total <= prefix[LEVELS][LANES-1];
  end

  // ----------------------------------------------------------------
  // Codes placed within the beat field
  // ----------------------------------------------------------------

  logic [FIELD_BITS-1:0]  field_next;

  always_comb begin
    field_next = '0;
    for (int i = 0; i < LANES; i++) begin
      field_next = field_next | (FIELD_BITS'(offset_code[i]) << offset_position[i]);
    end
  end

  logic                   field_valid;
  logic                   field_last;
  logic [FIELD_BITS-1:0]  field_bits;
  logic [6:0]             field_total;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      field_valid <= 1'b0;
      field_last  <= 1'b0;
    end
    else begin
      field_valid <= offset_valid;
      field_last  <= offset_last;
    end
  end

  always_ff @(posedge pipe_clock) begin
    field_bits  <= field_next;
    field_total <= offset_total;
  end

  // ----------------------------------------------------------------
  // Bit pointer and rotation into the word
  // ----------------------------------------------------------------

  // The field is rotated by the pointer within one word. Bits at or above the
  // pointer join the open word, bits below it are the start of the next word.
  logic [6:0]             pointer;
  logic [7:0]             pointer_sum;
  logic [WORD_BITS-1:0]   rotate_next;
  logic [15:0]            tile_bits;
  logic [15:0]            tile_bits_sum;

  assign pointer_sum   = {1'b0, pointer} + {1'b0, field_total};
  assign tile_bits_sum = tile_bits + 16'(field_total);

  always_comb begin
    rotate_next = WORD_BITS'(field_bits);
    for (int k = 0; k < 7; k++) begin
      if (pointer[k]) begin
        rotate_next = (rotate_next << (1 << k)) | (rotate_next >> (WORD_BITS - (1 << k)));
      end
    end
  end

  logic                   rotate_valid;
  logic                   rotate_last;
  logic                   rotate_wrap;
  logic                   rotate_rest;
  logic [6:0]             rotate_pointer;
  logic [WORD_BITS-1:0]   rotate_bits;
  logic [15:0]            rotate_tile_bits;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      pointer      <= 7'd0;
      tile_bits    <= 16'd0;
      rotate_valid <= 1'b0;
      rotate_last  <= 1'b0;
      rotate_wrap  <= 1'b0;
      rotate_rest  <= 1'b0;
    end
    else begin
      rotate_valid <= field_valid;
      rotate_last  <= field_last;
      rotate_wrap  <= pointer_sum[7];
      rotate_rest  <= (pointer_sum[6:0] != 7'd0);
      if (field_valid) begin
        if (field_last) begin
          pointer   <= 7'd0;
          tile_bits <= 16'd0;
        end
        else begin
          pointer   <= pointer_sum[6:0];
          tile_bits <= tile_bits_sum;
        end
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    rotate_pointer   <= pointer;
    rotate_bits      <= rotate_next;
    rotate_tile_bits <= tile_bits_sum;
  end

  // ----------------------------------------------------------------
  // Merge into the open word
  // ----------------------------------------------------------------

  // A tile's last beat can both fill a word and leave a remainder. The
  // remainder is held as a pending last word and sent on the next step,
  // together with the first beat of the next tile, which starts at bit 0.
  logic [WORD_BITS-1:0]   open_word;
  logic                   pending;
  logic [15:0]            pending_bits;

  logic [WORD_BITS-1:0]   upper_mask;
  logic [WORD_BITS-1:0]   upper_bits;
  logic                   emit;
  logic                   emit_last;
  logic [WORD_BITS-1:0]   open_word_next;

  assign upper_mask = {WORD_BITS{1'b1}} << rotate_pointer;
  assign upper_bits = rotate_bits & upper_mask;
  assign emit       = pending | (rotate_valid & (rotate_wrap | rotate_last));
  assign emit_last  = pending | (rotate_valid & rotate_last & ~(rotate_wrap & rotate_rest));

  always_comb begin
    open_word_next = open_word;
    if (pending) begin
      open_word_next = rotate_valid ? rotate_bits : '0;
    end
    else if (rotate_valid) begin
      if (rotate_wrap) begin
        open_word_next = rotate_bits & ~upper_mask;
      end
      else if (rotate_last) begin
        open_word_next = '0;
      end
      else begin
        open_word_next = open_word | rotate_bits;
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      open_word    <= '0;
      pending      <= 1'b0;
      pending_bits <= 16'd0;
    end
    else begin
      open_word <= open_word_next;
      if (pending) begin
        pending <= rotate_valid & rotate_last;
      end
      else begin
        pending <= rotate_valid & rotate_last & rotate_wrap & rotate_rest;
      end
      pending_bits <= rotate_tile_bits;
    end
  end

  // ----------------------------------------------------------------
  // Output word
  // ----------------------------------------------------------------

  // Data follows every step; only enc_valid, on the free clock, marks a word.
  always_ff @(posedge pipe_clock) begin
    enc_data <= pending ? open_word : (open_word | upper_bits);
    enc_last <= emit_last;
    enc_bits <= emit_last ? (pending ? pending_bits : rotate_tile_bits) : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enc_valid <= 1'b0;
    end
    else begin
      enc_valid <= step & emit;
    end
  end

  // ----------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------

  assign pipe_busy = next_valid | extract_active | beat_valid | lookup_valid | entry_valid
                   | offset_valid | field_valid | rotate_valid | pending;

  assign busy = pipe_busy | enc_valid | (fetch_left != 8'd0) | in_flight | (word_count != 2'd0);

endmodule
