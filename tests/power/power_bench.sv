// ============================================================================
// power_bench.sv   Netlist activity in the three power modes
// ============================================================================

`timescale 1ps/1ps

module power_bench;

  localparam longint REG_PERIOD  = 8000;
  localparam longint SCAN_PERIOD = 10000;
  localparam int     CHAINS      = 16;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         phase_valid = 1'b0;
  logic         phase_frame = 1'b0;
  logic         phase_diode = 1'b0;
  logic [127:0] phase_sample = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [13:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire          reg_error;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  band_i;
  wire  [15:0]  band_q;
  wire          band_valid;
  wire          band_frame;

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
  // Dump window and result
  // ============================================================================

  string  mode;
  string  vcd_name;
  longint core_period = 941;
  longint core_high = 470;
  int     errors = 0;
  int     compared = 0;
  longint window_start;
  longint window_end;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("POWER FAIL: %s at %0d ps", message, $time);
  endtask

  task automatic open_window();
    window_start = $time;
    $dumpfile(vcd_name);
    $dumpvars(1, u_dut);
  endtask

  task automatic close_window();
    window_end = $time;
    $dumpflush;
    if (mode == "workload") begin
      $display("POWER compared %0d output samples with the RTL run", compared);
      if (compared == 0)
        fail("no output compared with the RTL run");
    end
    $display("POWER window %0d ps to %0d ps", window_start, window_end);
    if (errors == 0)
      $display("POWER PASS: %s", mode);
    else
      $display("POWER FAIL: %s, %0d errors", mode, errors);
    $finish;
  endtask

  task automatic wait_until(input longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask

  // ============================================================================
  // Workload replay
  // ============================================================================

  // The stimulus holds the ports as the bench drove them in the RTL run, one
  // line per time step. Data inputs follow the clocks by 1 ps, so that no
  // flop behind a zero-delay clock tree takes a value of the same step.
  task automatic replay();
    string        stimulus_name;
    string        response_name;
    int           stimulus;
    int           response;
    longint       time_ps;
    logic [3:0]   clocks;
    logic [199:0] data;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)
        || !$value$plusargs("window_start=%d", window_start) || !$value$plusargs("window_end=%d", window_end)) begin
      fail("workload needs +stimulus=, +response=, +window_start= and +window_end=");
      close_window();
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "r");
    if (stimulus == 0 || response == 0) begin
      fail($sformatf("cannot open %s or %s", stimulus_name, response_name));
      close_window();
    end

    fork
      compare(response);
      begin
        wait_until(window_start);
        open_window();
      end
    join_none

    while ($fscanf(stimulus, "%d %h %h\n", time_ps, clocks, data) == 3) begin
      if (time_ps > window_end)
        break;
      wait_until(time_ps);
      {core_clk, reg_clk, scan_clk} = clocks[3:1];
      #1;
      {core_rst_n, reg_rst_n, scan_en, test_mode, phase_valid, phase_frame, phase_diode} = data[199:193];
      phase_sample = data[191:64];
      {reg_req, reg_write, reg_addr} = data[63:48];
      reg_wdata = data[47:16];
      scan_in = data[15:0];
    end
    wait_until(window_end);
    close_window();
  endtask

  // The RTL outputs are compared at the falling edges once each reset has
  // ended, band and read data only where they are valid.
  int core_ready = 0;
  int reg_ready = 0;

  always @(negedge core_clk)
    core_ready = core_rst_n ? core_ready + 1 : 0;

  always @(negedge reg_clk)
    reg_ready = reg_rst_n ? reg_ready + 1 : 0;

  task automatic compare(input int response);
    longint      time_ps;
    int          domain;
    logic [1:0]  flags;
    logic [31:0] value;

    while ($fscanf(response, "%d %d %b %h\n", time_ps, domain, flags, value) == 4) begin
      if (time_ps >= window_end)
        break;
      wait_until(time_ps);
      if (domain == 0 && core_ready > 8) begin
        compared++;
        if ({band_valid, band_frame} !== flags)
          fail($sformatf("band_valid, band_frame %b%b, RTL %b", band_valid, band_frame, flags));
        else if (flags[1] && {band_i, band_q} !== value)
          fail($sformatf("band %h, RTL %h", {band_i, band_q}, value));
      end
      if (domain == 1 && reg_ready > 4) begin
        compared++;
        if ({reg_ack, reg_error} !== flags)
          fail($sformatf("reg_ack, reg_error %b%b, RTL %b", reg_ack, reg_error, flags));
        else if (flags[1] && reg_rdata !== value)
          fail($sformatf("reg_rdata %h, RTL %h", reg_rdata, value));
      end
    end
  endtask

  // ============================================================================
  // Idle
  // ============================================================================

  // Both resets, then CTRL keeps its reset value 0, so both engines stay
  // disabled. The register port and the phase inputs are held still.
  task automatic idle();
    int cycles = 1024;

    void'($value$plusargs("cycles=%d", cycles));
    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      forever begin
        #(REG_PERIOD / 2) reg_clk = 1'b1;
        #(REG_PERIOD / 2) reg_clk = 1'b0;
      end
    join_none

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // The gate-enable registers reset to 1 and fall a few cycles later.
    repeat (64) @(negedge core_clk);
    @(posedge core_clk);
    open_window();
    repeat (cycles) @(posedge core_clk);
    close_window();
  endtask

  // ============================================================================
  // Shift
  // ============================================================================

  // Every chain takes its own xorshift sequence. The chains are filled before
  // the window opens, so no flop still holds an unknown value in it.
  int unsigned chain_state [CHAINS];

  function automatic logic next_bit(int chain);
    int unsigned state = chain_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    chain_state[chain] = state;
    return state[0];
  endfunction

  task automatic shift();
    int fill = 512;
    int shifts = 512;

    void'($value$plusargs("fill=%d", fill));
    void'($value$plusargs("shifts=%d", shifts));
    for (int chain = 0; chain < CHAINS; chain++)
      chain_state[chain] = 32'h9E37_79B9 + 32'h0101_0101 * (chain + 1);

    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < fill + shifts; step++) begin
      if (step == fill)
        open_window();
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    close_window();
  endtask

  // ============================================================================
  // Mode
  // ============================================================================

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("vcd=%s", vcd_name)) begin
      $display("POWER FAIL: +mode= and +vcd= are required");
      $finish;
    end

    // The speed grade gives its core_clk period in ps. The high phase is
    // rounded down, as the main testbench does.
    void'($value$plusargs("core_period_ps=%d", core_period));
    core_high = core_period / 2;
    $display("POWER core_clk period %0d ps", core_period);

    if (mode == "workload")
      replay();
    else if (mode == "idle")
      idle();
    else if (mode == "shift")
      shift();
    else begin
      $display("POWER FAIL: unknown mode %s", mode);
      $finish;
    end
  end

endmodule
