// ============================================================================
// menai_hre_tb.sv   Self-checking top-level testbench of Menai-HRE
// ============================================================================

module menai_hre_tb;

  // --------------------------------------------------------------------------
  // Script encoding, written by model/make_cases.py
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_PLAY     = 8'h01;
  localparam logic [7:0] OP_IDLE     = 8'h02;
  localparam logic [7:0] OP_REG      = 8'h10;
  localparam logic [7:0] OP_JOIN     = 8'h11;
  localparam logic [7:0] OP_POLL     = 8'h12;
  localparam logic [7:0] OP_BOUND    = 8'h14;
  localparam logic [7:0] OP_SCHED    = 8'h20;
  localparam logic [7:0] OP_CRST     = 8'h21;
  localparam logic [7:0] OP_RRST     = 8'h22;
  localparam logic [7:0] OP_WAITRST  = 8'h23;
  localparam logic [7:0] OP_LATENCY  = 8'h30;
  localparam logic [7:0] OP_WINDOW   = 8'h31;
  localparam logic [7:0] OP_CHKBANK  = 8'h32;
  localparam logic [7:0] OP_WATCHDOG = 8'h34;

  localparam int F_WRITE       = 0;
  localparam int F_ERROR       = 1;
  localparam int F_BACKGROUND  = 2;
  localparam int F_CONDITIONAL = 3;
  localparam int F_MASKED      = 4;
  localparam int F_TIMED       = 5;
  localparam int F_MARK        = 6;
  localparam int F_LENIENT     = 7;

  localparam int OUTCOME_NORMAL  = 0;
  localparam int OUTCOME_ERROR   = 1;
  localparam int OUTCOME_ABANDON = 2;

  localparam logic [3:0] CODE_NONE    = 4'd0;
  localparam logic [3:0] CODE_RESULT  = 4'd1;
  localparam logic [3:0] CODE_FALLING = 4'd2;
  localparam logic [3:0] CODE_RISING  = 4'd3;
  localparam logic [3:0] CODE_SWAP    = 4'd4;
  localparam logic [3:0] CODE_FREE    = 4'd5;
  localparam logic [3:0] CODE_PROBE   = 4'd6;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int STIM_DEPTH   = 16384;
  localparam int POOL_DEPTH   = 512;
  localparam int IMAGE_DEPTH  = 4608;
  localparam int IMAGE_WORDS  = 288;
  localparam int LATENCY      = 7;
  localparam int REG_PERIOD_PS  = 8000;
  localparam int SCAN_PERIOD_PS = 10000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [127:0] phase_sample = '0;
  logic         phase_valid = 1'b0;
  logic         phase_frame = 1'b0;
  logic         phase_diode = 1'b0;
  logic [15:0]  band_i;
  logic [15:0]  band_q;
  logic         band_valid;
  logic         band_frame;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [13:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [127:0] script [SCRIPT_DEPTH];
  logic [51:0]  stim [STIM_DEPTH];
  logic [31:0]  alternate [STIM_DEPTH];
  logic [127:0] pool [POOL_DEPTH];
  logic [63:0]  image [IMAGE_DEPTH];

  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    command_index = 0;
  int    cycle = 0;

  // --------------------------------------------------------------------------
  // Common helpers
  // --------------------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (core cycle %0d, command %0d, %0.3f ns)", message, cycle, command_index,
             $realtime);
    errors = errors + 1;
    if (errors >= 8)
      $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int core_period_ps = 941;
  int core_high_ps = 470;
  int reg_phase_ps = 1000;

  task automatic run_core_clock();
    forever begin
      #(real'(core_period_ps - core_high_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(real'(reg_phase_ps) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(REG_PERIOD_PS / 2) / 1000.0);
      reg_clk = 1'b0;
      #(real'(REG_PERIOD_PS / 2) / 1000.0);
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #(real'(SCAN_PERIOD_PS / 2) / 1000.0);
      scan_clk = ~scan_clk;
    end
  endtask

  // --------------------------------------------------------------------------
  // Core side: resets, sample driver and band checker
  // --------------------------------------------------------------------------

  longint core_tick_ps = 0;
  event   core_tick;
  event   play_done;

  int crst_fall_at = -1;
  int crst_release_at = 8;
  int crst_falls = 1;
  bit in_core_reset = 1'b1;
  int check_from = 4;

  int play_position = 0;
  int play_left = 0;
  bit play_repeat = 1'b0;

  logic [3:0]  history_code [16];
  logic [15:0] history_i [16];
  logic [15:0] history_q [16];
  logic [31:0] history_alternate [16];
  logic        history_frame [16];
  logic        history_valid [16];
  int          history_entry [16];

  bit          hold_known = 1'b0;
  logic [15:0] hold_i = '0;
  logic [15:0] hold_q = '0;
  bit          falling_gone = 1'b0;
  bit          rising_seen = 1'b0;
  bit          swap_seen = 1'b0;

  bit probe_armed = 1'b0;
  int probe_cycle = -1;
  int probe_slot = 0;
  int latency_measured = -1;

  int window_from = -1;
  int window_to = -1;
  int window_results = 0;

  task automatic compare_result(input int slot, input string what);
    if (band_i !== history_i[slot] || band_q !== history_q[slot] || band_frame !== history_frame[slot])
      fail($sformatf("%s: band %04h %04h frame %0d, expected %04h %04h frame %0d (entry %0d)", what,
                     band_i, band_q, band_frame, history_i[slot], history_q[slot],
                     history_frame[slot], history_entry[slot]));
  endtask

  task automatic check_band();
    int          slot;
    logic [3:0]  code;
    logic [31:0] result;

    if (probe_cycle >= 0 && cycle > probe_cycle) begin
      if (band_valid) begin
        latency_measured = cycle - probe_cycle;
        $display("FIGURE latency_cycles %0d", latency_measured);
        if (latency_measured != LATENCY)
          fail($sformatf("latency %0d cycles, expected %0d", latency_measured, LATENCY));
        compare_result(probe_slot, "latency probe");
        probe_cycle = -1;
        hold_i = band_i;
        hold_q = band_q;
        hold_known = 1'b1;
        return;
      end
      if (cycle - probe_cycle > 20) begin
        fail("no result for the latency probe");
        probe_cycle = -1;
      end
    end

    if (cycle >= check_from && cycle > LATENCY) begin
      slot = (cycle - LATENCY) % 16;
      code = history_code[slot];
      result = {band_i, band_q};
      if (code != CODE_FALLING && code != CODE_NONE)
        falling_gone = 1'b0;
      if (code != CODE_RISING && code != CODE_NONE)
        rising_seen = 1'b0;
      if (code != CODE_SWAP)
        swap_seen = 1'b0;
      case (code)
        CODE_NONE: begin
          if (band_valid)
            fail($sformatf("band_valid without an accepted sample (entry %0d)", history_entry[slot]));
        end
        CODE_RESULT: begin
          if (!band_valid)
            fail($sformatf("missing result (entry %0d)", history_entry[slot]));
          else
            compare_result(slot, "result");
        end
        CODE_FALLING: begin
          if (band_valid) begin
            if (falling_gone)
              fail($sformatf("result after recombination stopped (entry %0d)", history_entry[slot]));
            compare_result(slot, "result while stopping");
          end
          else if (history_valid[slot]) begin
            falling_gone = 1'b1;
          end
        end
        CODE_RISING: begin
          if (band_valid) begin
            rising_seen = 1'b1;
            compare_result(slot, "result while starting");
          end
          else if (rising_seen) begin
            fail($sformatf("result missing after recombination started (entry %0d)", history_entry[slot]));
          end
        end
        CODE_SWAP: begin
          if (!band_valid)
            fail($sformatf("missing result in a set change (entry %0d)", history_entry[slot]));
          else if (band_frame !== history_frame[slot])
            fail($sformatf("band_frame %0d in a set change (entry %0d)", band_frame, history_entry[slot]));
          else if (result == history_alternate[slot] && result != {history_i[slot], history_q[slot]})
            swap_seen = 1'b1;
          else if (result == {history_i[slot], history_q[slot]}) begin
            if (swap_seen && result != history_alternate[slot])
              fail($sformatf("old weight set after the new one (entry %0d)", history_entry[slot]));
          end
          else begin
            fail($sformatf("band %08h is neither set: %04h%04h or %08h (entry %0d)", result,
                           history_i[slot], history_q[slot], history_alternate[slot],
                           history_entry[slot]));
          end
        end
        default: ;
      endcase
      if (band_valid && cycle - LATENCY >= window_from && window_from >= 0
          && (window_to < 0 || cycle - LATENCY <= window_to))
        window_results = window_results + 1;
    end

    if (band_valid && !in_core_reset) begin
      hold_i = band_i;
      hold_q = band_q;
      hold_known = 1'b1;
    end
    else if (hold_known && !in_core_reset) begin
      if (band_i !== hold_i || band_q !== hold_q || band_frame !== 1'b0)
        fail($sformatf("band outputs %04h %04h frame %0d not held at %04h %04h", band_i, band_q,
                       band_frame, hold_i, hold_q));
    end
  endtask

  task automatic present();
    int          slot;
    logic [51:0] entry;
    logic [3:0]  code;

    slot = cycle % 16;
    if (play_left > 0) begin
      entry = stim[play_position];
      code = entry[51:48];
      phase_valid = entry[44];
      if (entry[44]) begin
        phase_sample = pool[entry[40:32]];
        phase_frame = entry[45];
        phase_diode = entry[46];
      end
      else begin
        phase_sample = {next_random(), next_random(), next_random(), next_random()};
        phase_frame = next_random() % 2 == 1;
        phase_diode = next_random() % 2 == 1;
      end
      history_code[slot] = code;
      history_i[slot] = entry[31:16];
      history_q[slot] = entry[15:0];
      history_alternate[slot] = alternate[play_position];
      history_frame[slot] = entry[45] & entry[44];
      history_valid[slot] = entry[44];
      history_entry[slot] = play_position;
      if (code == CODE_PROBE) begin
        if (!probe_armed)
          fail("latency probe without OP_LATENCY");
        probe_armed = 1'b0;
        probe_cycle = cycle;
        probe_slot = slot;
      end
      if (!play_repeat)
        play_position = play_position + 1;
      play_left = play_left - 1;
      if (play_left == 0)
        -> play_done;
    end
    else begin
      phase_valid = 1'b0;
      phase_sample = {next_random(), next_random(), next_random(), next_random()};
      phase_frame = next_random() % 2 == 1;
      phase_diode = next_random() % 2 == 1;
      history_code[slot] = CODE_NONE;
      history_valid[slot] = 1'b0;
      history_entry[slot] = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  // The sign-off bench must not reach inside the design, so the gates are seen
  // only in the gate bench, which adds tb/menai_hre_gate_monitor.sv and +gates.
  localparam int REGIONS = 10;

  function automatic string region_name(input int region);
    case (region)
      0:       return "input";
      1:       return "array_i";
      2:       return "array_q";
      3:       return "format";
      4:       return "weights";
      5:       return "corr_a";
      6:       return "corr_b";
      7:       return "dump";
      8:       return "counts_off";
      default: return "counts_on";
    endcase
  endfunction

  bit   gate_checks = 1'b0;
  bit   gate_bound [REGIONS];
  int   gate_edges [REGIONS];
  int   gate_judged [REGIONS];

  // What the bench knows of the state that opens the gates
  int   settled_from = 14;
  int   request_seen_at = -1000;
  bit   enables_known = 1'b1;
  logic recomb_on = 1'b0;
  logic correlator_on = 1'b0;
  bit   control_in_flight = 1'b0;
  int   recomb_sample_at = -1000;
  int   correlator_sample_at = -1000;
  int   frame_at = -1000;
  int   clear_end_by = -1000;

  // Correlator drain, set from +lanes
  // A length end is decided 2 cycles after its last sample, its snapshot is taken
  // 3 cycles later, and its dump of D = 2 x LANES + 6 cycles follows. The rule
  // waits those 5 + D cycles and the 13 more that it had as margin at 8 lanes (40).
  int   lanes = 8;
  int   drain_cycles = 40;

  // Each rule names when the specification lets the region's gate open, and
  // the clock must then be stopped in every cycle that none of those terms can
  // hold (Menai-HRE Specification, section 10.2, Regions and gate enables).
  // The margins cover the one-cycle-ahead enable register and the pipeline.
  function automatic bit gate_must_stop(input int region);
    bit settled;
    bit requests_quiet;
    bit recomb_off;
    bit correlator_off;
    bit correlator_drained;

    settled            = !in_core_reset && cycle >= settled_from;
    requests_quiet     = cycle - request_seen_at >= 4;
    recomb_off         = enables_known && !recomb_on;
    correlator_off     = enables_known && !correlator_on;
    correlator_drained = cycle - correlator_sample_at >= drain_cycles;
    if (!settled)
      return 1'b0;
    case (region)
      // input: an engine is enabled, an accepted sample is on its way into S1,
      // or an offset write is pending
      0: return requests_quiet && recomb_off && correlator_off
                && cycle - recomb_sample_at >= 4 && cycle - correlator_sample_at >= 4;
      // array_i and array_q: recombination is enabled, a sample is on its way
      // into S2 to S4, or a swap is due
      1, 2: return recomb_off && cycle - recomb_sample_at >= 8;
      // format: recombination is enabled, or a sample is on its way into S5 or S6
      3: return recomb_off && cycle - recomb_sample_at >= 11;
      // weights: a shadow load, a swap, or a host weight access is pending
      4: return requests_quiet && cycle - frame_at >= 4;
      // corr_a and corr_b: the correlator is enabled, a sample is on its way
      // into S2 to S4, or a snapshot is pending
      5, 6: return correlator_off && correlator_drained;
      // dump, counts_off and counts_on: a dump, a clear, or a host entry or
      // count read is pending
      default: return requests_quiet && correlator_drained && cycle > clear_end_by;
    endcase
  endfunction

  task automatic check_gates();
    if (cycle == 2) begin
      for (int region = 0; region < REGIONS; region++) begin
        if (!gate_bound[region])
          fail($sformatf("no monitor on the %s clock gate", region_name(region)));
      end
    end
    for (int region = 0; region < REGIONS; region++) begin
      if (gate_must_stop(region)) begin
        gate_judged[region] = gate_judged[region] + 1;
        if (gate_edges[region] != 0)
          fail($sformatf("%s clock ran while nothing may open its gate", region_name(region)));
      end
      gate_edges[region] = 0;
    end
  endtask

  task automatic note_gate_terms();
    if (host_waiting || in_reg_reset)
      request_seen_at = cycle;
    if (phase_valid) begin
      if (!enables_known || recomb_on)
        recomb_sample_at = cycle;
      if (!enables_known || correlator_on)
        correlator_sample_at = cycle;
      if (phase_frame)
        frame_at = cycle;
    end
  endtask

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    core_tick_ps = now_ps();
    if (crst_fall_at >= 0 && cycle == crst_fall_at) begin
      core_rst_n = 1'b0;
      in_core_reset = 1'b1;
      crst_falls = crst_falls + 1;
      check_from = cycle + 4;
      crst_fall_at = -1;
      enables_known = 1'b0;
    end
    if (crst_release_at >= 0 && cycle == crst_release_at) begin
      core_rst_n = 1'b1;
      in_core_reset = 1'b0;
      crst_release_at = -1;
      hold_i = '0;
      hold_q = '0;
      hold_known = 1'b1;
      settled_from = cycle + 6;
      enables_known = !control_in_flight;
      recomb_on = 1'b0;
      correlator_on = 1'b0;
    end
    check_band();
    if (gate_checks)
      check_gates();
    present();
    note_gate_terms();
    -> core_tick;
  end

  // --------------------------------------------------------------------------
  // Register side: reset and handshake monitor
  // --------------------------------------------------------------------------

  int     reg_cycle = 0;
  longint reg_tick_ps = 0;
  event   reg_tick;

  int rrst_fall_at = -1;
  int rrst_release_at = 4;
  int rrst_falls = 1;
  bit in_reg_reset = 1'b1;
  int reg_reset_age = 0;
  int reg_quiet_until = -1;
  bit host_waiting = 1'b0;
  bit ack_last = 1'b0;

  always @(negedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_tick_ps = now_ps();
    if (rrst_fall_at >= 0 && reg_cycle == rrst_fall_at) begin
      reg_rst_n = 1'b0;
      in_reg_reset = 1'b1;
      reg_reset_age = 0;
      rrst_falls = rrst_falls + 1;
      rrst_fall_at = -1;
    end
    else if (in_reg_reset) begin
      reg_reset_age = reg_reset_age + 1;
    end
    if (rrst_release_at >= 0 && reg_cycle == rrst_release_at) begin
      reg_rst_n = 1'b1;
      in_reg_reset = 1'b0;
      rrst_release_at = -1;
      reg_quiet_until = reg_cycle + 2;
    end

    // reg_ack may still rise in the first two cycles of reg_rst_n, before its
    // synchronizer has acted, and such an acknowledge completes the request.
    if (in_reg_reset) begin
      if (reg_reset_age >= 3 && (reg_ack !== 1'b0 || reg_error !== 1'b0 || reg_rdata !== 32'h0))
        fail($sformatf("register port outputs %0d %0d %08h during reg_rst_n", reg_ack, reg_error, reg_rdata));
    end
    else begin
      if (reg_cycle <= reg_quiet_until && reg_ack !== 1'b0)
        fail("reg_ack within 2 cycles of the end of reg_rst_n");
      if (reg_ack === 1'b1 && !host_waiting)
        fail("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_last)
        fail("reg_ack longer than one cycle");
    end
    ack_last = reg_ack === 1'b1;
    -> reg_tick;
  end

  // --------------------------------------------------------------------------
  // Register host
  // --------------------------------------------------------------------------

  bit     race_armed = 1'b0;
  logic   race_core = 1'b0;
  logic   race_reg = 1'b0;
  int     race_core_delay = 0;
  int     race_core_length = 8;
  int     race_reg_delay = 0;
  int     race_reg_length = 4;
  int     race_allow = 1;
  int     race_effect = 0;
  int     timed_bound = 0;
  int     mark_cycle = 0;
  bit     background_busy = 1'b0;
  int     background_start = 0;
  int     background_ack = 0;
  logic [127:0] background_command = '0;
  int           request_count = 0;
  int           request_longest = 0;
  int           outcome_count [3] = '{0, 0, 0};
  logic [31:0]  host_rdata = '0;

  function automatic bit resets_pending();
    return in_core_reset || crst_fall_at >= 0 || crst_release_at >= 0 || in_reg_reset
           || rrst_fall_at >= 0 || rrst_release_at >= 0;
  endfunction

  task automatic align_reg();
    if (reg_tick_ps != now_ps())
      @(reg_tick);
  endtask

  task automatic align_core();
    if (core_tick_ps != now_ps())
      @(core_tick);
  endtask

  task automatic schedule_race();
    int     raise_at;
    longint raise_ps;
    int     core_fall;

    raise_at = reg_cycle;
    if (race_reg && raise_at + race_reg_delay < reg_cycle + 1)
      raise_at = reg_cycle + 1 - race_reg_delay;
    forever begin
      raise_ps = reg_tick_ps + longint'(raise_at - reg_cycle) * REG_PERIOD_PS;
      core_fall = cycle + int'((raise_ps - core_tick_ps + core_period_ps - 1) / core_period_ps)
                  + race_core_delay;
      if (!race_core || core_fall >= cycle + 1)
        break;
      raise_at = raise_at + 1;
    end
    if (race_core) begin
      crst_fall_at = core_fall;
      crst_release_at = core_fall + race_core_length;
    end
    if (race_reg) begin
      rrst_fall_at = raise_at + race_reg_delay;
      rrst_release_at = raise_at + race_reg_delay + race_reg_length;
    end
    while (reg_cycle < raise_at)
      @(reg_tick);
  endtask

  task automatic host_request(input logic [127:0] command);
    logic [7:0]  flags;
    logic [15:0] field;
    logic [31:0] data;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] rdata;
    bit          error;
    bit          race;
    bit          core_overlap;
    int          outcome;
    int          raised_at;
    int          core_falls_at_raise;
    int          reg_falls_at_raise;
    int          allow;
    int          bound;
    int          ack_cycle;
    int          raised_cycle;
    bit          control_write;
    bit          control_known;

    flags = command[119:112];
    field = command[111:96];
    data = command[95:64];
    value_a = command[63:32];
    value_b = command[31:0];
    race = race_armed;
    race_armed = 1'b0;
    bound = timed_bound;

    if (field[14]) begin
      while (in_reg_reset || rrst_fall_at >= 0 || rrst_release_at >= 0)
        @(reg_tick);
      align_reg();
    end
    else if (field[15]) begin
      while (in_core_reset || crst_fall_at >= 0 || crst_release_at >= 0)
        @(core_tick);
      @(reg_tick);
    end
    else begin
      align_reg();
    end
    if (race)
      schedule_race();

    reg_req = 1'b1;
    reg_write = flags[F_WRITE];
    reg_addr = field[13:0];
    reg_wdata = flags[F_WRITE] ? data : 32'h0;
    host_waiting = 1'b1;
    control_write = flags[F_WRITE] && field[13:0] == 14'h0000;
    control_known = enables_known;
    if (control_write) begin
      control_in_flight = 1'b1;
      enables_known = 1'b0;
    end
    raised_at = reg_cycle;
    raised_cycle = cycle;
    core_overlap = in_core_reset;
    core_falls_at_raise = crst_falls;
    reg_falls_at_raise = rrst_falls;
    if (flags[F_MARK])
      mark_cycle = cycle;

    outcome = -1;
    rdata = '0;
    error = 1'b0;
    while (outcome < 0) begin
      @(reg_tick);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        error = reg_error;
        outcome = error ? OUTCOME_ERROR : OUTCOME_NORMAL;
      end
      else if (in_reg_reset && reg_reset_age >= 3 && rrst_falls != reg_falls_at_raise) begin
        outcome = OUTCOME_ABANDON;
      end
      else if (reg_cycle - raised_at > 500) begin
        fail($sformatf("no reg_ack for address %04h", field[13:0]));
        outcome = OUTCOME_ABANDON;
      end
    end
    host_waiting = 1'b0;
    ack_cycle = cycle;
    request_count = request_count + 1;
    if (!race && !flags[F_LENIENT] && outcome != OUTCOME_ABANDON
        && ack_cycle - raised_cycle > request_longest)
      request_longest = ack_cycle - raised_cycle;
    if (race || flags[F_LENIENT])
      outcome_count[outcome] = outcome_count[outcome] + 1;
    host_rdata = rdata;
    if (flags[F_BACKGROUND])
      background_ack = cycle;
    core_overlap = core_overlap || in_core_reset || crst_falls != core_falls_at_raise;

    // engine enables and clears, for the clock-gate rules
    if (control_write) begin
      control_in_flight = 1'b0;
      if (core_overlap || in_core_reset || outcome == OUTCOME_ABANDON) begin
        enables_known = 1'b0;
      end
      else if (outcome == OUTCOME_NORMAL) begin
        enables_known = 1'b1;
        recomb_on = data[0];
        correlator_on = data[1];
      end
      else begin
        enables_known = control_known;
      end
    end
    if (flags[F_WRITE] && field[13:0] == 14'h0006
        && (outcome != OUTCOME_ERROR || core_overlap) && cycle + 270 > clear_end_by)
      clear_end_by = cycle + 270;

    if (outcome != OUTCOME_ABANDON)
      @(reg_tick);
    reg_req = 1'b0;

    // outcome check
    if (race)
      allow = race_allow;
    else if (flags[F_LENIENT])
      allow = 1 | (core_overlap ? 2 : 0) | (rrst_falls != reg_falls_at_raise ? 4 : 0);
    else
      allow = flags[F_ERROR] ? 2 : 1;
    if (((allow >> outcome) & 1) == 0)
      fail($sformatf("%s %04h ended with outcome %0d, allowed %0d (rdata %08h)",
                     flags[F_WRITE] ? "write" : "read", field[13:0], outcome, allow, rdata));
    if (race || flags[F_LENIENT])
      race_effect = outcome;

    // data check
    if (outcome == OUTCOME_ERROR && rdata !== 32'h0)
      fail($sformatf("reg_rdata %08h with reg_error at %04h", rdata, field[13:0]));
    if (outcome == OUTCOME_NORMAL) begin
      if (flags[F_WRITE]) begin
        if (rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h for a write to %04h", rdata, field[13:0]));
      end
      else if (flags[F_CONDITIONAL]) begin
        if (race_effect == OUTCOME_NORMAL && rdata !== value_a)
          fail($sformatf("read %04h gave %08h, expected %08h after an executed request",
                         field[13:0], rdata, value_a));
        else if (race_effect == OUTCOME_ERROR && rdata !== value_b)
          fail($sformatf("read %04h gave %08h, expected %08h after a refused request",
                         field[13:0], rdata, value_b));
        else if (race_effect == OUTCOME_ABANDON) begin
          if (rdata === value_a && value_a !== value_b)
            race_effect = OUTCOME_NORMAL;
          else if (rdata === value_b && value_a !== value_b)
            race_effect = OUTCOME_ERROR;
          else if (rdata !== value_a)
            fail($sformatf("read %04h gave %08h, expected %08h or %08h after an abandoned request",
                           field[13:0], rdata, value_a, value_b));
        end
      end
      else if (race || flags[F_LENIENT]) begin
        if (rdata !== value_a && rdata !== value_b)
          fail($sformatf("read %04h gave %08h, expected %08h or %08h", field[13:0], rdata,
                         value_a, value_b));
      end
      else if (flags[F_MASKED]) begin
        if (((rdata ^ value_a) & value_b) != 0)
          fail($sformatf("read %04h gave %08h, expected %08h under mask %08h", field[13:0], rdata,
                         value_a, value_b));
      end
      else if (rdata !== value_a) begin
        fail($sformatf("read %04h gave %08h, expected %08h", field[13:0], rdata, value_a));
      end
    end

    if (flags[F_TIMED] && ack_cycle - mark_cycle > bound)
      fail($sformatf("request finished %0d cycles after the marked one, beyond %0d that the check needs",
                     ack_cycle - mark_cycle, bound));

    // A race returns in the first reg_clk cycle after its resets have ended.
    if (race) begin
      while (resets_pending())
        @(core_tick or reg_tick);
    end
    else if (!flags[F_BACKGROUND] && next_random() % 4 == 0) begin
      repeat (1 + next_random() % 2)
        @(reg_tick);
    end
  endtask

  task automatic host_read_check(input logic [13:0] address, input logic [31:0] expected);
    logic [127:0] command;
    command = {OP_REG, 8'h00, 2'b00, address, 32'h0, expected, 32'h0};
    host_request(command);
  endtask

  task automatic check_bank(input int bank, input int base, input logic [31:0] selection);
    int          entry;
    int          groups;
    logic [63:0] value;

    // bit r of the row mask selects the 16 entries of reference phase r
    groups = int'(selection[31:16]);
    for (int r = 0; r < 16; r++) begin
      if (selection[r]) begin
        for (int j = 0; j < 16; j++) begin
          entry = r * 16 + j;
          value = image[base + entry];
          host_read_check(14'(32'h2000 + 512 * bank + 2 * entry), value[31:0]);
          host_read_check(14'(32'h2000 + 512 * bank + 2 * entry + 1), value[63:32]);
        end
      end
    end
    for (int g = 0; g < groups; g++) begin
      value = image[base + 256 + g];
      host_read_check(14'(32'h2400 + 64 * bank + 2 * g), value[31:0]);
      host_read_check(14'(32'h2400 + 64 * bank + 2 * g + 1), value[63:32]);
    end
  endtask

  task automatic poll(input logic [127:0] command);
    logic [127:0] read;
    int           tries;

    read = {OP_REG, 8'h10, command[111:96], 32'h0, 32'h0, 32'h0};
    tries = 0;
    forever begin
      host_request(read);
      if ((host_rdata & command[31:0]) == command[63:32])
        break;
      tries = tries + 1;
      if (tries >= int'(command[95:64])) begin
        fail($sformatf("poll of %04h still reads %08h", command[109:96], host_rdata));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Script runner
  // --------------------------------------------------------------------------

  longint watchdog_ps = 64'd10_000_000_000;

  task automatic run_watchdog();
    forever begin
      #1000.0;
      if (now_ps() > watchdog_ps) begin
        $display("BENCH FAIL: watchdog at %0.3f ns, command %0d", $realtime, command_index);
        $finish;
      end
    end
  endtask

  task automatic finish_test();
    align_core();
    repeat (16)
      @(core_tick);
    if (background_busy)
      fail("background request still open at the end");
    if (latency_measured < 0)
      fail("latency was not measured");
    latency_measured = -1;
  endtask

  task automatic finish_run();
    if (gate_checks) begin
      for (int region = 0; region < REGIONS; region++) begin
        $display("clock gate %s stopped as required in %0d judged cycles", region_name(region),
                 gate_judged[region]);
        if (gate_judged[region] == 0)
          fail($sformatf("no cycle in which the %s clock had to be stopped", region_name(region)));
      end
    end
    if (window_from >= 0) begin
      $display("FIGURE band_per_kcycle %0d", (window_results * 1000 + (window_to - window_from + 1) / 2)
                                             / (window_to - window_from + 1));
      $display("FIGURE sustained_start_ns %0d", window_from * core_period_ps / 1000);
      $display("FIGURE sustained_end_ns %0d", (window_to + 1) * core_period_ps / 1000);
    end
    $display("register requests %0d, longest %0d core cycles; raced requests executed %0d, refused %0d, abandoned %0d",
             request_count, request_longest, outcome_count[0], outcome_count[1], outcome_count[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic run_script();
    logic [127:0] command;
    logic [7:0]   op;
    logic [7:0]   flags;

    forever begin
      command = script[command_index];
      op = command[127:120];
      flags = command[119:112];
      case (op)
        OP_END: begin
          finish_test();
          return;
        end
        OP_WATCHDOG: begin
          watchdog_ps = now_ps() + longint'(command[95:64]) * 1_000_000;
        end
        OP_PLAY: begin
          align_core();
          if (command[63:32] != 0) begin
            play_position = int'(command[95:64]);
            play_repeat = flags[0];
            play_left = int'(command[63:32]);
            @(play_done);
          end
        end
        OP_IDLE: begin
          align_core();
          repeat (int'(command[63:32]))
            @(core_tick);
        end
        OP_REG: begin
          if (flags[F_BACKGROUND]) begin
            if (background_busy)
              fail("two background requests");
            align_core();
            background_busy = 1'b1;
            background_start = cycle;
            background_command = command;
            fork
              begin
                host_request(background_command);
                background_busy = 1'b0;
              end
            join_none
          end
          else begin
            host_request(command);
          end
        end
        OP_JOIN: begin
          if (flags[0]) begin
            while (background_busy)
              @(core_tick or reg_tick);
          end
          else begin
            if (background_busy)
              fail("background request not acknowledged within its window");
            else if (background_ack - background_start > int'(command[63:32]))
              fail($sformatf("background request took %0d cycles, beyond the window of %0d",
                             background_ack - background_start, command[63:32]));
            while (background_busy)
              @(core_tick or reg_tick);
          end
        end
        OP_POLL: begin
          poll(command);
        end
        OP_BOUND: begin
          timed_bound = int'(command[95:64]);
        end
        OP_SCHED: begin
          race_armed = 1'b1;
          race_core = flags[0];
          race_reg = flags[1];
          race_core_delay = int'(signed'(command[95:80]));
          race_core_length = int'(command[79:64]);
          race_reg_delay = int'(signed'(command[63:48]));
          race_reg_length = int'(command[47:32]);
          race_allow = int'(command[31:0]);
        end
        OP_CRST: begin
          align_core();
          crst_fall_at = cycle + int'(command[95:64]);
          crst_release_at = crst_fall_at + int'(command[63:32]);
        end
        OP_RRST: begin
          rrst_fall_at = reg_cycle + int'(command[95:64]);
          rrst_release_at = rrst_fall_at + int'(command[63:32]);
        end
        OP_WAITRST: begin
          while (resets_pending())
            @(core_tick or reg_tick);
        end
        OP_LATENCY: begin
          probe_armed = 1'b1;
        end
        OP_WINDOW: begin
          align_core();
          if (command[95:64] != 0)
            window_from = cycle + 1;
          else
            window_to = cycle;
        end
        OP_CHKBANK: begin
          check_bank(int'(command[95:64]), int'(command[63:32]) * IMAGE_WORDS, command[31:0]);
        end
        default: begin
          fail($sformatf("unknown script operation %02h", op));
          $finish;
        end
      endcase
      command_index = command_index + 1;
    end
  endtask

  // Every generated script opens with its watchdog, so a missing or unread
  // script is caught here and not run as the previous test again.
  task automatic load_case(input string name);
    script[0] = '0;
    $readmemh({"tests/cases/", name, ".script.hex"}, script);
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".alt.hex"}, alternate);
    $readmemh({"tests/cases/", name, ".image.hex"}, image);
    if (script[0][127:120] !== OP_WATCHDOG) begin
      $display("BENCH FAIL: no script for test %s", name);
      $finish;
    end
    command_index = 0;
  endtask

  // A run may name several tests, separated by commas. Each later test starts
  // like the first, from both resets at their minimum lengths.
  task automatic restart_resets();
    align_core();
    crst_fall_at = cycle + 1;
    crst_release_at = cycle + 9;
    rrst_fall_at = reg_cycle + 1;
    rrst_release_at = reg_cycle + 5;
    while (resets_pending())
      @(core_tick or reg_tick);
  endtask

  initial begin
    real   period_ns;
    string tests [$];
    int    from;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gate_checks = $test$plusargs("gates");
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 8 && lanes != 16 && lanes != 32) begin
      $display("BENCH FAIL: +lanes=%0d, the lane count is 8, 16 or 32", lanes);
      $finish;
    end
    drain_cycles = 2 + 3 + (2 * lanes + 6) + 13;
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    reg_phase_ps = 500 + (seed * 2731) % 7000;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    from = 0;
    for (int at = 0; at <= test_name.len(); at++) begin
      if (at == test_name.len() || test_name.getc(at) == ",") begin
        tests.push_back(test_name.substr(from, at - 1));
        from = at + 1;
      end
    end

    $readmemh("tests/cases/sample_pool.hex", pool);
    load_case(tests[0]);

    fork
      run_core_clock();
      run_reg_clock();
      run_scan_clock();
      run_watchdog();
    join_none

    // Both resets start together at their minimum lengths. The first request
    // is raised in the first reg_clk cycle after reg_rst_n rises.
    while (in_reg_reset || in_core_reset)
      @(reg_tick);
    foreach (tests[index]) begin
      if (index > 0) begin
        $display("test %s", tests[index]);
        load_case(tests[index]);
        restart_resets();
      end
      run_script();
    end
    finish_run();
  end

endmodule
