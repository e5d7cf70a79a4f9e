// ============================================================================
// cov_counts.sv   Sample counts per bank and group
// ============================================================================

module cov_counts #(
  parameter  int LANES              = 16,
  parameter  int COUNT_SELECT_CYCLE = 4,
  localparam int GROUPS             = 256 / LANES,
  localparam int GROUP_BITS         = $clog2(GROUPS),
  localparam int DUMP_CYCLES        = 2 * LANES + 6,
  localparam int CYCLE_BITS         = $clog2(DUMP_CYCLES + 1)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [CYCLE_BITS-1:0] dump_cycle,
  input  logic                  decided_diode,
  input  logic [GROUP_BITS-1:0] decided_group,
  input  logic [12:0]           decided_samples,
  input  logic [1:0]            clear_busy,

  input  logic                  count_grant,
  input  logic                  host_bank,
  input  logic [GROUP_BITS-1:0] host_group,
  output logic [39:0]           count_read
);

  logic [2*GROUPS-1:0][39:0] count_value;
  logic                      count_select;
  logic                      count_update;
  logic [GROUP_BITS:0]       read_index;
  logic [GROUP_BITS:0]       update_index;
  logic [39:0]               count_sum;

  // The dump borrows the host read register for its selected count
  assign count_select = dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE);
  assign count_update = dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE + 1);
  assign update_index = {decided_diode, decided_group};
  assign read_index   = count_select ? update_index : {host_bank, host_group};

  always_ff @(posedge clk) begin
    if (count_select | count_grant) begin
      count_read <= count_value[read_index];
    end
  end

  assign count_sum = count_read + {27'd0, decided_samples};

  // Count registers
  for (genvar index = 0; index < 2 * GROUPS; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst | clear_busy[index / GROUPS]) begin
        count_value[index] <= 40'd0;
      end else if (count_update & (update_index == (GROUP_BITS + 1)'(index))) begin
        count_value[index] <= count_sum;
      end
    end
  end

endmodule
