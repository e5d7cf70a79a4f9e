// ============================================================================
// menai_hre.sv   Menai-HRE harmonic-recombination matrix engine, top level
// ============================================================================

// The lane count comes from one setting: MENAI_HRE_LANES, defined by the
// design file of a configuration (design_l16.json gives 16) and passed to
// synthesis by its flow settings. Releases 1.0 to 1.2 leave it undefined.
`ifndef MENAI_HRE_LANES
`define MENAI_HRE_LANES 8
`endif

module menai_hre #(
  parameter int LANES = `MENAI_HRE_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] phase_sample,
  input  logic         phase_valid,
  input  logic         phase_frame,
  input  logic         phase_diode,

  output logic [15:0]  band_i,
  output logic [15:0]  band_q,
  output logic         band_valid,
  output logic         band_frame,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic         clk_core_root;
  logic         clk_reg_root;
  logic         clk_input;
  logic         clk_array_i;
  logic         clk_array_q;
  logic         clk_format;
  logic         clk_weights;
  logic         rst_core;
  logic         rst_regc;
  logic         rst_reg;

  logic         input_gate_enable;
  logic         array_i_gate_enable;
  logic         array_q_gate_enable;
  logic         format_gate_enable;
  logic         weights_gate_enable;

  // Sample path
  logic         s0_valid;
  logic         s0_frame;
  logic         s0_diode;
  logic         s0_recomb;
  logic         s0_corr_on;
  logic [9:0]   s0_swap_enable;
  logic [143:0] s1_y;
  logic [22:0]  s4_sum_i;
  logic [22:0]  s4_sum_q;
  logic         s5_recomb;
  logic         s5_frame;

  // Control registers
  logic         recomb_enable;
  logic         correlator_enable;
  logic [6:0]   wset_select;
  logic         load_start;
  logic [3:0]   band_shift;
  logic [12:0]  dwell_length;

  // Weight store
  logic         swap;
  logic         shadow_valid;
  logic [9:0]   shadow_valid_copy;
  logic         load_reading;
  logic         load_running;
  logic [319:0] shadow_weights;
  logic         weight_staging_write;
  logic [6:0]   weight_set;
  logic [2:0]   weight_word;
  logic         weight_staging_match;
  logic         weight_request;
  logic         weight_write;
  logic         weight_grant;
  logic [63:0]  weight_read_data;

  // Covariance
  logic         clear_start;
  logic [1:0]   clear_banks;
  logic         host_request;
  logic         host_count;
  logic         host_bank;
  logic [7:0]   host_index;
  logic         host_grant;
  logic [63:0]  host_read_data;
  logic         dump_busy;
  logic [1:0]   clear_busy;
  logic [1:0]   bank_ready;
  logic [4:0]   pointer_off;
  logic [4:0]   pointer_on;
  logic [15:0]  overrun;

  // Register port
  logic         request_level;
  logic         held_write;
  logic [13:0]  held_address;
  logic [31:0]  held_write_data;
  logic         acknowledge_level;
  logic [31:0]  response_data;
  logic         response_error;
  logic         csr_write;
  logic [3:0]   csr_index;
  logic [31:0]  write_data;
  logic [31:0]  csr_read_data;
  logic         offset_write;
  logic [7:0]   offset_read_data;
  logic         input_access;
  logic         weights_access;

  // Scan chains are stitched after synthesis
  logic         scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out    = '0;

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core_root)
  );

  clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_reg_root)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_core_root),
    .rst_n_async (core_rst_n),
    .rst         (rst_core)
  );

  reset_sync u_regc_reset_sync (
    .clk         (clk_core_root),
    .rst_n_async (reg_rst_n),
    .rst         (rst_regc)
  );

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg_root),
    .rst_n_async (reg_rst_n),
    .rst         (rst_reg)
  );

  // Regional clock gates
  clock_gate u_gate_input (
    .clk         (clk_core_root),
    .enable      (input_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_input)
  );

  clock_gate u_gate_array_i (
    .clk         (clk_core_root),
    .enable      (array_i_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_array_i)
  );

  clock_gate u_gate_array_q (
    .clk         (clk_core_root),
    .enable      (array_q_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_array_q)
  );

  clock_gate u_gate_format (
    .clk         (clk_core_root),
    .enable      (format_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_format)
  );

  clock_gate u_gate_weights (
    .clk         (clk_core_root),
    .enable      (weights_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_weights)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  input_stage u_input_stage (
    .clk_root          (clk_core_root),
    .clk_input         (clk_input),
    .rst               (rst_core),
    .phase_sample      (phase_sample),
    .phase_valid       (phase_valid),
    .phase_frame       (phase_frame),
    .phase_diode       (phase_diode),
    .recomb_enable     (recomb_enable),
    .correlator_enable (correlator_enable),
    .offset_write      (offset_write),
    .offset_index      (csr_index),
    .offset_write_data (write_data[7:0]),
    .offset_read_data  (offset_read_data),
    .s0_valid          (s0_valid),
    .s0_frame          (s0_frame),
    .s0_diode          (s0_diode),
    .s0_recomb         (s0_recomb),
    .s0_corr_on        (s0_corr_on),
    .s0_swap_enable    (s0_swap_enable),
    .s1_y              (s1_y)
  );

  recomb_array u_array_i (
    .clk               (clk_array_i),
    .rst               (rst_core),
    .shadow_weights    (shadow_weights[159:0]),
    .swap_enable       (s0_swap_enable[4:0]),
    .shadow_valid_copy (shadow_valid_copy[4:0]),
    .s1_y              (s1_y),
    .s4_sum            (s4_sum_i)
  );

  recomb_array u_array_q (
    .clk               (clk_array_q),
    .rst               (rst_core),
    .shadow_weights    (shadow_weights[319:160]),
    .swap_enable       (s0_swap_enable[9:5]),
    .shadow_valid_copy (shadow_valid_copy[9:5]),
    .s1_y              (s1_y),
    .s4_sum            (s4_sum_q)
  );

  output_formatter u_output_formatter (
    .clk_root   (clk_core_root),
    .clk_format (clk_format),
    .rst        (rst_core),
    .band_shift (band_shift),
    .s4_sum_i   (s4_sum_i),
    .s4_sum_q   (s4_sum_q),
    .s5_recomb  (s5_recomb),
    .s5_frame   (s5_frame),
    .band_i     (band_i),
    .band_q     (band_q),
    .band_valid (band_valid),
    .band_frame (band_frame)
  );

  // ==========================================================================
  // Weight store
  // ==========================================================================

  weight_store u_weight_store (
    .clk_root          (clk_core_root),
    .clk_weights       (clk_weights),
    .rst               (rst_core),
    .wset_select       (wset_select),
    .load_start        (load_start),
    .swap_request      (s0_frame & s0_recomb),
    .swap              (swap),
    .shadow_valid      (shadow_valid),
    .shadow_valid_copy (shadow_valid_copy),
    .load_reading      (load_reading),
    .load_running      (load_running),
    .shadow_weights    (shadow_weights),
    .staging_write     (weight_staging_write),
    .host_write_data   (write_data),
    .host_set          (weight_set),
    .host_word         (weight_word),
    .staging_match     (weight_staging_match),
    .host_request      (weight_request),
    .host_write        (weight_write),
    .host_grant        (weight_grant),
    .host_read_data    (weight_read_data)
  );

  // ==========================================================================
  // Covariance correlator
  // ==========================================================================

  covariance #(
    .LANES          (LANES)
  ) u_covariance (
    .clk            (clk_core_root),
    .rst            (rst_core),
    .test_mode      (test_mode),
    .s0_valid       (s0_valid),
    .s0_diode       (s0_diode),
    .s0_corr_on     (s0_corr_on),
    .s1_y           (s1_y),
    .dwell_length   (dwell_length),
    .clear_start    (clear_start),
    .clear_banks    (clear_banks),
    .host_request   (host_request),
    .host_count     (host_count),
    .host_bank      (host_bank),
    .host_index     (host_index),
    .host_grant     (host_grant),
    .host_read_data (host_read_data),
    .dump_busy      (dump_busy),
    .clear_busy     (clear_busy),
    .bank_ready     (bank_ready),
    .pointer_off    (pointer_off),
    .pointer_on     (pointer_on),
    .overrun        (overrun)
  );

  // ==========================================================================
  // Control sequencer
  // ==========================================================================

  control_sequencer #(
    .LANES               (LANES)
  ) u_control_sequencer (
    .clk                 (clk_core_root),
    .rst                 (rst_core),
    .csr_write           (csr_write),
    .csr_index           (csr_index),
    .csr_write_data      (write_data[12:0]),
    .csr_read_data       (csr_read_data),
    .recomb_enable       (recomb_enable),
    .correlator_enable   (correlator_enable),
    .wset_select         (wset_select),
    .load_start          (load_start),
    .band_shift          (band_shift),
    .dwell_length        (dwell_length),
    .shadow_valid        (shadow_valid),
    .load_running        (load_running),
    .load_reading        (load_reading),
    .swap                (swap),
    .dump_busy           (dump_busy),
    .clear_busy          (clear_busy),
    .bank_ready          (bank_ready),
    .pointer_off         (pointer_off),
    .pointer_on          (pointer_on),
    .overrun             (overrun),
    .s0_recomb           (s0_recomb),
    .s0_frame            (s0_frame),
    .s5_recomb           (s5_recomb),
    .s5_frame            (s5_frame),
    .input_access        (input_access),
    .weights_access      (weights_access),
    .input_gate_enable   (input_gate_enable),
    .array_i_gate_enable (array_i_gate_enable),
    .array_q_gate_enable (array_q_gate_enable),
    .format_gate_enable  (format_gate_enable),
    .weights_gate_enable (weights_gate_enable)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  register_port_reg u_register_port_reg (
    .clk               (clk_reg_root),
    .rst               (rst_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  register_port_core #(
    .LANES                (LANES)
  ) u_register_port_core (
    .clk                  (clk_core_root),
    .rst                  (rst_regc),
    .core_rst             (rst_core),
    .request_level        (request_level),
    .held_write           (held_write),
    .held_address         (held_address),
    .held_write_data      (held_write_data),
    .acknowledge_level    (acknowledge_level),
    .response_data        (response_data),
    .response_error       (response_error),
    .csr_write            (csr_write),
    .csr_index            (csr_index),
    .write_data           (write_data),
    .csr_read_data        (csr_read_data),
    .offset_write         (offset_write),
    .offset_read_data     (offset_read_data),
    .input_access         (input_access),
    .weights_access       (weights_access),
    .correlator_enable    (correlator_enable),
    .dump_busy            (dump_busy),
    .clear_busy           (clear_busy),
    .bank_ready           (bank_ready),
    .clear_start          (clear_start),
    .clear_banks          (clear_banks),
    .weight_staging_write (weight_staging_write),
    .weight_set           (weight_set),
    .weight_word          (weight_word),
    .weight_staging_match (weight_staging_match),
    .weight_request       (weight_request),
    .weight_write         (weight_write),
    .weight_grant         (weight_grant),
    .weight_read_data     (weight_read_data),
    .host_request         (host_request),
    .host_count           (host_count),
    .host_bank            (host_bank),
    .host_index           (host_index),
    .host_grant           (host_grant),
    .host_read_data       (host_read_data)
  );

endmodule
