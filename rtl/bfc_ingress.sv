// ================================================================
// bfc_ingress.sv - input port, tile framing and buffer space
// ================================================================

module bfc_ingress
  import bfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,
  input  logic                        test_mode,

  // Input stream
  input  logic                        in_valid,
  input  logic [IN_WIDTH-1:0]         in_data,
  input  logic                        in_row_end,
  input  logic                        in_tile_end,
  output logic                        in_ready,

  // Configuration
  input  logic                        cfg_enable,
  input  logic [31:0]                 cfg_scale,

  // Beats to the partitions, one 96-bit slice each
  output logic                        beat_valid,
  output logic [IN_WIDTH-1:0]         beat_data,
  output logic [31:0]                 beat_scale,
  output logic [5:0]                  beat_index,
  output logic                        beat_row_end,
  output logic                        beat_tile_end,
  input  logic [PARTITIONS-1:0]       beat_ready,

  // Beat reports of the partitions' packers
  input  logic [PARTITIONS-1:0]       olr_beat,
  input  logic [PARTITIONS-1:0]       olr_opened,

  // Tile records to the egress
  output logic                        tile_valid,
  input  logic                        tile_done,
  input  logic                        tile_sent,
  output logic [31:0]                 tile_scale,
  output logic [8:0]                  tile_first_beat,
  output logic [9:0]                  tile_beat_count,
  output logic [15:0]                 tile_sequence,

  // Status
  output logic                        row_mark_error,
  output logic                        tile_mark_error,
  output logic                        busy
);

  localparam int TILE_RECORDS = 8;
  localparam int BUFFER_WORDS = 256;

  logic reset;

  assign reset = ~rst_n;

  // ------------------------------------------------------------
  // Input register slice, two entries
  // ------------------------------------------------------------

  // No beat is accepted while CTRL.enable is 0. Each slot keeps the SCALE
  // value in effect when its beat was accepted,
  // because a tile's first beat can wait here for a free tile record while
  // later register writes complete.

  logic [1:0]                slot_valid;
  logic [1:0][IN_WIDTH-1:0]  slot_data;
  logic [1:0]                slot_row_end;
  logic [1:0]                slot_tile_end;
  logic [1:0][31:0]          slot_scale;
  logic                      write_slot;
  logic                      read_slot;
  logic                      ready_q;
  (* keep *) logic           port_ready;
  logic                      take;
  logic                      admit;
  logic [1:0]                next_valid;
  logic [1:0]                slot_clk;
  logic                      head_valid;
  logic [IN_WIDTH-1:0]       head_data;
  logic                      head_row_end;
  logic                      head_tile_end;
  logic [31:0]               head_scale;

  assign in_ready = port_ready & rst_n_pin;
  assign take     = in_valid & in_ready;

  always_comb begin
    next_valid = slot_valid;
    if (admit) begin
      next_valid[read_slot] = 1'b0;
    end
    if (take) begin
      next_valid[write_slot] = 1'b1;
    end
  end

  // port_ready is a copy of ready_q that drives only in_ready, so that it
  // can sit beside the west pin while ready_q sits with the slots' gates.
  // The block is kept, because synthesis otherwise merges ready_q into
  // port_ready and read_slot into a slice's read_copy.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ready_q    <= 1'b0;
      port_ready <= 1'b0;
    end
    else begin
      slot_valid <= next_valid;
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ admit;
      ready_q    <= ~&next_valid & cfg_enable;
      port_ready <= ~&next_valid & cfg_enable;
    end
  end

  // The slot under write_slot is free whenever ready_q is set, so it
  // captures the port in every such cycle, and slot_valid alone tells a
  // beat from an idle cycle. The gates' enables then come from registers.
  for (genvar e = 0; e < 2; e++) begin : g_slot_gate
    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_q && (write_slot == 1'(e))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (slot_clk[e])
    );

    logic [IN_WIDTH-1:0] data;
    logic                row_end;
    logic                tile_end;
    logic [31:0]         scale;

    always_ff @(posedge slot_clk[e]) begin
      data     <= in_data;
      row_end  <= in_row_end;
      tile_end <= in_tile_end;
      scale    <= cfg_scale;
    end

    assign slot_data[e]     = data;
    assign slot_row_end[e]  = row_end;
    assign slot_tile_end[e] = tile_end;
    assign slot_scale[e]    = scale;
  end

  // Oldest beat
  // Each partition's slice has a copy of the read pointer of its own, so
  // that no single register selects all 384 bits across the channel.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_head_slice
    logic read_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        read_copy <= 1'b0;
      end
      else begin
        read_copy <= read_slot ^ admit;
      end
    end

    assign head_data[p*SLICE_WIDTH +: SLICE_WIDTH] = slot_data[read_copy][p*SLICE_WIDTH +: SLICE_WIDTH];
  end

  assign head_valid    = slot_valid[read_slot];
  assign head_row_end  = slot_row_end[read_slot];
  assign head_tile_end = slot_tile_end[read_slot];
  assign head_scale    = slot_scale[read_slot];

  // ------------------------------------------------------------
  // Configuration, readies and beat reports, registered
  // ------------------------------------------------------------

  logic                       enable_q;
  logic [PARTITIONS-1:0]      ready_copy;
  logic [PARTITIONS-1:0]      report_q;
  logic [PARTITIONS-1:0]      opened_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q   <= 1'b0;
      ready_copy <= '0;
      report_q   <= '0;
      opened_q   <= '0;
    end
    else begin
      enable_q   <= cfg_enable;
      ready_copy <= beat_ready;
      report_q   <= olr_beat;
      opened_q   <= olr_beat & olr_opened;
    end
  end

  // ------------------------------------------------------------
  // Admission, source position and close decisions
  // ------------------------------------------------------------

  logic [5:0]                 source_beat;
  logic [2:0]                 source_row;
  logic                       hold_valid;
  logic [IN_WIDTH-1:0]        hold_data;
  logic [5:0]                 hold_beat;
  logic                       hold_row_end;
  logic                       hold_tile_end;
  logic                       space_ok;
  logic                       space_close;
  logic [9:0]                 open_beat_count;
  logic [3:0]                 tiles_reserved;
  logic                       tile_room;
  logic                       tile_starts;
  logic                       ready_all;
  logic                       row_full;
  logic                       row_close;
  logic                       source_tile_close;
  logic                       early_row_end;
  logic                       natural_end;
  logic                       force_close;
  logic                       release_hold;
  logic                       push_record;
  logic                       hold_clk;

  assign ready_all = &ready_copy;


  assign tile_starts = !hold_valid || hold_tile_end;

  // A new tile needs a free record slot, so the egress never meets more
  // tiles in flight than its header ring holds. A beat joins the open tile
  // only while every partition's tile buffer has room for it.
  assign admit = head_valid
              && enable_q
              && (tile_starts ? tile_room : space_ok)
              && (!hold_valid || ready_all);

  assign force_close = hold_valid
                    && !hold_tile_end
                    && (!enable_q || (head_valid && space_close));

  assign release_hold = hold_valid && ready_all && (admit || hold_tile_end);
  assign push_record  = release_hold && hold_tile_end;

  // Mark check against the source position
  assign row_full          = (source_beat == 6'd63);
  assign row_close         = row_full || head_row_end;
  assign source_tile_close = head_tile_end || ((source_row == 3'd7) && row_close);
  assign early_row_end     = head_row_end && !row_full;
  assign natural_end       = source_tile_close || early_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_beat     <= 6'd0;
      source_row      <= 3'd0;
      row_mark_error  <= 1'b0;
      tile_mark_error <= 1'b0;
    end
    else begin
      row_mark_error  <= admit && early_row_end;
      tile_mark_error <= admit && (head_tile_end != ((source_row == 3'd7) && row_close));
      if (admit) begin
        if (source_tile_close) begin
          source_beat <= 6'd0;
          source_row  <= 3'd0;
        end
        else if (row_close) begin
          source_beat <= 6'd0;
          source_row  <= source_row + 3'd1;
        end
        else begin
          source_beat <= source_beat + 6'd1;
        end
      end
    end
  end

  // Held beat
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid    <= 1'b0;
      hold_tile_end <= 1'b0;
    end
    else begin
      if (admit) begin
        hold_valid    <= 1'b1;
        hold_tile_end <= natural_end;
      end
      else if (release_hold) begin
        hold_valid    <= 1'b0;
        hold_tile_end <= 1'b0;
      end
      else if (force_close) begin
        hold_tile_end <= 1'b1;
      end
    end
  end

  bfc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (admit),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data    <= head_data;
    hold_beat    <= source_beat;
    hold_row_end <= row_close || natural_end;
  end

  // Tile buffer space per partition
  // The open tile's record words count every word its reported beats
  // opened and one reservation for each beat not yet reported, the held
  // beat included. Only reports of sent beats are waited for, because the
  // held beat is sent after the decision.
  logic [PARTITIONS-1:0][6:0] outstanding;
  logic [PARTITIONS-1:0][6:0] earlier;
  logic [PARTITIONS-1:0][8:0] record_words;
  logic [9:0]                 beats_next;
  logic [10:0]                symbol_bits;
  logic [7:0]                 symbol_words;
  logic                       next_space_ok;
  logic                       next_space_close;

  logic [PARTITIONS-1:0][6:0] outstanding_next;
  logic [PARTITIONS-1:0][6:0] earlier_next;
  logic [PARTITIONS-1:0][8:0] record_words_next;

  always_comb begin
    if (admit && tile_starts) begin
      beats_next = 10'd1;
    end
    else if (admit) begin
      beats_next = open_beat_count + 10'd1;
    end
    else begin
      beats_next = open_beat_count;
    end
    symbol_bits  = 11'(3 * (int'(beats_next) + 1) + 7);
    symbol_words = symbol_bits[10:3];
  end

  always_comb begin
    next_space_ok    = 1'b1;
    next_space_close = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic report_open;
      logic fits;

      report_open          = report_q[p] && (earlier[p] == 7'd0);
      outstanding_next[p]  = outstanding[p] + 7'(release_hold) - 7'(report_q[p]);
      if (admit && tile_starts) begin
        earlier_next[p]      = outstanding_next[p];
        record_words_next[p] = 9'd1;
      end
      else begin
        earlier_next[p]      = earlier[p] - 7'(report_q[p] && !report_open);
        record_words_next[p] = record_words[p] + 9'(admit) - 9'(report_open && !opened_q[p]);
      end

      fits = (10'(symbol_words) + 10'(record_words_next[p]) + 10'd1) <= 10'(BUFFER_WORDS);
      if (!fits) begin
        next_space_ok = 1'b0;
        if (outstanding_next[p] == earlier_next[p]) begin
          next_space_close = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding  <= '0;
      earlier      <= '0;
      record_words <= '0;
      space_ok     <= 1'b1;
      space_close  <= 1'b0;
    end
    else begin
      outstanding  <= outstanding_next;
      earlier      <= earlier_next;
      record_words <= record_words_next;
      space_ok     <= next_space_ok;
      space_close  <= next_space_close;
    end
  end

  // ------------------------------------------------------------
  // Tile of the held beat
  // ------------------------------------------------------------

  logic [31:0] open_scale;
  logic [8:0]  open_first_beat;
  logic [15:0] open_sequence;
  logic [15:0] next_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_scale      <= SCALE_ONE;
      open_first_beat <= 9'd0;
      open_beat_count <= 10'd0;
      open_sequence   <= 16'd0;
      next_sequence   <= 16'd0;
    end
    else if (admit) begin
      if (tile_starts) begin
        open_scale      <= head_scale;
        open_first_beat <= {source_row, source_beat};
        open_beat_count <= 10'd1;
        open_sequence   <= next_sequence;
        next_sequence   <= next_sequence + 16'd1;
      end
      else begin
        open_beat_count <= open_beat_count + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Output register to the partitions
  // ------------------------------------------------------------

  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= release_hold;
    end
  end

  bfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (release_hold),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    beat_data     <= hold_data;
    beat_scale    <= open_scale;
    beat_index    <= hold_beat;
    beat_row_end  <= hold_row_end || hold_tile_end;
    beat_tile_end <= hold_tile_end;
  end

  // ------------------------------------------------------------
  // Tile record queue
  // ------------------------------------------------------------

  logic [TILE_RECORDS-1:0][66:0] record_store;
  logic [2:0]                    record_write;
  logic [2:0]                    record_read;
  logic [3:0]                    record_count;
  logic [3:0]                    next_reserved;

  // A tile holds its reservation until its last word is transferred, and
  // its record only until its last word is issued.
  assign next_reserved = tiles_reserved + {3'd0, admit && tile_starts} - {3'd0, tile_sent};

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write   <= 3'd0;
      record_read    <= 3'd0;
      record_count   <= 4'd0;
      tiles_reserved <= 4'd0;
      tile_room      <= 1'b1;
    end
    else begin
      if (push_record) begin
        record_write <= record_write + 3'd1;
      end
      if (tile_done) begin
        record_read <= record_read + 3'd1;
      end
      record_count   <= record_count + {3'd0, push_record} - {3'd0, tile_done};
      tiles_reserved <= next_reserved;
      tile_room      <= next_reserved < 4'(TILE_RECORDS);
    end
  end

  for (genvar r = 0; r < TILE_RECORDS; r++) begin : g_record
    logic        record_clk;
    logic [66:0] record;

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_record && (record_write == 3'(r))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= {open_sequence, open_beat_count, open_first_beat, open_scale};
    end

    assign record_store[r] = record;
  end

  logic [66:0] record_head;

  always_comb begin
    record_head = '0;
    for (int r = 0; r < TILE_RECORDS; r++) begin
      record_head = record_head | (record_store[r] & {67{record_read == 3'(r)}});
    end
  end

  assign tile_valid      = (record_count != 4'd0);
  assign tile_scale      = record_head[31:0];
  assign tile_first_beat = record_head[40:32];
  assign tile_beat_count = record_head[50:41];
  assign tile_sequence   = record_head[66:51];

  assign busy = (slot_valid != 2'b00) || hold_valid || beat_valid;

endmodule
