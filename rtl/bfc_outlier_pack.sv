// ================================================================
// bfc_outlier_pack.sv - records to buffer words and back to slots
// ================================================================

module bfc_outlier_pack (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // Symbol beat
  input  logic                 sym_valid,
  input  logic [6*8-1:0]       sym_symbols,
  input  logic [6*21-1:0]      sym_records,
  input  logic                 sym_tile_end,

  // Beat reports to the top and queue credits to the partition ingress
  output logic                 report_beat,
  output logic                 report_opened,
  output logic [1:0]           pack_return,

  // Record words to the tile buffer's write queue
  output logic                 word_valid,
  output logic [127:0]         word_data,
  output logic                 end_valid,
  output logic                 end_word_valid,
  output logic [127:0]         end_word_data,
  output logic [10:0]          end_records,

  // Record words read back from the tile buffer
  output logic                 read_take,
  input  logic                 read_valid,
  input  logic [127:0]         read_data,
  input  logic [2:0]           read_count,
  input  logic                 read_last,

  // Record slots to the partition's output flop, rule F on the registered ready
  input  logic                 olr_ready,
  output logic                 olr_valid,
  output logic [63:0]          olr_data,
  output logic                 olr_last,

  output logic                 busy
);

  localparam int LANES = 6;

  // ------------------------------------------------------------
  // Stage A: compact the beat's records, word accounting
  // ------------------------------------------------------------

  // The open word keeps up to six records. A full word stays open until
  // the next record or the tile end, so a tile's first beat never pushes.
  logic [LANES-1:0] select;
  logic [2:0]       prefix [LANES+1];
  logic [20:0]      compact [LANES];
  logic [2:0]       open_count;
  logic [3:0]       total;
  logic             complete;
  logic             opened;
  logic             flush;
  logic [2:0]       open_next;
  logic [10:0]      tile_records;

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

  assign total     = 4'(open_count) + 4'(prefix[LANES]);
  assign complete  = (total > 4'd6);
  assign opened    = (prefix[LANES] != 3'd0) && ((open_count == 3'd0) || complete);
  assign open_next = complete ? 3'(total - 4'd6) : total[2:0];
  assign flush     = sym_tile_end && (open_next != 3'd0);

  logic             a_valid;
  logic [20:0]      a_compact [LANES];
  logic [2:0]       a_count;
  logic [2:0]       a_open_count;
  logic             a_complete;
  logic             a_tile_end;
  logic             a_flush;
  logic [10:0]      a_records;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid       <= 1'b0;
      open_count    <= 3'd0;
      tile_records  <= 11'd0;
      report_beat   <= 1'b0;
      report_opened <= 1'b0;
      pack_return   <= 2'd0;
    end
    else begin
      a_valid       <= sym_valid;
      report_beat   <= sym_valid;
      report_opened <= sym_valid && opened;
      pack_return   <= sym_valid ? 2'(!complete) + 2'(sym_tile_end && !flush) : 2'd0;
      if (sym_valid) begin
        open_count   <= sym_tile_end ? 3'd0 : open_next;
        tile_records <= sym_tile_end ? 11'd0 : tile_records + 11'(prefix[LANES]);
      end
    end
  end

  logic a_clock;

  bfc_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (sym_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_compact    <= compact;
    a_count      <= prefix[LANES];
    a_open_count <= open_count;
    a_complete   <= complete;
    a_tile_end   <= sym_tile_end;
    a_flush      <= flush;
    a_records    <= tile_records + 11'(prefix[LANES]);
  end

  // ------------------------------------------------------------
  // Stage B: place records behind the open word
  // ------------------------------------------------------------

  logic         b_clock;

  bfc_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (b_clock)
  );

  logic [20:0]  open_slots [LANES];
  logic [20:0]  slots [2*LANES];
  logic [20:0]  kept [LANES];
  logic [125:0] full_word;
  logic [125:0] kept_word;

  always_comb begin
    for (int slot = 0; slot < 2 * LANES; slot++) begin
      slots[slot] = '0;
      if (slot < LANES && slot < int'(a_open_count)) begin
        slots[slot] = open_slots[slot % LANES];
      end
      else if (slot >= int'(a_open_count) && slot - int'(a_open_count) < int'(a_count)) begin
        slots[slot] = a_compact[(slot - int'(a_open_count)) % LANES];
      end
    end
    for (int slot = 0; slot < LANES; slot++) begin
      kept[slot] = a_complete ? slots[slot + LANES] : slots[slot];
    end
    full_word = {slots[5], slots[4], slots[3], slots[2], slots[1], slots[0]};
    kept_word = {kept[5], kept[4], kept[3], kept[2], kept[1], kept[0]};
  end

  always_ff @(posedge b_clock) begin
    if (reset) begin
      open_slots <= '{default: '0};
    end
    else if (a_valid) begin
      open_slots <= a_tile_end ? '{default: '0} : kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid     <= 1'b0;
      end_valid      <= 1'b0;
      end_word_valid <= 1'b0;
    end
    else begin
      word_valid     <= a_valid && a_complete;
      end_valid      <= a_valid && a_tile_end;
      end_word_valid <= a_valid && a_flush;
    end
  end

  always_ff @(posedge b_clock) begin
    word_data     <= {2'b00, full_word};
    end_word_data <= {2'b00, kept_word};
    end_records   <= a_records;
  end

  // ------------------------------------------------------------
  // Read side: words from the tile buffer, two entries
  // ------------------------------------------------------------

  logic [1:0]   held_count;
  logic         held_head;
  logic [125:0] held_data [2];
  logic [2:0]   held_records [2];
  logic         held_last [2];
  logic         held_write;
  logic         half;
  logic         send;
  logic         word_done;
  logic [1:0]   held_next;

  assign send      = (held_count != 2'd0) && olr_ready;
  assign word_done = send && (half || (held_records[held_head] <= 3'd3));
  assign held_next = held_count + 2'(read_valid) - 2'(word_done);
  // A word taken now lands next cycle, after this cycle's arrival
  assign read_take = (held_count + 2'(read_valid)) < 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= 2'd0;
      held_head  <= 1'b0;
      held_write <= 1'b0;
      half       <= 1'b0;
    end
    else begin
      held_count <= held_next;
      if (read_valid) begin
        held_write <= ~held_write;
      end
      if (word_done) begin
        held_head <= ~held_head;
        half      <= 1'b0;
      end
      else if (send) begin
        half      <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_held
    logic held_clock;

    bfc_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (read_valid && (held_write == 1'(e))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (held_clock)
    );

    logic [125:0] data;
    logic [2:0]   records;
    logic         last;

    always_ff @(posedge held_clock) begin
      data    <= read_data[125:0];
      records <= read_count;
      last    <= read_last;
    end

    assign held_data[e]    = data;
    assign held_records[e] = records;
    assign held_last[e]    = last;
  end

  // Slot to the partition's output flop
  assign olr_valid = send;
  assign olr_data  = {1'b0, half ? held_data[held_head][125:63] : held_data[held_head][62:0]};
  assign olr_last  = held_last[held_head] && word_done;

  assign busy = a_valid || word_valid || end_valid || (open_count != 3'd0)
              || (held_count != 2'd0);

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] unused_read_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_read_bits = read_data[127:126];

endmodule
