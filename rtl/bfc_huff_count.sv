// ================================================================
// bfc_huff_count.sv - bucket keys into build store, bucket sizes
// ================================================================

module bfc_huff_count (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Merged histogram
  input  logic            merged_valid,
  output logic            merged_ready,
  input  logic [5:0]      merged_index,
  input  logic [55:0]     merged_bins,
  input  logic            merged_last,
  input  logic [47:0]     merged_outliers,

  // Key slots still read by the code stage
  input  logic [2:0]      key_slot_busy,

  // Tile token to the tree stage
  output logic            token_valid,
  input  logic            token_accept,
  output logic [8:0]      token_used,
  output logic [1:0]      token_key_slot,
  output logic [1:0]      token_count_slot,
  output logic [47:0]     token_outliers,
  output logic            busy,

  // Key store port
  output logic            key_request,
  output logic            key_write,
  input  logic            key_grant,
  output logic [7:0]      key_address,
  output logic [31:0]     key_write_data,
  // Key words hold four 7-bit keys in bits 27:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     key_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Bucket size store port
  output logic            bucket_request,
  input  logic            bucket_grant,
  output logic [7:0]      bucket_address,
  output logic [31:0]     bucket_write_data
);

  localparam int BUCKETS = 93;

  typedef enum logic [1:0] {IDLE, KEYS, COUNT, DUMP} state_t;

  state_t       state;
  logic [5:0]   word;
  logic [4:0]   dump_word;
  logic         seen_last;
  logic [8:0]   bucket [1:BUCKETS-1];
  logic [93*9-1:0] bucket_counts;
  logic [8:0]   used_count;
  logic [1:0]   key_slot;
  logic [1:0]   count_slot;
  logic [47:0]  tile_outliers;

  logic         key_valid;
  logic [5:0]   key_index;
  logic [27:0]  key_word;
  logic         key_load;
  logic         skid_valid;
  logic [5:0]   skid_index;
  logic [2:0]   skid_used;
  logic [27:0]  skid_word;
  logic         merged_take;
  logic         slot_busy;

  logic         key_store;
  logic         zero_write;
  logic         key_pop;
  logic         accept;
  logic [27:0]  merged_keys;
  logic [2:0]   merged_used;
  logic [2:0]   key_used;

  // Rounded count: below 16 exact, above it an exponent and three mantissa bits
  function automatic logic [6:0] count_key(input logic [13:0] count);
    logic [6:0] key;
    key = {3'd0, count[3:0]};
    for (int e = 4; e < 14; e++)
      if (count[e])
        key = {4'(e - 2), count[e-1 -: 3]};
    return key;
  endfunction

  always_comb begin
    merged_used = 3'd0;
    for (int j = 0; j < 4; j++) begin
      merged_keys[7*j +: 7] = count_key(merged_bins[14*j +: 14]);
      merged_used = merged_used + {2'd0, merged_bins[14*j +: 14] != 14'd0};
    end
  end

  // Count pass: the keys are read back a word at a time and counted one
  // key a cycle. Words without a used symbol are passed over unread.
  logic [63:0]  word_used;
  logic         read_request;
  logic         read_skip;
  logic         read_done;
  logic         read_valid;
  logic         count_valid;
  logic [1:0]   key_position;
  logic [6:0]   count_key_value;
  logic         word_step;

  assign read_request = state == COUNT && !read_done && word_used[0] && !read_valid
                        && (!count_valid || key_position[1]);
  assign read_skip    = state == COUNT && !read_done && !word_used[0];
  always_comb begin
    count_key_value = 7'd0;
    for (int j = 0; j < 4; j++)
      count_key_value = count_key_value | (key_word[7*j +: 7] & {7{key_position == 2'(j)}});
  end

  // Store requests
  assign key_store  = state == KEYS && key_valid && key_index == word;
  assign zero_write = state == KEYS && !key_store && ((key_valid && key_index > word) || seen_last);
  assign key_pop    = key_store && key_grant;
  assign word_step  = ((key_store || zero_write || read_request) && key_grant) || read_skip;

  assign key_request    = key_store || zero_write || read_request;
  assign key_write      = state == KEYS;
  assign key_address    = {key_slot, word};
  assign key_write_data = key_store ? {4'd0, key_word} : 32'd0;

  assign bucket_request    = state == DUMP;
  assign bucket_address    = {3'd2 + {1'b0, count_slot}, dump_word};
  // AND-OR over the decoded word, which maps smaller than an indexed select
  always_comb begin
    bucket_write_data = 32'd0;
    for (int w = 0; w < 31; w++)
      bucket_write_data[26:0] = bucket_write_data[26:0] | (bucket_counts[27*w +: 27] & {27{dump_word == 5'(w)}});
  end

  // The next key slot's busy flag is registered, so the slot is seen free
  // one cycle late. It is seen busy in time, because the depth stage marks
  // it at least three cycles before the count stage can start the tile
  // that reuses it, and the token raised with a new slot covers the cycle
  // in which the flag still follows the old one.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_busy <= 1'b0;
    else
      slot_busy <= key_slot_busy[key_slot];
  end

  // Ready comes from registers only, and a skid register takes the word
  // that arrives while the key register waits for the store.
  assign accept       = (state == KEYS || (state == IDLE && !token_valid && !slot_busy)) && !seen_last;
  assign merged_ready = accept && !skid_valid;
  assign merged_take  = merged_valid && merged_ready;
  assign key_load     = !key_valid || key_pop;

  // Key and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (key_load)
        key_valid <= skid_valid || merged_take;
      skid_valid <= skid_valid ? !key_load : merged_take && !key_load;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_take && !key_load) begin
      skid_index <= merged_index;
      skid_used  <= merged_used;
      skid_word  <= merged_keys;
    end
    if (key_load && skid_valid) begin
      key_index <= skid_index;
      key_used  <= skid_used;
    end
    else if (key_load && merged_take) begin
      key_index <= merged_index;
      key_used  <= merged_used;
    end
    if (key_load && skid_valid)
      key_word <= skid_word;
    else if (key_load && merged_take)
      key_word <= merged_keys;
    else if (read_valid)
      key_word <= key_read_data[27:0];
  end

  // Used words, shifted in as the keys are written and out as they are read
  always_ff @(posedge clk) begin
    if (word_step)
      word_used <= {key_store && key_used != 3'd0, word_used[63:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      count_valid  <= 1'b0;
      read_done    <= 1'b0;
      key_position <= 2'd0;
    end
    else begin
      read_valid <= read_request && key_grant;
      if (state == KEYS)
        read_done <= 1'b0;
      else if (state == COUNT && word_step && word == 6'd63)
        read_done <= 1'b1;
      if (read_valid) begin
        count_valid  <= 1'b1;
        key_position <= 2'd0;
      end
      else if (count_valid) begin
        key_position <= key_position + 2'd1;
        if (key_position == 2'd3)
          count_valid <= 1'b0;
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      word        <= 6'd0;
      dump_word   <= 5'd0;
      seen_last   <= 1'b0;
      key_slot    <= 2'd0;
      count_slot  <= 2'd0;
      used_count  <= 9'd0;
      token_valid <= 1'b0;
    end
    else begin
      if (merged_take && merged_last)
        seen_last <= 1'b1;
      if (token_accept)
        token_valid <= 1'b0;

      case (state)
        IDLE: begin
          word       <= 6'd0;
          dump_word  <= 5'd0;
          used_count <= 9'd0;
          if (merged_take)
            state <= KEYS;
        end

        KEYS: begin
          if (key_pop)
            used_count <= used_count + {6'd0, key_used};
          if (word_step) begin
            word <= word + 6'd1;
            if (word == 6'd63)
              state <= COUNT;
          end
        end

        COUNT: begin
          if (word_step)
            word <= word + 6'd1;
          if (read_done && !read_valid && !count_valid)
            state <= DUMP;
        end

        default: begin
          if (bucket_grant) begin
            dump_word <= dump_word + 5'd1;
            if (dump_word == 5'd30) begin
              state       <= IDLE;
              seen_last   <= 1'b0;
              token_valid <= 1'b1;
              key_slot    <= key_slot == 2'd2 ? 2'd0 : key_slot + 2'd1;
              count_slot  <= count_slot == 2'd2 ? 2'd0 : count_slot + 2'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DUMP && bucket_grant && dump_word == 5'd30) begin
      token_used       <= used_count;
      token_key_slot   <= key_slot;
      token_count_slot <= count_slot;
      token_outliers   <= tile_outliers;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_take && merged_last)
      tile_outliers <= merged_outliers;
  end

  // Bucket sizes, cleared the cycle after the last dump write so that the
  // gate enable leaves registers
  logic dump_end;
  logic bucket_clear;
  logic bucket_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dump_end <= 1'b0;
    else
      dump_end <= state == DUMP && bucket_grant && dump_word == 5'd30;
  end

  assign bucket_clear = !rst_n || dump_end;

  bfc_clock_gate u_bucket_gate (
    .clk       (clk),
    .enable    (count_valid || bucket_clear),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    for (int k = 1; k < BUCKETS; k++) begin
      if (bucket_clear)
        bucket[k] <= 9'd0;
      else
        bucket[k] <= bucket[k] + {8'd0, count_key_value == 7'(k)};
    end
  end

  always_comb begin
    bucket_counts[8:0] = 9'd0;
    for (int k = 1; k < BUCKETS; k++)
      bucket_counts[9*k +: 9] = bucket[k];
  end

  assign busy = state != IDLE || key_valid || token_valid;

endmodule
