// ================================================================
// bfc_huff_depth.sv - leaf depths, 12-bit limit, length boundaries
// ================================================================

module bfc_huff_depth (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Tile token from the tree stage
  input  logic            tree_valid,
  output logic            tree_accept,
  input  logic [8:0]      tree_used,
  input  logic [1:0]      tree_key_slot,
  input  logic [1:0]      tree_count_slot,
  input  logic            tree_record_slot,
  input  logic [47:0]     tree_outliers,

  // Record store port (first priority)
  output logic            record_request,
  output logic [7:0]      record_address,
  input  logic [31:0]     record_read_data,

  // Bucket size store port (first priority)
  output logic            bucket_request,
  output logic [7:0]      bucket_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     bucket_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Tile token to the code stage
  output logic            code_valid,
  input  logic            code_accept,
  output logic [11*7-1:0] code_boundary_key,
  output logic [11*9-1:0] code_boundary_offset,
  output logic [12*12-1:0] code_first,
  output logic [1:0]      code_key_slot,
  output logic [47:0]     code_outliers,
  output logic            busy
);

  localparam int MAX_LENGTH = 12;

  typedef enum logic [3:0] {IDLE, FETCH, WAIT, WALK, EXCESS, LIMIT, HOLD, PREPARE, SCAN} state_t;

  state_t       state;
  logic [1:0]   count_slot;
  logic         record_slot;
  logic [1:0]   key_slot;
  logic [47:0]  outliers;

  // Reverse walk over merge steps
  logic [8:0]   step_index;
  logic [8:0]   steps_left;
  logic [31:0]  record;
  logic [3:0]   depth;
  logic [8:0]   remaining;
  logic [8:0]   below;
  logic [8:0]   length_count [1:MAX_LENGTH];
  logic [19:0]  excess;

  // Boundaries and first codes
  logic [MAX_LENGTH:0] prepare_select;
  logic [8:0]   long_count;
  logic [8:0]   short_count;
  logic [8:0]   above [1:MAX_LENGTH-1];
  logic [8:0]   above_sum;
  logic [12:0]  code_sum;
  logic [11:0]  first [1:MAX_LENGTH];
  logic [5:0]   scan_word;
  logic         scan_reading;
  logic         scan_data_valid;
  logic         scan_sum_valid;
  logic         scan_process;
  logic [26:0]  scan_data;
  logic [8:0]   scan_sum [1:3];
  logic [6:0]   scan_key_base;
  logic [6:0]   boundary_key [1:MAX_LENGTH-1];
  logic [8:0]   boundary_offset [1:MAX_LENGTH-1];
  logic [MAX_LENGTH-1:1] boundary_found;

  // Two reverse steps a cycle
  logic [3:0]   walk_depth;
  logic [8:0]   walk_remaining;
  logic [8:0]   walk_below;
  logic [1:0]   walk_steps;
  logic [1:0]   walk_leaves [2];
  logic [3:0]   walk_child [2];

  always_comb begin
    walk_depth     = depth;
    walk_remaining = remaining;
    walk_below     = below;
    walk_steps = (step_index[3:0] != 4'd0 && steps_left >= 9'd2) ? 2'd2 : 2'd1;

    for (int s = 0; s < 2; s++) begin
      walk_leaves[s] = record[2*(step_index[3:0] - 4'(s)) +: 2];
      walk_child[s]  = walk_depth == 4'(MAX_LENGTH) ? 4'(MAX_LENGTH) : walk_depth + 4'd1;
      if (s < 32'(walk_steps)) begin
        walk_below     = walk_below + {7'd0, 2'd2 - walk_leaves[s]};
        walk_remaining = walk_remaining - 9'd1;
        if (walk_remaining == 9'd0) begin
          walk_depth     = walk_child[s];
          walk_remaining = walk_below;
          walk_below     = 9'd0;
        end
      end
    end
  end

  // Depth counts. The walk goes down level by level, so a second step one
  // level further down meets a count that is still zero. Each update reads
  // the counts it changes once, so one adder serves every depth.
  logic [8:0]   length_count_next [1:MAX_LENGTH];
  logic [8:0]   walk_count;
  logic [8:0]   split_count;
  logic [8:0]   split_below_count;
  logic         walk_second;
  logic         walk_apart;
  logic         length_clk;

  // Kraft sum in units of 2^-12
  logic [19:0]  kraft;
  logic [3:0]   split;

  always_comb begin
    kraft = 20'd0;
    for (int d = 1; d <= MAX_LENGTH; d++)
      kraft = kraft + (20'(length_count[d]) << (MAX_LENGTH - d));
    split = 4'd1;
    for (int d = 1; d < MAX_LENGTH; d++)
      if (length_count[d] != 9'd0)
        split = 4'(d);
  end

  always_comb begin
    walk_count        = 9'd0;
    split_count       = 9'd0;
    split_below_count = 9'd0;
    for (int d = 1; d <= MAX_LENGTH; d++) begin
      walk_count        = walk_count | (length_count[d] & {9{walk_child[0] == 4'(d)}});
      split_count       = split_count | (length_count[d] & {9{split == 4'(d)}});
      split_below_count = split_below_count | (length_count[d] & {9{split + 4'd1 == 4'(d)}});
    end
    walk_second = walk_steps == 2'd2;
    walk_apart  = walk_second && walk_child[1] != walk_child[0];

    for (int d = 1; d <= MAX_LENGTH; d++) begin
      length_count_next[d] = length_count[d];
      case (state)
        IDLE:
          length_count_next[d] = (d == 1 && tree_used == 9'd1) ? 9'd1 : 9'd0;

        WALK:
          if (walk_child[0] == 4'(d))
            length_count_next[d] = walk_count + {7'd0, walk_leaves[0]}
                                   + ((walk_second && !walk_apart) ? {7'd0, walk_leaves[1]} : 9'd0);
          else if (walk_apart && walk_child[1] == 4'(d))
            length_count_next[d] = {7'd0, walk_leaves[1]};

        LIMIT:
          if (excess != 20'd0) begin
            if (split == 4'(d))
              length_count_next[d] = split_count - 9'd1;
            else if (split + 4'd1 == 4'(d))
              length_count_next[d] = split_below_count + ((d == MAX_LENGTH) ? 9'd1 : 9'd2);
            else if (d == MAX_LENGTH)
              length_count_next[d] = length_count[d] - 9'd1;
          end

        default: ;
      endcase
    end
  end

  bfc_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (state == IDLE || state == WALK || state == LIMIT),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (length_clk)
  );

  always_ff @(posedge length_clk) begin
    for (int d = 1; d <= MAX_LENGTH; d++)
      length_count[d] <= length_count_next[d];
  end

  // Bucket scan, three buckets a word. Each above(L) counts down by the
  // word's total while its boundary is not found, so a bucket is tested
  // against the word's own running sums, and the sign of each difference
  // is the comparison.
  logic [9:0]   scan_rest [1:MAX_LENGTH-1][1:3];
  logic [6:0]   scan_key_next [1:MAX_LENGTH-1];
  logic [8:0]   scan_offset_next [1:MAX_LENGTH-1];
  logic [MAX_LENGTH-1:1] scan_found_next;

  always_comb begin
    for (int l = 1; l < MAX_LENGTH; l++) begin
      for (int b = 1; b <= 3; b++)
        scan_rest[l][b] = {1'b0, above[l]} - {1'b0, scan_sum[b]};
      scan_found_next[l]  = boundary_found[l] || scan_rest[l][3][9];
      scan_key_next[l]    = boundary_key[l];
      scan_offset_next[l] = boundary_offset[l];
      if (!boundary_found[l]) begin
        if (scan_rest[l][1][9]) begin
          scan_key_next[l]    = scan_key_base;
          scan_offset_next[l] = above[l];
        end
        else if (scan_rest[l][2][9]) begin
          scan_key_next[l]    = scan_key_base + 7'd1;
          scan_offset_next[l] = scan_rest[l][1][8:0];
        end
        else if (scan_rest[l][3][9]) begin
          scan_key_next[l]    = scan_key_base + 7'd2;
          scan_offset_next[l] = scan_rest[l][2][8:0];
        end
      end
    end
  end

  // Both store requests leave registers, because they set the other
  // stages' grants.
  assign tree_accept    = state == IDLE && tree_valid;
  assign record_address = {3'b110, record_slot, step_index[7:4]};
  assign bucket_request = scan_reading;
  assign bucket_address = {3'd2 + {1'b0, count_slot}, scan_word[4:0]};
  assign busy           = state != IDLE || code_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      code_valid     <= 1'b0;
      record_request <= 1'b0;
      prepare_select <= '0;
      scan_reading   <= 1'b0;
    end
    else begin
      if (code_accept)
        code_valid <= 1'b0;

      record_request <= (state == IDLE && tree_valid && tree_used >= 9'd2)
                        || (state == WALK && steps_left != {7'd0, walk_steps} && step_index[3:0] < 4'(walk_steps));
      prepare_select <= {prepare_select[MAX_LENGTH-1:0], state == HOLD && !code_valid};
      if (prepare_select[MAX_LENGTH])
        scan_reading <= 1'b1;
      else if (scan_word == 6'd30)
        scan_reading <= 1'b0;

      case (state)
        IDLE:
          if (tree_valid)
            state <= tree_used >= 9'd2 ? FETCH : EXCESS;

        FETCH:
          state <= WAIT;

        WAIT:
          state <= WALK;

        WALK:
          if (steps_left == {7'd0, walk_steps})
            state <= EXCESS;
          else if (step_index[3:0] < 4'(walk_steps))
            state <= FETCH;

        EXCESS:
          state <= LIMIT;

        LIMIT:
          if (excess == 20'd0)
            state <= HOLD;

        // The code stage reads the boundaries and first codes in place
        HOLD:
          if (!code_valid)
            state <= PREPARE;

        PREPARE:
          if (prepare_select[MAX_LENGTH])
            state <= SCAN;

        default:
          if (scan_process && scan_key_base == 7'd90) begin
            state      <= IDLE;
            code_valid <= 1'b1;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        count_slot <= tree_count_slot;
        record_slot <= tree_record_slot;
        key_slot   <= tree_key_slot;
        outliers   <= tree_outliers;
        step_index <= tree_used - 9'd2;
        steps_left <= tree_used - 9'd1;
        depth      <= 4'd0;
        remaining  <= 9'd1;
        below      <= 9'd0;
      end

      WAIT:
        record <= record_read_data;

      WALK: begin
        depth      <= walk_depth;
        remaining  <= walk_remaining;
        below      <= walk_below;
        step_index <= step_index - {7'd0, walk_steps};
        steps_left <= steps_left - {7'd0, walk_steps};
      end

      EXCESS:
        excess <= kraft > 20'd4096 ? kraft - 20'd4096 : 20'd0;

      HOLD:
        if (!code_valid) begin
          code_key_slot <= key_slot;
          code_outliers <= outliers;
        end

      LIMIT:
        if (excess != 20'd0)
          excess <= excess - 20'd1;

      default: ;
    endcase
  end

  // Suffix sums from the longest length down, first codes from the
  // shortest up. Bit i of the select is set in step i, and the two counts
  // that step adds are picked one cycle ahead.
  logic [8:0]   long_pick;
  logic [8:0]   short_pick;

  always_comb begin
    long_pick  = 9'd0;
    short_pick = 9'd0;
    for (int i = 0; i < MAX_LENGTH - 1; i++) begin
      long_pick  = long_pick | (length_count[MAX_LENGTH - 1 - i] & {9{prepare_select[i]}});
      short_pick = short_pick | (length_count[i + 2] & {9{prepare_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == HOLD) begin
      long_count  <= length_count[MAX_LENGTH];
      short_count <= length_count[1];
      above_sum   <= 9'd0;
      code_sum    <= 13'd0;
    end
    else begin
      long_count  <= long_pick;
      short_count <= short_pick;
      if (prepare_select[MAX_LENGTH-1:0] != '0) begin
        above_sum <= above_sum + long_count;
        code_sum  <= (code_sum + {4'd0, short_count}) << 1;
      end
    end

    for (int i = 0; i < MAX_LENGTH; i++) begin
      if (prepare_select[i] && i != MAX_LENGTH - 1)
        above[MAX_LENGTH - 1 - i] <= above_sum + long_count;
      if (prepare_select[i])
        first[i + 1] <= code_sum[11:0];
    end

    // Bucket scan
    if (prepare_select[MAX_LENGTH]) begin
      scan_word       <= 6'd0;
      scan_data_valid <= 1'b0;
      scan_sum_valid  <= 1'b0;
      scan_process    <= 1'b0;
      scan_key_base   <= 7'd0;
      boundary_found  <= '0;
      for (int l = 1; l < MAX_LENGTH; l++) begin
        boundary_key[l]    <= 7'd127;
        boundary_offset[l] <= 9'd0;
      end
    end
    else begin
      if (bucket_request)
        scan_word <= scan_word + 6'd1;
      scan_data_valid <= bucket_request;
      scan_sum_valid  <= scan_data_valid;
      scan_process    <= scan_sum_valid;
      if (scan_data_valid)
        scan_data <= bucket_read_data[26:0];
      if (scan_sum_valid) begin
        scan_sum[1] <= scan_data[8:0];
        scan_sum[2] <= scan_data[8:0] + scan_data[17:9];
        scan_sum[3] <= scan_data[8:0] + scan_data[17:9] + scan_data[26:18];
      end
      if (scan_process) begin
        scan_key_base  <= scan_key_base + 7'd3;
        boundary_found <= scan_found_next;
        for (int l = 1; l < MAX_LENGTH; l++) begin
          above[l]           <= scan_rest[l][3][8:0];
          boundary_key[l]    <= scan_key_next[l];
          boundary_offset[l] <= scan_offset_next[l];
        end
      end
    end
  end

  // Boundaries and first codes are the token itself
  always_comb begin
    for (int l = 1; l < MAX_LENGTH; l++) begin
      code_boundary_key[7*(l-1) +: 7]    = boundary_key[l];
      code_boundary_offset[9*(l-1) +: 9] = boundary_offset[l];
    end
    for (int l = 1; l <= MAX_LENGTH; l++)
      code_first[12*(l-1) +: 12] = first[l];
  end

endmodule
