// ============================================================================
// cov_gate_enable.sv   Clock-gate enables of the covariance regions
// ============================================================================

module cov_gate_enable #(
  parameter  int LANES              = 16,
  parameter  int SNAPSHOT_CYCLE     = 3,
  parameter  int COUNT_SELECT_CYCLE = 4,
  localparam int DUMP_CYCLES        = 2 * LANES + 6,
  localparam int CYCLE_BITS         = $clog2(DUMP_CYCLES + 1)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  s0_corr_on,
  input  logic                  s1_count,
  input  logic                  s2_count,
  input  logic [CYCLE_BITS-1:0] dump_cycle,
  input  logic                  host_request,
  input  logic                  host_count,
  input  logic                  clear_start,
  input  logic [1:0]            clear_busy,

  output logic                  corr_a_enable,
  output logic                  corr_b_enable,
  output logic                  dump_enable,
  output logic                  counts_off_enable,
  output logic                  counts_on_enable
);

  logic lanes_needed;
  logic snapshot_ahead;
  logic dump_pending;
  logic count_ahead;
  logic clear_needed;
  logic counts_needed;

  // Each term opens its gate for the edge after the one that loads the enable
  assign lanes_needed   = s0_corr_on | s1_count | s2_count;
  assign snapshot_ahead = dump_cycle == CYCLE_BITS'(SNAPSHOT_CYCLE - 1);
  assign dump_pending   = dump_cycle != CYCLE_BITS'(DUMP_CYCLES);
  assign count_ahead    = (dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE - 1)) | (dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE));
  assign clear_needed   = clear_start | (|clear_busy);
  assign counts_needed  = (host_request & host_count) | clear_needed | count_ahead;

  // Lane regions
  // Both lane enables carry the same terms. Keep stops synthesis from merging them, so each stays beside its own gate.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_a_enable <= 1'b1;
    end else begin
      corr_a_enable <= lanes_needed | snapshot_ahead;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_b_enable <= 1'b1;
    end else begin
      corr_b_enable <= lanes_needed | snapshot_ahead;
    end
  end

  // Dump region
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_enable <= 1'b1;
    end else begin
      dump_enable <= host_request | clear_needed | dump_pending;
    end
  end

  // Count regions, one per bank
  // Both count enables carry the same terms and are kept apart like the lane enables.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      counts_off_enable <= 1'b1;
    end else begin
      counts_off_enable <= counts_needed;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      counts_on_enable <= 1'b1;
    end else begin
      counts_on_enable <= counts_needed;
    end
  end

endmodule
