// ================================================================
// bfc_tile_buffer.sv - ring of five symbol tile buffers
// ================================================================

module bfc_tile_buffer #(
  parameter int LANES = bfc_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  // Symbol beat
  input  logic                  sym_valid,
  input  logic [8*LANES-1:0]    sym_symbols,
  input  logic                  sym_tile_end,

  // Ingress credit
  output logic                  buffer_free,

  // Encoder side
  output logic                  tile_valid,
  output logic [8:0]            tile_last_beat,
  input  logic                  read_enable,
  output logic [16*LANES-1:0]   read_data,
  input  logic                  read_release,

  output logic                  busy
);

  localparam int BUFFERS   = 5;
  localparam int BEAT_BITS = 8 * LANES;
  localparam int WORD_BITS = 128;

  // ----------------------------------------------------------------
  // Ring state
  // ----------------------------------------------------------------

  logic [2:0]                   write_pointer;
  logic [8:0]                   write_count;
  logic [BEAT_BITS-1:0]         first_beat;
  logic [2:0]                   read_pointer;
  logic [7:0]                   read_address;
  logic [BUFFERS-1:0]           read_select;
  logic [2:0]                   complete_count;
  logic [2:0]                   used_count;
  logic [8:0]                   last_beat [BUFFERS];

  logic                         write_word;
  logic                         tile_complete;
  logic                         read_last_word;
  logic [WORD_BITS-1:0]         write_data;
  logic [WORD_BITS-1:0]         ram_data [BUFFERS];

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return (pointer == 3'(BUFFERS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  // An odd beat count closes the tile with the second half zero.
  assign tile_complete = sym_valid & sym_tile_end;
  assign write_word    = sym_valid & (write_count[0] | sym_tile_end);

  always_comb begin
    write_data = '0;
    if (write_count[0]) begin
      write_data[2*BEAT_BITS-1:0] = {sym_symbols, first_beat};
    end
    else begin
      write_data[BEAT_BITS-1:0] = sym_symbols;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      write_count   <= 9'd0;
    end
    else if (sym_valid) begin
      if (sym_tile_end) begin
        write_pointer <= ring_next(write_pointer);
        write_count   <= 9'd0;
      end
      else begin
        write_count   <= write_count + 9'd1;
      end
    end
  end

  // First beat of a word
  logic first_clock;

  bfc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (sym_valid & ~write_count[0]),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= sym_symbols;
  end

  // ----------------------------------------------------------------
  // Buffers and their beat counts
  // ----------------------------------------------------------------

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic selected_write;
    logic selected_read;
    logic count_clock;
    logic [8:0] count;

    assign selected_write = write_word & (write_pointer == 3'(b));
    assign selected_read  = read_enable & (read_pointer == 3'(b));

    bfc_sram_fakeram_256x128 u_ram (
      .clk          (clk),
      .enable       (selected_write | selected_read),
      .write_enable (selected_write),
      .address      (selected_write ? write_count[8:1] : read_address),
      .write_data   (write_data),
      .read_data    (ram_data[b])
    );

    // Count register of an idle buffer stays unclocked
    bfc_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (tile_complete & (write_pointer == 3'(b))),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= 9'd0;
      end
      else begin
        count <= write_count;
      end
    end

    assign last_beat[b] = count;
  end

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  assign tile_valid     = (complete_count != 3'd0);
  assign tile_last_beat = last_beat[read_pointer];
  assign read_last_word = (read_address == tile_last_beat[8:1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      read_address <= 8'd0;
      read_select  <= '0;
    end
    else if (read_enable) begin
      read_select <= '0;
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

  // Read word, valid one cycle after read_enable and held until the next read
  always_comb begin
    read_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      read_data = read_data | (ram_data[b][16*LANES-1:0] & {16*LANES{read_select[b]}});
    end
  end

  // ----------------------------------------------------------------
  // Occupancy and credit return
  // ----------------------------------------------------------------

  // Tiles written and not yet read to the end, and tiles not yet released
  always_ff @(posedge clk) begin
    if (reset) begin
      complete_count <= 3'd0;
      used_count     <= 3'd0;
      buffer_free    <= 1'b0;
    end
    else begin
      complete_count <= complete_count + 3'(tile_complete) - 3'(read_enable & read_last_word);
      used_count     <= used_count + 3'(tile_complete) - 3'(read_release);
      buffer_free    <= read_release;
    end
  end

  assign busy = (used_count != 3'd0) | (write_count != 9'd0);

  // verilator lint_off UNUSEDSIGNAL
  logic [BUFFERS*(WORD_BITS-16*LANES)-1:0] unused_bits;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      unused_bits[b*(WORD_BITS-16*LANES) +: (WORD_BITS-16*LANES)] = ram_data[b][WORD_BITS-1:16*LANES];
    end
  end

endmodule
