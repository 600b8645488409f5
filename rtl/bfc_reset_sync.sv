// ================================================================
// bfc_reset_sync.sv - reset synchronizer, asynchronous assert
// ================================================================

// In test mode the pin drives the reset directly, so scan controls it.
module bfc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end
    else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
