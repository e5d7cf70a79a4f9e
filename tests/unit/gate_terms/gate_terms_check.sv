// ============================================================================
// gate_terms_check.sv   Gate enables at every region write edge
// ============================================================================

`timescale 1ns/1ps

// Bound into menai_hre. At each core_clk edge it takes the values of the
// closing cycle, so the enable register seen here is the one that the gate
// latched for that edge.
module gate_terms_check (
  input logic       clk,
  input logic       rst,
  input int         lanes,

  input logic       phase_valid,
  input logic       recomb_enable,
  input logic       correlator_enable,
  input logic       offset_write,
  input logic       s0_valid,
  input logic       s0_recomb,
  input logic       s0_corr_on,
  input logic [9:0] s0_swap_enable,
  input logic [9:0] shadow_valid_copy,
  input logic [4:1] flag_recomb,
  input logic       s5_recomb,
  input logic       swap,
  input logic       load_reading,
  input logic       load_capture,
  input logic       weight_staging_write,
  input logic       weight_grant,

  input logic       input_gate_enable,
  input logic       array_i_gate_enable,
  input logic       array_q_gate_enable,
  input logic       format_gate_enable,
  input logic       weights_gate_enable
);

  int  judged = 0;
  int  failures = 0;
  int  s1_after_engines_off = 0;
  int  s0_after_engine_on = 0;
  int  swaps = 0;
  int  format_closed_while_enabled = 0;
  int  swaps_weights_closed = 0;
  bit  engines_before = 1'b0;
  int  lanes_expected;
  bit  lanes_given;

  initial begin
    lanes_given = $value$plusargs("expected_lanes=%d", lanes_expected);
  end

  task automatic miss(input string region, input string write);
    failures++;
    if (failures <= 8)
      $display("GATE_TERMS FAIL: %s gate closed at %0.3f ns for %s", region, $realtime, write);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      judged++;

      // Input region
      if (phase_valid && (recomb_enable || correlator_enable)) begin
        if (!input_gate_enable)
          miss("input", "an accepted sample into S0");
        if (!engines_before)
          s0_after_engine_on++;
      end
      if (s0_valid && (s0_recomb || s0_corr_on)) begin
        if (!input_gate_enable)
          miss("input", "an accepted sample into S1");
        if (!recomb_enable && !correlator_enable)
          s1_after_engines_off++;
      end
      if (offset_write && !input_gate_enable)
        miss("input", "an offset write");

      // Array regions
      if (|(s0_swap_enable[4:0] & shadow_valid_copy[4:0]) && !array_i_gate_enable)
        miss("array_i", "a swap");
      if (|(s0_swap_enable[9:5] & shadow_valid_copy[9:5]) && !array_q_gate_enable)
        miss("array_q", "a swap");
      if (|flag_recomb[3:1] && !(array_i_gate_enable && array_q_gate_enable))
        miss("array", "a sample into S2 to S4");
      if (swap)
        swaps++;

      // Format region
      if (flag_recomb[4] && !format_gate_enable)
        miss("format", "a sample into S5");
      if (s5_recomb && !format_gate_enable)
        miss("format", "a sample into S6");
      if (recomb_enable && !format_gate_enable)
        format_closed_while_enabled++;

      // Weights region
      if (load_reading && !weights_gate_enable)
        miss("weights", "a shadow load read");
      if (load_capture && !weights_gate_enable)
        miss("weights", "a shadow load capture");
      if ((weight_staging_write || weight_grant) && !weights_gate_enable)
        miss("weights", "a host weight access");
      if (swap && !weights_gate_enable)
        swaps_weights_closed++;
    end
    engines_before = !rst && (recomb_enable || correlator_enable);
  end

  final begin
    $display("GATE_TERMS input: %0d accepted samples written into S1 with both engines off, %0d captured into S0 just after an engine was enabled",
             s1_after_engines_off, s0_after_engine_on);
    $display("GATE_TERMS format: closed in %0d cycles with recombination enabled", format_closed_while_enabled);
    $display("GATE_TERMS weights: %0d of %0d swaps made with the weights gate closed", swaps_weights_closed, swaps);
    if (lanes_given)
      $display("GATE_TERMS lanes: %0d in menai_hre, %0d expected", lanes, lanes_expected);
    if (!lanes_given)
      $display("GATE_TERMS FAIL: no +expected_lanes=N given");
    else if (lanes != lanes_expected)
      $display("GATE_TERMS FAIL: menai_hre built with %0d lanes, %0d expected", lanes, lanes_expected);
    else if (judged == 0)
      $display("GATE_TERMS FAIL: no core_clk edge judged");
    else if (failures > 0)
      $display("GATE_TERMS FAIL: %0d writes at a closed gate in %0d judged cycles", failures, judged);
    else
      $display("GATE_TERMS PASS: %0d judged cycles", judged);
  end

endmodule

bind menai_hre gate_terms_check u_gate_terms (
  .clk                  (clk_core_root),
  .rst                  (rst_core),
  .lanes                (LANES),
  .phase_valid          (phase_valid),
  .recomb_enable        (recomb_enable),
  .correlator_enable    (correlator_enable),
  .offset_write         (offset_write),
  .s0_valid             (s0_valid),
  .s0_recomb            (s0_recomb),
  .s0_corr_on           (s0_corr_on),
  .s0_swap_enable       (s0_swap_enable),
  .shadow_valid_copy    (shadow_valid_copy),
  .flag_recomb          (u_control_sequencer.flag_recomb),
  .s5_recomb            (s5_recomb),
  .swap                 (swap),
  .load_reading         (load_reading),
  .load_capture         (u_weight_store.load_capture),
  .weight_staging_write (weight_staging_write),
  .weight_grant         (weight_grant),
  .input_gate_enable    (input_gate_enable),
  .array_i_gate_enable  (array_i_gate_enable),
  .array_q_gate_enable  (array_q_gate_enable),
  .format_gate_enable   (format_gate_enable),
  .weights_gate_enable  (weights_gate_enable)
);
