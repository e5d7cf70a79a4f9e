// ============================================================================
// kit_cells_lvt.sv   LVT kit cells on their RVT behavioural models
// ============================================================================

// The kit ships behavioural Verilog for its RVT cells only. The LVT cells that
// the RTL instantiates have the same function, so each wraps its RVT twin.

module ICGx4_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx4_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);

  INVx2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A)
  );

endmodule
