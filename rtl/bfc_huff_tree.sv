// ================================================================
// bfc_huff_tree.sv - two-queue Huffman merge on rounded weights
// ================================================================

module bfc_huff_tree (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Tile token from the count stage
  input  logic            count_valid,
  output logic            count_accept,
  input  logic [8:0]      count_used,
  input  logic [1:0]      count_key_slot,
  input  logic [1:0]      count_count_slot,
  input  logic [47:0]     count_outliers,

  // Queue and bucket size store port
  output logic            store_request,
  output logic            store_write,
  output logic [7:0]      store_address,
  output logic [31:0]     store_write_data,
  input  logic            store_grant,
  // Queue words hold two 14-bit weights at bits 13:0 and 29:16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     store_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Record store port
  output logic            record_request,
  output logic [7:0]      record_address,
  output logic [31:0]     record_write_data,
  input  logic            record_grant,

  // Tile token to the depth stage
  output logic            token_valid,
  input  logic            token_accept,
  output logic [8:0]      token_used,
  output logic [1:0]      token_key_slot,
  output logic [1:0]      token_count_slot,
  output logic            token_record_slot,
  output logic [47:0]     token_outliers,
  output logic            busy
);

  localparam logic [14:0] NEVER = 15'h7FFF;
  localparam int FIFO_DEPTH = 12;
  localparam int HEAD_DEPTH = 8;
  localparam int LEAF_DEPTH = 5;

  typedef enum logic [1:0] {IDLE, RUN} state_t;

  state_t       state;
  logic [1:0]   key_slot;
  logic [1:0]   count_slot;
  logic         record_slot;
  logic [8:0]   used;
  logic [47:0]  outliers;

  // Bucket reader and nonempty bucket queue
  logic [4:0]   bucket_read_word;
  logic         bucket_read_done;
  logic         bucket_inflight;
  logic         bucket_word_valid;
  logic [4:0]   bucket_word_index;
  logic [26:0]  bucket_word;
  logic [6:0]   fifo_key [2];
  logic [8:0]   fifo_size [2];
  logic [3:0]   fifo_count;
  logic [3:0]   fifo_read;
  logic [3:0]   fifo_write;

  // Leaf generator
  logic [6:0]   generate_key;
  logic [8:0]   generate_left;
  logic [13:0]  leaf [2];
  logic [2:0]   leaf_count;
  logic [2:0]   leaf_read;
  logic [8:0]   leaves_left;

  // Internal node queue: head registers, store words, tail pair
  logic [13:0]  head [2];
  logic [3:0]   head_count;
  logic [2:0]   head_read;
  logic [13:0]  tail [2];
  logic [1:0]   tail_count;
  logic [5:0]   store_read_pointer;
  logic [5:0]   store_write_pointer;
  logic [6:0]   store_count;
  logic         read_pending;
  logic [8:0]   inner_left;
  logic [8:0]   steps_left;

  // Records, two bits a merge step
  logic [31:0]  record_shift;
  logic [3:0]   record_fill;
  logic [3:0]   record_word;
  logic         record_pending;
  logic [31:0]  record_data;
  logic [4:0]   record_offset;

  function automatic logic [13:0] key_weight(input logic [6:0] key);
    if (key < 7'd16)
      return {7'd0, key};
    return 14'({1'b1, key[2:0]}) << (key[6:3] - 4'd1);
  endfunction

  // Merge decision
  logic         leaf_ready;
  logic         inner_ready;
  logic [14:0]  l0;
  logic [14:0]  l1;
  logic [14:0]  i0;
  logic [14:0]  i1;
  logic         take_two_leaves;
  logic         take_two_inner;
  logic [13:0]  sum;
  logic [1:0]   leaves_taken;
  logic [1:0]   inner_taken;
  logic         step;
  logic [1:0]   step_leaves;

  // Store port choice
  logic         direct;
  logic [3:0]   head_free;
  logic         pair_request;
  logic         bucket_request;
  logic         read_request;
  logic         bucket_issued;
  logic         pair_written;
  logic         record_written;
  logic         read_issued;
  logic         tail_block;
  logic         record_block;

  assign leaf_ready  = leaf_count >= 3'd2 || {6'd0, leaf_count} == leaves_left;
  assign inner_ready = head_count >= 4'd2 || {5'd0, head_count} == inner_left;

  assign l0 = leaf_count >= 3'd1 ? {1'b0, leaf[0]} : NEVER;
  assign l1 = leaf_count >= 3'd2 ? {1'b0, leaf[1]} : NEVER;
  assign i0 = head_count >= 4'd1 ? {1'b0, head[0]} : NEVER;
  assign i1 = head_count >= 4'd2 ? {1'b0, head[1]} : NEVER;

  // A leaf wins a tie with an internal node
  assign take_two_leaves = l1 <= i0;
  assign take_two_inner  = !take_two_leaves && i1 < l0;

  // All three sums are formed alongside the comparisons
  logic [13:0]  sum_leaves;
  logic [13:0]  sum_inner;
  logic [13:0]  sum_mixed;

  assign sum_leaves = l0[13:0] + l1[13:0];
  assign sum_inner  = i0[13:0] + i1[13:0];
  assign sum_mixed  = l0[13:0] + i0[13:0];

  always_comb begin
    if (take_two_leaves) begin
      sum          = sum_leaves;
      step_leaves  = 2'd2;
    end
    else if (take_two_inner) begin
      sum          = sum_inner;
      step_leaves  = 2'd0;
    end
    else begin
      sum          = sum_mixed;
      step_leaves  = 2'd1;
    end
  end

  assign direct       = store_count == 7'd0 && !read_pending;
  assign head_free    = 4'(HEAD_DEPTH) - head_count;
  assign pair_request = tail_count == 2'd2 && !(direct && head_free >= 4'd2);
  assign read_request = store_count != 7'd0 && ({1'b0, head_count} + {3'd0, read_pending, 1'b0}) <= 5'(HEAD_DEPTH - 2);

  assign bucket_request = !bucket_read_done
                          && {1'b0, fifo_count} + 5'd3 * ({4'd0, bucket_inflight} + {4'd0, bucket_word_valid}) <= 5'(FIFO_DEPTH - 3);

  assign pair_written   = pair_request && store_grant;
  assign bucket_issued  = !pair_request && bucket_request && store_grant;
  assign read_issued    = !pair_request && !bucket_request && read_request && store_grant;
  assign record_written = record_pending && record_grant;

  assign tail_block   = tail_count == 2'd2 && !pair_written && !(direct && head_free >= 4'd2);
  assign record_block = record_pending && !record_written && (record_fill == 4'd15 || steps_left == 9'd1);

  assign step = state == RUN && steps_left != 9'd0 && leaf_ready && inner_ready && !tail_block && !record_block;

  assign leaves_taken = step ? step_leaves : 2'd0;
  assign inner_taken  = step ? 2'd2 - step_leaves : 2'd0;

  assign store_request    = state == RUN && (pair_request || bucket_request || read_request);
  assign store_write      = pair_request;
  assign store_address    = pair_request ? {2'd0, store_write_pointer}
                          : bucket_request ? {3'd2 + {1'b0, count_slot}, bucket_read_word}
                          : {2'd0, store_read_pointer};
  assign store_write_data = {2'd0, tail[1], 2'd0, tail[0]};

  assign record_request    = state == RUN && record_pending;
  assign record_write_data = record_data;

  // Only the offset within the record region is a register, because base
  // bits held in a register without reset are tied to the base by synthesis
  // but stay unknown in the RTL until the first record.
  assign record_address = {3'b110, record_offset};

  // Queue update
  logic [13:0]  items [3];
  logic [1:0]   item_count;
  logic [3:0]   head_kept;
  logic [1:0]   moved;
  logic [3:0]   head_count_next;
  logic [13:0]  tail_next [2];
  logic [1:0]   tail_count_next;
  logic [13:0]  head_value [3];
  logic [1:0]   head_writes;

  // Nodes go to the head registers only while the ring is empty and no read
  // is pending, because an older node in the ring must leave it first. A pair
  // written this cycle also keeps the new node in the tail for the same reason.
  // The room for them is counted before this cycle's takes, so the head
  // writes and their gate enables do not wait for the merge decision.
  always_comb begin
    // Entries waiting behind the store, oldest first
    items[0] = tail[0];
    items[1] = tail[1];
    items[2] = sum;
    item_count = tail_count;
    if (pair_written) begin
      items[0]   = sum;
      item_count = 2'd0;
    end
    if (step) begin
      items[item_count] = sum;
      item_count = item_count + 2'd1;
    end

    head_kept = head_count - {2'd0, inner_taken};

    moved = 2'd0;
    if (read_pending) begin
      head_count_next = head_kept + 4'd2;
    end
    else begin
      if (direct && !pair_written)
        for (int i = 0; i < 3; i++)
          if (i < 32'(item_count) && 4'(i) < head_free)
            moved = moved + 2'd1;
      head_count_next = head_kept + {2'd0, moved};
    end

    // Values written behind the last head entry this cycle
    head_value[0] = read_pending ? store_read_data[13:0] : items[0];
    head_value[1] = read_pending ? store_read_data[29:16] : items[1];
    head_value[2] = items[2];
    head_writes   = read_pending ? 2'd2 : moved;

    case (moved)
      2'd0: begin
        tail_next[0] = items[0];
        tail_next[1] = items[1];
      end
      2'd1: begin
        tail_next[0] = items[1];
        tail_next[1] = items[2];
      end
      default: begin
        tail_next[0] = items[2];
        tail_next[1] = items[2];
      end
    endcase
    tail_count_next = item_count - moved;
  end

  // Head entries as a ring of eight. Entries are written in place behind
  // the last one and read at the front, so nothing shifts.
  logic [2:0]   head_write;
  logic [13:0]  head_entry [HEAD_DEPTH];

  assign head_write = head_read + head_count[2:0];

  for (genvar e = 0; e < HEAD_DEPTH; e++) begin : g_head
    logic        entry_clk;
    logic [2:0]  entry_write;
    logic [13:0] entry;

    always_comb begin
      for (int k = 0; k < 3; k++)
        entry_write[k] = state == RUN && k < 32'(head_writes) && head_write + 3'(k) == 3'(e);
    end

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write != 3'd0),
      .reset     (!rst_n),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= (head_value[0] & {14{entry_write[0]}})
             | (head_value[1] & {14{entry_write[1]}})
             | (head_value[2] & {14{entry_write[2]}});
    end

    assign head_entry[e] = entry;
  end

  always_comb begin
    head[0] = 14'd0;
    head[1] = 14'd0;
    for (int e = 0; e < HEAD_DEPTH; e++) begin
      head[0] = head[0] | (head_entry[e] & {14{head_read == 3'(e)}});
      head[1] = head[1] | (head_entry[e] & {14{head_read + 3'd1 == 3'(e)}});
    end
  end

  // Leaf generator: the next two leaves of the current bucket and the two queued after it
  logic [1:0]   pushed;
  logic [1:0]   from_current;
  logic [1:0]   from_first;
  logic         from_second;
  logic [1:0]   popped;
  logic [2:0]   leaf_kept;
  logic [13:0]  push_weight [2];
  logic [6:0]   generate_key_next;
  logic [8:0]   generate_left_next;

  always_comb begin
    from_current = 2'd0;
    from_first   = 2'd0;
    from_second  = 1'b0;
    if (state == RUN && leaf_count <= 3'd3) begin
      from_current = generate_left >= 9'd2 ? 2'd2 : 2'(generate_left);
      if (from_current != 2'd2 && fifo_count >= 4'd1) begin
        from_first = (from_current == 2'd0 && fifo_size[0] >= 9'd2) ? 2'd2 : 2'd1;
        if (from_current == 2'd0 && fifo_size[0] == 9'd1 && fifo_count >= 4'd2)
          from_second = 1'b1;
      end
    end
    pushed = from_current + from_first + {1'b0, from_second};

    push_weight[0] = from_current != 2'd0 ? key_weight(generate_key) : key_weight(fifo_key[0]);
    push_weight[1] = from_current == 2'd2 ? key_weight(generate_key)
                   : from_current == 2'd1 || from_first == 2'd2 ? key_weight(fifo_key[0])
                   : key_weight(fifo_key[1]);

    generate_key_next  = generate_key;
    generate_left_next = generate_left - {7'd0, from_current};
    popped = 2'd0;
    if (from_second) begin
      generate_key_next  = fifo_key[1];
      generate_left_next = fifo_size[1] - 9'd1;
      popped = 2'd2;
    end
    else if (from_first != 2'd0) begin
      generate_key_next  = fifo_key[0];
      generate_left_next = fifo_size[0] - {7'd0, from_first};
      popped = 2'd1;
    end

    leaf_kept = leaf_count - {1'b0, leaves_taken};
  end

  // Leaf queue as a ring of five, written behind the last entry
  logic [13:0]  leaf_entry [LEAF_DEPTH];
  logic [2:0]   leaf_write;

  function automatic logic [2:0] leaf_wrap(input logic [3:0] position);
    return (position >= 4'(LEAF_DEPTH)) ? 3'(position - 4'(LEAF_DEPTH)) : position[2:0];
  endfunction

  assign leaf_write = leaf_wrap({1'b0, leaf_read} + {1'b0, leaf_count});

  for (genvar e = 0; e < LEAF_DEPTH; e++) begin : g_leaf
    logic        entry_clk;
    logic [1:0]  entry_write;
    logic [13:0] entry;

    assign entry_write[0] = state == RUN && pushed != 2'd0 && leaf_write == 3'(e);
    assign entry_write[1] = state == RUN && pushed == 2'd2 && leaf_wrap({1'b0, leaf_write} + 4'd1) == 3'(e);

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write != 2'd0),
      .reset     (!rst_n),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= (push_weight[0] & {14{entry_write[0]}})
             | (push_weight[1] & {14{entry_write[1]}});
    end

    assign leaf_entry[e] = entry;
  end

  always_comb begin
    logic [2:0] second;
    second  = leaf_wrap({1'b0, leaf_read} + 4'd1);
    leaf[0] = 14'd0;
    leaf[1] = 14'd0;
    for (int e = 0; e < LEAF_DEPTH; e++) begin
      leaf[0] = leaf[0] | (leaf_entry[e] & {14{leaf_read == 3'(e)}});
      leaf[1] = leaf[1] | (leaf_entry[e] & {14{second == 3'(e)}});
    end
  end

  // Bucket queue as a ring of twelve, written behind the last entry and
  // read at the front
  logic [3:0]   fifo_count_next;
  logic [6:0]   insert_key [3];
  logic [8:0]   insert_size [3];
  logic [3:0]   insert_slot [3];
  logic [2:0]   insert_valid;
  logic [1:0]   insert_count;
  logic [6:0]   fifo_key_entry [FIFO_DEPTH];
  logic [8:0]   fifo_size_entry [FIFO_DEPTH];

  function automatic logic [3:0] fifo_wrap(input logic [4:0] position);
    return (position >= 5'(FIFO_DEPTH)) ? 4'(position - 5'(FIFO_DEPTH)) : position[3:0];
  endfunction

  always_comb begin
    insert_count = 2'd0;
    for (int b = 0; b < 3; b++) begin
      insert_key[b]   = 7'(3 * bucket_word_index + 5'(b));
      insert_size[b]  = bucket_word[9*b +: 9];
      insert_valid[b] = state == RUN && bucket_word_valid && bucket_word[9*b +: 9] != 9'd0;
      insert_slot[b]  = fifo_wrap({1'b0, fifo_write} + {3'd0, insert_count});
      if (insert_valid[b])
        insert_count = insert_count + 2'd1;
    end
    fifo_count_next = fifo_count - {2'd0, popped} + {2'd0, insert_count};
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic       entry_clk;
    logic [2:0] entry_write;
    logic [6:0] key;
    logic [8:0] size;

    always_comb begin
      for (int b = 0; b < 3; b++)
        entry_write[b] = insert_valid[b] && insert_slot[b] == 4'(e);
    end

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write != 3'd0),
      .reset     (!rst_n),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key  <= (insert_key[0] & {7{entry_write[0]}})
            | (insert_key[1] & {7{entry_write[1]}})
            | (insert_key[2] & {7{entry_write[2]}});
      size <= (insert_size[0] & {9{entry_write[0]}})
            | (insert_size[1] & {9{entry_write[1]}})
            | (insert_size[2] & {9{entry_write[2]}});
    end

    assign fifo_key_entry[e]  = key;
    assign fifo_size_entry[e] = size;
  end

  always_comb begin
    logic [3:0] second;
    second = fifo_wrap({1'b0, fifo_read} + 5'd1);
    for (int i = 0; i < 2; i++) begin
      fifo_key[i]  = 7'd0;
      fifo_size[i] = 9'd0;
    end
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      fifo_key[0]  = fifo_key[0] | (fifo_key_entry[e] & {7{fifo_read == 4'(e)}});
      fifo_size[0] = fifo_size[0] | (fifo_size_entry[e] & {9{fifo_read == 4'(e)}});
      fifo_key[1]  = fifo_key[1] | (fifo_key_entry[e] & {7{second == 4'(e)}});
      fifo_size[1] = fifo_size[1] | (fifo_size_entry[e] & {9{second == 4'(e)}});
    end
  end

  // Sequence and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      token_valid    <= 1'b0;
      record_pending <= 1'b0;
      record_slot    <= 1'b0;
    end
    else begin
      if (token_accept)
        token_valid <= 1'b0;

      case (state)
        IDLE:
          if (count_accept)
            state <= RUN;

        default:
          if (steps_left == 9'd0 && !record_pending) begin
            state       <= IDLE;
            token_valid <= 1'b1;
            record_slot <= !record_slot;
          end
      endcase

      if (record_written)
        record_pending <= 1'b0;
      if (step && (record_fill == 4'd15 || steps_left == 9'd1))
        record_pending <= 1'b1;
    end
  end

  assign count_accept = state == IDLE && count_valid && !token_valid;
  assign busy         = state != IDLE || token_valid;

  always_ff @(posedge clk) begin
    if (state == RUN && steps_left == 9'd0 && !record_pending) begin
      token_used        <= used;
      token_key_slot    <= key_slot;
      token_count_slot  <= count_slot;
      token_record_slot <= record_slot;
      token_outliers    <= outliers;
    end
  end

  always_ff @(posedge clk) begin
    if (count_accept) begin
      used                <= count_used;
      key_slot            <= count_key_slot;
      count_slot          <= count_count_slot;
      outliers            <= count_outliers;
      bucket_read_word    <= 5'd0;
      bucket_read_done    <= 1'b0;
      bucket_inflight     <= 1'b0;
      bucket_word_valid   <= 1'b0;
      fifo_count          <= 4'd0;
      fifo_read           <= 4'd0;
      fifo_write          <= 4'd0;
      generate_key        <= 7'd0;
      generate_left       <= 9'd0;
      leaf_count          <= 3'd0;
      leaf_read           <= 3'd0;
      leaves_left         <= count_used;
      head_count          <= 4'd0;
      head_read           <= 3'd0;
      tail_count          <= 2'd0;
      store_read_pointer  <= 6'd0;
      store_write_pointer <= 6'd0;
      store_count         <= 7'd0;
      read_pending        <= 1'b0;
      inner_left          <= 9'd0;
      steps_left          <= count_used >= 9'd2 ? count_used - 9'd1 : 9'd0;
      record_fill         <= 4'd0;
      record_word         <= 4'd0;
    end
    else if (state == RUN) begin
      // Bucket reader
      if (bucket_issued) begin
        bucket_read_word <= bucket_read_word + 5'd1;
        bucket_read_done <= bucket_read_word == 5'd30;
      end
      bucket_inflight   <= bucket_issued;
      bucket_word_valid <= bucket_inflight;
      if (bucket_inflight) begin
        bucket_word       <= store_read_data[26:0];
        bucket_word_index <= bucket_read_word - 5'd1;
      end
      fifo_count <= fifo_count_next;
      fifo_read  <= fifo_wrap({1'b0, fifo_read} + {3'd0, popped});
      fifo_write <= fifo_wrap({1'b0, fifo_write} + {3'd0, insert_count});

      // Generator
      generate_key  <= generate_key_next;
      generate_left <= generate_left_next;
      leaf_read   <= leaf_wrap({1'b0, leaf_read} + {2'd0, leaves_taken});
      leaf_count  <= leaf_kept + {1'b0, pushed};
      leaves_left <= leaves_left - {7'd0, leaves_taken};

      // Internal queue
      head_read  <= head_read + 3'(inner_taken);
      head_count <= head_count_next;
      tail[0]    <= tail_next[0];
      tail[1]    <= tail_next[1];
      tail_count <= tail_count_next;
      read_pending <= read_issued;
      if (pair_written) begin
        store_write_pointer <= store_write_pointer + 6'd1;
        store_count         <= store_count + 7'd1;
      end
      if (read_issued) begin
        store_read_pointer <= store_read_pointer + 6'd1;
        store_count        <= store_count - 7'd1;
      end
      inner_left <= inner_left + {8'd0, step} - {7'd0, inner_taken};

      // Step and record
      if (step) begin
        steps_left <= steps_left - 9'd1;
        // Decoded field writes: Yosys turns a variable part-select into a
        // shift whose written-back form simulates wrong.
        for (int f = 0; f < 16; f++)
          if (record_fill == 4'(f))
            record_shift[2*f +: 2] <= step_leaves;
        record_fill <= record_fill + 4'd1;
        if (record_fill == 4'd15 || steps_left == 9'd1) begin
          record_data <= record_shift;
          for (int f = 0; f < 16; f++)
            if (record_fill == 4'(f))
              record_data[2*f +: 2] <= step_leaves;
          record_offset  <= {record_slot, record_word};
          record_word    <= record_word + 4'd1;
        end
      end
    end
  end

endmodule
