// ================================================================
// bfc_hist_merge.sv - sum of six lane histograms per word
// ================================================================

module bfc_hist_merge (
  input  logic                 clk,
  input  logic                 reset,

  // Lane readout streams, lane l at the l-th slice
  input  logic [5:0]           lane_ready,
  input  logic [5:0]           lane_pending,
  input  logic [5:0]           lane_valid,
  input  logic [6*6-1:0]       lane_index,
  input  logic [5:0]           lane_last,
  output logic [5:0]           lane_pop,
  input  logic [6*64-1:0]      lane_data,

  // Bank release, to the lanes and the ingress
  output logic                 hist_bank_free,
  output logic                 busy,

  // Merged stream, rule F
  output logic                 hist_valid,
  input  logic                 hist_ready,
  output logic [5:0]           hist_index,
  output logic [63:0]          hist_data,
  output logic                 hist_last
);

  localparam int LANES = 6;
  localparam int DEPTH = 3;

  // ------------------------------------------------------------
  // Lowest head over the lanes
  // ------------------------------------------------------------
  // A lane that has sent its last word of the tile drops out until every
  // lane has. Every other lane must show a head word before the lowest
  // index can be known.
  logic [LANES-1:0] done;
  logic [LANES-1:0] active;
  logic [LANES-1:0] lowest;
  logic [5:0]       index [LANES];
  logic [5:0]       lowest_index;
  logic             heads_known;
  logic             tile_last;
  logic             space;
  logic             issue;

  always_comb begin
    lowest_index = '0;
    heads_known  = 1'b1;
    tile_last    = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      index[lane]  = lane_index[6*lane +: 6];
      active[lane] = lane_valid[lane] && !done[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lowest[lane] = active[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && active[other] && index[other] < index[lane]) begin
          lowest[lane] = 1'b0;
        end
      end
      if (lowest[lane]) begin
        lowest_index = lowest_index | index[lane];
      end
      if (!done[lane] && !lane_valid[lane]) begin
        heads_known = 1'b0;
      end
      if (!done[lane] && !(lowest[lane] && lane_last[lane])) begin
        tile_last = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Issue and pop
  // ------------------------------------------------------------
  logic [1:0] count;
  logic       pop;
  logic       issue_1;
  logic [5:0] index_1;
  logic       last_1;

  assign pop      = hist_ready && (count != 2'd0);
  assign space    = 3'(count) + 3'(issue_1) < 3'(DEPTH) + 3'(pop);
  assign issue    = heads_known && space;
  assign lane_pop = issue ? lowest : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      done    <= '0;
      issue_1 <= 1'b0;
    end else begin
      if (issue) begin
        done <= tile_last ? '0 : done | (lowest & lane_last);
      end
      issue_1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= lowest_index;
    last_1  <= tile_last;
  end

  // ------------------------------------------------------------
  // Bank release
  // ------------------------------------------------------------
  // The lanes see the pulse in the cycle it is high and show the next
  // bank one cycle later, so a pulse is never repeated back to back.
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_bank_free <= 1'b0;
    end else begin
      hist_bank_free <= (&(lane_ready & ~lane_pending)) && !hist_bank_free;
    end
  end

  // ------------------------------------------------------------
  // Bin sums
  // ------------------------------------------------------------
  // A lane drives zero unless it was popped in the previous cycle. Six
  // terms per bin through four carry-save stages and one adder.
  logic [63:0] sum;

  function automatic logic [31:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] save;
    logic [15:0] carry;
    save  = a ^ b ^ c;
    carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
    return {carry, save};
  endfunction

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      logic [15:0] term [LANES];
      logic [31:0] level_1;
      logic [31:0] level_2;
      logic [31:0] level_3;
      logic [31:0] level_4;
      for (int lane = 0; lane < LANES; lane++) begin
        term[lane] = lane_data[64*lane + 16*bin +: 16];
      end
      level_1 = compress(term[0], term[1], term[2]);
      level_2 = compress(term[3], term[4], term[5]);
      level_3 = compress(level_1[15:0], level_1[31:16], level_2[15:0]);
      level_4 = compress(level_3[15:0], level_3[31:16], level_2[31:16]);
      sum[16*bin +: 16] = level_4[15:0] + level_4[31:16];
    end
  end

  // ------------------------------------------------------------
  // Output queue and port register
  // ------------------------------------------------------------
  logic [70:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        push;

  assign push = issue_1;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= {last_1, index_1, sum};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {hist_last, hist_index, hist_data} <= queue[head];
    end
  end

  // Words still held by the lanes or on their way to the port
  assign busy = (|lane_ready) | (|lane_pending) | (|lane_valid) | issue_1 | (count != 2'd0);

endmodule
