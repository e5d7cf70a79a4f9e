// ============================================================================
// menai_hre_scan_tb.sv   Scan shift flush through every chain
// ============================================================================

`timescale 1ns/1ps

module menai_hre_scan_tb;

  localparam int CHAINS = 16;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              reg_clk = 1'b0;
  logic              reg_rst_n = 1'b1;
  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [15:0]       scan_in = '0;
  wire  [15:0]       scan_out;

  logic              phase_valid = 1'b0;
  logic              phase_frame = 1'b0;
  logic              phase_diode = 1'b0;
  logic [127:0]      phase_sample = '0;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [13:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  wire               reg_ack;
  wire               reg_error;
  wire  [31:0]       reg_rdata;
  wire  [15:0]       band_i;
  wire  [15:0]       band_q;
  wire               band_valid;
  wire               band_frame;

  menai_hre u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .phase_valid  (phase_valid),
    .phase_frame  (phase_frame),
    .phase_diode  (phase_diode),
    .phase_sample (phase_sample),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .band_i       (band_i),
    .band_q       (band_q),
    .band_valid   (band_valid),
    .band_frame   (band_frame)
  );

  // ============================================================================
  // Chains and patterns
  // ============================================================================

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int longest;
  int shifts;

  // A 0011 run of 32 bits, shifted by the chain's index, is followed by zeros
  // that carry a single one, placed at a different shift in each chain so
  // that crossed chains show. The zeros outlast the longest chain.
  localparam int RUN_LENGTH = 32;

  function automatic bit pattern_bit(int chain, int shift);
    if (shift < RUN_LENGTH) begin
      return ((shift + chain) >> 1) & 1;
    end
    return shift == RUN_LENGTH + 2 + chain;
  endfunction

  // ============================================================================
  // Shift
  // ============================================================================

  int   errors = 0;
  int   checked [CHAINS];
  logic expected;

  initial begin
    `include "chains.svh"
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      checked[chain] = 0;
    end
    shifts = RUN_LENGTH + 2 * longest + 2 * CHAINS;
    $display("SCAN shifting %0d bits, longest chain %0d", shifts, longest);

    // After shift k, a chain of length L shows the bit loaded at shift k - L + 1.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= chain_length[chain] - 1) begin
          expected = pattern_bit(chain, shift - chain_length[chain] + 1) ^ chain_invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("SCAN ERROR %0.1f ns: chain %0d shift %0d: scan_out %b, expected %b", $realtime, chain, shift, scan_out[chain], expected);
            end
          end
        end
      end
      #1 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits checked", chain, chain_length[chain], chain_invert[chain] ? "inverting" : "not inverting", checked[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains flushed, %0d shifts of scan_clk", CHAINS, shifts);
    end
    else begin
      $display("SCAN FAIL: %0d mismatches or unknown values at scan_out", errors);
    end
    $finish;
  end

endmodule
