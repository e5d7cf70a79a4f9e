// ============================================================================
// covariance.sv   Covariance correlator, dump engine and bank SRAMs
// ============================================================================

module covariance #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         s0_valid,
  input  logic         s0_diode,
  input  logic         s0_corr_on,
  input  logic [143:0] s1_y,

  input  logic [12:0]  dwell_length,
  input  logic         clear_start,
  input  logic [1:0]   clear_banks,

  input  logic         host_request,
  input  logic         host_count,
  input  logic         host_bank,
  input  logic [7:0]   host_index,
  output logic         host_grant,
  output logic [63:0]  host_read_data,

  output logic         dump_busy,
  output logic [1:0]   clear_busy,
  output logic [1:0]   bank_ready,
  output logic [4:0]   pointer_off,
  output logic [4:0]   pointer_on,
  output logic [15:0]  overrun
);

  localparam int GROUP_BITS         = $clog2(256 / LANES);
  localparam int DUMP_CYCLES        = 2 * LANES + 6;
  localparam int CYCLE_BITS         = $clog2(DUMP_CYCLES + 1);
  localparam int SNAPSHOT_CYCLE     = 3;
  localparam int COUNT_SELECT_CYCLE = 4;

  logic                      clk_corr_a;
  logic                      clk_corr_b;
  logic                      clk_dump;
  logic                      clk_counts_off;
  logic                      clk_counts_on;
  logic                      corr_a_enable;
  logic                      corr_b_enable;
  logic                      dump_enable;
  logic                      counts_off_enable;
  logic                      counts_on_enable;

  logic                      s1_count;
  logic [GROUP_BITS-1:0]     s1_group;
  logic                      s2_count;
  logic                      s3_count;
  logic                      s3_first;
  logic [CYCLE_BITS-1:0]     dump_cycle;
  logic                      decided_diode;
  logic [GROUP_BITS-1:0]     decided_group;
  logic [12:0]               decided_samples;
  logic                      snapshot_load;
  logic [LANES-1:0][28:0]    snapshot;

  logic                      clear_last;
  logic                      count_grant;
  logic                      read_count;
  logic                      read_bank;
  logic                      count_select;
  logic                      count_update;
  logic                      count_bank;
  logic [GROUP_BITS-1:0]     count_group;
  logic [1:0][39:0]          count_value;
  logic [39:0]               count_read;
  logic [39:0]               count_sum;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][7:0]           bank_address;
  logic [1:0][63:0]          bank_write_data;
  logic [1:0][63:0]          bank_read_data;

  // Dwell control
  cov_dwell_control #(
    .LANES           (LANES)
  ) u_dwell_control (
    .clk             (clk),
    .rst             (rst),
    .s0_valid        (s0_valid),
    .s0_diode        (s0_diode),
    .s0_corr_on      (s0_corr_on),
    .dwell_length    (dwell_length),
    .clear_start     (clear_start),
    .clear_banks     (clear_banks),
    .s1_count        (s1_count),
    .s1_group        (s1_group),
    .s2_count        (s2_count),
    .s3_count        (s3_count),
    .s3_first        (s3_first),
    .dump_cycle      (dump_cycle),
    .dump_busy       (dump_busy),
    .decided_diode   (decided_diode),
    .decided_group   (decided_group),
    .decided_samples (decided_samples),
    .pointer_off     (pointer_off),
    .pointer_on      (pointer_on),
    .overrun         (overrun)
  );

  cov_clear_control u_clear_control (
    .clk             (clk),
    .rst             (rst),
    .clear_start     (clear_start),
    .clear_banks     (clear_banks),
    .clear_last      (clear_last),
    .clear_busy      (clear_busy),
    .bank_ready      (bank_ready)
  );

  // Region clock gates
  cov_gate_enable #(
    .LANES              (LANES),
    .SNAPSHOT_CYCLE     (SNAPSHOT_CYCLE),
    .COUNT_SELECT_CYCLE (COUNT_SELECT_CYCLE)
  ) u_gate_enable (
    .clk                (clk),
    .rst                (rst),
    .s0_corr_on         (s0_corr_on),
    .s1_count           (s1_count),
    .s2_count           (s2_count),
    .dump_cycle         (dump_cycle),
    .host_request       (host_request),
    .host_count         (host_count),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .corr_a_enable      (corr_a_enable),
    .corr_b_enable      (corr_b_enable),
    .dump_enable        (dump_enable),
    .counts_off_enable  (counts_off_enable),
    .counts_on_enable   (counts_on_enable)
  );

  clock_gate u_gate_corr_a (
    .clk         (clk),
    .enable      (corr_a_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_corr_a)
  );

  clock_gate u_gate_corr_b (
    .clk         (clk),
    .enable      (corr_b_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_corr_b)
  );

  clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_dump)
  );

  clock_gate u_gate_counts_off (
    .clk         (clk),
    .enable      (counts_off_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_counts_off)
  );

  clock_gate u_gate_counts_on (
    .clk         (clk),
    .enable      (counts_on_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_counts_on)
  );

  // Lanes, first half on corr_a and second half on corr_b
  assign snapshot_load = dump_cycle == CYCLE_BITS'(SNAPSHOT_CYCLE);

`ifdef MENAI_HRE_LANES
  // Reference phase by half. Above eight lanes each lane's own select would
  // carry all 144 phase bits into both halves, so each half selects the
  // reference once and every lane of the half registers it at S2 as before.
  // A register per half was tried and cost the multiply 47 ps of setup on
  // its broadcast. The lane index bits in the select are those of the half's
  // first lane. Without the lane-count define the block keeps the lanes' own
  // selects and its netlist is unchanged.
  logic [1:0][8:0] half_reference;

  for (genvar half = 0; half < (LANES > 8 ? 2 : 0); half++) begin : g_half
    logic [7:0] entry;
    logic [3:0] reference_phase;

    assign entry                = {s1_group, $clog2(LANES)'(half * LANES / 2)};
    assign reference_phase      = entry[7:4];
    assign half_reference[half] = s1_y[9*reference_phase +: 9];
  end

  if (LANES <= 8) begin : g_no_half
    assign half_reference = '0;
  end
`endif

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [28:0] lane_snapshot;

    if (lane < LANES / 2) begin : g_corr_a
      assign lane_clk = clk_corr_a;
    end else begin : g_corr_b
      assign lane_clk = clk_corr_b;
    end

    cov_lane #(
      .LANES         (LANES),
      .LANE          (lane)
    ) u_lane (
      .clk           (lane_clk),
      .s1_y          (s1_y),
`ifdef MENAI_HRE_LANES
      .half_reference (half_reference[lane / (LANES / 2)]),
`endif
      .s1_group      (s1_group),
      .s3_count      (s3_count),
      .s3_first      (s3_first),
      .snapshot_load (snapshot_load),
      .snapshot      (lane_snapshot)
    );

    assign snapshot[lane] = lane_snapshot;
  end

  // Dump engine
  cov_dump #(
    .LANES              (LANES),
    .SNAPSHOT_CYCLE     (SNAPSHOT_CYCLE),
    .COUNT_SELECT_CYCLE (COUNT_SELECT_CYCLE)
  ) u_dump (
    .clk                (clk_dump),
    .rst                (rst),
    .dump_cycle         (dump_cycle),
    .decided_diode      (decided_diode),
    .decided_group      (decided_group),
    .snapshot           (snapshot),
    .clear_busy         (clear_busy),
    .clear_last         (clear_last),
    .host_request       (host_request),
    .host_count         (host_count),
    .host_bank          (host_bank),
    .host_index         (host_index),
    .dump_gate_open     (dump_enable),
    .counts_gate_open   (counts_off_enable & counts_on_enable),
    .host_grant         (host_grant),
    .count_grant        (count_grant),
    .read_count         (read_count),
    .read_bank          (read_bank),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // Bank SRAMs
  sram_bank u_bank_off (
    .clk        (clk_dump),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_bank u_bank_on (
    .clk        (clk_dump),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // Count read register
  // It sits on the dump region, because at LANES = 8 one bank's counts already fill a region. The dump borrows it for
  // its selected count, and it has no reset so that a granted read survives core reset.
  assign count_select = dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE);
  assign count_update = dump_cycle == CYCLE_BITS'(COUNT_SELECT_CYCLE + 1);
  assign count_bank   = count_select ? decided_diode : host_bank;
  assign count_group  = count_select ? decided_group : host_index[GROUP_BITS-1:0];

  always_ff @(posedge clk_dump) begin
    if (count_select | count_grant) begin
      count_read <= count_value[count_bank];
    end
  end

  assign count_sum = count_read + {27'd0, decided_samples};

  // Counts, one region per bank
  cov_counts #(
    .LANES        (LANES)
  ) u_counts_off (
    .clk          (clk_counts_off),
    .rst          (rst),
    .clear        (clear_busy[0]),
    .update       (count_update & ~decided_diode),
    .update_group (decided_group),
    .count_sum    (count_sum),
    .read_group   (count_group),
    .read_value   (count_value[0])
  );

  cov_counts #(
    .LANES        (LANES)
  ) u_counts_on (
    .clk          (clk_counts_on),
    .rst          (rst),
    .clear        (clear_busy[1]),
    .update       (count_update & decided_diode),
    .update_group (decided_group),
    .count_sum    (count_sum),
    .read_group   (count_group),
    .read_value   (count_value[1])
  );

  // Read return
  assign host_read_data = read_count ? {24'd0, count_read} : bank_read_data[read_bank];

endmodule
