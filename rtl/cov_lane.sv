// ============================================================================
// cov_lane.sv   Correlator lane, select, multiply, accumulate, snapshot
// ============================================================================

module cov_lane #(
  parameter  int LANES      = 16,
  parameter  int LANE       = 0,
  localparam int LANE_BITS  = $clog2(LANES),
  localparam int GROUP_BITS = $clog2(256 / LANES)
) (
  input  logic                  clk,
  input  logic [143:0]          s1_y,
`ifdef MENAI_HRE_LANES
  input  logic signed [8:0]     half_reference,
`endif
  input  logic [GROUP_BITS-1:0] s1_group,
  input  logic                  s3_count,
  input  logic                  s3_first,
  input  logic                  snapshot_load,
  output logic [28:0]           snapshot
);

  logic [7:0]         entry;
  logic [3:0]         reference_phase;
  logic [3:0]         column_phase;
  logic signed [8:0]  reference_sample;
  logic signed [8:0]  column_sample;
  logic signed [17:0] product;
  logic signed [28:0] accumulator;
  logic signed [28:0] accumulator_base;

  // S2 select
  assign entry           = {s1_group, LANE_BITS'(LANE)};
  assign reference_phase = entry[7:4];
  assign column_phase    = entry[3:0];

`ifdef MENAI_HRE_LANES
  // Above eight lanes every lane of a half has the same reference phase,
  // which the half selects once (covariance.sv).
  if (LANES > 8) begin : g_shared
    always_ff @(posedge clk) begin
      reference_sample <= half_reference;
    end
  end else begin : g_own
    always_ff @(posedge clk) begin
      reference_sample <= s1_y[9*reference_phase +: 9];
    end
  end

  always_ff @(posedge clk) begin
    column_sample <= s1_y[9*column_phase +: 9];
  end
`else
  always_ff @(posedge clk) begin
    reference_sample <= s1_y[9*reference_phase +: 9];
    column_sample    <= s1_y[9*column_phase +: 9];
  end
`endif

  // S3 product
  always_ff @(posedge clk) begin
    product <= reference_sample * column_sample;
  end

  // S4 accumulate
  assign accumulator_base = s3_first ? 29'sd0 : accumulator;

  always_ff @(posedge clk) begin
    if (s3_count) begin
      accumulator <= accumulator_base + 29'(product);
    end
  end

  // S5 snapshot
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot <= accumulator;
    end
  end

endmodule
