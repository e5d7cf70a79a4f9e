// ============================================================================
// reset_sync.sv   Reset synchronizer, active-high synchronous output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
