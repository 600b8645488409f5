// ================================================================
// tb_ingress.sv - bfc_part_ingress flow control and credits
// ================================================================

`timescale 1ns / 1ps

module tb_ingress;

  localparam int PUSH_DELAY  = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int BEATS       = 24000;
  localparam int WINDOW      = 2000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  logic         in_valid;
  logic         in_ready;
  logic [95:0]  in_data;
  logic [31:0]  in_scale;
  logic [5:0]   in_beat;
  logic         in_row_end;
  logic         in_tile_end;
  logic         hist_bank_free = 1'b0;
  logic         buffer_free = 1'b0;
  logic [3:0]   queue_words = '0;
  logic         beat_valid;
  logic [95:0]  beat_data;
  logic [31:0]  beat_scale;
  logic [5:0]   beat_index;
  logic         beat_row_end;
  logic         beat_tile_end;
  logic         busy;

  bfc_part_ingress dut (.*);

  // ------------------------------------------------------------
  // Sender of rule F, then the partition's input register
  // ------------------------------------------------------------
  typedef logic [95+32+6+2:0] word_t;

  word_t sent_words [$];
  word_t pending [$];
  logic  ready_copy;
  logic  send_valid;
  word_t send_word;
  bit    send_enable;
  int    errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_copy <= 1'b0;
      send_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      ready_copy <= in_ready;
      send_valid <= 1'b0;
      if (ready_copy && send_enable && pending.size() > 0) begin
        send_valid <= 1'b1;
        send_word  <= pending.pop_front();
      end
      in_valid <= send_valid;
      {in_data, in_scale, in_beat, in_row_end, in_tile_end} <= send_word;
    end
  end

  always @(negedge clk) begin
    if (!reset && in_valid && dut.count == 4'(dut.DEPTH)) begin
      $display("MISMATCH input FIFO overflow");
      errors++;
    end
  end

  // ------------------------------------------------------------
  // Consumers: banks, buffers and the tile buffer's write queue
  // ------------------------------------------------------------

  // Record words per beat
  typedef enum int {
    RECORDS_RANDOM,
    RECORDS_ALL,
    RECORDS_HALF
  } records_t;

  records_t records_mode;
  bit       fast;
  int       tiles_open;
  int       tiles_done;
  int       buffers_held;
  int       buffers_done;
  int       received;
  int       refusals;
  bit       first_beat;
  int       phase;
  int       open_records;
  int       cycle;
  int       arrivals [int];
  int       queued;
  int       queue_peak;

  // Words of one beat, in its push cycle and in the flush cycle after it
  task automatic beat_words(input bit tile_end, output int now, output int later);
    int records;
    int total;
    bit complete;
    case (records_mode)
      RECORDS_ALL:  records = 6;
      RECORDS_HALF: records = $urandom_range(0, 1) + $urandom_range(0, 1) + $urandom_range(0, 1)
                            + $urandom_range(0, 1) + $urandom_range(0, 1) + $urandom_range(0, 1);
      default:      records = $urandom_range(0, 6);
    endcase
    total    = open_records + records;
    complete = total > 6;
    now      = int'((phase == 0 && !first_beat) || phase == 2 || phase == 5) + int'(complete);
    open_records = complete ? total - 6 : total;
    later = 0;
    if (tile_end) begin
      later = 1 + int'(open_records != 0);
      open_records = 0;
    end
  endtask

  always @(negedge clk) begin
    if (!reset) begin
      // credits returned in this cycle take effect at the next edge
      if (hist_bank_free) begin tiles_open--; tiles_done--; end
      if (buffer_free) begin buffers_held--; buffers_done--; end

      // a beat on the bus left the FIFO in the cycle before
      if (beat_valid) begin
        word_t want;
        int    now;
        int    later;
        want = sent_words.pop_front();
        if ({beat_data, beat_scale, beat_index, beat_row_end, beat_tile_end} !== want) begin
          if (errors < 10) $display("MISMATCH beat %0d", received);
          errors++;
        end
        received++;
        if (first_beat) begin
          tiles_open++;
          buffers_held++;
        end
        beat_words(beat_tile_end, now, later);
        arrivals[cycle + PUSH_DELAY - 1] += now;
        arrivals[cycle + PUSH_DELAY] += later;
        first_beat = beat_tile_end;
        phase = beat_tile_end ? 0 : (phase + 1) % 8;
        if (beat_tile_end) begin tiles_done++; buffers_done++; end
      end
      if (tiles_open > 2 || buffers_held > 5) begin
        $display("MISMATCH credit overrun: tiles %0d buffers %0d", tiles_open, buffers_held);
        errors++;
      end

      // a FIFO entry that the credits allow and the ingress keeps
      if (dut.count != '0 && dut.tile_ok && !dut.pop) refusals++;

      // the queue writes one word in every cycle that starts with one
      if (arrivals.exists(cycle)) begin
        queued = queued - int'(queued > 0) + arrivals[cycle];
        arrivals.delete(cycle);
      end
      else begin
        queued = queued - int'(queued > 0);
      end
      if (queued > queue_peak) queue_peak = queued;
      if (queued > QUEUE_DEPTH) begin
        $display("MISMATCH write queue holds %0d words", queued);
        errors++;
      end

      hist_bank_free = tiles_done > 0 && (fast || $urandom_range(0, 40) == 0);
      buffer_free = buffers_done > 0 && (fast || $urandom_range(0, 60) == 0);
      cycle++;
    end
  end

  always @(posedge clk) begin
    queue_words <= 4'(queued);
  end

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  function automatic word_t make_beat(int position, bit tile_end);
    return {96'({$urandom, $urandom, $urandom}), $urandom, 6'(position % 64),
            position % 64 == 63, tile_end};
  endfunction

  // Full-rate window with immediate credits, beats counted and refusals
  task automatic measure(input string name, input records_t mode, output int taken, output int kept);
    int start_count;
    int start_refusals;
    records_mode = mode;
    fast = 1'b1;
    send_enable = 1'b1;
    repeat (50) @(negedge clk);
    queue_peak = 0;
    start_count = received;
    start_refusals = refusals;
    repeat (WINDOW) @(negedge clk);
    taken = received - start_count;
    kept = refusals - start_refusals;
    $display("INFO %s: %0d beats in %0d cycles, %0d refusals, write queue peak %0d", name, taken,
             WINDOW, kept, queue_peak);
  endtask

  initial begin
    int taken;
    int kept;
    errors = 0;
    first_beat = 1'b1;
    phase = 0;
    fast = 1'b0;
    records_mode = RECORDS_RANDOM;
    send_enable = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      word_t word;
      word = make_beat(beat, $urandom_range(0, 99) == 0);
      pending.push_back(word);
      sent_words.push_back(word);
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Slow and bursty consumers, any record pattern
    while (received < BEATS / 3 && $realtime < 1.0e6) begin
      @(negedge clk);
      send_enable = $urandom_range(0, 7) != 0;
      records_mode = records_t'($urandom_range(0, 1));
    end

    // Half the values outliers: the port keeps up, so no beat waits
    measure("half the values outliers", RECORDS_HALF, taken, kept);
    if (taken != WINDOW || kept != 0) begin
      $display("MISMATCH beats wait while the port keeps up");
      errors++;
    end

    // Every value an outlier: 11 words in 8 beats, the port's limit
    measure("every value an outlier", RECORDS_ALL, taken, kept);
    if (taken < WINDOW * 8 / 11 - 20 || queue_peak != QUEUE_DEPTH) begin
      $display("MISMATCH outlier run not taken at the port's rate");
      errors++;
    end

    records_mode = RECORDS_RANDOM;
    while (received < BEATS && $realtime < 1.0e6) @(negedge clk);
    repeat (20) @(negedge clk);

    if (errors == 0 && received == BEATS && !busy)
      $display("PASS tb_ingress %0d beats", received);
    else
      $display("FAIL tb_ingress %0d errors, %0d of %0d beats", errors, received, BEATS);
    $finish;
  end

endmodule
