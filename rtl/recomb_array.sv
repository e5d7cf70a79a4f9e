// ============================================================================
// recomb_array.sv   Active weights, 16 products and adder tree
// ============================================================================

module recomb_array (
  input  logic         clk,
  input  logic         rst,

  input  logic [159:0] shadow_weights,
  input  logic [4:0]   swap_enable,
  input  logic [4:0]   shadow_valid_copy,

  input  logic [143:0] s1_y,
  output logic [22:0]  s4_sum
);

  logic [159:0] active_weights;
  logic [303:0] s2_product;
  logic [83:0]  s3_partial;

  // Active weights, five groups of 32 with their own swap enable
  for (genvar group = 0; group < 5; group++) begin : g_active
    always_ff @(posedge clk) begin
      if (rst) begin
        active_weights[32*group +: 32] <= '0;
      end else if (swap_enable[group] & shadow_valid_copy[group]) begin
        active_weights[32*group +: 32] <= shadow_weights[32*group +: 32];
      end
    end
  end

  // S2 products
  for (genvar p = 0; p < 16; p++) begin : g_product
    always_ff @(posedge clk) begin
      s2_product[19*p +: 19] <= 19'($signed(s1_y[9*p +: 9]) * $signed(active_weights[10*p +: 10]));
    end
  end

  // S3 partial sums of four products
  for (genvar g = 0; g < 4; g++) begin : g_partial
    always_ff @(posedge clk) begin
      s3_partial[21*g +: 21] <= 21'($signed(s2_product[19*(4*g) +: 19]))
                              + 21'($signed(s2_product[19*(4*g+1) +: 19]))
                              + 21'($signed(s2_product[19*(4*g+2) +: 19]))
                              + 21'($signed(s2_product[19*(4*g+3) +: 19]));
    end
  end

  // S4 final sum
  always_ff @(posedge clk) begin
    s4_sum <= 23'($signed(s3_partial[0 +: 21]))
            + 23'($signed(s3_partial[21 +: 21]))
            + 23'($signed(s3_partial[42 +: 21]))
            + 23'($signed(s3_partial[63 +: 21]));
  end

endmodule
