// ================================================================
// fakeram_256x128.v - behavioural model of the fakeram_256x128 macro
// ================================================================

// One access a cycle while ce_in is high. A write replaces the word, and
// rd_out is unknown after a write cycle. rd_out keeps its word while ce_in is low.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [127:0]     wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
