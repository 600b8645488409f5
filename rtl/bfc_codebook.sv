// ================================================================
// bfc_codebook.sv - two-bank code table of one lane
// ================================================================

module bfc_codebook (
  input  logic          clk,
  input  logic          reset,

  // Broadcast into the next bank
  input  logic          write_valid,
  input  logic [5:0]    write_index,
  input  logic [63:0]   write_data,
  input  logic          write_last,
  output logic          code_complete,

  // Encoder lookup
  input  logic          read_enable,
  input  logic          read_bank,
  input  logic [7:0]    read_symbol,
  output logic [15:0]   read_entry
);

  logic          write_bank;
  logic [1:0]    entry_select;
  logic [63:0]   read_word;

  // Bank pointer
  // The first broadcast after reset goes to bank 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank    <= 1'b0;
      code_complete <= 1'b0;
    end
    else begin
      code_complete <= write_valid & write_last;
      if (write_valid & write_last) begin
        write_bank <= ~write_bank;
      end
    end
  end

  bfc_sram_fakeregfile_128x64 u_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_bank, read_symbol[7:2]}),
    .read_data     (read_word),
    .write_enable  (write_valid),
    .write_address ({write_bank, write_index}),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  // Entry select, held with the read word
  always_ff @(posedge clk) begin
    if (read_enable) begin
      entry_select <= read_symbol[1:0];
    end
  end

  always_comb begin
    case (entry_select)
      2'd0:    read_entry = read_word[15:0];
      2'd1:    read_entry = read_word[31:16];
      2'd2:    read_entry = read_word[47:32];
      default: read_entry = read_word[63:48];
    endcase
  end

endmodule
