// ================================================================
// bfc_regs.sv - register port and core-side registers
// ================================================================

module bfc_regs
  import bfc_pkg::*;
(
  // Register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_n_pin,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic [31:0] cfg_scale,
  input  logic        row_mark_error,
  input  logic        tile_mark_error,
  input  logic        busy,
  input  logic [31:0] tiles_emitted
);

  // ------------------------------------------------------------
  // Port side on reg_clk
  // ------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ANSWER
  } port_state_t;

  port_state_t port_state;
  logic        request_toggle;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        answer_toggle_sync;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        port_reset;

  assign port_reset = ~reg_rst_n;

  bfc_sync u_answer_sync (
    .clk (reg_clk),
    .d   (answer_toggle),
    .q   (answer_toggle_sync)
  );

  // An answer toggle still pending from before a port reset is waited out
  // before the next request is taken.
  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      port_state     <= PORT_IDLE;
      request_toggle <= 1'b0;
      hold_write     <= 1'b0;
      hold_addr      <= 8'd0;
      hold_wdata     <= 32'd0;
      ack_q          <= 1'b0;
      rdata_q        <= 32'd0;
      error_q        <= 1'b0;
    end
    else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && (answer_toggle_sync == request_toggle)) begin
            hold_write     <= reg_write;
            hold_addr      <= reg_addr;
            hold_wdata     <= reg_wdata;
            request_toggle <= ~request_toggle;
            port_state     <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (answer_toggle_sync == request_toggle) begin
            rdata_q    <= answer_rdata;
            error_q    <= answer_error;
            ack_q      <= 1'b1;
            port_state <= PORT_ANSWER;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q      <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // reg_rst_n_pin arrives from a reg_clk register outside, so this gate is
  // timed as a reg_clk path and pulls reg_ack low in the cycle of the fall.
  assign reg_ack   = ack_q & reg_rst_n_pin;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;

  // ------------------------------------------------------------
  // Core side on clk
  // ------------------------------------------------------------

  logic        reset;
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        enable_q;
  logic [31:0] scale_q;
  logic        row_error_q;
  logic        tile_error_q;
  logic        busy_q;
  logic [31:0] status_word;
  logic        scale_valid;
  logic        write_ctrl;
  logic        write_scale;
  logic        write_status;
  logic [31:0] read_word;
  logic        access_error;

  assign reset = ~rst_n;

  bfc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign request_new = request_sync ^ request_seen;

  // Decode
  // Outside exponents 7..252 the decoded quotient can overflow or go
  // subnormal and leave the error bound, so such R is refused.
  assign scale_valid  = !hold_wdata[31] && (hold_wdata[30:23] >= SCALE_EXP_MIN) && (hold_wdata[30:23] <= SCALE_EXP_MAX);
  assign write_ctrl   = request_new && hold_write && (hold_addr == REG_CTRL);
  assign write_scale  = request_new && hold_write && (hold_addr == REG_SCALE) && scale_valid;
  assign write_status = request_new && hold_write && (hold_addr == REG_STATUS);
  assign status_word  = {23'd0, busy_q, 6'd0, tile_error_q, row_error_q};

  always_comb begin
    read_word    = 32'd0;
    access_error = 1'b0;
    case (hold_addr)
      REG_CTRL:   read_word = {31'd0, enable_q};
      REG_SCALE:  read_word = scale_q;
      REG_STATUS: read_word = status_word;
      REG_TILES:  read_word = tiles_emitted;
      REG_ID:     read_word = BLOCK_ID;
      default:    access_error = 1'b1;
    endcase
    if (hold_write) begin
      read_word = 32'd0;
      if ((hold_addr == REG_SCALE) && !scale_valid) begin
        access_error = 1'b1;
      end
    end
  end

  // Handshake. During reset the answer toggle follows the request, so a
  // request that meets the reset is answered with an error and no effect,
  // and the level seen when the reset ends is never taken as a new request.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen  <= request_sync;
      answer_toggle <= request_sync;
      answer_rdata  <= 32'd0;
      answer_error  <= 1'b1;
    end
    else if (request_new) begin
      request_seen  <= request_sync;
      answer_toggle <= request_sync;
      answer_rdata  <= read_word;
      answer_error  <= access_error;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q     <= 1'b0;
      scale_q      <= SCALE_ONE;
      row_error_q  <= 1'b0;
      tile_error_q <= 1'b0;
      busy_q       <= 1'b0;
    end
    else begin
      busy_q <= busy;
      if (write_ctrl) begin
        enable_q <= hold_wdata[0];
      end
      if (write_scale) begin
        scale_q <= hold_wdata;
      end
      if (row_mark_error) begin
        row_error_q <= 1'b1;
      end
      else if (write_status && hold_wdata[0]) begin
        row_error_q <= 1'b0;
      end
      if (tile_mark_error) begin
        tile_error_q <= 1'b1;
      end
      else if (write_status && hold_wdata[1]) begin
        tile_error_q <= 1'b0;
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_scale  = scale_q;

endmodule
