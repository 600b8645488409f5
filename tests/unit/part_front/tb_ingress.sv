// ================================================================
// tb_ingress.sv - bfc_part_ingress flow control and credits
// ================================================================

`timescale 1ns / 1ps

module tb_ingress;

  localparam int RELEASE_DELAY = 6;
  localparam int BEATS         = 20000;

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
  // Consumers: banks, buffers and the write queue
  // ------------------------------------------------------------
  int  tiles_open;
  int  tiles_done;
  int  buffers_held;
  int  buffers_done;
  int  queued;
  int  release_line [RELEASE_DELAY];
  int  unsent_words;
  bit  first_beat;
  int  phase;
  int  received;
  bit  fast;

  always @(negedge clk) begin
    if (!reset) begin
      // credits returned in this cycle take effect at the next edge
      if (hist_bank_free) begin tiles_open--; tiles_done--; end
      if (buffer_free) begin buffers_held--; buffers_done--; end

      if (beat_valid) begin
        word_t want;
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
        // words the beat pushes into the write queue some cycles later
        begin
          int symbol;
          int record;
          symbol = ((phase == 0 && !first_beat) || phase == 2 || phase == 5) ? 1 : 0;
          record = fast ? 0 : $urandom_range(0, 1);
          unsent_line_push(symbol + record + (beat_tile_end ? 1 + (fast ? 0 : $urandom_range(0, 1)) : 0));
        end
        first_beat = beat_tile_end;
        phase = beat_tile_end ? 0 : (phase + 1) % 8;
        if (beat_tile_end) begin tiles_done++; buffers_done++; end
      end
      else begin
        unsent_line_push(-1);
      end
      if (tiles_open > 2 || buffers_held > 5 || queued > 8) begin
        $display("MISMATCH credit overrun: tiles %0d buffers %0d words %0d", tiles_open,
                 buffers_held, queued);
        errors++;
      end

      // write queue: a beat's words arrive after a delay, one leaves a
      // cycle, and the ingress sees the room of this cycle
      if (release_line[RELEASE_DELAY-1] >= 0) begin
        unsent_words += release_line[RELEASE_DELAY-1];
      end
      queued = unsent_words;
      if (unsent_words > 0) unsent_words--;
      queue_words = 4'(unsent_words);

      hist_bank_free = tiles_done > 0 && (fast || $urandom_range(0, 40) == 0);
      buffer_free = buffers_done > 0 && (fast || $urandom_range(0, 60) == 0);
    end
  end

  function automatic void unsent_line_push(int words);
    for (int k = RELEASE_DELAY - 1; k > 0; k--) release_line[k] = release_line[k-1];
    release_line[0] = words;
  endfunction

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  function automatic word_t make_beat(int position, bit tile_end);
    return {96'({$urandom, $urandom, $urandom}), $urandom, 6'(position % 64),
            position % 64 == 63, tile_end};
  endfunction

  initial begin
    realtime start;
    int start_count;
    errors = 0;
    first_beat = 1'b1;
    phase = 0;
    fast = 1'b0;
    send_enable = 1'b1;
    for (int k = 0; k < RELEASE_DELAY; k++) release_line[k] = -1;
    for (int beat = 0; beat < BEATS; beat++) begin
      word_t word;
      word = make_beat(beat, $urandom_range(0, 99) == 0);
      pending.push_back(word);
      sent_words.push_back(word);
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Slow and bursty consumers
    while (received < BEATS / 2 && $realtime < 1.0e6) begin
      @(negedge clk);
      send_enable = $urandom_range(0, 7) != 0;
    end

    // Consumers at full rate: the beat rate must reach one a cycle
    fast = 1'b1;
    send_enable = 1'b1;
    repeat (50) @(negedge clk);
    start = $realtime;
    start_count = received;
    repeat (2000) @(negedge clk);
    $display("INFO beat rate with immediate credits %0.3f per cycle",
             real'(received - start_count) / (($realtime - start) / 1.0));
    if (received - start_count < 1990) begin
      $display("MISMATCH beat rate below one a cycle");
      errors++;
    end
    while (received < BEATS && $realtime < 1.0e6) @(negedge clk);
    repeat (20) @(negedge clk);

    if (errors == 0 && received == BEATS && !busy)
      $display("PASS tb_ingress %0d beats", received);
    else
      $display("FAIL tb_ingress %0d errors, %0d of %0d beats", errors, received, BEATS);
    $finish;
  end

endmodule
