// ============================================================================
// cov_counts.sv   Sample counts of one bank, per group
// ============================================================================

module cov_counts #(
  parameter  int LANES      = 16,
  localparam int GROUPS     = 256 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  clear,
  input  logic                  update,
  input  logic [GROUP_BITS-1:0] update_group,
  input  logic [39:0]           count_sum,

  input  logic [GROUP_BITS-1:0] read_group,
  output logic [39:0]           read_value
);

  logic [GROUPS-1:0][39:0] count_value;

  assign read_value = count_value[read_group];

  // Count registers
  for (genvar group = 0; group < GROUPS; group++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst | clear) begin
        count_value[group] <= 40'd0;
      end else if (update & (update_group == GROUP_BITS'(group))) begin
        count_value[group] <= count_sum;
      end
    end
  end

endmodule
