module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset_n_sync
);

  // the scan flip-flops have no asynchronous reset, so assertion also
  // takes two edges to reach the output
  logic reset_sync_stage1;
  logic reset_sync_stage2;

  always_ff @(posedge clk) begin
    reset_sync_stage1 <= rst_n_async;
    reset_sync_stage2 <= reset_sync_stage1;
  end

  assign reset_n_sync = reset_sync_stage2;

endmodule
