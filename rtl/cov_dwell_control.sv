// ============================================================================
// cov_dwell_control.sv   Dwell decisions, group pointers and overrun
// ============================================================================

module cov_dwell_control #(
  parameter  int LANES       = 16,
  localparam int GROUPS      = 256 / LANES,
  localparam int GROUP_BITS  = $clog2(GROUPS),
  localparam int DUMP_CYCLES = 2 * LANES + 6,
  localparam int CYCLE_BITS  = $clog2(DUMP_CYCLES + 1)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  s0_valid,
  input  logic                  s0_diode,
  input  logic                  s0_corr_on,
  input  logic [12:0]           dwell_length,
  input  logic                  clear_start,
  input  logic [1:0]            clear_banks,

  output logic                  s1_count,
  output logic [GROUP_BITS-1:0] s1_group,
  output logic                  s2_count,
  output logic                  s3_count,
  output logic                  s3_first,

  output logic [CYCLE_BITS-1:0] dump_cycle,
  output logic                  dump_busy,
  output logic                  decided_diode,
  output logic [GROUP_BITS-1:0] decided_group,
  output logic [12:0]           decided_samples,

  output logic [4:0]            pointer_off,
  output logic [4:0]            pointer_on,
  output logic [15:0]           overrun
);

  localparam logic [CYCLE_BITS-1:0] DUMP_IDLE = CYCLE_BITS'(DUMP_CYCLES);

  logic                              dwell_open;
  logic                              dwell_diode;
  logic [GROUP_BITS-1:0]             dwell_group;
  logic [12:0]                       dwell_limit;
  logic [12:0]                       dwell_samples;
  logic                              length_end;
  logic [1:0][GROUP_BITS-1:0]        pointer;
  logic                              s1_first;
  logic                              s2_first;

  logic                              counted;
  logic                              diode_end;
  logic                              decide;
  logic                              accept;
  logic                              discard;
  logic                              begin_dwell;
  logic                              same_state_advance;
  logic [GROUP_BITS-1:0]             start_group;
  logic [12:0]                       samples_next;
  logic [12:0]                       limit_next;
  logic                              limit_reached;

  // Slot decode
  assign counted     = s0_valid & s0_corr_on;
  assign diode_end   = counted & dwell_open & (s0_diode != dwell_diode);
  assign decide      = length_end | diode_end;
  assign accept      = decide & (dump_cycle == DUMP_IDLE);
  assign discard     = decide & ~accept;
  assign begin_dwell = counted & (~dwell_open | diode_end);

  // A dwell that begins in an accepting decision cycle of its own state takes the advanced pointer
  assign same_state_advance = accept & (dwell_diode == s0_diode);
  assign start_group        = pointer[s0_diode] + GROUP_BITS'(same_state_advance);

  // Length end
  assign samples_next  = begin_dwell ? 13'd1 : dwell_samples + 13'd1;
  assign limit_next    = begin_dwell ? dwell_length : dwell_limit;
  assign limit_reached = samples_next == limit_next;

  // Dwell state
  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_open <= 1'b0;
      length_end <= 1'b0;
    end else begin
      dwell_open <= counted ? ~limit_reached : dwell_open & s0_corr_on;
      length_end <= counted & limit_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_dwell) begin
      dwell_diode <= s0_diode;
      dwell_group <= start_group;
      dwell_limit <= dwell_length;
    end
    if (counted) begin
      dwell_samples <= samples_next;
    end
  end

  // Accepted dwell
  always_ff @(posedge clk) begin
    if (accept) begin
      decided_diode   <= dwell_diode;
      decided_group   <= dwell_group;
      decided_samples <= dwell_samples;
    end
  end

  // Group pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      for (int state = 0; state < 2; state++) begin
        if (clear_start & clear_banks[state]) begin
          pointer[state] <= '0;
        end else if (accept & (dwell_diode == 1'(state))) begin
          pointer[state] <= pointer[state] + 1'b1;
        end
      end
    end
  end

  assign pointer_off = 5'(pointer[0]);
  assign pointer_on  = 5'(pointer[1]);

  // Overrun
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= '0;
    end else if (clear_start & (|clear_banks)) begin
      overrun <= '0;
    end else if (discard & (overrun != 16'hFFFF)) begin
      overrun <= overrun + 16'd1;
    end
  end

  // Dump cycle, saturating at the dump length
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_cycle <= DUMP_IDLE;
    end else if (accept) begin
      dump_cycle <= CYCLE_BITS'(1);
    end else if (dump_cycle != DUMP_IDLE) begin
      dump_cycle <= dump_cycle + 1'b1;
    end
  end

  assign dump_busy = accept | (dump_cycle != DUMP_IDLE);

  // Sample flags for the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_count <= 1'b0;
      s2_count <= 1'b0;
      s3_count <= 1'b0;
    end else begin
      s1_count <= counted;
      s2_count <= s1_count;
      s3_count <= s2_count;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= begin_dwell;
    s2_first <= s1_first;
    s3_first <= s2_first;
    s1_group <= begin_dwell ? start_group : dwell_group;
  end

endmodule
