// ================================================================
// bfc_huff.sv - Huffman builder and codebook broadcast
// ================================================================

module bfc_huff
  import bfc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Merged histogram
  input  logic            merged_valid,
  output logic            merged_ready,
  input  logic [5:0]      merged_index,
  input  logic [55:0]     merged_bins,
  input  logic            merged_last,
  input  logic [47:0]     merged_outliers,

  // Codebook broadcast, a copy for each partition and the last for the egress
  output logic [PARTITIONS:0]       cb_valid,
  output logic [PARTITIONS:0][5:0]  cb_index,
  output logic [PARTITIONS:0][63:0] cb_data,
  output logic [PARTITIONS:0]       cb_last,
  input  logic [3:0]      cb_free,

  // Code record to the egress
  output logic            code_valid,
  input  logic            code_ready,
  input  logic            code_room,
  output logic [47:0]     code_outliers,
  output logic            busy
);

  logic         builder_clk;
  logic         count_busy;
  logic         tree_busy;
  logic         depth_busy;
  logic         code_busy;

  // Builder clock, open while a tile is anywhere in the builder
  assign busy = count_busy || tree_busy || depth_busy || code_busy;

  bfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy || merged_valid),
    .reset     (!rst_n),
    .test_mode (test_mode),
    .clk_gated (builder_clk)
  );

  // Bank credits, two per partition
  logic [3:0]   free_seen;
  logic [1:0]   credit [4];
  logic         credits_ready;
  logic         credits_spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= 4'd0;
      for (int p = 0; p < 4; p++)
        credit[p] <= 2'd2;
    end
    else begin
      free_seen <= cb_free;
      for (int p = 0; p < 4; p++)
        credit[p] <= credit[p] + {1'b0, free_seen[p]} - {1'b0, credits_spend};
    end
  end

  assign credits_ready = credit[0] != 2'd0 && credit[1] != 2'd0 && credit[2] != 2'd0 && credit[3] != 2'd0;

  // Build stores
  logic         queue_enable;
  logic         queue_write;
  logic [7:0]   queue_address;
  logic [31:0]  queue_write_data;
  logic [31:0]  queue_read_data;
  logic         key_enable;
  logic         key_write;
  logic [7:0]   key_address;
  logic [31:0]  key_write_data;
  logic [31:0]  key_read_data;

  bfc_sram_fakeram7_256x32 u_queue_store (
    .clk          (builder_clk),
    .enable       (queue_enable),
    .write_enable (queue_write),
    .address      (queue_address),
    .write_data   (queue_write_data),
    .read_data    (queue_read_data)
  );

  bfc_sram_fakeram7_256x32 u_key_store (
    .clk          (builder_clk),
    .enable       (key_enable),
    .write_enable (key_write),
    .address      (key_address),
    .write_data   (key_write_data),
    .read_data    (key_read_data)
  );

  // Stage links
  logic             count_valid;
  logic             count_accept;
  logic [8:0]       count_used;
  logic [1:0]       count_key_slot;
  logic [1:0]       count_count_slot;
  logic [47:0]      count_outliers;
  logic             key_write_request;
  logic             key_write_store;
  logic             key_write_grant;
  logic [7:0]       key_write_address;
  logic [31:0]      key_write_value;
  logic             dump_request;
  logic             dump_grant;
  logic [7:0]       dump_address;
  logic [31:0]      dump_data;

  logic             tree_request;
  logic             tree_write;
  logic [7:0]       tree_address;
  logic [31:0]      tree_write_data;
  logic             tree_grant;
  logic             tree_record_request;
  logic [7:0]       tree_record_address;
  logic [31:0]      tree_record_data;
  logic             tree_record_grant;
  logic             tree_valid;
  logic             tree_accept;
  logic [8:0]       tree_used;
  logic [1:0]       tree_key_slot;
  logic [1:0]       tree_count_slot;
  logic             tree_record_slot;
  logic [47:0]      tree_outliers;

  logic             record_request;
  logic [7:0]       record_address;
  logic             scan_request;
  logic [7:0]       scan_address;
  logic             depth_valid;
  logic             depth_accept;
  logic [11*7-1:0]  boundary_key;
  logic [11*9-1:0]  boundary_offset;
  logic [12*12-1:0] first_code;
  logic [1:0]       depth_key_slot;
  logic [47:0]      depth_outliers;

  logic             code_request;
  logic [7:0]       code_address;
  logic             code_grant;

  // Queue store: bucket scan, then the tree, then bucket dump
  assign queue_enable     = scan_request || tree_request || dump_request;
  assign queue_write      = !scan_request && (tree_request ? tree_write : dump_request);
  assign queue_address    = scan_request ? scan_address : tree_request ? tree_address : dump_address;
  assign queue_write_data = tree_request ? tree_write_data : dump_data;
  assign tree_grant       = !scan_request;
  assign dump_grant       = !scan_request && !tree_request;

  // Key store: record walk, then record writes, key writes, key reads
  assign key_enable        = record_request || tree_record_request || key_write_request || code_request;
  assign key_write         = !record_request && (tree_record_request || (key_write_request && key_write_store));
  assign key_address       = record_request ? record_address
                           : tree_record_request ? tree_record_address
                           : key_write_request ? key_write_address
                           : code_address;
  assign key_write_data    = tree_record_request ? tree_record_data : key_write_value;
  assign tree_record_grant = !record_request;
  assign key_write_grant   = !record_request && !tree_record_request;
  assign code_grant        = !record_request && !tree_record_request && !key_write_request;

  bfc_huff_count u_count (
    .clk               (builder_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .merged_valid      (merged_valid),
    .merged_ready      (merged_ready),
    .merged_index      (merged_index),
    .merged_bins       (merged_bins),
    .merged_last       (merged_last),
    .merged_outliers   (merged_outliers),
    .key_slot_busy     (depth_valid ? 3'(1 << depth_key_slot) : 3'd0),
    .token_valid       (count_valid),
    .token_accept      (count_accept),
    .token_used        (count_used),
    .token_key_slot    (count_key_slot),
    .token_count_slot  (count_count_slot),
    .token_outliers    (count_outliers),
    .busy              (count_busy),
    .key_request       (key_write_request),
    .key_write         (key_write_store),
    .key_grant         (key_write_grant),
    .key_address       (key_write_address),
    .key_write_data    (key_write_value),
    .key_read_data     (key_read_data),
    .bucket_request    (dump_request),
    .bucket_grant      (dump_grant),
    .bucket_address    (dump_address),
    .bucket_write_data (dump_data)
  );

  bfc_huff_tree u_tree (
    .clk               (builder_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .count_valid       (count_valid),
    .count_accept      (count_accept),
    .count_used        (count_used),
    .count_key_slot    (count_key_slot),
    .count_count_slot  (count_count_slot),
    .count_outliers    (count_outliers),
    .store_request     (tree_request),
    .store_write       (tree_write),
    .store_address     (tree_address),
    .store_write_data  (tree_write_data),
    .store_grant       (tree_grant),
    .store_read_data   (queue_read_data),
    .record_request    (tree_record_request),
    .record_address    (tree_record_address),
    .record_write_data (tree_record_data),
    .record_grant      (tree_record_grant),
    .token_valid       (tree_valid),
    .token_accept      (tree_accept),
    .token_used        (tree_used),
    .token_key_slot    (tree_key_slot),
    .token_count_slot  (tree_count_slot),
    .token_record_slot (tree_record_slot),
    .token_outliers    (tree_outliers),
    .busy              (tree_busy)
  );

  bfc_huff_depth u_depth (
    .clk                  (builder_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .tree_valid           (tree_valid),
    .tree_accept          (tree_accept),
    .tree_used            (tree_used),
    .tree_key_slot        (tree_key_slot),
    .tree_count_slot      (tree_count_slot),
    .tree_record_slot     (tree_record_slot),
    .tree_outliers        (tree_outliers),
    .record_request       (record_request),
    .record_address       (record_address),
    .record_read_data     (key_read_data),
    .bucket_request       (scan_request),
    .bucket_address       (scan_address),
    .bucket_read_data     (queue_read_data),
    .code_valid           (depth_valid),
    .code_accept          (depth_accept),
    .code_boundary_key    (boundary_key),
    .code_boundary_offset (boundary_offset),
    .code_first           (first_code),
    .code_key_slot        (depth_key_slot),
    .code_outliers        (depth_outliers),
    .busy                 (depth_busy)
  );

  bfc_huff_code u_code (
    .clk             (builder_clk),
    .rst_n           (rst_n),
    .depth_valid     (depth_valid),
    .depth_accept    (depth_accept),
    .boundary_key    (boundary_key),
    .boundary_offset (boundary_offset),
    .first_code      (first_code),
    .key_slot        (depth_key_slot),
    .outliers        (depth_outliers),
    .credits_ready   (credits_ready),
    .credits_spend   (credits_spend),
    .code_room       (code_room),
    .key_request     (code_request),
    .key_address     (code_address),
    .key_grant       (code_grant),
    .key_read_data   (key_read_data),
    .cb_valid        (cb_valid),
    .cb_index        (cb_index),
    .cb_data         (cb_data),
    .cb_last         (cb_last),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_outliers   (code_outliers),
    .busy            (code_busy)
  );

endmodule
