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

  // Beat reports to the top
  output logic                 report_beat,
  output logic                 report_opened,

  // Record words to the tile buffer's write queue; the completed word in the
  // beat's cycle, the tile's last word in the cycle after its last beat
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
  // Records placed behind the open word
  // ------------------------------------------------------------

  // The beat's symbols are taken as they are and only the results are
  // qualified by sym_valid, which keeps its fanout off the record path.
  // The open word keeps up to six records. A full word stays open until
  // the next record or the tile end, so a tile's first beat never pushes,
  // and the tile's last word is pushed from the open word in the next cycle.
  logic [LANES-1:0]   select;
  logic [2:0]         prefix [LANES+1];
  logic [2:0]         count;
  logic [2:0]         open_count;
  logic [20:0]        open_slots [LANES];
  logic [20:0]        slots [2*LANES];
  logic [20:0]        kept [LANES];
  logic [3:0]         total;
  logic               complete;
  logic               opened;
  logic [2:0]         open_next;
  logic [10:0]        tile_records;
  logic [10:0]        records_next;

  // Each record goes straight to its slot behind the open records, so the
  // word to the queue takes one AND-OR level after the slot decode.
  logic [3:0]         position [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] = (sym_symbols[8*lane +: 8] == 8'hFF);
    end
    for (int lane = 0; lane <= LANES; lane++) begin
      prefix[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        prefix[lane] = prefix[lane] + 3'(select[earlier]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = 4'(open_count) + 4'(prefix[lane]);
    end
  end

  assign count        = prefix[LANES];
  assign total        = 4'(open_count) + 4'(count);
  assign complete     = (total > 4'd6);
  assign opened       = (count != 3'd0) && ((open_count == 3'd0) || complete);
  assign open_next    = complete ? 3'(total - 4'd6) : total[2:0];
  assign records_next = tile_records + 11'(count);

  always_comb begin
    for (int slot = 0; slot < 2 * LANES; slot++) begin
      slots[slot] = '0;
      if (slot < LANES && slot < int'(open_count)) begin
        slots[slot] = open_slots[slot % LANES];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (select[lane] && position[lane] == 4'(slot)) begin
          slots[slot] = slots[slot] | sym_records[21*lane +: 21];
        end
      end
    end
    for (int slot = 0; slot < LANES; slot++) begin
      kept[slot] = complete ? slots[slot + LANES] : slots[slot];
    end
  end

  assign word_valid = sym_valid && complete;
  assign word_data  = {2'b00, slots[5], slots[4], slots[3], slots[2], slots[1], slots[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count     <= 3'd0;
      tile_records   <= 11'd0;
      report_beat    <= 1'b0;
      report_opened  <= 1'b0;
      end_valid      <= 1'b0;
      end_word_valid <= 1'b0;
    end
    else begin
      report_beat    <= sym_valid;
      report_opened  <= sym_valid && opened;
      end_valid      <= sym_valid && sym_tile_end;
      end_word_valid <= sym_valid && sym_tile_end && (open_next != 3'd0);
      if (sym_valid) begin
        open_count   <= sym_tile_end ? 3'd0 : open_next;
        tile_records <= sym_tile_end ? 11'd0 : records_next;
      end
    end
  end

  // The open word is kept through a tile end for the next cycle's push. The
  // next tile's first beat finds an open count of 0 and ignores it.
  logic open_clock;

  bfc_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (sym_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (open_clock)
  );

  always_ff @(posedge open_clock) begin
    if (reset) begin
      open_slots <= '{default: '0};
    end
    else begin
      open_slots <= kept;
    end
  end

  logic end_clock;

  bfc_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (sym_valid && sym_tile_end),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (end_clock)
  );

  always_ff @(posedge end_clock) begin
    end_records <= records_next;
  end

  assign end_word_data = {2'b00, open_slots[5], open_slots[4], open_slots[3],
                          open_slots[2], open_slots[1], open_slots[0]};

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

  assign busy = end_valid || (open_count != 3'd0) || (held_count != 2'd0);

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] unused_read_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_read_bits = read_data[127:126];

endmodule
