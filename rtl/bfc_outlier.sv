// ================================================================
// bfc_outlier.sv - outlier record stores, one queue per partition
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

  // Reads by the egress, up to four slots of one partition
  input  logic                        read_request,
  input  logic [1:0]                  read_partition,
  input  logic [2:0]                  read_count,
  input  logic [1:0]                  read_lane,
  output logic [3:0][63:0]            read_data,
  output logic [PARTITIONS-1:0][7:0]  stored_words
);

  localparam int SLOTS  = OUTLIER_WORDS;
  localparam int SLACK  = 4;
  localparam int STORES = 4;

  // Slot k of partition p's queue is kept in store k[1:0] at row {p, k[6:2]},
  // so any four consecutive slots of one queue are read in one cycle.
  logic                                     reset;
  logic [1:0]                               turn;
  logic [PARTITIONS-1:0][STORES-1:0]        arrival_entry;
  logic [PARTITIONS-1:0][STORES-1:0]        entry_valid;
  logic [PARTITIONS-1:0][STORES-1:0][63:0]  entry_data;
  logic [PARTITIONS-1:0]                    arrived;
  logic [PARTITIONS-1:0]                    writing;
  logic [PARTITIONS-1:0][6:0]               written;
  logic [PARTITIONS-1:0][6:0]               read_pointer;
  logic [PARTITIONS-1:0][7:0]               held_slots;
  logic [PARTITIONS-1:0][2:0]               read_taken;
  logic [6:0]                               request_pointer;
  logic [STORES-1:0][63:0]                  store_data;
  logic [3:0][1:0]                          lane_store;

  assign reset = ~rst_n;

  // Write turns. Store s takes a write only from partition s - turn, so no
  // store is written by two partitions in one cycle. A slot waits at most
  // three cycles in its entry for the turn, and the slots of a queue are
  // still written in order.
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
    end
    else begin
      turn <= turn + 2'd1;
    end
  end

  // Entries and counts of each queue
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    for (genvar s = 0; s < STORES; s++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry;

      bfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (olr_valid[p] && arrival_entry[p][s]),
        .reset     (reset),
        .test_mode (test_mode),
        .clk_gated (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= olr_data[p];
      end

      assign entry_data[p][s] = entry;
    end

    assign writing[p]    = entry_valid[p][2'(p) + turn];
    assign read_taken[p] = (read_request && (read_partition == 2'(p))) ? read_count : 3'd0;

    // Slots held count from the registered arrival. The four that can be in
    // flight behind a falling ready fill the room left.
    logic [7:0] held_next;

    assign held_next = held_slots[p] + {7'd0, arrived[p]} - {5'd0, read_taken[p]};

    always_ff @(posedge clk) begin
      if (reset) begin
        arrival_entry[p] <= 4'b0001;
        entry_valid[p]   <= '0;
        arrived[p]       <= 1'b0;
        written[p]       <= 7'd0;
        read_pointer[p]  <= 7'd0;
        held_slots[p]    <= 8'd0;
        stored_words[p]  <= 8'd0;
        olr_ready[p]     <= 1'b0;
      end
      else begin
        if (olr_valid[p]) begin
          arrival_entry[p] <= {arrival_entry[p][STORES-2:0], arrival_entry[p][STORES-1]};
        end
        for (int s = 0; s < STORES; s++) begin
          if (olr_valid[p] && arrival_entry[p][s]) begin
            entry_valid[p][s] <= 1'b1;
          end
          else if (writing[p] && ((2'(p) + turn) == 2'(s))) begin
            entry_valid[p][s] <= 1'b0;
          end
        end
        arrived[p] <= olr_valid[p];
        if (writing[p]) begin
          written[p] <= written[p] + 7'd1;
        end
        read_pointer[p] <= read_pointer[p] + {4'd0, read_taken[p]};
        held_slots[p]   <= held_next;
        stored_words[p] <= stored_words[p] + {7'd0, writing[p]} - {5'd0, read_taken[p]};
        olr_ready[p]    <= (held_next <= 8'(SLOTS - SLACK));
      end
    end
  end

  // Stores
  assign request_pointer = read_pointer[read_partition];

  for (genvar s = 0; s < STORES; s++) begin : g_store
    logic [1:0] owner;
    logic [1:0] offset;
    logic [4:0] read_row;
    logic       read_enable;

    assign owner       = 2'(s) - turn;
    assign offset      = 2'(s) - request_pointer[1:0];
    assign read_row    = 5'((request_pointer + {5'd0, offset}) >> 2);
    assign read_enable = read_request && ({1'b0, offset} < read_count);

    bfc_sram_fakeregfile_128x64 u_store (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  ({read_partition, read_row}),
      .read_data     (store_data[s]),
      .write_enable  (writing[owner]),
      .write_address ({owner, written[owner][6:2]}),
      .write_data    (entry_data[owner][s]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Read data in word lanes, lane read_lane upwards
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      lane_store[l] <= request_pointer[1:0] + 2'(l) - read_lane;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_data[l] = store_data[lane_store[l]];
    end
  end

endmodule
