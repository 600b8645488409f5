// ================================================================
// bfc_huff_code.sv - code lengths, canonical codes, codebook words
// ================================================================

module bfc_huff_code
  import bfc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Tile token from the depth stage
  input  logic             depth_valid,
  output logic             depth_accept,
  input  logic [11*7-1:0]  boundary_key,
  input  logic [11*9-1:0]  boundary_offset,
  input  logic [12*12-1:0] first_code,
  input  logic [1:0]       key_slot,
  input  logic [47:0]      outliers,

  // Bank credits and a free record slot in the egress
  input  logic             credits_ready,
  output logic             credits_spend,
  input  logic             code_room,

  // Key store port (last priority)
  output logic             key_request,
  output logic [7:0]       key_address,
  input  logic             key_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      key_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Codebook broadcast, a copy for each partition and the last for the egress
  output logic [PARTITIONS:0]       cb_valid,
  output logic [PARTITIONS:0][5:0]  cb_index,
  output logic [PARTITIONS:0][63:0] cb_data,
  output logic [PARTITIONS:0]       cb_last,

  // Code record to the egress
  output logic             code_valid,
  input  logic             code_ready,
  output logic [47:0]      code_outliers,
  output logic             busy
);

  localparam int MAX_LENGTH = 12;

  logic         running;
  logic         load;
  logic [6:0]   read_word;
  logic         data_valid;
  logic [5:0]   data_index;
  logic         key_valid;
  logic [5:0]   key_index;
  logic [27:0]  keys;
  logic         compare_valid;
  logic [5:0]   compare_index;
  logic [3:0]   hit [1:MAX_LENGTH-1];
  logic [3:0]   less [1:MAX_LENGTH-1];
  logic [3:0]   used;
  logic         length_valid;
  logic [5:0]   length_index;
  logic [15:0]  lengths;
  logic         entry_valid;
  logic [5:0]   entry_index;
  logic [15:0]  entry_lengths;
  logic [11:0]  entry_code [4];
  logic [8:0]   left [1:MAX_LENGTH-1];
  logic [11:0]  next_code [1:MAX_LENGTH];

  // Key against boundary comparisons, one register stage ahead of the
  // lengths. Hits are cleared between words, so the counters below can
  // update every cycle.
  always_ff @(posedge clk) begin
    for (int l = 1; l < MAX_LENGTH; l++)
      for (int i = 0; i < 4; i++) begin
        hit[l][i]  <= key_valid && keys[7*i +: 7] == boundary_key[7*(l-1) +: 7];
        less[l][i] <= keys[7*i +: 7] < boundary_key[7*(l-1) +: 7];
      end
    for (int i = 0; i < 4; i++)
      used[i] <= keys[7*i +: 7] != 7'd0;
  end

  // Symbol lengths from the rank boundaries
  logic [15:0]  lengths_next;
  logic [8:0]   left_next [1:MAX_LENGTH-1];

  // The symbols of bucket K(L) still above rank Q(L) are counted down
  // from O(L), so each symbol compares its two-bit place in the word
  // against what is left.
  always_comb begin
    for (int l = 1; l < MAX_LENGTH; l++) begin
      logic [2:0] hits;
      hits = 3'(hit[l][0]) + 3'(hit[l][1]) + 3'(hit[l][2]) + 3'(hit[l][3]);
      left_next[l] = (left[l] > 9'(hits)) ? left[l] - 9'(hits) : 9'd0;
    end

    for (int i = 0; i < 4; i++) begin
      logic [3:0] length;
      length = 4'd1;
      for (int l = 1; l < MAX_LENGTH; l++) begin
        logic [1:0] earlier;
        earlier = 2'd0;
        for (int j = 0; j < i; j++)
          earlier = earlier + 2'(hit[l][j]);
        if (less[l][i] || (hit[l][i] && 9'(earlier) < left[l]))
          length = length + 4'd1;
      end
      lengths_next[4*i +: 4] = (compare_valid && used[i]) ? length : 4'd0;
    end
  end

  // Canonical codes, in symbol order within a length. Lengths are zero
  // between words, so the next codes also update every cycle.
  logic [11:0]  code_next [1:MAX_LENGTH];
  logic [11:0]  code_word [4];

  always_comb begin
    for (int l = 1; l <= MAX_LENGTH; l++) begin
      code_next[l] = next_code[l];
      for (int i = 0; i < 4; i++)
        code_next[l] = code_next[l] + 12'(lengths[4*i +: 4] == 4'(l));
    end

    for (int i = 0; i < 4; i++) begin
      logic [3:0]  length;
      logic [1:0]  earlier;
      length  = lengths[4*i +: 4];
      earlier = 2'd0;
      for (int j = 0; j < i; j++)
        earlier = earlier + 2'(lengths[4*j +: 4] == length);
      code_word[i] = 12'd0;
      for (int l = 1; l <= MAX_LENGTH; l++)
        if (length == 4'(l))
          code_word[i] = next_code[l];
      code_word[i] = code_word[i] + 12'(earlier);
    end
  end

  // Codebook entries, codes bit-reversed within their length
  logic [63:0]  entries;

  function automatic logic [11:0] reverse_code(input logic [11:0] code, input logic [3:0] length);
    logic [11:0] aligned;
    logic [11:0] reversed;
    aligned = code << (4'(MAX_LENGTH) - length);
    for (int b = 0; b < MAX_LENGTH; b++)
      reversed[b] = aligned[MAX_LENGTH - 1 - b];
    return reversed;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] length;
      length = entry_lengths[4*i +: 4];
      entries[16*i +: 16] = length == 4'd0 ? 16'd0 : {length, reverse_code(entry_code[i], length)};
    end
  end

  // Pass control
  assign depth_accept  = compare_valid && compare_index == 6'd63;
  assign credits_spend = !running && depth_valid && credits_ready && code_room && !code_valid;
  assign key_request   = running && !read_word[6];
  assign key_address   = {key_slot, read_word[5:0]};
  assign busy          = running || code_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      load          <= 1'b0;
      data_valid    <= 1'b0;
      key_valid     <= 1'b0;
      compare_valid <= 1'b0;
      length_valid  <= 1'b0;
      entry_valid   <= 1'b0;
      code_valid    <= 1'b0;
    end
    else begin
      if (credits_spend)
        running <= 1'b1;
      if (entry_valid && entry_index == 6'd63) begin
        running    <= 1'b0;
        code_valid <= 1'b1;
      end
      if (code_valid && code_ready)
        code_valid <= 1'b0;
      load          <= credits_spend;
      data_valid    <= key_request && key_grant;
      key_valid     <= data_valid;
      compare_valid <= key_valid;
      length_valid  <= compare_valid;
      entry_valid   <= length_valid;
    end
  end

  // The boundaries and first codes are loaded one cycle after the start,
  // which is still ahead of the first word, to keep the start decision
  // off their wide load enable.
  always_ff @(posedge clk) begin
    if (credits_spend) begin
      read_word     <= 7'd0;
      code_outliers <= outliers;
    end
    else if (key_request && key_grant)
      read_word <= read_word + 7'd1;

    if (load) begin
      for (int l = 1; l < MAX_LENGTH; l++)
        left[l] <= boundary_offset[9*(l-1) +: 9];
      for (int l = 1; l <= MAX_LENGTH; l++)
        next_code[l] <= first_code[12*(l-1) +: 12];
    end
    else begin
      for (int l = 1; l < MAX_LENGTH; l++)
        left[l] <= left_next[l];
      for (int l = 1; l <= MAX_LENGTH; l++)
        next_code[l] <= code_next[l];
    end

    data_index <= read_word[5:0];
    if (data_valid) begin
      keys      <= key_read_data[27:0];
      key_index <= data_index;
    end
    compare_index <= key_index;
    lengths       <= lengths_next;
    length_index  <= compare_index;
    if (length_valid) begin
      entry_lengths <= lengths;
      entry_index   <= length_index;
      for (int i = 0; i < 4; i++)
        entry_code[i] <= code_word[i];
    end
  end

  // Broadcast registers
  // Each partition and the egress get a register copy of their own. One
  // register feeding all four partitions, which lie up to 500 um apart,
  // missed a partition's input budget by 246 ps after placement.
  for (genvar d = 0; d <= PARTITIONS; d++) begin : g_broadcast
    logic        valid;
    logic [5:0]  index;
    logic [63:0] data;
    logic        last;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end
      else begin
        valid <= entry_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (entry_valid) begin
        index <= entry_index;
        data  <= entries;
        last  <= entry_index == 6'd63;
      end
    end

    assign cb_valid[d] = valid;
    assign cb_index[d] = index;
    assign cb_data[d]  = data;
    assign cb_last[d]  = last;
  end

endmodule
