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

  // Every partial product is kept as an unsigned field with its sign bit
  // inverted, which adds 2^10 per Booth digit. The 80 offsets are removed as
  // one constant in S4, -16 x 341 x 2^10 modulo 2^23.
  localparam logic [22:0] SIGN_OFFSET = 23'd2801664;

  logic [159:0] active_weights;
  logic [303:0] s2_sum;
  logic [303:0] s2_carry;
  logic [22:0]  s3_sum;
  logic [22:0]  s3_carry;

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

  // ==========================================================================
  // S2 products in carry-save form
  // ==========================================================================

  // The rows of one product add up to less than 2^19, so a carry out of bit
  // 18 is always zero and is not formed.
  for (genvar p = 0; p < 16; p++) begin : g_product
    logic [8:0]       sample;
    logic [10:0]      weight_digits;
    logic [10:0]      sample_single;
    logic [10:0]      sample_double;
    logic [4:0]       digit_one;
    logic [4:0]       digit_two;
    logic [4:0]       digit_negative;
    logic [4:0][10:0] partial;
    logic [5:0][18:0] row;
    logic [18:0]      first_propagate;
    logic [18:0]      first_sum;
    logic [18:0]      first_carry;
    logic [18:0]      second_propagate;
    logic [18:0]      second_sum;
    logic [18:0]      second_carry;
    logic [18:0]      third_propagate;
    logic [18:0]      third_sum;
    logic [18:0]      third_carry;
    logic [18:0]      fourth_propagate;

    assign sample        = s1_y[9*p +: 9];
    assign weight_digits = {active_weights[10*p +: 10], 1'b0};
    assign sample_single = {{2{sample[8]}}, sample};
    assign sample_double = {sample[8], sample, 1'b0};

    // Radix-4 Booth partial products
    for (genvar k = 0; k < 5; k++) begin : g_digit
      logic [2:0]  triplet;
      logic [10:0] selected;
      logic [10:0] pick;

      assign triplet           = weight_digits[2*k +: 3];
      assign digit_one[k]      = triplet[1] ^ triplet[0];
      assign digit_two[k]      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      assign digit_negative[k] = triplet[2];
      assign selected          = ({11{digit_one[k]}} & sample_single) | ({11{digit_two[k]}} & sample_double);
      assign pick              = selected ^ {11{digit_negative[k]}};
      assign partial[k]        = {~pick[10], pick[9:0]};
    end

    // Rows, each digit's negate bit in the next row's free column
    assign row[0] = 19'(partial[0]);
    assign row[1] = 19'({partial[1], 1'b0, digit_negative[0]});
    assign row[2] = 19'({partial[2], 1'b0, digit_negative[1]}) << 2;
    assign row[3] = 19'({partial[3], 1'b0, digit_negative[2]}) << 4;
    assign row[4] = {partial[4], 1'b0, digit_negative[3], 6'b0};
    assign row[5] = 19'({digit_negative[4], 8'b0});

    // Six rows to two
    assign first_propagate  = row[0] ^ row[1];
    assign first_sum        = first_propagate ^ row[2];
    assign first_carry      = {(row[0][17:0] & row[1][17:0]) | (row[2][17:0] & first_propagate[17:0]), 1'b0};

    assign second_propagate = row[5] ^ row[3];
    assign second_sum       = second_propagate ^ row[4];
    assign second_carry     = {(row[5][17:0] & row[3][17:0]) | (row[4][17:0] & second_propagate[17:0]), 1'b0};

    assign third_propagate  = first_carry ^ second_carry;
    assign third_sum        = third_propagate ^ first_sum;
    assign third_carry      = {(first_carry[17:0] & second_carry[17:0]) | (first_sum[17:0] & third_propagate[17:0]), 1'b0};

    assign fourth_propagate = second_sum ^ third_carry;

    always_ff @(posedge clk) begin
      s2_sum[19*p +: 19]   <= fourth_propagate ^ third_sum;
      s2_carry[19*p +: 19] <= {(second_sum[17:0] & third_carry[17:0]) | (third_sum[17:0] & fourth_propagate[17:0]), 1'b0};
    end
  end

  // ==========================================================================
  // S3 tree of 4:2 compressors
  // ==========================================================================

  // Node n takes the row pairs of nodes 2n+1 and 2n+2. Nodes 15 to 30 are the
  // S2 products and node 0 is the S3 result. The total stays below 2^23.
  logic [30:0][22:0] tree_sum;
  logic [30:0][22:0] tree_carry;

  for (genvar p = 0; p < 16; p++) begin : g_leaf
    assign tree_sum[15+p]   = 23'(s2_sum[19*p +: 19]);
    assign tree_carry[15+p] = 23'(s2_carry[19*p +: 19]);
  end

  // The sum rows arrive last, so each enters its adder at the late input.
  for (genvar n = 0; n < 15; n++) begin : g_node
    logic [22:0] first_propagate;
    logic [22:0] first_sum;
    logic [22:0] first_carry;
    logic [22:0] second_propagate;

    assign first_propagate  = tree_carry[2*n+1] ^ tree_carry[2*n+2];
    assign first_sum        = first_propagate ^ tree_sum[2*n+1];
    assign first_carry      = {(tree_carry[2*n+1][21:0] & tree_carry[2*n+2][21:0]) | (tree_sum[2*n+1][21:0] & first_propagate[21:0]), 1'b0};

    assign second_propagate = tree_sum[2*n+2] ^ first_carry;
    assign tree_sum[n]      = second_propagate ^ first_sum;
    assign tree_carry[n]    = {(tree_sum[2*n+2][21:0] & first_carry[21:0]) | (first_sum[21:0] & second_propagate[21:0]), 1'b0};
  end

  always_ff @(posedge clk) begin
    s3_sum   <= tree_sum[0];
    s3_carry <= tree_carry[0];
  end

  // ==========================================================================
  // S4 sign offset and carry-propagate add
  // ==========================================================================

  logic [22:0] offset_propagate;
  logic [22:0] offset_carry;

  assign offset_propagate = s3_sum ^ s3_carry;
  assign offset_carry     = {(s3_sum[21:0] & s3_carry[21:0]) | (SIGN_OFFSET[21:0] & offset_propagate[21:0]), 1'b0};

  always_ff @(posedge clk) begin
    s4_sum <= (offset_propagate ^ SIGN_OFFSET) + offset_carry;
  end

endmodule
