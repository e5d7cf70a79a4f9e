// ============================================================================
// cov_clear_control.sv   Bank clear status and bank readiness
// ============================================================================

module cov_clear_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_start,
  input  logic [1:0] clear_banks,
  input  logic       clear_last,
  output logic [1:0] clear_busy,
  output logic [1:0] bank_ready
);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 2'b00;
      bank_ready <= 2'b00;
    end else if (clear_start) begin
      clear_busy <= clear_banks;
    end else if (clear_last & (|clear_busy)) begin
      clear_busy <= 2'b00;
      bank_ready <= bank_ready | clear_busy;
    end
  end

endmodule
