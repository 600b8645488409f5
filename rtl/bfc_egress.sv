// ================================================================
// bfc_egress.sv - tile assembly and output port
// ================================================================

module bfc_egress
  import bfc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_n_pin,
  input  logic                              test_mode,

  // Tile records from the ingress
  input  logic                              tile_valid,
  output logic                              tile_done,
  output logic                              tile_sent,
  input  logic [31:0]                       tile_scale,
  input  logic [8:0]                        tile_first_beat,
  input  logic [9:0]                        tile_beat_count,
  input  logic [15:0]                       tile_sequence,

  // Codebook broadcast and code records from the builder
  input  logic                              cb_valid,
  input  logic [5:0]                        cb_index,
  // Only the length fields of the codebook entries are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       cb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              code_valid,
  output logic                              code_ready,
  output logic                              code_room,
  input  logic [47:0]                       code_outliers,

  // Chunk words from the partitions
  input  logic [PARTITIONS-1:0]             enc_valid,
  input  logic [PARTITIONS-1:0][ENC_WIDTH-1:0] enc_data,
  input  logic [PARTITIONS-1:0]             enc_last,
  input  logic [PARTITIONS-1:0][15:0]       enc_bits,
  output logic [PARTITIONS-1:0]             enc_ready,

  // Outlier stores
  output logic                              store_read_request,
  output logic [1:0]                        store_read_partition,
  output logic [2:0]                        store_read_count,
  output logic [1:0]                        store_read_lane,
  input  logic [3:0][63:0]                  store_read_data,
  input  logic [PARTITIONS-1:0][7:0]        stored_words,

  // Output stream
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [OUT_WIDTH-1:0]              out_data,
  output logic                              out_tile_end,

  // Status
  output logic [31:0]                       tiles_emitted,
  output logic                              busy
);

  localparam int ENC_DEPTH    = 8;
  localparam int BLOCKS       = 30;
  localparam int CHUNK_BLOCKS = 9;
  localparam int RING_SLOTS   = 8;
  localparam int OUT_DEPTH    = 3;

  typedef struct packed {
    logic                 last;
    logic [ENC_WIDTH-1:0] data;
  } enc_entry_t;

  typedef struct packed {
    logic [4:0]  start;
    logic [15:0] bits;
  } chunk_t;

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_HEADER,
    EMIT_LENGTHS,
    EMIT_OUTLIERS,
    EMIT_CHUNK_LENGTH,
    EMIT_CHUNK_DATA
  } emit_state_t;

  logic reset;

  assign reset = ~rst_n;

  // ------------------------------------------------------------
  // Shared state declared ahead of use
  // ------------------------------------------------------------

  logic [BLOCKS-1:0]              free_blocks;
  logic [5:0]                     free_count;
  logic [BLOCKS-1:0][4:0]         next_block;
  logic [PARTITIONS-1:0][3:0]     chunks_received;
  logic [3:0]                     tiles_finished;
  logic [1:0]                     oldest;
  logic                           read_issue;
  logic [7:0]                     read_row;
  logic                           read_bank;
  logic                           block_release;
  logic [4:0]                     released_block;
  logic [PARTITIONS-1:0]          locked;
  logic                           newer_room;

  // ------------------------------------------------------------
  // Chunk word queues, one per partition
  // ------------------------------------------------------------

  // Words are registered on arrival and written into their slot a cycle
  // later, so every slot's gate enable comes from a register of this unit.
  // A word can be popped from the arrival register already, its last flag
  // taken from there until its slot holds it. The fill count reserves the
  // slot of an arriving word at once and frees a popped slot in the cycle of
  // the pop.
  logic [PARTITIONS-1:0]                arrival_valid;
  enc_entry_t [PARTITIONS-1:0]          arrival_word;
  logic [PARTITIONS-1:0][15:0]          arrival_bits;
  logic [PARTITIONS-1:0][ENC_DEPTH-1:0] slot_write;
  logic [PARTITIONS-1:0][ENC_DEPTH-1:0] enc_slot_clk;
  enc_entry_t [PARTITIONS-1:0][ENC_DEPTH-1:0] enc_queue;
  logic [PARTITIONS-1:0][2:0]           enc_head;
  logic [PARTITIONS-1:0][2:0]           enc_tail;
  logic [PARTITIONS-1:0][3:0]           enc_count;
  logic [PARTITIONS-1:0][ENC_DEPTH-1:0] enc_fill;
  logic [PARTITIONS-1:0][3:0]           enc_words;
  logic [PARTITIONS-1:0]                enc_pop;
  logic [PARTITIONS-1:0]                slot_head_last;
  logic [PARTITIONS-1:0]                slot_second_last;
  logic [PARTITIONS-1:0]                head_last;
  logic [PARTITIONS-1:0]                second_last;
  logic [PARTITIONS-1:0]                pair_ready;
  logic [PARTITIONS-1:0]                pair_last;

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return (pointer == 3'(ENC_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    always_ff @(posedge clk) begin
      arrival_word[p].data <= enc_data[p];
      arrival_word[p].last <= enc_last[p];
      arrival_bits[p]      <= enc_bits[p];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        arrival_valid[p] <= 1'b0;
        slot_write[p]    <= '0;
      end
      else begin
        arrival_valid[p] <= enc_valid[p];
        for (int e = 0; e < ENC_DEPTH; e++) begin
          slot_write[p][e] <= enc_valid[p] && (enc_tail[p] == 3'(e));
        end
      end
    end

    for (genvar e = 0; e < ENC_DEPTH; e++) begin : g_slot
      bfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_write[p][e]),
        .reset     (reset),
        .test_mode (test_mode),
        .clk_gated (enc_slot_clk[p][e])
      );

      enc_entry_t slot;

      always_ff @(posedge enc_slot_clk[p][e]) begin
        slot <= arrival_word[p];
      end

      assign enc_queue[p][e] = slot;
    end

    // Only the last flags of the head and the word behind it steer the pops
    always_comb begin
      slot_head_last[p]   = 1'b0;
      slot_second_last[p] = 1'b0;
      for (int e = 0; e < ENC_DEPTH; e++) begin
        slot_head_last[p]   = slot_head_last[p] | (enc_queue[p][e].last & (enc_head[p] == 3'(e)));
        slot_second_last[p] = slot_second_last[p] | (enc_queue[p][e].last & (ring_next(enc_head[p]) == 3'(e)));
      end
    end

    assign enc_words[p]   = enc_count[p] + {3'd0, arrival_valid[p]};
    assign head_last[p]   = (enc_count[p] != 4'd0) ? slot_head_last[p] : arrival_word[p].last;
    assign second_last[p] = (enc_count[p] >= 4'd2) ? slot_second_last[p] : arrival_word[p].last;
    assign pair_ready[p]  = head_last[p] ? (enc_words[p] != 4'd0) : (enc_words[p] >= 4'd2);
    assign pair_last[p]   = head_last[p] || second_last[p];

    // Ready stays high only while four more words fit beyond those received.
    // The fill is a thermometer code, bit k set while more than k words are
    // held, so the arrival and the pop only select among shifted copies.
    always_ff @(posedge clk) begin
      if (reset) begin
        enc_head[p]  <= 3'd0;
        enc_tail[p]  <= 3'd0;
        enc_count[p] <= 4'd0;
        enc_fill[p]  <= '0;
        enc_ready[p] <= 1'b0;
      end
      else begin
        if (enc_pop[p]) begin
          enc_head[p] <= ring_next(enc_head[p]);
        end
        if (enc_valid[p]) begin
          enc_tail[p] <= ring_next(enc_tail[p]);
        end
        enc_count[p] <= enc_count[p] + {3'd0, arrival_valid[p]} - {3'd0, enc_pop[p]};
        if (enc_valid[p] == enc_pop[p]) begin
          enc_ready[p] <= !enc_fill[p][ENC_DEPTH-4];
        end
        else if (enc_valid[p]) begin
          enc_fill[p]  <= {enc_fill[p][ENC_DEPTH-2:0], 1'b1};
          enc_ready[p] <= !enc_fill[p][ENC_DEPTH-5];
        end
        else begin
          enc_fill[p]  <= {1'b0, enc_fill[p][ENC_DEPTH-1:1]};
          enc_ready[p] <= !enc_fill[p][ENC_DEPTH-3];
        end
      end
    end
  end

  // Popped words are read out a cycle after their pop, through a slot select
  // registered for every 32-bit group of the word. The slot stays intact for
  // that cycle, because a word that takes it arrives no earlier than the pop
  // and is written two cycles after its arrival.
  localparam int GROUPS      = 4;
  localparam int GROUP_WIDTH = ENC_WIDTH / GROUPS;

  logic [PARTITIONS-1:0][ENC_WIDTH-1:0] popped_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_popped
    logic [PARTITIONS-1:0][ENC_DEPTH-1:0] popped_slot;

    // Kept apart from the copies of the other groups
    (* keep *)
    always_ff @(posedge clk) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int e = 0; e < ENC_DEPTH; e++) begin
          popped_slot[p][e] <= (enc_head[p] == 3'(e));
        end
      end
    end

    always_comb begin
      for (int p = 0; p < PARTITIONS; p++) begin
        popped_data[p][g*GROUP_WIDTH +: GROUP_WIDTH] = '0;
        for (int e = 0; e < ENC_DEPTH; e++) begin
          popped_data[p][g*GROUP_WIDTH +: GROUP_WIDTH] = popped_data[p][g*GROUP_WIDTH +: GROUP_WIDTH]
                                                       | (enc_queue[p][e].data[g*GROUP_WIDTH +: GROUP_WIDTH]
                                                          & {GROUP_WIDTH{popped_slot[p][e]}});
        end
      end
    end
  end
  // ------------------------------------------------------------
  // Oldest incomplete chunk in emission order
  // ------------------------------------------------------------

  // Registered to keep the search off the allocation path. The oldest only
  // changes when a chunk completes or a tile finishes, so its exemption is
  // withheld for the one cycle after either.
  logic [PARTITIONS-1:0][5:0] chunk_order;
  logic [1:0]                 oldest_search;
  logic                       oldest_stable;
  logic [5:0]                 oldest_place;
  logic [PARTITIONS-1:0]      chunk_complete;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      chunk_order[p] = {chunks_received[p] - tiles_finished, 2'(p)};
    end
    oldest_search = 2'd0;
    for (int p = 1; p < PARTITIONS; p++) begin
      if (chunk_order[p] < chunk_order[oldest_search]) begin
        oldest_search = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest        <= 2'd0;
      oldest_stable <= 1'b0;
      oldest_place  <= 6'd0;
    end
    else begin
      oldest        <= oldest_search;
      oldest_stable <= (chunk_complete == '0) && !tile_done;
      oldest_place  <= {chunks_received[oldest_search], oldest_search};
    end
  end

  // ------------------------------------------------------------
  // Block allocation
  // ------------------------------------------------------------

  // A chunk other than the oldest incomplete one takes a block only while
  // the chunks after the oldest in emission order hold at most
  // BLOCKS - CHUNK_BLOCKS blocks with it. The other blocks then serve the
  // oldest and the finished chunks before it, which the emission frees, so
  // the oldest always finishes.
  logic [PARTITIONS-1:0]      tail_open;
  logic [PARTITIONS-1:0][4:0] tail_block;
  logic [PARTITIONS-1:0][3:0] tail_offset;
  logic [PARTITIONS-1:0]      chunk_open;
  logic [PARTITIONS-1:0][4:0] chunk_start;
  logic [PARTITIONS-1:0]      block_wanted;
  logic                       allocate;
  logic [1:0]                 allocate_partition;
  logic [4:0]                 allocated_block;
  logic                       block_found;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      block_wanted[p] = pair_ready[p] && !tail_open[p] && !locked[p] && (free_count != 6'd0)
                     && (((2'(p) == oldest) && oldest_stable) || newer_room);
    end
    allocate           = 1'b0;
    allocate_partition = oldest;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (block_wanted[2'(oldest + 2'(i))]) begin
        allocate           = 1'b1;
        allocate_partition = 2'(oldest + 2'(i));
      end
    end
    block_found     = 1'b0;
    allocated_block = 5'd0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (free_blocks[b]) begin
        block_found     = 1'b1;
        allocated_block = 5'(b);
      end
    end
    allocate = allocate && block_found;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks <= {BLOCKS{1'b1}};
      free_count  <= 6'(BLOCKS);
    end
    else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (allocate && (allocated_block == 5'(b))) begin
          free_blocks[b] <= 1'b0;
        end
        else if (block_release && (released_block == 5'(b))) begin
          free_blocks[b] <= 1'b1;
        end
      end
      free_count <= free_count + {5'd0, block_release} - {5'd0, allocate};
    end
  end

  // ------------------------------------------------------------
  // Blocks held after the oldest chunk
  // ------------------------------------------------------------

  // A chunk's place in emission order is its partition's count of received
  // chunks and the partition. A partition's share counts its open chunk unless that is
  // the oldest, and its finished chunks that follow the oldest. The last
  // finished one follows when the partition's place is more than 4 beyond
  // the oldest's, and the one before it when more than 8, which is counted
  // as the whole limit. The place of the oldest is a cycle old, which only
  // counts more chunks, because the oldest never moves back. The shares are
  // registered and so is the room, so the allocations of the two cycles in
  // between are added to the sum.
  logic [PARTITIONS-1:0][3:0] open_blocks;
  logic [PARTITIONS-1:0][3:0] finished_blocks;
  logic [PARTITIONS-1:0][5:0] order_distance;
  logic [PARTITIONS-1:0][4:0] newer_share;
  logic                       newer_allocate;
  logic                       newer_allocated;
  logic [6:0]                 newer_sum;

  assign newer_allocate = allocate && !((allocate_partition == oldest) && oldest_stable);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_share
    assign order_distance[p] = {chunks_received[p], 2'(p)} - oldest_place;

    always_ff @(posedge clk) begin
      if (order_distance[p] > 6'd8) begin
        newer_share[p] <= 5'(BLOCKS - CHUNK_BLOCKS);
      end
      else begin
        newer_share[p] <= ({1'b0, open_blocks[p]} & {5{chunk_open[p] && (order_distance[p] != 6'd0)}})
                        + ({1'b0, finished_blocks[p]} & {5{order_distance[p] > 6'd4}});
      end
    end
  end

  always_comb begin
    newer_sum = {6'd0, newer_allocated};
    for (int p = 0; p < PARTITIONS; p++) begin
      newer_sum = newer_sum + {2'd0, newer_share[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      newer_allocated <= 1'b0;
      newer_room      <= 1'b0;
    end
    else begin
      newer_allocated <= newer_allocate;
      if (newer_allocate) begin
        newer_room <= newer_sum < 7'(BLOCKS - CHUNK_BLOCKS - 1);
      end
      else begin
        newer_room <= newer_sum < 7'(BLOCKS - CHUNK_BLOCKS);
      end
    end
  end

  // ------------------------------------------------------------
  // Writes into the output stages
  // ------------------------------------------------------------

  // A row takes three steps. A bank pops the words of a row from the queue
  // heads, loads them into its row register in the next cycle and writes the
  // row from that register in the cycle after, so the macro's data, address
  // and write enable come from registers. Length rows are gathered from the
  // codebook broadcast, row r of a tile in the register of bank r[0].
  logic [1:0]                 pair_open;
  logic [1:0]                 pair_single;
  logic [1:0][1:0]            low_partition;
  logic [1:0][7:0]            low_row;
  logic [1:0]                 bank_read;
  logic [1:0]                 code_write;
  logic [1:0]                 high_take;
  logic [1:0]                 low_load;
  logic [1:0]                 row_done;
  logic [1:0][1:0]            source;
  logic [1:0][7:0]            row_address;
  logic [1:0]                 load_low;
  logic [1:0]                 load_high;
  logic [1:0]                 row_loaded;
  logic [1:0][7:0]            loaded_row;
  logic [1:0]                 bank_write;
  logic [1:0][7:0]            write_row;
  logic [1:0][255:0]          write_data;
  logic [1:0][1:0]            row_clk;
  logic [PARTITIONS-1:0]      pair_taken;
  logic [1:0][255:0]          length_row;
  logic [1:0]                 length_full;
  logic [1:0]                 length_high;
  logic [1:0]                 length_clk;
  logic [2:0]                 rows_written;
  logic [2:0]                 ring_write;
  logic [2:0]                 ring_read;
  logic [3:0]                 ring_count;
  logic [RING_SLOTS-1:0][47:0] ring_outliers;

  // The builder starts a broadcast only while a ring slot is free
  always_ff @(posedge clk) begin
    if (reset) begin
      code_room <= 1'b0;
    end
    else begin
      code_room <= (ring_count + {3'd0, code_ready} - {3'd0, tile_done}) < 4'(RING_SLOTS);
    end
  end

  logic                                  write_phase;
  logic [PARTITIONS-1:0]                 tail_bank;
  logic [PARTITIONS-1:0][7:0]            tail_row;
  logic [PARTITIONS-1:0][1:0]            pop_rank;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] pop_before;
  logic [1:0][PARTITIONS-1:0]            bank_candidates;
  logic [1:0][PARTITIONS-1:0]            bank_winner;

  // Bank b is written only in the cycles whose write_phase is b, and the
  // emission reads it only in the others, so neither waits for the other.
  // A row is written two cycles after its last pop, so a bank ends its rows
  // in its own phase and starts two-word rows in the other. A chunk's last
  // word alone may start in either, and its row then ends a cycle later with
  // an empty high half. The rows of odd partitions start in bank 1, which
  // spreads partitions that run in step over both banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
    end
    else begin
      write_phase <= !write_phase;
    end
  end

  // A bank pops the fullest queue first and, between equal fills, the chunk
  // nearest the oldest in emission order. The order is registered from the
  // fills and arrivals of the cycle before, which keeps the comparisons off
  // the pops. The arrivals only pick among results prepared from the fills.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_candidate
    assign tail_bank[p] = tail_offset[p][0] ^ 1'(p);
    assign tail_row[p]  = {tail_block[p], tail_offset[p][3:1]};
    assign pop_rank[p]  = 2'(p) - oldest;

    for (genvar q = 0; q < PARTITIONS; q++) begin : g_order
      logic [ENC_DEPTH-1:0] fill_up;
      logic [ENC_DEPTH-1:0] fill_other_up;
      logic                 nearer;
      logic                 level_before;
      logic                 gaining_before;
      logic                 losing_before;

      assign fill_up        = {enc_fill[p][ENC_DEPTH-2:0], 1'b1};
      assign fill_other_up  = {enc_fill[q][ENC_DEPTH-2:0], 1'b1};
      assign nearer         = pop_rank[p] < pop_rank[q];
      assign level_before   = ((enc_fill[p] & ~enc_fill[q]) != '0) || ((enc_fill[p] == enc_fill[q]) && nearer);
      assign gaining_before = ((fill_up & ~enc_fill[q]) != '0) || ((fill_up == enc_fill[q]) && nearer);
      assign losing_before  = ((enc_fill[p] & ~fill_other_up) != '0) || ((enc_fill[p] == fill_other_up) && nearer);

      always_ff @(posedge clk) begin
        if (enc_valid[p] == enc_valid[q]) begin
          pop_before[p][q] <= level_before;
        end
        else if (enc_valid[p]) begin
          pop_before[p][q] <= gaining_before;
        end
        else begin
          pop_before[p][q] <= losing_before;
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_candidates[b][p] = pair_ready[p] && tail_open[p] && !locked[p] && (tail_bank[p] == 1'(b))
                                  && (head_last[p] || (write_phase != 1'(b)));
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bank_winner[b][p] = bank_candidates[b][p];
        for (int q = 0; q < PARTITIONS; q++) begin
          if ((q != p) && bank_candidates[b][q] && !pop_before[p][q]) begin
            bank_winner[b][p] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    locked = '0;
    for (int b = 0; b < 2; b++) begin
      if (pair_open[b]) begin
        locked[low_partition[b]] = 1'b1;
      end
    end
  end

  // Pops of each bank
  always_comb begin
    code_write  = '0;
    high_take   = '0;
    low_load    = '0;
    row_done    = '0;
    source      = low_partition;
    row_address = low_row;
    pair_taken  = '0;
    enc_pop     = '0;
    for (int b = 0; b < 2; b++) begin
      if (pair_open[b]) begin
        high_take[b]              = !pair_single[b];
        row_done[b]               = 1'b1;
        enc_pop[low_partition[b]] = !pair_single[b];
      end
      else if (length_full[b]) begin
        // A full length row takes the bank's next own phase, and no row
        // starts in the cycle before it
        if (write_phase == 1'(b)) begin
          code_write[b]  = 1'b1;
          row_done[b]    = 1'b1;
          row_address[b] = {4'hF, ring_write, length_high[b]};
        end
      end
      else begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (bank_winner[b][p]) begin
            low_load[b] = 1'b1;
            source[b]   = 2'(p);
          end
        end
        if (low_load[b]) begin
          pair_taken[source[b]] = 1'b1;
          enc_pop[source[b]]    = 1'b1;
          row_address[b]        = tail_row[source[b]];
          row_done[b]           = (write_phase == 1'(b));
        end
      end
    end
  end

  assign code_ready = code_valid && (rows_written == 3'd4);

  for (genvar b = 0; b < 2; b++) begin : g_bank_write
    // Kept, because synthesis otherwise merges load_high into row_loaded.
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        pair_open[b]     <= 1'b0;
        pair_single[b]   <= 1'b0;
        low_partition[b] <= 2'd0;
        low_row[b]       <= 8'd0;
        load_low[b]      <= 1'b0;
        load_high[b]     <= 1'b0;
        row_loaded[b]    <= 1'b0;
        loaded_row[b]    <= 8'd0;
        bank_write[b]    <= 1'b0;
        write_row[b]     <= 8'd0;
      end
      else begin
        pair_open[b]   <= low_load[b] && !row_done[b];
        pair_single[b] <= head_last[source[b]];
        if (low_load[b]) begin
          low_partition[b] <= source[b];
          low_row[b]       <= row_address[b];
        end
        load_low[b]   <= low_load[b] || code_write[b];
        load_high[b]  <= row_done[b];
        row_loaded[b] <= row_done[b];
        loaded_row[b] <= row_address[b];
        bank_write[b] <= row_loaded[b];
        write_row[b]  <= loaded_row[b];
      end
    end

    bfc_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (load_low[b]),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (row_clk[b][0])
    );

    bfc_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (load_high[b]),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (row_clk[b][1])
    );

    // Row register halves, each 32-bit group with its own copy of the
    // selects. A half with no select set loads zero, which pads the half row
    // that ends a chunk with an odd word count.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [PARTITIONS:0]    low_select;
      logic [PARTITIONS:0]    high_select;
      logic [GROUP_WIDTH-1:0] low_word;
      logic [GROUP_WIDTH-1:0] high_word;

      (* keep *)
      always_ff @(posedge clk) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          low_select[p]  <= low_load[b] && (source[b] == 2'(p));
          high_select[p] <= high_take[b] && (low_partition[b] == 2'(p));
        end
        low_select[PARTITIONS]  <= code_write[b];
        high_select[PARTITIONS] <= code_write[b];
      end

      always_comb begin
        low_word  = length_row[b][g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{low_select[PARTITIONS]}};
        high_word = length_row[b][ENC_WIDTH + g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{high_select[PARTITIONS]}};
        for (int p = 0; p < PARTITIONS; p++) begin
          low_word  = low_word | (popped_data[p][g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{low_select[p]}});
          high_word = high_word | (popped_data[p][g*GROUP_WIDTH +: GROUP_WIDTH] & {GROUP_WIDTH{high_select[p]}});
        end
      end

      logic [GROUP_WIDTH-1:0] low_half;
      logic [GROUP_WIDTH-1:0] high_half;

      always_ff @(posedge row_clk[b][0]) begin
        low_half <= low_word;
      end

      always_ff @(posedge row_clk[b][1]) begin
        high_half <= high_word;
      end

      assign write_data[b][g*GROUP_WIDTH +: GROUP_WIDTH]             = low_half;
      assign write_data[b][ENC_WIDTH + g*GROUP_WIDTH +: GROUP_WIDTH] = high_half;
    end
  end

  // Length rows from the broadcast, four lengths a codebook word
  logic [15:0] cb_lengths;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cb_lengths[4*i +: 4] = cb_data[16*i+12 +: 4];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_length
    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (cb_valid && (cb_index[4] == 1'(b))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (length_clk[b])
    );

    logic [255:0] row;

    always_ff @(posedge length_clk[b]) begin
      row <= {cb_lengths, row[255:16]};
    end

    assign length_row[b] = row;

    always_ff @(posedge clk) begin
      if (reset) begin
        length_full[b] <= 1'b0;
        length_high[b] <= 1'b0;
      end
      else begin
        if (cb_valid && (cb_index[4] == 1'(b)) && (cb_index[3:0] == 4'd15)) begin
          length_full[b] <= 1'b1;
          length_high[b] <= cb_index[5];
        end
        else if (code_write[b]) begin
          length_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_written <= 3'd0;
    end
    else if (code_ready) begin
      rows_written <= 3'd0;
    end
    else begin
      rows_written <= rows_written + {2'd0, code_write[0]} + {2'd0, code_write[1]};
    end
  end

  for (genvar r = 0; r < RING_SLOTS; r++) begin : g_ring
    logic        ring_clk;
    logic [47:0] counts;

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (code_ready && (ring_write == 3'(r))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      counts <= code_outliers;
    end

    assign ring_outliers[r] = counts;
  end

  // Tails and chunk completion. A chunk is complete for block allocation
  // when its last pair starts, and for emission a cycle after its last word
  // has left the queue, when its last row is written or held. Its start
  // block is taken in that cycle too, before the partition's next chunk,
  // which opens after the tail has closed and the bank has let go of the
  // partition, can change it.
  logic [PARTITIONS-1:0] chunk_push;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_tail
    assign chunk_complete[p] = pair_taken[p] && pair_last[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        chunk_push[p] <= 1'b0;
      end
      else begin
        chunk_push[p] <= enc_pop[p] && head_last[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tail_open[p]       <= 1'b0;
        tail_block[p]      <= 5'd0;
        tail_offset[p]     <= 4'd0;
        chunk_open[p]      <= 1'b0;
        chunk_start[p]     <= 5'd0;
        chunks_received[p] <= 4'd0;
        open_blocks[p]     <= 4'd0;
        finished_blocks[p] <= 4'd0;
      end
      else begin
        if (allocate && (allocate_partition == 2'(p))) begin
          tail_open[p]   <= 1'b1;
          tail_block[p]  <= allocated_block;
          tail_offset[p] <= 4'd0;
          if (!chunk_open[p]) begin
            chunk_open[p]  <= 1'b1;
            chunk_start[p] <= allocated_block;
            open_blocks[p] <= 4'd1;
          end
          else begin
            open_blocks[p] <= open_blocks[p] + 4'd1;
          end
        end
        else if (pair_taken[p]) begin
          tail_offset[p] <= tail_offset[p] + 4'd1;
          if ((tail_offset[p] == 4'd15) || pair_last[p]) begin
            tail_open[p] <= 1'b0;
          end
          if (pair_last[p]) begin
            chunk_open[p]      <= 1'b0;
            chunks_received[p] <= chunks_received[p] + 4'd1;
            finished_blocks[p] <= open_blocks[p];
          end
        end
      end
    end
  end

  // Block links inside a chunk
  for (genvar b = 0; b < BLOCKS; b++) begin : g_link
    logic       link_clk;
    logic [4:0] link;

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && chunk_open[allocate_partition] && (tail_block[allocate_partition] == 5'(b))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= allocated_block;
    end

    assign next_block[b] = link;
  end

  // ------------------------------------------------------------
  // Completed chunks, one queue per partition
  // ------------------------------------------------------------

  // The bit count of a chunk is kept from its last word's arrival. At most
  // eight tiles are between admission and emission, so the ring of eight
  // never overruns the chunks still to be emitted.
  chunk_t [PARTITIONS-1:0]                 chunk_queue_head;
  logic [PARTITIONS-1:0][2:0]              chunk_queue_write;
  logic [PARTITIONS-1:0][2:0]              chunk_queue_read;
  logic [PARTITIONS-1:0][3:0]              chunk_queue_count;
  logic [PARTITIONS-1:0]                   chunk_queue_pop;
  logic [PARTITIONS-1:0][2:0]              bits_write;
  logic [PARTITIONS-1:0][RING_SLOTS-1:0]   bits_slot_write;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_chunk_queue
    always_ff @(posedge clk) begin
      if (reset) begin
        chunk_queue_write[p] <= 3'd0;
        chunk_queue_read[p]  <= 3'd0;
        chunk_queue_count[p] <= 4'd0;
        bits_write[p]        <= 3'd0;
        bits_slot_write[p]   <= '0;
      end
      else begin
        for (int e = 0; e < RING_SLOTS; e++) begin
          bits_slot_write[p][e] <= enc_valid[p] && enc_last[p] && (bits_write[p] == 3'(e));
        end
        if (chunk_push[p]) begin
          chunk_queue_write[p] <= chunk_queue_write[p] + 3'd1;
        end
        if (enc_valid[p] && enc_last[p]) begin
          bits_write[p] <= bits_write[p] + 3'd1;
        end
        if (chunk_queue_pop[p]) begin
          chunk_queue_read[p] <= chunk_queue_read[p] + 3'd1;
        end
        chunk_queue_count[p] <= chunk_queue_count[p] + {3'd0, chunk_push[p]} - {3'd0, chunk_queue_pop[p]};
      end
    end

    logic [RING_SLOTS-1:0][4:0]  start_queue;
    logic [RING_SLOTS-1:0][15:0] bits_queue;

    for (genvar e = 0; e < RING_SLOTS; e++) begin : g_entry
      logic        start_clk;
      logic        bits_clk;
      logic [4:0]  start;
      logic [15:0] bits;

      bfc_clock_gate u_start_gate (
        .clk       (clk),
        .enable    (chunk_push[p] && (chunk_queue_write[p] == 3'(e))),
        .reset     (reset),
        .test_mode (test_mode),
        .clk_gated (start_clk)
      );

      bfc_clock_gate u_bits_gate (
        .clk       (clk),
        .enable    (bits_slot_write[p][e]),
        .reset     (reset),
        .test_mode (test_mode),
        .clk_gated (bits_clk)
      );

      always_ff @(posedge start_clk) begin
        start <= chunk_start[p];
      end

      always_ff @(posedge bits_clk) begin
        bits <= arrival_bits[p];
      end

      assign start_queue[e] = start;
      assign bits_queue[e]  = bits;
    end

    always_comb begin
      chunk_queue_head[p] = '0;
      for (int e = 0; e < RING_SLOTS; e++) begin
        chunk_queue_head[p] = chunk_queue_head[p]
                            | ({start_queue[e], bits_queue[e]} & {21{chunk_queue_read[p] == 3'(e)}});
      end
    end
  end

  // ------------------------------------------------------------
  // Record words: reads, word entries
  // ------------------------------------------------------------

  // A read takes up to four slots of one partition, as many as the word has
  // room for, and its data land in a word entry two cycles after the
  // issue. An entry taken for emission accepts a new read in the same
  // cycle, so three entries keep one word a cycle flowing.
  localparam int RECORD_ENTRIES = 3;

  logic [47:0]                      tile_outliers;
  logic                             outliers_present;
  logic                             outlier_start;
  logic                             reader_active;
  logic [1:0]                       reader_partition;
  logic [11:0]                      reader_left;
  logic [1:0]                       reader_lane;
  logic [2:0]                       reader_slots;
  logic [2:0]                       reader_room;
  logic [2:0]                       reader_count;
  logic [4:0]                       reader_records;
  logic                             reader_ends;
  logic                             reader_last;
  logic                             reader_completes;
  logic [7:0]                       reader_stored;
  logic                             reader_issue;
  logic [1:0]                       following_partition;
  logic                             following_found;
  logic [3:0]                       issue_lanes;
  logic [3:0]                       issue_zero;
  logic [1:0]                       request_entry;
  logic [3:0]                       request_lanes;
  logic [3:0]                       request_zero;
  logic                             request_completes;
  logic                             request_last;
  logic [RECORD_ENTRIES-1:0][3:0]   landing_load;
  logic [3:0]                       landing_zero;
  logic [1:0]                       landing_entry;
  logic                             landing_completes;
  logic                             landing_last;
  logic [1:0]                       fill_entry;
  logic [1:0]                       emit_entry;
  logic [1:0]                       entries_used;
  logic [RECORD_ENTRIES-1:0]        word_ready;
  logic [RECORD_ENTRIES-1:0]        word_last;
  logic [RECORD_ENTRIES-1:0][255:0] word_data;
  logic                             word_taken;

  function automatic logic [1:0] entry_next(input logic [1:0] entry);
    return (entry == 2'(RECORD_ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_comb begin
    tile_outliers = 48'd0;
    for (int r = 0; r < RING_SLOTS; r++) begin
      tile_outliers = tile_outliers | (ring_outliers[r] & {48{ring_read == 3'(r)}});
    end
  end

  assign outliers_present = (tile_outliers != 48'd0);

  always_comb begin
    following_found     = 1'b0;
    following_partition = 2'd3;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if ((2'(p) > reader_partition) && (tile_outliers[12*p +: 12] != 12'd0)) begin
        following_found     = 1'b1;
        following_partition = 2'(p);
      end
    end
  end

  // Slots left in the partition, 5 standing for more than four
  always_comb begin
    if (reader_left > 12'd12) begin
      reader_slots = 3'd5;
    end
    else if (reader_left > 12'd9) begin
      reader_slots = 3'd4;
    end
    else if (reader_left > 12'd6) begin
      reader_slots = 3'd3;
    end
    else if (reader_left > 12'd3) begin
      reader_slots = 3'd2;
    end
    else begin
      reader_slots = 3'd1;
    end
  end

  // Size of the next read
  assign reader_room      = 3'd4 - {1'b0, reader_lane};
  assign reader_ends      = (reader_slots <= reader_room);
  assign reader_count     = reader_ends ? reader_slots : reader_room;
  assign reader_records   = {reader_count, 1'b0} + {2'd0, reader_count};
  assign reader_last      = reader_ends && !following_found;
  assign reader_completes = (reader_count == reader_room) || reader_last;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      issue_zero[l]  = reader_last && (3'(l) >= ({1'b0, reader_lane} + reader_count));
      issue_lanes[l] = (3'(l) >= {1'b0, reader_lane})
                    && ((3'(l) < ({1'b0, reader_lane} + reader_count)) || reader_last);
    end
  end

  // The store's count still holds the slots of the request in flight
  assign reader_stored = stored_words[reader_partition]
                       - (((store_read_request && (store_read_partition == reader_partition))) ? {5'd0, store_read_count} : 8'd0);
  assign reader_issue  = reader_active
                      && ({5'd0, reader_count} <= reader_stored)
                      && ((reader_lane != 2'd0) || (entries_used != 2'(RECORD_ENTRIES)) || word_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active        <= 1'b0;
      reader_partition     <= 2'd0;
      reader_left          <= 12'd0;
      reader_lane          <= 2'd0;
      fill_entry           <= 2'd0;
      emit_entry           <= 2'd0;
      entries_used         <= 2'd0;
      store_read_request   <= 1'b0;
      store_read_partition <= 2'd0;
      store_read_count     <= 3'd0;
      store_read_lane      <= 2'd0;
    end
    else begin
      store_read_request   <= reader_issue;
      store_read_partition <= reader_partition;
      store_read_count     <= reader_count;
      store_read_lane      <= reader_lane;
      if (reader_issue && reader_completes) begin
        fill_entry <= entry_next(fill_entry);
      end
      if (word_taken) begin
        emit_entry <= entry_next(emit_entry);
      end
      entries_used <= entries_used + {1'b0, reader_issue && (reader_lane == 2'd0)} - {1'b0, word_taken};
      if (outlier_start) begin
        reader_active <= outliers_present;
        reader_lane   <= 2'd0;
        for (int p = PARTITIONS - 1; p >= 0; p--) begin
          if (tile_outliers[12*p +: 12] != 12'd0) begin
            reader_partition <= 2'(p);
            reader_left      <= tile_outliers[12*p +: 12];
          end
        end
      end
      else if (reader_issue) begin
        reader_lane <= reader_lane + 2'(reader_count);
        if (!reader_ends) begin
          reader_left <= reader_left - {7'd0, reader_records};
        end
        else if (following_found) begin
          reader_partition <= following_partition;
          reader_left      <= tile_outliers[12*following_partition +: 12];
        end
        else begin
          reader_active <= 1'b0;
        end
      end
    end
  end

  // Request and landing stages
  always_ff @(posedge clk) begin
    request_entry     <= fill_entry;
    request_lanes     <= issue_lanes;
    request_zero      <= issue_zero;
    request_completes <= reader_issue && reader_completes;
    request_last      <= reader_last;
    landing_zero      <= request_zero;
    landing_entry     <= request_entry;
    landing_last      <= request_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_load      <= '0;
      landing_completes <= 1'b0;
    end
    else begin
      for (int e = 0; e < RECORD_ENTRIES; e++) begin
        landing_load[e] <= (store_read_request && (request_entry == 2'(e))) ? request_lanes : 4'd0;
      end
      landing_completes <= store_read_request && request_completes;
    end
  end

  // Word entries, one gate for each lane. The lanes after a tile's last slot
  // load zeros.
  for (genvar e = 0; e < RECORD_ENTRIES; e++) begin : g_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic        lane_clk;
      logic [63:0] lane;

      bfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (landing_load[e][l]),
        .reset     (reset),
        .test_mode (test_mode),
        .clk_gated (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= store_read_data[l] & {64{!landing_zero[l]}};
      end

      assign word_data[e][64*l +: 64] = lane;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        word_ready[e] <= 1'b0;
        word_last[e]  <= 1'b0;
      end
      else if (landing_completes && (landing_entry == 2'(e))) begin
        word_ready[e] <= 1'b1;
        word_last[e]  <= landing_last;
      end
      else if (word_taken && (emit_entry == 2'(e))) begin
        word_ready[e] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Emission sequence
  // ------------------------------------------------------------

  emit_state_t emit_state;
  logic [1:0]  emit_partition;
  logic [1:0]  emit_step;
  logic [4:0]  data_block;
  logic [3:0]  data_offset;
  logic [7:0]  data_left;
  logic        data_bank;
  logic        issue_room;
  logic        issue;
  logic        issue_side;
  logic        issue_tile_end;
  logic [255:0] side_word;
  chunk_t      chunk_head;
  logic [7:0]  chunk_head_words;
  logic        chunk_head_valid;
  logic [1:0]  head_partition;
  chunk_t      next_head;
  logic [1:0]  out_count;
  logic        land_valid;
  logic        land_side;
  logic        land_bank;
  logic        land_tile_end;
  logic [255:0] side_register;
  logic        side_clk;

  // Chunk head ahead of use. While a chunk's data is read out, the head of
  // the next partition is prepared, because only the emitted queue moves.
  assign head_partition = (emit_state == EMIT_CHUNK_DATA) ? emit_partition + 2'd1 : emit_partition;
  assign next_head      = chunk_queue_head[head_partition];

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_head_valid <= 1'b0;
    end
    else begin
      chunk_head_valid <= (chunk_queue_count[head_partition] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    chunk_head       <= next_head;
    chunk_head_words <= next_head.bits[15:8] + {7'd0, next_head.bits[7:0] != 8'd0};
  end

  // A read waits for the cycle outside its bank's write phase. Successive
  // reads alternate between the banks, so only the first read after a side
  // word can lose a cycle.
  assign data_bank = data_offset[0] ^ emit_partition[0];

  // Every word lands two cycles after its issue, so three output entries
  // keep one word a cycle flowing.
  assign issue_room = ({1'b0, out_count} + {2'd0, land_valid}) <= 3'd2;

  always_comb begin
    issue          = 1'b0;
    issue_side     = 1'b0;
    issue_tile_end = 1'b0;
    side_word      = 256'd0;
    read_issue     = 1'b0;
    read_row       = 8'd0;
    read_bank      = 1'b0;
    word_taken     = 1'b0;
    outlier_start  = 1'b0;
    block_release  = 1'b0;
    released_block = data_block;
    tile_done      = 1'b0;
    chunk_queue_pop = '0;
    case (emit_state)
      EMIT_IDLE: begin
        outlier_start = tile_valid && (ring_count != 4'd0);
      end
      EMIT_HEADER: begin
        issue      = issue_room;
        issue_side = 1'b1;
        side_word  = {141'd0, tile_sequence, tile_outliers, tile_beat_count, tile_first_beat, tile_scale};
      end
      EMIT_LENGTHS: begin
        issue      = issue_room && (write_phase != emit_step[0]);
        read_issue = issue;
        read_row   = {4'hF, ring_read, emit_step[1]};
        read_bank  = emit_step[0];
      end
      EMIT_OUTLIERS: begin
        issue      = issue_room && word_ready[emit_entry];
        issue_side = 1'b1;
        side_word  = word_data[emit_entry];
        word_taken = issue;
      end
      EMIT_CHUNK_LENGTH: begin
        issue      = issue_room && chunk_head_valid;
        issue_side = 1'b1;
        side_word  = {240'd0, chunk_head.bits};
      end
      default: begin
        issue          = issue_room && (write_phase != data_bank);
        read_issue     = issue;
        read_row       = {data_block, data_offset[3:1]};
        read_bank      = data_bank;
        block_release  = issue && ((data_offset == 4'd15) || (data_left == 8'd1));
        chunk_queue_pop[emit_partition] = issue && (data_left == 8'd1);
        issue_tile_end = (data_left == 8'd1) && (emit_partition == 2'd3);
        tile_done      = issue && issue_tile_end;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_state     <= EMIT_IDLE;
      emit_partition <= 2'd0;
      emit_step      <= 2'd0;
      data_block     <= 5'd0;
      data_offset    <= 4'd0;
      data_left      <= 8'd0;
      tiles_finished  <= 4'd0;
      ring_write     <= 3'd0;
      ring_read      <= 3'd0;
      ring_count     <= 4'd0;
    end
    else begin
      if (code_ready) begin
        ring_write <= ring_write + 3'd1;
      end
      if (tile_done) begin
        ring_read     <= ring_read + 3'd1;
        tiles_finished <= tiles_finished + 4'd1;
      end
      ring_count <= ring_count + {3'd0, code_ready} - {3'd0, tile_done};

      case (emit_state)
        EMIT_IDLE: begin
          if (outlier_start) begin
            emit_state <= EMIT_HEADER;
          end
        end
        EMIT_HEADER: begin
          if (issue) begin
            emit_state <= EMIT_LENGTHS;
            emit_step  <= 2'd0;
          end
        end
        EMIT_LENGTHS: begin
          if (issue) begin
            emit_step <= emit_step + 2'd1;
            if (emit_step == 2'd3) begin
              emit_partition <= 2'd0;
              if (outliers_present) begin
                emit_state <= EMIT_OUTLIERS;
              end
              else begin
                emit_state <= EMIT_CHUNK_LENGTH;
              end
            end
          end
        end
        EMIT_OUTLIERS: begin
          if (issue && word_last[emit_entry]) begin
            emit_state <= EMIT_CHUNK_LENGTH;
          end
        end
        EMIT_CHUNK_LENGTH: begin
          if (issue) begin
            data_block  <= chunk_head.start;
            data_offset <= 4'd0;
            data_left   <= chunk_head_words;
            emit_state  <= EMIT_CHUNK_DATA;
          end
        end
        default: begin
          if (issue) begin
            data_left <= data_left - 8'd1;
            if (data_left == 8'd1) begin
              emit_partition <= emit_partition + 2'd1;
              if (emit_partition == 2'd3) begin
                emit_state <= EMIT_IDLE;
              end
              else begin
                emit_state <= EMIT_CHUNK_LENGTH;
              end
            end
            else if (data_offset == 4'd15) begin
              data_block  <= next_block[data_block];
              data_offset <= 4'd0;
            end
            else begin
              data_offset <= data_offset + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Output stages
  // ------------------------------------------------------------

  logic [1:0]         bank_enable;
  logic [1:0][7:0]    bank_address;
  logic [1:0][255:0]  bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_stage
    assign bank_read[b]    = read_issue && (read_bank == 1'(b));
    assign bank_enable[b]  = bank_write[b] || bank_read[b];
    assign bank_address[b] = bank_write[b] ? write_row[b] : read_row;

    bfc_sram_fakeram7_256x256 u_stage (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // ------------------------------------------------------------
  // Landing and output queue
  // ------------------------------------------------------------

  logic [OUT_DEPTH-1:0]              out_entry_valid;
  logic [OUT_DEPTH-1:0][OUT_WIDTH:0] out_entry;
  logic [OUT_DEPTH-1:0]              out_entry_clk;
  logic [OUT_DEPTH-1:0]              out_entry_load;
  logic [OUT_DEPTH-1:0]              load_on_pop;
  logic [OUT_DEPTH-1:0]              load_on_hold;
  logic [OUT_DEPTH-1:0]              valid_on_pop;
  logic [OUT_DEPTH-1:0]              valid_on_hold;
  logic [OUT_WIDTH:0]                land_word;
  logic                              pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      land_valid    <= 1'b0;
      land_side     <= 1'b0;
      land_bank     <= 1'b0;
      land_tile_end <= 1'b0;
    end
    else begin
      land_valid    <= issue;
      land_side     <= issue_side;
      land_bank     <= read_bank;
      land_tile_end <= issue_tile_end;
    end
  end

  bfc_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (issue && issue_side),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_register <= side_word;
  end

  assign land_word = {land_tile_end, (side_register & {OUT_WIDTH{land_side}})
                                    | (bank_read_data[0] & {OUT_WIDTH{!land_side && !land_bank}})
                                    | (bank_read_data[1] & {OUT_WIDTH{!land_side && land_bank}})};
  assign pop       = out_valid && out_ready;

  // out_ready arrives late from the port, so it only picks between load and
  // valid terms prepared from the entry flags. An entry takes its upper
  // neighbour when that one is valid and the landing word otherwise, which
  // keeps the data select off out_ready.
  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    logic upper_valid;
    logic lower_valid;

    if (e < OUT_DEPTH - 1) begin : g_upper
      assign upper_valid = out_entry_valid[e+1];
    end
    else begin : g_top
      assign upper_valid = 1'b0;
    end

    if (e > 0) begin : g_lower
      assign lower_valid = out_entry_valid[e-1];
    end
    else begin : g_bottom
      assign lower_valid = 1'b1;
    end

    assign load_on_pop[e]   = out_entry_valid[e] && (upper_valid || land_valid);
    assign load_on_hold[e]  = land_valid && lower_valid && !out_entry_valid[e];
    assign valid_on_pop[e]  = upper_valid || (land_valid && out_entry_valid[e]);
    assign valid_on_hold[e] = out_entry_valid[e] || (land_valid && lower_valid);
    assign out_entry_load[e] = pop ? load_on_pop[e] : load_on_hold[e];

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_entry_load[e]),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (out_entry_clk[e])
    );

    logic [OUT_WIDTH:0] entry;

    if (e < OUT_DEPTH - 1) begin : g_shift
      always_ff @(posedge out_entry_clk[e]) begin
        entry <= upper_valid ? out_entry[e+1] : land_word;
      end
    end
    else begin : g_last
      always_ff @(posedge out_entry_clk[e]) begin
        entry <= land_word;
      end
    end

    assign out_entry[e] = entry;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_entry_valid[e] <= 1'b0;
      end
      else begin
        out_entry_valid[e] <= pop ? valid_on_pop[e] : valid_on_hold[e];
      end
    end
  end

  always_comb begin
    out_count = 2'd0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      out_count = out_count + {1'b0, out_entry_valid[e]};
    end
  end

  assign out_valid    = out_entry_valid[0] & rst_n_pin;
  assign out_data     = out_entry[0][OUT_WIDTH-1:0];
  assign out_tile_end = out_entry[0][OUT_WIDTH];

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  // The count and the ingress's tile credit follow the tile's last word by
  // a cycle, which keeps them off out_ready.
  logic tile_emitted;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_emitted  <= 1'b0;
      tiles_emitted <= 32'd0;
    end
    else begin
      tile_emitted <= pop && out_tile_end;
      if (tile_emitted) begin
        tiles_emitted <= tiles_emitted + 32'd1;
      end
    end
  end

  assign tile_sent = tile_emitted;

  always_comb begin
    busy = (emit_state != EMIT_IDLE) || (out_entry_valid != '0) || land_valid || (ring_count != 4'd0)
        || (pair_open != '0) || (row_loaded != '0) || (bank_write != '0) || tile_emitted
        || (entries_used != 2'd0);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (enc_fill[p][0] || chunk_open[p] || (chunk_queue_count[p] != 4'd0)) begin
        busy = 1'b1;
      end
    end
  end

endmodule
