// ================================================================
// bfc_hist.sv - one lane histogram with two banks
// ================================================================

module bfc_hist (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // Symbol of this lane
  input  logic                 sym_valid,
  input  logic [7:0]           sym_symbol,
  input  logic                 sym_tile_end,

  // Readout stream in word order, popped by the merge
  output logic                 readout_ready,
  output logic                 readout_pending,
  output logic                 readout_valid,
  output logic [5:0]           readout_index,
  output logic                 readout_last,
  input  logic                 readout_pop,
  output logic [63:0]          readout_data,
  input  logic                 bank_done
);

  // ------------------------------------------------------------
  // Lane clock gate
  // ------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       mark;
    logic [6:0] address;
    logic [1:0] bin;
    logic       tile_end;
    logic       need_read;
    logic       fresh;
    logic       hit_newer;
    logic       hit_older;
    logic       marked;
    logic [1:0] marked_bin;
  } update_t;

  localparam int QUEUE = 3;

  update_t          stage0;
  update_t          stage1;
  update_t          stage2;
  logic [1:0]       finished;
  logic             read_1;
  logic [1:0]       queue_count;
  logic [QUEUE-1:0] popped;
  logic             gated_clk;

  bfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (sym_valid | stage0.valid | stage1.valid | stage2.valid
                | (finished != 2'd0) | bank_done | read_1 | (queue_count != 2'd0)
                | (popped != '0)),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (gated_clk)
  );

  // ------------------------------------------------------------
  // Entry: bank, touched and held bits, read decision
  // ------------------------------------------------------------
  // A symbol whose word is counted by one of the two updates ahead of it
  // takes the word from the write-back history, and an untouched word starts
  // from zero. Any other symbol is held if its word holds none. It is
  // written as bit 15 of its bin through the write mask, and the next read
  // of the word adds it to the count. A symbol whose word already holds
  // one reads the word and counts both.
  logic         write_bank;
  logic         read_bank;
  logic [127:0] touched;
  logic [127:0] touched_next;
  logic [127:0] held;
  logic [127:0] held_next;
  logic [6:0]   entry_address;
  logic         entry_touched;
  logic         entry_held;
  logic         match_newer;
  logic         match_older;
  logic         mark_newer;
  logic         mark_older;
  logic         entry_counted;
  update_t      entry;

  assign entry_address = {write_bank, sym_symbol[7:2]};
  assign entry_touched = touched[entry_address];
  assign entry_held    = held[entry_address];
  assign match_newer   = stage0.valid && !stage0.mark && (stage0.address == entry_address);
  assign match_older   = stage1.valid && !stage1.mark && (stage1.address == entry_address);
  assign mark_newer    = stage0.valid && stage0.mark && (stage0.address == entry_address);
  assign mark_older    = stage1.valid && stage1.mark && (stage1.address == entry_address);
  assign entry_counted = sym_valid && entry_touched && !match_newer && !match_older;

  // A held bit set in the last two cycles is not yet in the macro, so its
  // bin comes from the marking update.
  assign entry = '{valid:      sym_valid,
                   mark:       entry_counted && !entry_held,
                   address:    entry_address,
                   bin:        sym_symbol[1:0],
                   tile_end:   sym_tile_end,
                   need_read:  entry_counted && entry_held,
                   fresh:      !entry_touched,
                   hit_newer:  match_newer,
                   hit_older:  match_older && !match_newer,
                   marked:     entry_counted && entry_held && (mark_newer || mark_older),
                   marked_bin: mark_newer ? stage0.bin : stage1.bin};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage0     <= '0;
      stage1     <= '0;
      stage2     <= '0;
      write_bank <= 1'b0;
    end else begin
      stage0     <= entry;
      stage1     <= stage0;
      stage2     <= stage1;
      write_bank <= write_bank ^ (sym_valid && sym_tile_end);
    end
  end

  // ------------------------------------------------------------
  // Read port: update reads first, readout in free cycles
  // ------------------------------------------------------------
  // The readout takes a free cycle while the lane holds a finished bank
  // with unread words and the queue has room for the word in flight.
  // Every update read counts a symbol held earlier in the same tile.
  // Update reads therefore take at most half of the cycles from a tile's
  // first symbol, and the readout of the other bank gets the rest.
  logic        read_go;
  logic [5:0]  read_index;
  logic        read_pending;
  logic        read_last;
  logic        queue_space;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] read_word;

  assign queue_space  = 3'(queue_count) + 3'(read_1) < 3'(QUEUE);
  assign read_go      = (finished != 2'd0) && read_pending && !stage0.need_read && queue_space;
  assign read_enable  = stage0.need_read || read_go;
  assign read_address = stage0.need_read ? stage0.address : {read_bank, read_index};

  always_ff @(posedge gated_clk) begin
    read_word <= read_data;
  end

  // ------------------------------------------------------------
  // Count and write back
  // ------------------------------------------------------------
  // A lane counts at most 512 symbols a tile, so a count fits bits 9:0 of
  // its bin and bit 15 is free to carry a held symbol.
  logic [63:0] newer_word;
  logic [63:0] older_word;
  logic [63:0] base_word;
  logic [63:0] new_word;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  always_comb begin
    if (stage2.fresh) begin
      base_word = '0;
    end else if (stage2.hit_newer) begin
      base_word = newer_word;
    end else if (stage2.hit_older) begin
      base_word = older_word;
    end else begin
      base_word = read_word;
    end
    // Decoded count write: Yosys turns a variable part-select into a shift
    // whose written-back form simulates wrong.
    for (int b = 0; b < 4; b++) begin
      new_word[16*b +: 16] = {6'd0, base_word[16*b +: 10] + 10'(base_word[16*b+15])
                                    + 10'(stage2.bin == 2'(b))
                                    + 10'(stage2.marked && stage2.marked_bin == 2'(b))};
      write_word[16*b +: 16] = {stage2.mark, new_word[16*b +: 15]};
      write_mask[16*b +: 16] = !stage2.mark           ? 16'hFFFF
                             : stage2.bin == 2'(b)    ? 16'h8000
                             : 16'h0000;
    end
  end

  always_ff @(posedge gated_clk) begin
    newer_word <= new_word;
    older_word <= newer_word;
  end

  bfc_sram_fakeregfile_128x64 u_bins (
    .clk           (gated_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (stage2.valid),
    .write_address (stage2.address),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  // ------------------------------------------------------------
  // Touched bits and readout order
  // ------------------------------------------------------------
  // A bank is complete once its tile's last update has been written.
  // The next word to read is kept in a register, found on the touched
  // bits as they will be after this cycle.
  logic        read_bank_next;
  logic [63:0] pending_next;
  logic [5:0]  first_index;
  logic        first_any;
  logic [63:0] pending_now;

  always_comb begin
    touched_next = touched;
    if (sym_valid) begin
      touched_next[entry_address] = 1'b1;
    end
    if (read_go) begin
      touched_next[{read_bank, read_index}] = 1'b0;
    end
  end

  // Held bits
  always_comb begin
    for (int word = 0; word < 128; word++) begin
      held_next[word] = held[word];
      if (sym_valid && entry_address == 7'(word) && touched[word]
          && !match_newer && !match_older) begin
        held_next[word] = !held[word];
      end
    end
    if (read_go) begin
      held_next[{read_bank, read_index}] = 1'b0;
    end
  end

  assign read_bank_next = read_bank ^ bank_done;
  assign pending_next   = read_bank_next ? touched_next[127:64] : touched_next[63:0];

  // Lowest set bit in two levels of eight, to keep the search shallow
  function automatic logic [2:0] lowest_of_eight(logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  logic [7:0] group_any;
  logic [2:0] group_index [8];
  logic [2:0] first_group;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group]   = |pending_next[8*group +: 8];
      group_index[group] = lowest_of_eight(pending_next[8*group +: 8]);
    end
    first_group = lowest_of_eight(group_any);
    first_index = {first_group, group_index[first_group]};
    first_any   = |group_any;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      touched      <= '0;
      held         <= '0;
      read_bank    <= 1'b0;
      finished     <= '0;
      read_index   <= '0;
      read_pending <= 1'b0;
    end else begin
      touched      <= touched_next;
      held         <= held_next;
      read_bank    <= read_bank_next;
      finished     <= finished + 2'(stage2.valid && stage2.tile_end) - 2'(bank_done);
      read_index   <= first_index;
      read_pending <= first_any;
    end
  end

  assign readout_ready   = finished != 2'd0;
  assign readout_pending = read_pending;

  // Last word of the bank: no other touched bit remains
  assign pending_now = read_bank ? touched[127:64] : touched[63:0];
  assign read_last   = (pending_now & ~(64'd1 << read_index)) == 64'd0;

  // ------------------------------------------------------------
  // Readout queue
  // ------------------------------------------------------------
  // The macro output is written straight into the queue, one cycle after
  // the read, so that a lane reading every cycle needs only three entries.
  // A held symbol of the word is added on the way.
  // A popped slot is held for one cycle and drives readout_data, which is
  // zero in every other cycle. The slot cannot be refilled in that cycle,
  // because the read that would refill it starts after the pop.
  logic [63:0] queue_data  [QUEUE];
  logic [5:0]  queue_index [QUEUE];
  logic        queue_last  [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [5:0]  read_index_1;
  logic        read_last_1;
  logic [63:0] read_total;

  always_ff @(posedge gated_clk) begin
    read_index_1 <= read_index;
    read_last_1  <= read_last;
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      read_total[16*b +: 16] = {6'd0, read_data[16*b +: 10] + 10'(read_data[16*b+15])};
  end

  always_ff @(posedge gated_clk) begin
    if (read_1) begin
      queue_data[queue_tail]  <= read_total;
      queue_index[queue_tail] <= read_index_1;
      queue_last[queue_tail]  <= read_last_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_1      <= 1'b0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      popped      <= '0;
    end else begin
      read_1 <= read_go;
      if (read_1) begin
        queue_tail <= (queue_tail == 2'(QUEUE - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (readout_pop) begin
        queue_head <= (queue_head == 2'(QUEUE - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(read_1) - 2'(readout_pop);
      popped      <= readout_pop ? QUEUE'(1) << queue_head : '0;
    end
  end

  assign readout_valid = queue_count != 2'd0;
  assign readout_index = queue_index[queue_head];
  assign readout_last  = queue_last[queue_head];

  always_comb begin
    readout_data = '0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (popped[slot]) begin
        readout_data = readout_data | queue_data[slot];
      end
    end
  end

  // The read decision is used in the entry stage only
  logic unused_bits;
  assign unused_bits = stage2.need_read;

endmodule
