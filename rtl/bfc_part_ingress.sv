// ================================================================
// bfc_part_ingress.sv - partition input FIFO and beat credits
// ================================================================

module bfc_part_ingress #(
  parameter int DEPTH       = 8,
  parameter int SLACK       = 5,
  parameter int QUEUE_LIMIT = 7
) (
  input  logic                 clk,
  input  logic                 reset,

  // Partition input, registered copies of the port
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [95:0]          in_data,
  input  logic [31:0]          in_scale,
  input  logic [5:0]           in_beat,
  input  logic                 in_row_end,
  input  logic                 in_tile_end,

  // Credit returns
  input  logic                 hist_bank_free,
  input  logic                 buffer_free,
  input  logic [3:0]           queue_words,

  // Beat bus to the quantizers and the predictor
  output logic                 beat_valid,
  output logic [95:0]          beat_data,
  output logic [31:0]          beat_scale,
  output logic [5:0]           beat_index,
  output logic                 beat_row_end,
  output logic                 beat_tile_end,

  output logic                 busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS   = 96 + 32 + 6 + 2;

  // ------------------------------------------------------------
  // Input FIFO
  // ------------------------------------------------------------
  logic [ENTRY_BITS-1:0]   entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    push;
  logic                    pop;
  logic [ENTRY_BITS-1:0]   head;

  assign push = in_valid && (count != COUNT_BITS'(DEPTH));
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {in_data, in_scale, in_beat, in_row_end, in_tile_end};
    end
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // Ready counts the beat that may sit in the port register ahead of the FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count    <= count_next;
      in_ready <= (DEPTH - int'(count_next)) >= SLACK;
    end
  end

  // ------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------

  // A tile's first beat takes a histogram bank and a tile buffer. A beat
  // pushes its words 6 cycles after it leaves here, so it waits while the
  // write queue's words and the beats of the last 5 cycles exceed 7. A
  // search over runs of outliers only puts the queue's peak at 7 of 8.
  logic       tile_first;
  logic [1:0] hist_credits;
  logic [2:0] buffer_credits;
  logic [4:0] recent;
  logic [2:0] recent_count;
  logic       queue_ok;
  logic       tile_ok;

  assign queue_ok = ({1'b0, queue_words} + {2'd0, recent_count}) <= 5'(QUEUE_LIMIT);
  assign tile_ok  = !tile_first || (hist_credits != 2'd0 && buffer_credits != 3'd0);
  assign pop      = (count != '0) && tile_ok && queue_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_first     <= 1'b1;
      hist_credits   <= 2'd2;
      buffer_credits <= 3'd5;
      recent         <= '0;
      recent_count   <= 3'd0;
    end else begin
      recent         <= {recent[3:0], pop};
      recent_count   <= recent_count + 3'(pop) - 3'(recent[4]);
      if (pop) begin
        tile_first <= head[0];
      end
      hist_credits   <= hist_credits + 2'(hist_bank_free) - 2'(pop && tile_first);
      buffer_credits <= buffer_credits + 3'(buffer_free) - 3'(pop && tile_first);
    end
  end

  // ------------------------------------------------------------
  // Beat register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {beat_data, beat_scale, beat_index, beat_row_end, beat_tile_end} <= head;
    end
  end

  assign busy = (count != '0) || beat_valid;

endmodule
