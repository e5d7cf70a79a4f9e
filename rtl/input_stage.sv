// ============================================================================
// input_stage.sv   Phase capture, offsets and offset removal
// ============================================================================

module input_stage (
  input  logic         clk_root,
  input  logic         clk_input,
  input  logic         rst,

  input  logic [127:0] phase_sample,
  input  logic         phase_valid,
  input  logic         phase_frame,
  input  logic         phase_diode,

  input  logic         recomb_enable,
  input  logic         correlator_enable,

  input  logic         offset_write,
  input  logic [3:0]   offset_index,
  input  logic [7:0]   offset_write_data,
  output logic [7:0]   offset_read_data,

  output logic         s0_valid,
  output logic         s0_frame,
  output logic         s0_diode,
  output logic         s0_recomb,
  output logic         s0_corr_on,
  output logic [9:0]   s0_swap_enable,
  output logic [143:0] s1_y
);

  logic [127:0] s0_x;
  logic [127:0] offset;

  // S0 flags
  always_ff @(posedge clk_root) begin
    if (rst) begin
      s0_valid   <= 1'b0;
      s0_frame   <= 1'b0;
      s0_diode   <= 1'b0;
      s0_recomb  <= 1'b0;
      s0_corr_on <= 1'b0;
    end else begin
      s0_valid   <= phase_valid;
      s0_frame   <= phase_frame & phase_valid;
      s0_diode   <= phase_diode;
      s0_recomb  <= phase_valid & recomb_enable;
      s0_corr_on <= correlator_enable;
    end
  end

  // Keep stops synthesis from merging the copies, each drives its own 32 active weights.
  for (genvar copy = 0; copy < 10; copy++) begin : g_swap_copy
    (* keep *)
    always_ff @(posedge clk_root) begin
      if (rst) begin
        s0_swap_enable[copy] <= 1'b0;
      end else begin
        s0_swap_enable[copy] <= phase_frame & phase_valid & recomb_enable;
      end
    end
  end

  // S0 samples
  always_ff @(posedge clk_input) begin
    s0_x <= phase_sample;
  end

  // Phase offsets and S1 offset removal
  for (genvar p = 0; p < 16; p++) begin : g_phase
    always_ff @(posedge clk_input) begin
      if (rst) begin
        offset[8*p +: 8] <= '0;
      end else if (offset_write & (offset_index == 4'(p))) begin
        offset[8*p +: 8] <= offset_write_data;
      end
    end

    always_ff @(posedge clk_input) begin
      s1_y[9*p +: 9] <= {s0_x[8*p+7], s0_x[8*p +: 8]} - {offset[8*p+7], offset[8*p +: 8]};
    end
  end

  assign offset_read_data = offset[8*offset_index +: 8];

endmodule
