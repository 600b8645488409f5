// ================================================================
// bfc_tile_buffer.sv - ring of five buffers, symbols and records
// ================================================================

module bfc_tile_buffer #(
  parameter int LANES       = bfc_pkg::LANES,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  // Symbol beat
  input  logic                  sym_valid,
  input  logic [8*LANES-1:0]    sym_symbols,
  input  logic                  sym_tile_end,

  // Record words from the packer
  input  logic                  record_valid,
  input  logic [127:0]          record_data,
  input  logic                  record_end_valid,
  input  logic [127:0]          record_end_data,
  input  logic [10:0]           record_end_count,

  // Admission and credits to the partition ingress
  output logic [3:0]            queue_words,
  output logic                  buffer_free,

  // Encoder side
  output logic                  tile_valid,
  output logic [8:0]            tile_last_beat,
  output logic [7:0]            tile_last_word,
  input  logic                  read_enable,
  input  logic                  read_first,
  output logic [127:0]          read_data,
  input  logic                  read_release,

  // Record words read back
  input  logic                  record_take,
  output logic                  record_read_valid,
  output logic [127:0]          record_read_data,
  output logic [2:0]            record_read_count,
  output logic                  record_read_last,

  output logic                  busy
);

  localparam int BUFFERS      = 5;
  localparam int WORD_BITS    = 128;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return (pointer == 3'(BUFFERS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // ----------------------------------------------------------------
  // Symbol packing, eight beats to three words
  // ----------------------------------------------------------------

  // Beat k of eight lands at bit 48k of a 384-bit group. The word that the
  // eighth beat fills is held until the next beat or the tile end, so the
  // last entry of a tile is always pushed in the flush cycle.
  logic [2:0]            phase;
  logic                  first;
  logic [8:0]            beat_index;
  logic [WORD_BITS-1:0]  accumulator;
  logic [WORD_BITS-1:0]  accumulator_next;
  logic                  sym_push;
  logic [WORD_BITS-1:0]  sym_word;

  always_comb begin
    accumulator_next = accumulator;
    sym_push         = 1'b0;
    sym_word         = accumulator;
    case (phase)
      3'd0: begin
        sym_push         = ~first;
        accumulator_next = {80'd0, sym_symbols};
      end
      3'd1: begin
        accumulator_next[95:48] = sym_symbols;
      end
      3'd2: begin
        sym_push         = 1'b1;
        sym_word         = {sym_symbols[31:0], accumulator[95:0]};
        accumulator_next = {112'd0, sym_symbols[47:32]};
      end
      3'd3: begin
        accumulator_next[63:16] = sym_symbols;
      end
      3'd4: begin
        accumulator_next[111:64] = sym_symbols;
      end
      3'd5: begin
        sym_push         = 1'b1;
        sym_word         = {sym_symbols[15:0], accumulator[111:0]};
        accumulator_next = {96'd0, sym_symbols[47:16]};
      end
      3'd6: begin
        accumulator_next[79:32] = sym_symbols;
      end
      default: begin
        accumulator_next[127:80] = sym_symbols;
      end
    endcase
  end

  // Flush in the next cycle, from the accumulator and the packer's open
  // word. The next tile's first beat pushes nothing, so the two never meet.
  logic                  flush;
  logic [8:0]            flush_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase      <= 3'd0;
      first      <= 1'b1;
      beat_index <= 9'd0;
      flush      <= 1'b0;
    end
    else begin
      flush <= sym_valid & sym_tile_end;
      if (sym_valid) begin
        if (sym_tile_end) begin
          phase      <= 3'd0;
          first      <= 1'b1;
          beat_index <= 9'd0;
        end
        else begin
          phase      <= phase + 3'd1;
          first      <= 1'b0;
          beat_index <= beat_index + 9'd1;
        end
      end
    end
  end

  logic pack_clock;

  bfc_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (sym_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    accumulator <= accumulator_next;
    flush_beat  <= beat_index;
  end

  // Tile length and record count, kept per buffer from the flush
  logic [2:0]  pack_pointer;
  logic [8:0]  last_beat [BUFFERS];
  logic [10:0] record_count [BUFFERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_pointer <= 3'd0;
    end
    else if (flush) begin
      pack_pointer <= ring_next(pack_pointer);
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_meta
    logic meta_clock;

    bfc_clock_gate u_meta_gate (
      .clk       (clk),
      .enable    (flush && (pack_pointer == 3'(b))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (meta_clock)
    );

    logic [8:0]  beats;
    logic [10:0] records;

    always_ff @(posedge meta_clock) begin
      if (reset) begin
        beats   <= 9'd0;
        records <= 11'd0;
      end
      else begin
        beats   <= flush_beat;
        records <= record_end_count;
      end
    end

    assign last_beat[b]    = beats;
    assign record_count[b] = records;
  end

  // ----------------------------------------------------------------
  // Write queue, two pushes and one pop a cycle
  // ----------------------------------------------------------------

  typedef struct packed {
    logic                 last;
    logic                 record;
    logic [WORD_BITS-1:0] data;
  } entry_t;

  entry_t                  push_first;
  entry_t                  push_second;
  logic [1:0]              push_count;
  entry_t                  entries [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    pop;

  function automatic logic [POINTER_BITS-1:0] queue_next(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The entry data is chosen by registers alone, and the late valid and
  // record word complete only the count and the entry enables.
  always_comb begin
    if (flush) begin
      push_first  = '{last: ~record_end_valid, record: 1'b0, data: accumulator};
      push_second = '{last: 1'b1, record: 1'b1, data: record_end_data};
    end
    else if (sym_push) begin
      push_first  = '{last: 1'b0, record: 1'b0, data: sym_word};
      push_second = '{last: 1'b0, record: 1'b1, data: record_data};
    end
    else begin
      push_first  = '{last: 1'b0, record: 1'b1, data: record_data};
      push_second = '{last: 1'b0, record: 1'b1, data: record_data};
    end
  end

  always_comb begin
    if (flush) begin
      push_count = record_end_valid ? 2'd2 : 2'd1;
    end
    else if (sym_valid & sym_push) begin
      push_count = record_valid ? 2'd2 : 2'd1;
    end
    else begin
      push_count = record_valid ? 2'd1 : 2'd0;
    end
  end

  logic [POINTER_BITS-1:0] queue_write_second;

  assign queue_write_second = queue_next(queue_write);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic at_first;
    logic take_first;
    logic take_second;
    logic entry_clock;

    assign at_first    = (queue_write == POINTER_BITS'(e));
    assign take_first  = (push_count != 2'd0) && at_first;
    assign take_second = (push_count == 2'd2) && (queue_write_second == POINTER_BITS'(e));

    bfc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take_first | take_second),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (entry_clock)
    );

    entry_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= at_first ? push_first : push_second;
    end

    assign entries[e] = entry;
  end

  logic [COUNT_BITS-1:0]   queue_count_next;

  assign pop              = (queue_count != '0);
  assign queue_count_next = queue_count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);
  assign queue_words      = 4'(queue_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end
    else begin
      if (push_count == 2'd1) begin
        queue_write <= queue_write_second;
      end
      else if (push_count == 2'd2) begin
        queue_write <= queue_next(queue_write_second);
      end
      if (pop) begin
        queue_read <= queue_next(queue_read);
      end
      queue_count <= queue_count_next;
    end
  end

  // ----------------------------------------------------------------
  // Writes from the queue head
  // ----------------------------------------------------------------

  logic                  write_valid;
  entry_t                write_entry;
  logic [2:0]            write_pointer;
  logic [7:0]            sym_address;
  logic [7:0]            record_address;
  logic [7:0]            write_address;
  logic [7:0]            last_word [BUFFERS];
  logic [2:0]            complete_count;

  assign write_valid   = pop;
  assign write_entry   = entries[queue_read];
  assign write_address = write_entry.record ? record_address : sym_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= 3'd0;
      sym_address    <= 8'd0;
      record_address <= 8'hFF;
    end
    else if (write_valid) begin
      if (write_entry.last) begin
        write_pointer  <= ring_next(write_pointer);
        sym_address    <= 8'd0;
        record_address <= 8'hFF;
      end
      else if (write_entry.record) begin
        record_address <= record_address - 8'd1;
      end
      else begin
        sym_address    <= sym_address + 8'd1;
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_last_word
    logic last_clock;

    bfc_clock_gate u_last_gate (
      .clk       (clk),
      .enable    (write_valid && write_entry.last && (write_pointer == 3'(b))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (last_clock)
    );

    logic [7:0] word;

    always_ff @(posedge last_clock) begin
      if (reset) begin
        word <= 8'd0;
      end
      else begin
        word <= write_entry.record ? sym_address - 8'd1 : sym_address;
      end
    end

    assign last_word[b] = word;
  end

  // ----------------------------------------------------------------
  // Symbol reads
  // ----------------------------------------------------------------

  logic [2:0]            read_pointer;
  logic [7:0]            read_address;
  logic                  read_last_word;
  logic [BUFFERS-1:0]    read_select;

  assign tile_valid     = (complete_count != 3'd0);
  assign tile_last_beat = last_beat[read_pointer];
  assign tile_last_word = last_word[read_pointer];
  assign read_last_word = (read_address == tile_last_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      read_address <= 8'd0;
      read_select  <= '0;
    end
    else begin
      read_select <= '0;
      if (read_enable) begin
        read_select[read_pointer] <= 1'b1;
        if (read_last_word) begin
          read_pointer <= ring_next(read_pointer);
          read_address <= 8'd0;
        end
        else begin
          read_address <= read_address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_count <= 3'd0;
    end
    else begin
      complete_count <= complete_count + 3'(write_valid & write_entry.last) - 3'(read_enable & read_last_word);
    end
  end

  // ----------------------------------------------------------------
  // Record reads, from word 255 down
  // ----------------------------------------------------------------

  // A tile's records are read once the encoder has started the tile. The
  // symbol read has the port when both want the same buffer.
  logic [2:0]            record_pointer;
  logic [2:0]            record_started;
  logic                  record_active;
  logic [10:0]           record_left;
  logic [7:0]            record_read_address;
  logic                  record_load;
  logic                  record_issue;
  logic                  record_final;
  logic                  record_done;
  logic [BUFFERS-1:0]    record_select;

  assign record_load  = ~record_active & (record_started != 3'd0);
  assign record_issue = record_active & record_take
                      & ~(read_enable & (read_pointer == record_pointer));
  assign record_final = (record_left <= 11'd6);
  assign record_done  = (record_load & (record_count[record_pointer] == 11'd0))
                      | (record_issue & record_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pointer      <= 3'd0;
      record_started      <= 3'd0;
      record_active       <= 1'b0;
      record_left         <= 11'd0;
      record_read_address <= 8'hFF;
      record_select       <= '0;
      record_read_valid   <= 1'b0;
      record_read_count   <= 3'd0;
      record_read_last    <= 1'b0;
    end
    else begin
      record_started    <= record_started + 3'(read_first) - 3'(record_done);
      record_select     <= '0;
      record_read_valid <= record_issue;
      if (record_issue) begin
        record_select[record_pointer] <= 1'b1;
        record_read_count <= record_final ? record_left[2:0] : 3'd6;
        record_read_last  <= record_final;
      end
      if (record_load) begin
        record_active       <= (record_count[record_pointer] != 11'd0);
        record_left         <= record_count[record_pointer];
        record_read_address <= 8'hFF;
      end
      else if (record_issue) begin
        record_left         <= record_left - 11'd6;
        record_read_address <= record_read_address - 8'd1;
        if (record_final) begin
          record_active <= 1'b0;
        end
      end
      if (record_done) begin
        record_pointer <= ring_next(record_pointer);
      end
    end
  end

  // ----------------------------------------------------------------
  // Buffers
  // ----------------------------------------------------------------

  logic [WORD_BITS-1:0]  ram_data [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic selected_write;
    logic selected_read;
    logic selected_record;

    assign selected_write  = write_valid & (write_pointer == 3'(b));
    assign selected_read   = read_enable & (read_pointer == 3'(b));
    assign selected_record = record_issue & (record_pointer == 3'(b));

    bfc_sram_fakeram_256x128 u_ram (
      .clk          (clk),
      .enable       (selected_write | selected_read | selected_record),
      .write_enable (selected_write),
      .address      (selected_write ? write_address : (selected_read ? read_address : record_read_address)),
      .write_data   (write_entry.data),
      .read_data    (ram_data[b])
    );
  end

  always_comb begin
    read_data        = '0;
    record_read_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      read_data        = read_data | (ram_data[b] & {WORD_BITS{read_select[b]}});
      record_read_data = record_read_data | (ram_data[b] & {WORD_BITS{record_select[b]}});
    end
  end

  // ----------------------------------------------------------------
  // Release, once symbols and records are both done
  // ----------------------------------------------------------------

  logic [2:0] sym_finished;
  logic [2:0] record_finished;
  logic [2:0] held_tiles;
  logic       release_now;

  assign release_now = (sym_finished != 3'd0) & (record_finished != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_finished    <= 3'd0;
      record_finished <= 3'd0;
      held_tiles      <= 3'd0;
      buffer_free     <= 1'b0;
    end
    else begin
      sym_finished    <= sym_finished + 3'(read_release) - 3'(release_now);
      record_finished <= record_finished + 3'(record_done) - 3'(release_now);
      held_tiles      <= held_tiles + 3'(write_valid & write_entry.last) - 3'(release_now);
      buffer_free     <= release_now;
    end
  end

  assign busy = flush | ~first | (queue_count != '0) | (held_tiles != 3'd0) | record_read_valid;

endmodule
