// ================================================================
// tb_regs.sv - register port handshake, resets and contents
// ================================================================

`timescale 1ns/1ps

module tb_regs;
  import bfc_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic reg_rst_n_pin = 1'b0;

  real clk_half_period = 0.5;
  real clk_period;

  // Core clock, +clk_half_period=<ns> slows it against reg_clk
  initial begin
    void'($value$plusargs("clk_half_period=%f", clk_half_period));
    clk_period = 2 * clk_half_period;
    forever #(clk_half_period) clk = ~clk;
  end

  always #2.03 reg_clk = ~reg_clk;

  // Master keeps reg_req high this many cycles after seeing reg_ack
  int req_hold_cycles = 0;

  initial void'($value$plusargs("req_hold=%d", req_hold_cycles));

  logic        core_rst_n;
  logic        reg_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        cfg_enable;
  logic [31:0] cfg_scale;
  logic        row_mark_error = 1'b0;
  logic        tile_mark_error = 1'b0;
  logic        busy = 1'b0;
  logic [31:0] tiles_emitted = 32'd0;

  bfc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n_pin),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  bfc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n_pin),
    .test_mode  (1'b0),
    .rst_n_sync (reg_rst_n)
  );

  bfc_regs u_dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_n_pin   (reg_rst_n_pin),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_scale       (cfg_scale),
    .row_mark_error  (row_mark_error),
    .tile_mark_error (tile_mark_error),
    .busy            (busy),
    .tiles_emitted   (tiles_emitted)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Core outputs when reg_ack rises
  // The values are taken before the reg_clk edge updates anything, so a clk
  // edge at the same instant cannot race the capture.
  logic        edge_enable;
  logic [31:0] edge_scale;
  logic        ack_enable;
  logic [31:0] ack_scale;
  logic        ack_rose = 1'b0;

  always @(posedge reg_clk) begin
    edge_enable = cfg_enable;
    edge_scale  = cfg_scale;
  end

  always @(posedge reg_ack) begin
    ack_enable = edge_enable;
    ack_scale  = edge_scale;
    ack_rose   = 1'b1;
  end

  // Answer toggle to reg_ack
  // The answer toggle changes on clk edges, which never meet a reg_clk edge
  // at these periods, so reading it at reg_clk edges cannot race. reg_ack
  // may rise at the third reg_clk edge after the change at the earliest,
  // one for each synchronizer stage and one for the acknowledge register.
  logic answer_level = 1'b0;
  int   answer_edges = 0;

  always @(posedge reg_clk) begin
    if (u_dut.answer_toggle !== answer_level) begin
      answer_level = u_dut.answer_toggle;
      answer_edges = 1;
    end
    else if (answer_edges < 3) begin
      answer_edges++;
    end
  end

  always @(posedge reg_ack) begin
    if (answer_edges < 3) fail($sformatf("ack %0d reg_clk edges after the answer toggle", answer_edges));
  end

  // Four-phase master on reg_clk
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int wait_cycles;
    @(posedge reg_clk);
    ack_rose = 1'b0;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) fail($sformatf("no ack for address %0h", address));
    rdata = reg_rdata;
    error = reg_error;

    // Answer must hold while reg_ack is high
    if (reg_ack) begin
      repeat (req_hold_cycles) begin
        @(posedge reg_clk);
        if (!reg_ack) fail($sformatf("ack of address %0h fell with req high", address));
        else if (reg_error !== error || (!write && reg_rdata !== rdata))
          fail($sformatf("answer of address %0h changed while ack high", address));
      end
    end

    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (reg_ack && (reg_error !== error || (!write && reg_rdata !== rdata)))
        fail($sformatf("answer of address %0h changed while ack high", address));
    end while (reg_ack && wait_cycles < 200);
    if (reg_ack) fail("ack stuck high");
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, address, 32'd0, rdata, error);
    if (error !== error_expected) fail($sformatf("read %0h error %0b", address, error));
    if (rdata !== value) fail($sformatf("read %0h gave %h expected %h", address, rdata, value));
  endtask

  // Core outputs must already show the write when its reg_ack rises
  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    logic        enable_expected;
    logic [31:0] scale_expected;
    enable_expected = cfg_enable;
    scale_expected  = cfg_scale;
    if (!error_expected && address == REG_CTRL)  enable_expected = value[0];
    if (!error_expected && address == REG_SCALE) scale_expected  = value;
    access(1'b1, address, value, rdata, error);
    if (error !== error_expected) fail($sformatf("write %0h = %h error %0b", address, value, error));
    if (!ack_rose) return;
    if (ack_enable !== enable_expected || ack_scale !== scale_expected)
      fail($sformatf("write %0h = %h: enable %0b scale %h at ack, expected %0b %h",
                     address, value, ack_enable, ack_scale, enable_expected, scale_expected));
  endtask

  // reg_ack must be low whenever the port's reset pin is low
  always @(reg_ack or reg_rst_n_pin) begin
    #0.01;
    if (reg_ack && !reg_rst_n_pin) fail("ack with the port reset low");
  end

  initial begin
    logic [31:0] rdata;
    logic        error;

    #(20 * clk_period);
    rst_n_pin = 1'b1;
    reg_rst_n_pin = 1'b1;
    #(20 * clk_period);

    // Contents
    expect_read(REG_ID, BLOCK_ID, 1'b0);
    expect_read(REG_CTRL, 32'd0, 1'b0);
    expect_read(REG_SCALE, SCALE_ONE, 1'b0);
    expect_write(REG_CTRL, 32'h0000_0001, 1'b0);
    expect_read(REG_CTRL, 32'd1, 1'b0);
    if (cfg_enable !== 1'b1) fail("enable not set");
    expect_write(REG_SCALE, 32'h42C8_0000, 1'b0);
    expect_read(REG_SCALE, 32'h42C8_0000, 1'b0);
    if (cfg_scale !== 32'h42C8_0000) fail("scale not applied");

    // Invalid scales are refused and change nothing
    expect_write(REG_SCALE, 32'hC2C8_0000, 1'b1);
    expect_write(REG_SCALE, 32'h0040_0000, 1'b1);
    expect_write(REG_SCALE, 32'h0000_0000, 1'b1);
    expect_write(REG_SCALE, 32'h7F80_0000, 1'b1);
    expect_write(REG_SCALE, 32'h7FC0_0000, 1'b1);
    expect_write(REG_SCALE, 32'h8000_0000, 1'b1);
    expect_read(REG_SCALE, 32'h42C8_0000, 1'b0);

    // Exponent field limits 7 and 252
    expect_write(REG_SCALE, 32'h0380_0000, 1'b0);
    expect_read(REG_SCALE, 32'h0380_0000, 1'b0);
    expect_write(REG_SCALE, 32'h037F_FFFF, 1'b1);
    expect_write(REG_SCALE, 32'h0080_0000, 1'b1);
    expect_read(REG_SCALE, 32'h0380_0000, 1'b0);
    expect_write(REG_SCALE, 32'h7E7F_FFFF, 1'b0);
    expect_read(REG_SCALE, 32'h7E7F_FFFF, 1'b0);
    expect_write(REG_SCALE, 32'h7E80_0000, 1'b1);
    expect_write(REG_SCALE, 32'h7F7F_FFFF, 1'b1);
    expect_read(REG_SCALE, 32'h7E7F_FFFF, 1'b0);
    if (cfg_scale !== 32'h7E7F_FFFF) fail("scale changed by a refused write");

    // Sticky status, write one to clear
    @(posedge clk) row_mark_error <= 1'b1;
    @(posedge clk) row_mark_error <= 1'b0;
    busy = 1'b1;
    #(10 * clk_period);
    expect_read(REG_STATUS, 32'h0000_0101, 1'b0);
    @(posedge clk) tile_mark_error <= 1'b1;
    @(posedge clk) tile_mark_error <= 1'b0;
    busy = 1'b0;
    #(10 * clk_period);
    expect_read(REG_STATUS, 32'h0000_0003, 1'b0);
    expect_write(REG_STATUS, 32'h0000_0001, 1'b0);
    expect_read(REG_STATUS, 32'h0000_0002, 1'b0);
    expect_write(REG_STATUS, 32'h0000_0002, 1'b0);
    expect_read(REG_STATUS, 32'h0000_0000, 1'b0);

    // Tile count, unmapped addresses
    tiles_emitted = 32'd1234;
    #10;
    expect_read(REG_TILES, 32'd1234, 1'b0);
    expect_read(8'h05, 32'd0, 1'b1);
    expect_read(8'hFF, 32'd0, 1'b1);
    expect_write(8'h10, 32'hFFFF_FFFF, 1'b1);
    expect_read(REG_CTRL, 32'd1, 1'b0);

    // A request that meets the core in reset is refused and has no effect
    rst_n_pin = 1'b0;
    #(30 * clk_period);
    expect_write(REG_CTRL, 32'd0, 1'b1);
    expect_write(REG_SCALE, 32'h4000_0000, 1'b1);
    rst_n_pin = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    expect_read(REG_CTRL, 32'd0, 1'b0);
    expect_read(REG_SCALE, SCALE_ONE, 1'b0);

    // Core reset while a request crosses, at every offset of a window
    for (int offset = 0; offset < 24; offset++) begin
      fork
        access(1'b1, REG_CTRL, 32'd1, rdata, error);
        begin
          #(offset * 0.7 * clk_period);
          rst_n_pin = 1'b0;
          #(6 * clk_period);
          rst_n_pin = 1'b1;
        end
      join
      #(20 * clk_period);
      // whatever the answer, no write may land after the reset ended
      if (cfg_enable !== 1'b0) fail($sformatf("write survived or followed the reset (offset %0d)", offset));
      expect_write(REG_CTRL, 32'd0, 1'b0);
    end

    // An access in the first cycle after the core reset ends. Its toggle
    // may still meet the reset synchronizer, so a refusal is allowed, but a
    // refused write must leave no trace.
    for (int offset = 0; offset < 8; offset++) begin
      rst_n_pin = 1'b0;
      #(10 * clk_period);
      @(negedge reg_clk);
      #(offset * 0.5 * clk_period);
      rst_n_pin = 1'b1;
      access(1'b1, REG_CTRL, 32'd1, rdata, error);
      if (ack_rose && ack_enable !== !error) fail($sformatf("enable %0b at ack of a write answered with error %0b", ack_enable, error));
      #(20 * clk_period);
      if (error && cfg_enable) fail("refused write after reset took effect");
      if (!error && !cfg_enable) fail("accepted write after reset lost");
      if (offset == 7 && error) fail("write refused 3.5 clk cycles after the reset pin rose");
      $display("INFO reset release offset %0.1f ns: %s", offset * 0.5 * clk_period, error ? "refused" : "taken");
    end
    expect_read(REG_CTRL, 32'd1, 1'b0);

    // Port reset in the middle of a request, then a fresh access
    fork
      begin
        @(posedge reg_clk);
        reg_req   <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= REG_CTRL;
        reg_wdata <= 32'd0;
      end
      begin
        #6;
        reg_rst_n_pin = 1'b0;
        #20;
        reg_req <= 1'b0;
        // hold the port reset over one round trip across clk
        #(20 * clk_period);
        reg_rst_n_pin = 1'b1;
      end
    join
    #40;
    if (reg_ack) fail("ack high after the port reset");
    expect_write(REG_SCALE, 32'h4120_0000, 1'b0);
    expect_read(REG_SCALE, 32'h4120_0000, 1'b0);
    expect_read(REG_ID, BLOCK_ID, 1'b0);

    if (errors == 0) $display("PASS tb_regs");
    else             $display("FAIL tb_regs: %0d errors", errors);
    $finish;
  end

endmodule
