// ================================================================
// bfc_huff_count.sv - bucket keys into build store, bucket sizes
// ================================================================

module bfc_huff_count (
  input  logic            clk,
  input  logic            rst_n,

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
  input  logic            key_grant,
  output logic [7:0]      key_address,
  output logic [31:0]     key_write_data,

  // Bucket size store port
  output logic            bucket_request,
  input  logic            bucket_grant,
  output logic [7:0]      bucket_address,
  output logic [31:0]     bucket_write_data
);

  localparam int BUCKETS = 93;

  typedef enum logic [1:0] {IDLE, KEYS, DUMP} state_t;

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

  logic         key_write;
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

  // Store requests
  assign key_write  = state == KEYS && key_valid && key_index == word;
  assign zero_write = state == KEYS && !key_write && ((key_valid && key_index > word) || seen_last);
  assign key_pop    = key_write && key_grant;

  assign key_request    = key_write || zero_write;
  assign key_address    = {key_slot, word};
  assign key_write_data = key_write ? {4'd0, key_word} : 32'd0;

  assign bucket_request    = state == DUMP;
  assign bucket_address    = {3'd2 + {1'b0, count_slot}, dump_word};
  assign bucket_write_data = {5'd0, bucket_counts[27*dump_word +: 27]};

  assign accept       = (state == KEYS || (state == IDLE && !token_valid && !key_slot_busy[key_slot])) && !seen_last;
  assign merged_ready = accept && (!key_valid || key_pop);

  // Key register
  always_ff @(posedge clk) begin
    if (!rst_n)
      key_valid <= 1'b0;
    else if (merged_valid && merged_ready)
      key_valid <= 1'b1;
    else if (key_pop)
      key_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (merged_valid && merged_ready) begin
      key_index <= merged_index;
      key_word  <= merged_keys;
      key_used  <= merged_used;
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
      if (merged_valid && merged_ready && merged_last)
        seen_last <= 1'b1;
      if (token_accept)
        token_valid <= 1'b0;

      case (state)
        IDLE: begin
          word       <= 6'd0;
          dump_word  <= 5'd0;
          used_count <= 9'd0;
          if (merged_valid && merged_ready)
            state <= KEYS;
        end

        KEYS: begin
          if (key_pop)
            used_count <= used_count + {6'd0, key_used};
          if ((key_write || zero_write) && key_grant) begin
            word <= word + 6'd1;
            if (word == 6'd63)
              state <= DUMP;
          end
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
    if (merged_valid && merged_ready && merged_last)
      tile_outliers <= merged_outliers;
  end

  // Bucket sizes
  always_ff @(posedge clk) begin
    for (int k = 1; k < BUCKETS; k++) begin
      logic [2:0] hits;
      hits = 3'd0;
      for (int j = 0; j < 4; j++)
        hits = hits + {2'd0, key_word[7*j +: 7] == 7'(k)};
      if (!rst_n || (state == DUMP && bucket_grant && dump_word == 5'd30))
        bucket[k] <= 9'd0;
      else if (key_pop)
        bucket[k] <= bucket[k] + {6'd0, hits};
    end
  end

  always_comb begin
    bucket_counts[8:0] = 9'd0;
    for (int k = 1; k < BUCKETS; k++)
      bucket_counts[9*k +: 9] = bucket[k];
  end

  assign busy = state != IDLE || key_valid || token_valid;

endmodule
