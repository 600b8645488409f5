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

  // Readout, driven in step by the merge
  output logic                 readout_ready,
  output logic                 readout_pending,
  output logic [5:0]           readout_index,
  output logic                 readout_last,
  output logic                 readout_free,
  input  logic                 readout_go,
  output logic [63:0]          readout_data,
  input  logic                 bank_done
);

  // ------------------------------------------------------------
  // Lane clock gate
  // ------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [6:0] address;
    logic [1:0] bin;
    logic       tile_end;
    logic       need_read;
    logic       fresh;
    logic       hit_newer;
    logic       hit_older;
  } update_t;

  update_t    stage0;
  update_t    stage1;
  update_t    stage2;
  logic [1:0] finished;
  logic       gated_clk;

  bfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (sym_valid | stage0.valid | stage1.valid | stage2.valid
                | (finished != 2'd0) | bank_done),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (gated_clk)
  );

  // ------------------------------------------------------------
  // Entry: bank, touched bit, read decision
  // ------------------------------------------------------------
  // A symbol whose word is in one of the two updates ahead of it takes
  // the word from the write-back history, and an untouched word starts
  // from zero. Only the other symbols use the read port.
  logic         write_bank;
  logic         read_bank;
  logic [127:0] touched;
  logic [127:0] touched_next;
  logic [6:0]   entry_address;
  logic         entry_touched;
  logic         match_newer;
  logic         match_older;
  update_t      entry;

  assign entry_address = {write_bank, sym_symbol[7:2]};
  assign entry_touched = touched[entry_address];
  assign match_newer   = stage0.valid && (stage0.address == entry_address);
  assign match_older   = stage1.valid && (stage1.address == entry_address);

  assign entry = '{valid:     sym_valid,
                   address:   entry_address,
                   bin:       sym_symbol[1:0],
                   tile_end:  sym_tile_end,
                   need_read: sym_valid && entry_touched && !match_newer && !match_older,
                   fresh:     !entry_touched,
                   hit_newer: match_newer,
                   hit_older: match_older && !match_newer};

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
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] read_word;

  assign readout_free = !stage0.need_read;
  assign read_enable  = stage0.need_read || readout_go;
  assign read_address = stage0.need_read ? stage0.address : {read_bank, readout_index};

  always_ff @(posedge gated_clk) begin
    read_word <= read_data;
  end

  assign readout_data = read_word;

  // ------------------------------------------------------------
  // Count and write back
  // ------------------------------------------------------------
  logic [63:0] newer_word;
  logic [63:0] older_word;
  logic [63:0] base_word;
  logic [15:0] base_count;
  logic [15:0] new_count;
  logic [63:0] new_word;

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
    base_count = base_word[16*stage2.bin +: 16];
    new_count  = base_count + 16'd1;
    new_word   = base_word;
    new_word[16*stage2.bin +: 16] = new_count;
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
    .write_data    (new_word),
    .write_mask    ({64{1'b1}})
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
    if (readout_go) begin
      touched_next[{read_bank, readout_index}] = 1'b0;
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
      touched         <= '0;
      read_bank       <= 1'b0;
      finished        <= '0;
      readout_index   <= '0;
      readout_pending <= 1'b0;
    end else begin
      touched         <= touched_next;
      read_bank       <= read_bank_next;
      finished        <= finished + 2'(stage2.valid && stage2.tile_end) - 2'(bank_done);
      readout_index   <= first_index;
      readout_pending <= first_any;
    end
  end

  assign readout_ready = finished != 2'd0;

  // Last word of the bank: no other touched bit remains
  assign pending_now  = read_bank ? touched[127:64] : touched[63:0];
  assign readout_last = (pending_now & ~(64'd1 << readout_index)) == 64'd0;

  // The read decision is used in the entry stage only
  logic unused_bits;
  assign unused_bits = stage2.need_read;

endmodule
