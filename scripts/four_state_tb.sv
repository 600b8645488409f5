// ================================================================
// four_state_tb.sv - unknown control outputs after reset
// ================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  logic clk       = 1'b0;
  logic fab_clk   = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic fab_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Each rising edge follows the netlist flops' trial by 1 ps
  realtime resolved_at = -1.0;

  initial begin
    #0.499;
    forever begin
      four_state_trial.resolve();
      resolved_at = $realtime;
      #0.001 clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.499;
    end
  end

  initial begin
    #0.836;
    forever begin
      four_state_trial.resolve();
      resolved_at = $realtime;
      #0.001 fab_clk = 1'b1;
      #0.5 fab_clk = 1'b0;
      #0.499;
    end
  end

  initial begin
    #3.170;
    forever begin
      four_state_trial.resolve();
      resolved_at = $realtime;
      #0.001 reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
      #1.999;
    end
  end

  // Minimum lengths of the specification
  localparam real CORE_RESET     = 3.0;
  localparam real FABRIC_RESET   = 2.0;
  localparam real REGISTER_RESET = 20.0;

  // A domain is judged from its first edge after its pin rises
  bit core_judged;
  bit fabric_judged;
  bit register_judged;

  task automatic pulse_core_reset();
    core_judged = 1'b0;
    rst_n = 1'b0;
    #(CORE_RESET) rst_n = 1'b1;
    @(posedge clk) core_judged = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    fabric_judged = 1'b0;
    fab_rst_n = 1'b0;
    #(FABRIC_RESET) fab_rst_n = 1'b1;
    @(posedge fab_clk) fabric_judged = 1'b1;
  endtask

  task automatic pulse_register_reset();
    register_judged = 1'b0;
    reg_rst_n = 1'b0;
    #(REGISTER_RESET) reg_rst_n = 1'b1;
    @(posedge reg_clk) register_judged = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------

  logic           in_valid    = 1'b0;
  logic           in_row_end  = 1'b0;
  logic           in_tile_end = 1'b0;
  logic [383:0]   in_data     = '0;
  wire            in_ready;
  wire            out_valid;
  logic           out_ready   = 1'b1;
  wire  [255:0]   out_data;
  wire            out_tile_end;
  logic           pt_in_valid = 1'b0;
  logic [511:0]   pt_in_data  = '0;
  wire            pt_out_valid;
  wire  [511:0]   pt_out_data;
  logic           reg_req     = 1'b0;
  logic           reg_write   = 1'b0;
  logic [7:0]     reg_addr    = '0;
  logic [31:0]    reg_wdata   = '0;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;
  wire            reg_error;

  bfc_top dut (
    .clk          (clk),
    .fab_clk      (fab_clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .fab_rst_n    (fab_rst_n),
    .reg_rst_n    (reg_rst_n),
    .in_valid     (in_valid),
    .in_row_end   (in_row_end),
    .in_tile_end  (in_tile_end),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_tile_end (out_tile_end),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ------------------------------------------------------------
  // Checks at every edge
  // ------------------------------------------------------------

  // A trial result holds only until its edge, so an input that changes in
  // between fails the run.
  int late_changes;

  always @(rst_n, fab_rst_n, reg_rst_n, in_valid, in_row_end, in_tile_end, in_data, out_ready,
           pt_in_valid, pt_in_data, reg_req, reg_write, reg_addr, reg_wdata)
    if ($realtime - resolved_at < 0.0015) begin
      late_changes++;
      $display("FAIL %0t ps: an input changed between a trial and its clock edge", $time);
    end

  int control_faults;
  int data_faults;
  int samples;

  task automatic judge(string name, logic value, bit data);
    if ($isunknown(value)) begin
      if (data)
        data_faults++;
      else
        control_faults++;
      if (control_faults + data_faults <= 20)
        $display("FAIL %0t ps: %s is %b", $time, name, value);
    end
  endtask

  task automatic judge_word(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      data_faults++;
      if (control_faults + data_faults <= 20)
        $display("FAIL %0t ps: %s holds unknown bits", $time, name);
    end
  endtask

  always @(posedge clk) begin
    if (core_judged) begin
      samples++;
      judge("in_ready", in_ready, 1'b0);
      judge("out_valid", out_valid, 1'b0);
      judge("out_tile_end", out_tile_end, 1'b0);
      if (out_valid === 1'b1)
        judge_word("out_data", {256'd0, out_data});
    end
  end

  always @(posedge fab_clk) begin
    if (fabric_judged) begin
      samples++;
      judge("pt_out_valid", pt_out_valid, 1'b0);
      if (pt_out_valid === 1'b1)
        judge_word("pt_out_data", pt_out_data);
    end
  end

  bit reading;

  always @(posedge reg_clk) begin
    if (register_judged) begin
      samples++;
      judge("reg_ack", reg_ack, 1'b0);
      judge("reg_error", reg_error, 1'b0);
      if (reg_ack === 1'b1 && reading)
        judge_word("reg_rdata", {480'd0, reg_rdata});
    end
  end

  // ------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------

  int beats;
  int words;
  int tiles;
  int passed_words;
  int answers;
  int refused;

  // Rows of four beats and tiles of two rows keep the tiles short
  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1)
      beats++;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_tile_end === 1'b1)
        tiles++;
    end
    #0.1;
    if (!(in_valid === 1'b1 && in_ready !== 1'b1)) begin
      in_valid    = core_judged && ($urandom_range(3) != 0);
      in_row_end  = (beats % 4) == 3;
      in_tile_end = (beats % 8) == 7;
      for (int value = 0; value < 24; value++)
        in_data[16*value +: 16] = {1'b0, 8'd120 + 8'($urandom_range(15)), 7'($urandom)};
    end
    out_ready = $urandom_range(3) != 0;
  end

  always @(posedge fab_clk) begin
    if (pt_out_valid === 1'b1)
      passed_words++;
    #0.1;
    pt_in_valid = $urandom_range(1);
    for (int part = 0; part < 16; part++)
      pt_in_data[32*part +: 32] = $urandom;
  end

  // Four-phase request; an answer is awaited for at most 40 cycles, since a
  // register reset drops it.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge reg_clk);
    #0.1;
    reading   = !write;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++)
      @(posedge reg_clk);
    if (reg_ack === 1'b1) begin
      answers++;
      if (reg_error === 1'b1)
        refused++;
    end
    #0.1;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b0; cycle++)
      @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    // Every register starts unknown; the clocks run before the resets
    #10.3;
    fork
      pulse_core_reset();
      pulse_fabric_reset();
      pulse_register_reset();
    join

    access(1'b0, 8'h04, '0);
    access(1'b1, 8'h00, 32'h1);
    access(1'b0, 8'h02, '0);
    #700.05;

    // Each reset alone in mid-traffic, with a request around the register
    // reset and the enable set again after the core reset. The delays after
    // an access end 50 ps past a reg_clk edge, so that no reset falls
    // between a trial and its edge.
    pulse_fabric_reset();
    #40;
    fork
      access(1'b0, 8'h03, '0);
      begin
        #6.3;
        pulse_register_reset();
      end
    join
    #40.05;
    pulse_core_reset();
    access(1'b0, 8'h00, '0);
    access(1'b1, 8'h00, 32'h1);
    #700;

    access(1'b0, 8'h02, '0);
    access(1'b0, 8'h03, '0);
    #20;

    $display("Traffic: %0d beats in, %0d words out, %0d tiles, %0d pass-through words, %0d register answers (%0d refused)",
             beats, words, tiles, passed_words, answers, refused);
    $display("Checked: %0d samples, %0d unknown control outputs, %0d unknown data words",
             samples, control_faults, data_faults);
    $display("Trials: %0d, %0d with a known next state, %0d inputs changed too late",
             four_state_trial.trials, four_state_trial.resolved, late_changes);
    if (control_faults == 0 && data_faults == 0 && late_changes == 0
        && beats > 0 && words > 0 && passed_words > 0 && answers > 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
    $finish;
  end

endmodule
