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
  output logic                  read_enable,
  input  logic [16*LANES-1:0]   read_data,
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

  // ----------------------------------------------------------------
  // Pipeline clock
  // ----------------------------------------------------------------

  // The gate closes when the pipeline is empty and no tile can start, and
  // while the registered enc_ready is low, which stalls every stage at once.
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

  assign step = out_ready & (pipe_busy | (tile_valid & code_ready));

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

  logic [7:0]            fetch_left;
  logic                  fetch_single;
  logic                  fetch_bank;
  logic                  word_present;
  logic                  word_half;
  logic                  word_last;
  logic                  word_single;
  logic                  word_bank;
  logic                  word_first;

  logic                  word_done;
  logic                  slot_free;
  logic                  fetch_next;
  logic                  tile_start;

  assign word_done  = word_present & (word_half | (word_last & word_single));
  assign slot_free  = ~word_present | word_done;
  assign fetch_next = slot_free & (fetch_left != 8'd0);
  assign tile_start = step & ~reset & slot_free & (fetch_left == 8'd0) & tile_valid & code_ready;

  assign read_enable  = (step & ~reset & fetch_next) | tile_start;
  assign read_release = step & ~reset & word_done & word_last;

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      fetch_left   <= 8'd0;
      fetch_single <= 1'b0;
      fetch_bank   <= 1'b0;
      word_present <= 1'b0;
      word_half    <= 1'b0;
      word_last    <= 1'b0;
      word_single  <= 1'b0;
      word_bank    <= 1'b0;
      word_first   <= 1'b0;
    end
    else begin
      if (word_present & ~word_done) begin
        word_half <= 1'b1;
      end

      if (tile_start) begin
        fetch_left   <= tile_last_beat[8:1];
        fetch_single <= ~tile_last_beat[0];
        fetch_bank   <= lookup_bank_next;
        word_present <= 1'b1;
        word_half    <= 1'b0;
        word_last    <= (tile_last_beat[8:1] == 8'd0);
        word_single  <= ~tile_last_beat[0];
        word_bank    <= lookup_bank_next;
        word_first   <= 1'b1;
      end
      else if (fetch_next) begin
        fetch_left   <= fetch_left - 8'd1;
        word_present <= 1'b1;
        word_half    <= 1'b0;
        word_last    <= (fetch_left == 8'd1);
        word_single  <= fetch_single;
        word_bank    <= fetch_bank;
        word_first   <= 1'b0;
      end
      else if (word_done) begin
        word_present <= 1'b0;
      end
    end
  end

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
      beat_valid <= word_present;
      beat_last  <= word_done & word_last;
      beat_first <= word_present & word_first & ~word_half;
    end
  end

  always_ff @(posedge pipe_clock) begin
    beat_bank    <= word_bank;
    beat_symbols <= word_half ? read_data[2*BEAT_BITS-1:BEAT_BITS] : read_data[BEAT_BITS-1:0];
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

  assign pipe_busy = (fetch_left != 8'd0) | word_present | beat_valid | lookup_valid | entry_valid
                   | offset_valid | field_valid | rotate_valid | pending;

  assign busy = pipe_busy | enc_valid;

endmodule
