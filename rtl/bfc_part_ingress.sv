// ================================================================
// bfc_part_ingress.sv - partition input FIFO and beat credits
// ================================================================

module bfc_part_ingress #(
  parameter int DEPTH       = 8,
  parameter int SLACK       = 5,
  parameter int QUEUE_DEPTH = 8,
  parameter int PUSH_DELAY  = 6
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

  // A tile's first beat takes a histogram bank and a tile buffer.
  logic       tile_first;
  logic [1:0] hist_credits;
  logic [2:0] buffer_credits;
  logic       tile_ok;

  assign tile_ok = !tile_first || (hist_credits != 2'd0 && buffer_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_first     <= 1'b1;
      hist_credits   <= 2'd2;
      buffer_credits <= 3'd5;
    end else begin
      if (pop) begin
        tile_first <= head[0];
      end
      hist_credits   <= hist_credits + 2'(hist_bank_free) - 2'(pop && tile_first);
      buffer_credits <= buffer_credits + 3'(buffer_free) - 3'(pop && tile_first);
    end
  end

  // ------------------------------------------------------------
  // Write queue room
  // ------------------------------------------------------------

  // A beat pushes its words PUSH_DELAY cycles after it leaves here, and a
  // tile's flush follows a cycle later. The queue writes a word in every
  // cycle that starts with one, so only a cycle that pushes two words, which
  // takes a symbol word or a flush, can raise the count above the larger of
  // the words held and one. A beat waits while that bound, such cycles still
  // to come and its own could exceed the queue.
  logic [2:0]          phase;
  logic [PUSH_DELAY:0] double_cycles;
  logic [2:0]          double_count;
  logic                symbol_word;
  logic [4:0]          queue_level;
  logic [4:0]          queue_bound;
  logic                queue_ok;

  assign symbol_word = (phase == 3'd0) ? !tile_first : (phase == 3'd2 || phase == 3'd5);
  assign queue_level = (queue_words == 4'd0) ? 5'd1 : {1'b0, queue_words};
  assign queue_bound = queue_level + {2'd0, double_count} + {4'd0, symbol_word};
  assign queue_ok    = (queue_bound + {4'd0, head[0]}) <= 5'(QUEUE_DEPTH);
  assign pop         = (count != '0) && tile_ok && queue_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase         <= 3'd0;
      double_cycles <= '0;
      double_count  <= 3'd0;
    end else begin
      if (pop) begin
        phase <= head[0] ? 3'd0 : phase + 3'd1;
      end
      double_cycles                 <= {pop && head[0], double_cycles[PUSH_DELAY:1]};
      double_cycles[PUSH_DELAY - 1] <= double_cycles[PUSH_DELAY] | (pop && symbol_word);
      double_count                  <= double_count - 3'(double_cycles[0])
                                     + 3'(pop && symbol_word) + 3'(pop && head[0]);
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
