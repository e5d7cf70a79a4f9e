// ============================================================================
// menai_hre_fourstate_tb.sv   Four-state reset check of the whole RTL
// ============================================================================

`timescale 1ns/1ps

module menai_hre_fourstate_tb;

  localparam real CORE_HALF_PERIOD   = 0.4705;
  localparam real REG_HALF_PERIOD    = 4.0;
  localparam real REG_CLOCK_PHASE    = 0.3;
  localparam int  CORE_RESET_CYCLES  = 8;
  localparam int  REG_RESET_CYCLES   = 4;
  localparam int  BAND_STOP_CYCLES   = 4;
  localparam int  RUN_CORE_CYCLES    = 64;
  localparam int  ACK_TIMEOUT_CYCLES = 64;
  localparam int  REPORT_LIMIT       = 20;

  localparam logic [13:0] ADDRESS_CTRL   = 14'h0000;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0001;
  localparam logic [13:0] ADDRESS_CONFIG = 14'h0009;
  localparam logic [7:0]  LATENCY        = 8'd7;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [127:0] phase_sample;
  logic         phase_valid;
  logic         phase_frame;
  logic         phase_diode;
  logic [15:0]  band_i;
  logic [15:0]  band_q;
  logic         band_valid;
  logic         band_frame;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [13:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int failures      = 0;
  int core_checks   = 0;
  int reg_checks    = 0;
  int core_edges    = 0;
  int reads_done    = 0;
  int core_samples  = 0;
  int reg_samples   = 0;
  int lanes_expected;
  bit core_released = 1'b0;
  bit reg_released  = 1'b0;

  menai_hre dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .phase_sample (phase_sample),
    .phase_valid  (phase_valid),
    .phase_frame  (phase_frame),
    .phase_diode  (phase_diode),
    .band_i       (band_i),
    .band_q       (band_q),
    .band_valid   (band_valid),
    .band_frame   (band_frame),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(REG_CLOCK_PHASE);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  task automatic report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FOURSTATE ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Core outputs
  // No sample is presented, so band_valid must be 0 from the fourth core edge of the reset on.
  always @(negedge core_clk) begin
    if (core_edges >= BAND_STOP_CYCLES) begin
      if (band_valid !== 1'b0) begin
        report($sformatf("band_valid is %b, expected 0", band_valid));
      end
      if (band_frame !== 1'b0) begin
        report($sformatf("band_frame is %b, expected 0", band_frame));
      end
    end
    if (core_released) begin
      core_checks++;
      if (^band_i === 1'bx) begin
        report($sformatf("band_i is %h after core reset", band_i));
      end
      if (^band_q === 1'bx) begin
        report($sformatf("band_q is %h after core reset", band_q));
      end
      if (^scan_out === 1'bx) begin
        report($sformatf("scan_out is %h after core reset", scan_out));
      end
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  // Register port outputs
  always @(negedge reg_clk) begin
    if (reg_released) begin
      reg_checks++;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        report($sformatf("reg_ack is %b after register reset", reg_ack));
      end
      if (reg_error !== 1'b0 && reg_error !== 1'b1) begin
        report($sformatf("reg_error is %b after register reset", reg_error));
      end
      if (^reg_rdata === 1'bx) begin
        report($sformatf("reg_rdata is %h after register reset", reg_rdata));
      end
      if (^scan_out === 1'bx) begin
        report($sformatf("scan_out is %h after register reset", scan_out));
      end
    end
  end

  // One register read through the handshake
  task automatic read_register(input logic [13:0] address, input string name, input logic [31:0] expected,
                               output logic [31:0] data);
    int   waited;
    logic acknowledged;

    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;

    waited       = 0;
    acknowledged = 1'b0;
    data         = 'x;
    while (!acknowledged && waited < ACK_TIMEOUT_CYCLES) begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data         = reg_rdata;
        if (^reg_rdata === 1'bx) begin
          report($sformatf("%s read returned %h", name, reg_rdata));
        end else if (reg_rdata !== expected) begin
          report($sformatf("%s read returned %h, reset value %h", name, reg_rdata, expected));
        end
        if (reg_error !== 1'b0) begin
          report($sformatf("%s read returned reg_error %b", name, reg_error));
        end
        if (reg_error === 1'b0 && ^reg_rdata !== 1'bx) begin
          $display("FOURSTATE read %s = %h, reg_error %b, after %0d reg_clk cycles", name, reg_rdata, reg_error, waited);
        end
      end
    end
    if (!acknowledged) begin
      report($sformatf("%s read not acknowledged within %0d reg_clk cycles", name, ACK_TIMEOUT_CYCLES));
    end

    #1;
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    reads_done++;
  endtask

  // Reset, release and reads
  initial begin
    logic [31:0] data;

    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    phase_sample = 'x;
    phase_valid  = 1'b0;
    phase_frame  = 1'b0;
    phase_diode  = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_clk     = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    if (!$value$plusargs("expected_lanes=%d", lanes_expected)) begin
      lanes_expected = 0;
      report("no +expected_lanes=N given");
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n    = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #1;
        reg_rst_n    = 1'b1;
        reg_released = 1'b1;
      end
    join

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    read_register(ADDRESS_CTRL, "CTRL", 32'h0000_0000, data);
    read_register(ADDRESS_STATUS, "STATUS", 32'h0000_0000, data);

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    // Lane count
    // The sample counts stop here, so that they keep the figures of the
    // recorded runs. Outputs stay checked through the CONFIG read.
    core_samples = core_checks;
    reg_samples  = reg_checks;
    read_register(ADDRESS_CONFIG, "CONFIG", {16'h0000, LATENCY, 8'(lanes_expected)}, data);
    $display("FOURSTATE lanes: %0d seen in CONFIG bits 7:0, %0d expected", data[7:0], lanes_expected);

    if (core_checks == 0 || reg_checks == 0 || reads_done != 3) begin
      report($sformatf("checks not run: core %0d, reg %0d, reads %0d", core_checks, reg_checks, reads_done));
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS: %0d core_clk and %0d reg_clk samples known, CTRL and STATUS read", core_samples, reg_samples);
    end else begin
      $display("FOURSTATE FAIL: %0d problems", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
