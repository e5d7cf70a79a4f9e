// ============================================================================
// power_workload_record.sv   Port record of the workload test
// ============================================================================

`timescale 1ps/1ps

module power_workload_record;

  // ============================================================================
  // Files
  // ============================================================================

  string stimulus_name;
  string response_name;
  int    stimulus;
  int    response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("POWER FAIL: record: +stimulus= and +response= must name files");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "w");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $display("POWER FAIL: record: cannot open %s or %s", stimulus_name, response_name);
      $finish;
    end
  end

  // The unit is 1 ps, so that $time gives picoseconds.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ============================================================================
  // Inputs
  // ============================================================================

  // Clocks first, then the data inputs, in the order that the replay bench
  // unpacks them.
  wire [3:0] clocks = {menai_hre_tb.core_clk, menai_hre_tb.reg_clk, menai_hre_tb.scan_clk, 1'b0};
  wire [199:0] data = {
    menai_hre_tb.core_rst_n, menai_hre_tb.reg_rst_n, menai_hre_tb.scan_en, menai_hre_tb.test_mode,
    menai_hre_tb.phase_valid, menai_hre_tb.phase_frame, menai_hre_tb.phase_diode, 1'b0,
    menai_hre_tb.phase_sample,
    menai_hre_tb.reg_req, menai_hre_tb.reg_write, menai_hre_tb.reg_addr,
    menai_hre_tb.reg_wdata,
    menai_hre_tb.scan_in
  };

  // Several changes in one time step give several lines, and only the last
  // one is replayed.
  always @(clocks or data) begin
    if (stimulus != 0)
      $fwrite(stimulus, "%0d %h %h\n", now_ps(), clocks, data);
  end

  // ============================================================================
  // Outputs at the falling edges
  // ============================================================================

  always @(negedge menai_hre_tb.core_clk) begin
    if (response != 0)
      $fwrite(response, "%0d c %b %b %h %h\n", now_ps(), menai_hre_tb.band_valid, menai_hre_tb.band_frame,
              menai_hre_tb.band_i, menai_hre_tb.band_q);
  end

  always @(negedge menai_hre_tb.reg_clk) begin
    if (response != 0)
      $fwrite(response, "%0d r %b %b %h\n", now_ps(), menai_hre_tb.reg_ack, menai_hre_tb.reg_error,
              menai_hre_tb.reg_rdata);
  end

  // ============================================================================
  // Sustained window
  // ============================================================================

  initial begin
    wait (menai_hre_tb.window_from >= 0);
    @(posedge menai_hre_tb.core_clk);
    $fwrite(response, "%0d window_start\n", now_ps());
    wait (menai_hre_tb.window_to >= 0);
    @(posedge menai_hre_tb.core_clk);
    $fwrite(response, "%0d window_end\n", now_ps());
    $fflush(response);
    $fflush(stimulus);
  end

endmodule
