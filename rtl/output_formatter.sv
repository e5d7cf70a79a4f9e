// ============================================================================
// output_formatter.sv   Band shift, round, saturate and output registers
// ============================================================================

module output_formatter (
  input  logic        clk_root,
  input  logic        clk_format,
  input  logic        rst,

  input  logic [3:0]  band_shift,
  input  logic [22:0] s4_sum_i,
  input  logic [22:0] s4_sum_q,
  input  logic        s5_recomb,
  input  logic        s5_frame,

  output logic [15:0] band_i,
  output logic [15:0] band_q,
  output logic        band_valid,
  output logic        band_frame
);

  logic [15:0] s5_i;
  logic [15:0] s5_q;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  output_round u_round_i (
    .shift  (band_shift),
    .sum    (s4_sum_i),
    .result (rounded_i)
  );

  output_round u_round_q (
    .shift  (band_shift),
    .sum    (s4_sum_q),
    .result (rounded_q)
  );

  // S5 results
  always_ff @(posedge clk_format) begin
    s5_i <= rounded_i;
    s5_q <= rounded_q;
  end

  // S6 band registers
  always_ff @(posedge clk_format) begin
    if (rst) begin
      band_i <= '0;
      band_q <= '0;
    end else if (s5_recomb) begin
      band_i <= s5_i;
      band_q <= s5_q;
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst) begin
      band_valid <= 1'b0;
      band_frame <= 1'b0;
    end else begin
      band_valid <= s5_recomb;
      band_frame <= s5_recomb & s5_frame;
    end
  end

endmodule
