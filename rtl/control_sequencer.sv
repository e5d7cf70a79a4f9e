// ============================================================================
// control_sequencer.sv   Control registers, sample flags and gate enables
// ============================================================================

module control_sequencer #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        csr_write,
  input  logic [3:0]  csr_index,
  input  logic [12:0] csr_write_data,
  output logic [31:0] csr_read_data,

  output logic        recomb_enable,
  output logic        correlator_enable,
  output logic [6:0]  wset_select,
  output logic        load_start,
  output logic [3:0]  band_shift,
  output logic [12:0] dwell_length,

  input  logic        shadow_valid,
  input  logic        load_running,
  input  logic        load_reading,
  input  logic        swap,

  input  logic        dump_busy,
  input  logic [1:0]  clear_busy,
  input  logic [1:0]  bank_ready,
  input  logic [4:0]  pointer_off,
  input  logic [4:0]  pointer_on,
  input  logic [15:0] overrun,

  input  logic        s0_recomb,
  input  logic        s0_frame,
  output logic        s5_recomb,
  output logic        s5_frame,

  input  logic        input_access,
  input  logic        weights_access,
  output logic        input_gate_enable,
  output logic        array_i_gate_enable,
  output logic        array_q_gate_enable,
  output logic        format_gate_enable,
  output logic        weights_gate_enable
);

  localparam logic [3:0] INDEX_CTRL         = 4'h0;
  localparam logic [3:0] INDEX_STATUS       = 4'h1;
  localparam logic [3:0] INDEX_WSET_SELECT  = 4'h2;
  localparam logic [3:0] INDEX_WSET_ACTIVE  = 4'h3;
  localparam logic [3:0] INDEX_BAND_SHIFT   = 4'h4;
  localparam logic [3:0] INDEX_DWELL_LENGTH = 4'h5;
  localparam logic [3:0] INDEX_OVERRUN      = 4'h7;
  localparam logic [3:0] INDEX_POINTERS     = 4'h8;
  localparam logic [3:0] INDEX_CONFIG       = 4'h9;

  logic [6:0] wset_active;
  logic       wset_active_valid;
  logic [4:1] flag_recomb;
  logic [4:1] flag_frame;
  logic       array_enable;

  // Control registers
  assign load_start = csr_write & (csr_index == INDEX_WSET_SELECT);

  always_ff @(posedge clk) begin
    if (rst) begin
      recomb_enable     <= 1'b0;
      correlator_enable <= 1'b0;
      wset_select       <= '0;
      band_shift        <= '0;
      dwell_length      <= 13'd4096;
    end else if (csr_write) begin
      if (csr_index == INDEX_CTRL) begin
        recomb_enable     <= csr_write_data[0];
        correlator_enable <= csr_write_data[1];
      end
      if (csr_index == INDEX_WSET_SELECT) begin
        wset_select <= csr_write_data[6:0];
      end
      if (csr_index == INDEX_BAND_SHIFT) begin
        band_shift <= csr_write_data[3:0];
      end
      if (csr_index == INDEX_DWELL_LENGTH) begin
        dwell_length <= csr_write_data[12:0];
      end
    end
  end

  // Active set, taken at the swap
  always_ff @(posedge clk) begin
    if (rst) begin
      wset_active       <= '0;
      wset_active_valid <= 1'b0;
    end else if (swap) begin
      wset_active       <= wset_select;
      wset_active_valid <= 1'b1;
    end
  end

  // Register read
  always_comb begin
    csr_read_data = '0;
    case (csr_index)
      INDEX_CTRL:         csr_read_data[1:0]  = {correlator_enable, recomb_enable};
      INDEX_STATUS:       csr_read_data[6:0]  = {bank_ready, clear_busy, dump_busy, load_running, shadow_valid};
      INDEX_WSET_SELECT:  csr_read_data[6:0]  = wset_select;
      INDEX_WSET_ACTIVE:  csr_read_data[8:0]  = {wset_active_valid, 1'b0, wset_active};
      INDEX_BAND_SHIFT:   csr_read_data[3:0]  = band_shift;
      INDEX_DWELL_LENGTH: csr_read_data[12:0] = dwell_length;
      INDEX_OVERRUN:      csr_read_data[15:0] = overrun;
      INDEX_POINTERS:     csr_read_data[12:0] = {pointer_on, 3'b000, pointer_off};
      INDEX_CONFIG:       csr_read_data[15:0] = {8'd7, 8'(LANES)};
      default:            csr_read_data       = '0;
    endcase
  end

  // Recombination flags S1 to S5
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_recomb <= '0;
      flag_frame  <= '0;
      s5_recomb   <= 1'b0;
      s5_frame    <= 1'b0;
    end else begin
      flag_recomb <= {flag_recomb[3:1], s0_recomb};
      flag_frame  <= {flag_frame[3:1], s0_frame};
      s5_recomb   <= flag_recomb[4];
      s5_frame    <= flag_frame[4];
    end
  end

  // Gate enables, each for the edge that closes the next cycle
  assign array_enable = recomb_enable | s0_recomb | flag_recomb[1] | flag_recomb[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_gate_enable   <= 1'b1;
      format_gate_enable  <= 1'b1;
      weights_gate_enable <= 1'b1;
    end else begin
      input_gate_enable   <= recomb_enable | correlator_enable | input_access;
      format_gate_enable  <= flag_recomb[3] | flag_recomb[4];
      weights_gate_enable <= load_reading | weights_access;
    end
  end

  // Both array enables carry the same terms. Keep stops synthesis from merging them, so each stays beside its own gate.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      array_i_gate_enable <= 1'b1;
    end else begin
      array_i_gate_enable <= array_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      array_q_gate_enable <= 1'b1;
    end else begin
      array_q_gate_enable <= array_enable;
    end
  end

endmodule
