// ================================================================
// bfc_outlier.sv - outlier record stores, one per partition
// ================================================================

module bfc_outlier
  import bfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Record slots from the partitions, rule F
  input  logic [PARTITIONS-1:0]       olr_valid,
  input  logic [PARTITIONS-1:0][63:0] olr_data,
  output logic [PARTITIONS-1:0]       olr_ready,

  // Reads by the egress
  input  logic                        read_request,
  input  logic [1:0]                  read_partition,
  output logic                        read_valid,
  output logic [63:0]                 read_data,
  output logic [PARTITIONS-1:0][7:0]  stored_words
);

  localparam int SLOTS = OUTLIER_WORDS;
  localparam int SLACK = 4;

  logic                        reset;
  logic [PARTITIONS-1:0]       write_valid;
  logic [PARTITIONS-1:0][63:0] write_data;
  logic [PARTITIONS-1:0][6:0]  write_pointer;
  logic [PARTITIONS-1:0][6:0]  read_pointer;
  logic [PARTITIONS-1:0]       read_select;
  logic [PARTITIONS-1:0][63:0] store_data;
  logic                        data_pending;
  logic [1:0]                  data_partition;
  logic                        output_clk;

  assign reset = ~rst_n;

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end
    else begin
      write_valid <= olr_valid;
    end
  end

  // Stores and ring pointers
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_store
    logic        input_clk;
    logic [63:0] input_word;

    bfc_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (olr_valid[p]),
      .reset     (reset),
      .test_mode (test_mode),
      .clk_gated (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word <= olr_data[p];
    end

    assign write_data[p] = input_word;

    assign read_select[p] = read_request && (read_partition == 2'(p));

    // Slots received count from the input register. The four that can be
    // in flight behind a falling ready fill the room left.
    logic [7:0] stored_next;

    assign stored_next = stored_words[p] + {7'd0, write_valid[p]} - {7'd0, read_select[p]};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[p] <= 7'd0;
        read_pointer[p]  <= 7'd0;
        stored_words[p]  <= 8'd0;
        olr_ready[p]     <= 1'b0;
      end
      else begin
        olr_ready[p] <= (stored_next <= 8'(SLOTS - SLACK));
        if (write_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 7'd1;
        end
        if (read_select[p]) begin
          read_pointer[p] <= read_pointer[p] + 7'd1;
        end
        stored_words[p] <= stored_next;
      end
    end

    bfc_sram_fakeregfile_128x64 u_store (
      .clk           (clk),
      .read_enable   (read_select[p]),
      .read_address  (read_pointer[p]),
      .read_data     (store_data[p]),
      .write_enable  (write_valid[p]),
      .write_address (write_pointer[p]),
      .write_data    (write_data[p]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
      read_valid   <= 1'b0;
    end
    else begin
      data_pending <= read_request;
      read_valid   <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    data_partition <= read_partition;
  end

  bfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (data_pending),
    .reset     (reset),
    .test_mode (test_mode),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= (store_data[0] & {64{data_partition == 2'd0}})
               | (store_data[1] & {64{data_partition == 2'd1}})
               | (store_data[2] & {64{data_partition == 2'd2}})
               | (store_data[3] & {64{data_partition == 2'd3}});
  end

endmodule
