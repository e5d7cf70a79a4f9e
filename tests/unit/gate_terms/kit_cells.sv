// ============================================================================
// kit_cells.sv   Behavioural models of the kit cells in the RTL
// ============================================================================

// The kit ships behavioural Verilog for its RVT cells only, so the LVT cells
// that the RTL instantiates are modelled here by their function.

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
