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
    logic [2:0] slot;
    logic       tile_end;
    logic       need_read;
    logic       fresh;
    logic       hit_newer;
    logic       hit_older;
    logic       marked_newer;
    logic [1:0] marked_newer_bin;
    logic       marked_older;
    logic [1:0] marked_older_bin;
  } update_t;

  localparam int QUEUE = 3;
  localparam int SLOTS = 7;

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
  // Held symbol slots
  // ------------------------------------------------------------
  // A count takes bits 9:0 of its 16-bit bin, since a lane counts at most
  // 512 symbols a tile. Bits 15:10 of the four bins form 24 free bits, and
  // slot s of a word is free bits 3s+2:3s, a valid bit and the bin of one
  // held symbol. A held symbol is written through the write mask alone.
  function automatic logic [63:0] slot_position(logic [2:0] slot);
    logic [63:0] position;
    position = '0;
    for (int field = 0; field < 3 * SLOTS; field++) begin
      if (field / 3 == int'(slot)) begin
        position[16 * (field / 6) + 10 + field % 6] = 1'b1;
      end
    end
    return position;
  endfunction

  function automatic logic [63:0] slot_data(logic [2:0] slot, logic [1:0] bin);
    logic [63:0] data;
    data = '0;
    for (int field = 0; field < 3 * SLOTS; field++) begin
      if (field / 3 == int'(slot)) begin
        case (field % 3)
          0:       data[16 * (field / 6) + 10 + field % 6] = 1'b1;
          1:       data[16 * (field / 6) + 10 + field % 6] = bin[0];
          default: data[16 * (field / 6) + 10 + field % 6] = bin[1];
        endcase
      end
    end
    return data;
  endfunction

  // Counts with the held symbols of the word added, slots emptied
  function automatic logic [63:0] word_total(logic [63:0] word);
    logic [63:0] total;
    logic [23:0] free;
    for (int field = 0; field < 24; field++) begin
      free[field] = word[16 * (field / 6) + 10 + field % 6];
    end
    for (int b = 0; b < 4; b++) begin
      logic [9:0] count;
      count = word[16*b +: 10];
      for (int slot = 0; slot < SLOTS; slot++) begin
        count = count + 10'(free[3*slot] && free[3*slot+1 +: 2] == 2'(b));
      end
      total[16*b +: 16] = {6'd0, count};
    end
    return total;
  endfunction

  // ------------------------------------------------------------
  // Entry: bank, touched bits, slot level, read decision
  // ------------------------------------------------------------
  // A symbol whose word is counted by one of the two updates ahead of it
  // takes the word from the write-back history, and an untouched word starts
  // from zero. Any other symbol reads its word, except in a cycle that the
  // readout has claimed, where it is held in the word's next free slot. Only
  // a word with all its slots full takes the port from the readout, and a
  // read adds every held symbol to the counts and empties the slots.
  logic         write_bank;
  logic         read_bank;
  logic [127:0] touched;
  logic [127:0] touched_next;
  logic [63:0][2:0] level;
  logic [2:0]   entry_level;
  logic [6:0]   entry_address;
  logic         entry_touched;
  logic         match_newer;
  logic         match_older;
  logic         mark_newer;
  logic         mark_older;
  logic         entry_counted;
  logic         entry_mark;
  logic         claim;
  update_t      entry;

  assign entry_address = {write_bank, sym_symbol[7:2]};
  assign entry_touched = touched[entry_address];
  assign entry_level   = level[sym_symbol[7:2]];
  assign match_newer   = stage0.valid && !stage0.mark && (stage0.address == entry_address);
  assign match_older   = stage1.valid && !stage1.mark && (stage1.address == entry_address);
  assign mark_newer    = stage0.valid && stage0.mark && (stage0.address == entry_address);
  assign mark_older    = stage1.valid && stage1.mark && (stage1.address == entry_address);
  assign entry_counted = sym_valid && entry_touched && !match_newer && !match_older;
  assign entry_mark    = entry_counted && claim && (entry_level != 3'(SLOTS));

  // Held symbols of the two marks ahead are not yet in the macro when the
  // read is made, so their bins come from the marking updates.
  assign entry = '{valid:            sym_valid,
                   mark:             entry_mark,
                   address:          entry_address,
                   bin:              sym_symbol[1:0],
                   slot:             entry_level,
                   tile_end:         sym_tile_end,
                   need_read:        entry_counted && !entry_mark,
                   fresh:            !entry_touched,
                   hit_newer:        match_newer,
                   hit_older:        match_older && !match_newer,
                   marked_newer:     entry_counted && !entry_mark && mark_newer,
                   marked_newer_bin: stage0.bin,
                   marked_older:     entry_counted && !entry_mark && mark_older,
                   marked_older_bin: stage1.bin};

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

  // Slot level of each word of the bank being written. A read, a forwarded
  // count and a first symbol all leave the word with its slots empty.
  always_ff @(posedge gated_clk) begin
    if (sym_valid) begin
      level[sym_symbol[7:2]] <= entry_mark ? entry_level + 3'd1 : 3'd0;
    end
  end

  // ------------------------------------------------------------
  // Read port: readout first, full words excepted
  // ------------------------------------------------------------
  // The readout reads while the lane holds a finished bank with unread
  // words and the queue has room for the word in flight. The claim gives
  // the same condition one cycle ahead, for the symbol entering now, so a
  // symbol is held only in a cycle that the readout uses.
  logic        read_go;
  logic [5:0]  read_index;
  logic        read_pending;
  logic        read_last;
  logic        queue_space;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] read_word;
  logic [1:0]  finished_next;
  logic [2:0]  queue_next;
  logic [5:0]  first_index;
  logic        first_any;

  assign queue_space   = 3'(queue_count) + 3'(read_1) < 3'(QUEUE);
  assign read_go       = (finished != 2'd0) && read_pending && !stage0.need_read && queue_space;
  assign read_enable   = stage0.need_read || read_go;
  assign read_address  = stage0.need_read ? stage0.address : {read_bank, read_index};

  assign finished_next = finished + 2'(stage2.valid && stage2.tile_end) - 2'(bank_done);
  assign queue_next    = 3'(queue_count) + 3'(read_1) - 3'(readout_pop) + 3'(read_go);
  assign claim         = (finished_next != 2'd0) && first_any && (queue_next < 3'(QUEUE));

  always_ff @(posedge gated_clk) begin
    read_word <= read_data;
  end

  // ------------------------------------------------------------
  // Count and write back
  // ------------------------------------------------------------
  logic [63:0] newer_word;
  logic [63:0] older_word;
  logic [63:0] base_word;
  logic [63:0] base_total;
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
    base_total = word_total(base_word);
    // Decoded count write: Yosys turns a variable part-select into a shift
    // whose written-back form simulates wrong.
    for (int b = 0; b < 4; b++) begin
      new_word[16*b +: 16] = {6'd0, base_total[16*b +: 10]
                                    + 10'(stage2.bin == 2'(b))
                                    + 10'(stage2.marked_newer && stage2.marked_newer_bin == 2'(b))
                                    + 10'(stage2.marked_older && stage2.marked_older_bin == 2'(b))};
    end
    write_word = stage2.mark ? slot_data(stage2.slot, stage2.bin) : new_word;
    write_mask = stage2.mark ? slot_position(stage2.slot) : '1;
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
      read_bank    <= 1'b0;
      finished     <= '0;
      read_index   <= '0;
      read_pending <= 1'b0;
    end else begin
      touched      <= touched_next;
      read_bank    <= read_bank_next;
      finished     <= finished_next;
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
  // The held symbols of the word are added on the way.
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

  assign read_total = word_total(read_data);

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
