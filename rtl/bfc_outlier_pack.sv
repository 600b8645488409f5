// ================================================================
// bfc_outlier_pack.sv - outlier records to 64-bit words
// ================================================================

module bfc_outlier_pack #(
  parameter int PACK_DEPTH = 21
) (
  input  logic                 clk,
  input  logic                 reset,

  // Symbol beat
  input  logic                 sym_valid,
  input  logic [6*8-1:0]       sym_symbols,
  input  logic [6*21-1:0]      sym_records,
  input  logic                 sym_tile_end,

  // Record words to the top
  output logic                 olr_valid,
  output logic [63:0]          olr_data,
  output logic                 olr_last,
  output logic [1:0]           olr_release,

  // Credits to the partition ingress
  output logic [1:0]           pack_release,
  output logic                 pack_word_sent
);

  localparam int LANES        = 6;
  localparam int POINTER_BITS = $clog2(PACK_DEPTH);
  localparam int COUNT_BITS   = $clog2(PACK_DEPTH + 1);

  // ------------------------------------------------------------
  // Stage A: compact the beat's records, word accounting
  // ------------------------------------------------------------
  // The open word keeps up to three records. A full word stays open
  // until the next record or the tile end, so that olr_last can be set.
  logic [LANES-1:0] select;
  logic [2:0]       prefix [LANES+1];
  logic [20:0]      compact [LANES];
  logic [1:0]       open_count;
  logic [3:0]       total;
  logic [1:0]       words_touched;
  logic [1:0]       words_pushed;
  logic [1:0]       opened;

  always_comb begin
    prefix[0] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane]   = sym_valid && (sym_symbols[8*lane +: 8] == 8'hFF);
      prefix[lane+1] = prefix[lane] + 3'(select[lane]);
    end
    for (int slot = 0; slot < LANES; slot++) begin
      compact[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (select[lane] && prefix[lane] == 3'(slot)) begin
          compact[slot] = compact[slot] | sym_records[21*lane +: 21];
        end
      end
    end
  end

  always_comb begin
    total         = 4'(open_count) + 4'(prefix[LANES]);
    words_touched = (total > 4'd6) ? 2'd3 : (total > 4'd3) ? 2'd2 : (total != 4'd0) ? 2'd1 : 2'd0;
    if (sym_tile_end || total == 4'd0) begin
      words_pushed = words_touched;
    end else begin
      words_pushed = words_touched - 2'd1;
    end
    if (prefix[LANES] == 3'd0) begin
      opened = 2'd0;
    end else begin
      opened = words_touched - 2'(open_count != 2'd0);
    end
  end

  logic             a_valid;
  logic [20:0]      a_compact [LANES];
  logic [2:0]       a_count;
  logic [1:0]       a_open_count;
  logic [1:0]       a_pushed;
  logic             a_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid      <= 1'b0;
      open_count   <= '0;
      pack_release <= '0;
      olr_release  <= '0;
    end else begin
      a_valid      <= sym_valid;
      pack_release <= sym_valid ? 2'd2 - opened : 2'd0;
      olr_release  <= sym_valid ? 2'd2 - opened : 2'd0;
      if (sym_valid) begin
        open_count <= sym_tile_end ? 2'd0 : 2'(total - 4'(3 * words_pushed));
      end
    end
  end

  always_ff @(posedge clk) begin
    a_compact    <= compact;
    a_count      <= prefix[LANES];
    a_open_count <= open_count;
    a_pushed     <= words_pushed;
    a_tile_end   <= sym_tile_end;
  end

  // ------------------------------------------------------------
  // Stage B: place records behind the open word, push full words
  // ------------------------------------------------------------
  logic [20:0] open_slots [3];
  logic [20:0] slots [9];
  logic [62:0] words [3];

  always_comb begin
    for (int slot = 0; slot < 9; slot++) begin
      slots[slot] = '0;
      if (slot < 3 && slot < int'(a_open_count)) begin
        slots[slot] = open_slots[slot % 3];
      end else if (slot >= int'(a_open_count) && slot - int'(a_open_count) < int'(a_count)) begin
        slots[slot] = a_compact[(slot - int'(a_open_count)) % LANES];
      end
    end
    for (int word = 0; word < 3; word++) begin
      words[word] = {slots[3*word+2], slots[3*word+1], slots[3*word]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_slots <= '{default: '0};
    end else if (a_valid) begin
      if (a_tile_end) begin
        open_slots <= '{default: '0};
      end else begin
        open_slots[0] <= slots[3*a_pushed];
        open_slots[1] <= slots[3*a_pushed+1];
        open_slots[2] <= slots[3*a_pushed+2];
      end
    end
  end

  // ------------------------------------------------------------
  // Word FIFO, up to three pushes and one pop a cycle
  // ------------------------------------------------------------
  // The ingress credits bound the occupancy by PACK_DEPTH. With a depth
  // that is a multiple of three, the entries of one residue class mod 3
  // all take the same word of a push, so each entry needs no write mux.
  logic [63:0]             entries [PACK_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [1:0]              write_phase;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              push_count;
  logic                    pop;
  logic [63:0]             rotated [3];

  assign push_count = a_valid ? a_pushed : 2'd0;
  assign pop        = count != '0;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, int step);
    int sum;
    sum = int'(pointer) + step;
    return POINTER_BITS'((sum >= PACK_DEPTH) ? sum - PACK_DEPTH : sum);
  endfunction

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      int word;
      word = (phase + 3 - int'(write_phase)) % 3;
      rotated[phase] = {a_tile_end && (word == int'(push_count) - 1), words[word]};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PACK_DEPTH; entry++) begin
      int offset;
      offset = entry - int'(write_pointer);
      if (offset < 0) begin
        offset = offset + PACK_DEPTH;
      end
      if (offset < int'(push_count)) begin
        entries[entry] <= rotated[entry % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      write_phase    <= '0;
      read_pointer   <= '0;
      count          <= '0;
      olr_valid      <= 1'b0;
      pack_word_sent <= 1'b0;
    end else begin
      write_pointer  <= advance(write_pointer, int'(push_count));
      write_phase    <= 2'((int'(write_phase) + int'(push_count)) % 3);
      if (pop) begin
        read_pointer <= advance(read_pointer, 1);
      end
      count          <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);
      olr_valid      <= pop;
      pack_word_sent <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      olr_last <= entries[read_pointer][63];
      olr_data <= {1'b0, entries[read_pointer][62:0]};
    end
  end

endmodule
