// ============================================================================
// output_round.sv   Shift, round half up and saturate to 16 bits
// ============================================================================

module output_round (
  input  logic [3:0]  shift,
  input  logic [22:0] sum,
  output logic [15:0] result
);

  logic [23:0] sum_below;
  logic [22:0] shifted;
  logic        round_bit;
  logic [23:0] rounded;
  logic        too_high;
  logic        too_low;

  // Adding bit s-1 after the shift equals adding 2^(s-1) before it
  assign shifted   = 23'($signed(sum) >>> shift);
  assign sum_below = {sum, 1'b0};
  assign round_bit = sum_below[5'(shift)];
  assign rounded   = 24'($signed(shifted)) + 24'(round_bit);

  // Saturation
  assign too_high = ~rounded[23] & (rounded[22:15] != 8'h00);
  assign too_low  = rounded[23] & (rounded[22:15] != 8'hFF);

  assign result = too_high ? 16'h7FFF : too_low ? 16'h8000 : rounded[15:0];

endmodule
