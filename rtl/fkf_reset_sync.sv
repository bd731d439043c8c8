// ============================================================================
// fkf_reset_sync.sv: reset synchronizer with scan bypass
// ============================================================================

module fkf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage     <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_n <= stage;
    end
  end

  // The port drives the reset directly in test mode, so scan shift can
  // control every reset without clocking the synchronizer.
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule
