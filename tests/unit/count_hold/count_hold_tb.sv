// ============================================================================
// count_hold_tb.sv   Held high half of a 40-bit count read
// ============================================================================

`timescale 1ns/1ps

`ifndef MENAI_HRE_LANES
`define MENAI_HRE_LANES 8
`endif

module count_hold_tb;

  localparam int          LANES              = `MENAI_HRE_LANES;
  localparam int          GROUPS             = 256 / LANES;
  localparam int          GROUP_BITS         = $clog2(GROUPS);
  localparam int          COUNT_SLOTS        = 32;
  localparam real         CORE_HALF_PERIOD   = 0.4705;
  localparam real         REG_HALF_PERIOD    = 4.0;
  localparam real         REG_CLOCK_PHASE    = 0.3;
  localparam int          ACK_TIMEOUT_CYCLES = 64;
  localparam logic [39:0] COUNT_START        = 40'h00_FFFF_F800;
  localparam logic [39:0] DUMP_SAMPLES       = 40'd4096;
  localparam logic [13:0] ADDRESS_CTRL       = 14'h0000;
  localparam logic [13:0] ADDRESS_ENTRY      = 14'h2000;
  localparam logic [13:0] ADDRESS_COUNT      = 14'h2400;
  localparam logic [31:0] CSR_PATTERN        = 32'h0000_0003;
  localparam logic [23:0] STALE_MARK         = 24'hA5A5A5;

  logic        core_clk = 1'b0;
  logic        reg_clk  = 1'b0;
  logic        rst_reg;
  logic        rst_regc;
  logic        rst_core;

  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        request_level;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] response_data;
  logic        response_error;

  logic        csr_write;
  logic [3:0]  csr_index;
  logic [31:0] write_data;
  logic        offset_write;
  logic        input_access;
  logic        weights_access;
  logic        clear_start;
  logic [1:0]  clear_banks;
  logic        weight_staging_write;
  logic [6:0]  weight_set;
  logic [2:0]  weight_word;
  logic        weight_request;
  logic        weight_write;

  logic        host_request;
  logic        host_count;
  logic        host_bank;
  logic [7:0]  host_index;
  logic        host_grant;
  logic [63:0] host_read_data;

  // Count store and return path of the covariance side
  logic [39:0] count_value [2][GROUPS];
  logic [39:0] count_read;
  logic        count_read_valid;
  logic        last_bank;
  logic [7:0]  last_index;
  int          grant_delay;
  int          request_cycles;
  int          grants;
  logic [39:0] granted_value;

  // Dump scheduled by the test
  bit          dump_armed;
  int          dump_countdown;
  logic        dump_bank;
  logic [7:0]  dump_group;
  bit          dump_done;
  int          dump_edge;
  int          grant_edge;
  int          core_edge;

  int          failures;
  int          checks;
  int          pairs_old;
  int          pairs_new;
  int          lanes_expected;
  int          sweep_grants;

  register_port_reg u_register_port_reg (
    .clk               (reg_clk),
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
    .clk                  (core_clk),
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
    .csr_read_data        (CSR_PATTERN),
    .offset_write         (offset_write),
    .offset_read_data     (8'h00),
    .input_access         (input_access),
    .weights_access       (weights_access),
    .correlator_enable    (1'b0),
    .dump_busy            (1'b0),
    .clear_busy           (2'b00),
    .bank_ready           (2'b11),
    .clear_start          (clear_start),
    .clear_banks          (clear_banks),
    .weight_staging_write (weight_staging_write),
    .weight_set           (weight_set),
    .weight_word          (weight_word),
    .weight_staging_match (1'b0),
    .weight_request       (weight_request),
    .weight_write         (weight_write),
    .weight_grant         (1'b0),
    .weight_read_data     (64'h0),
    .host_request         (host_request),
    .host_count           (host_count),
    .host_bank            (host_bank),
    .host_index           (host_index),
    .host_grant           (host_grant),
    .host_read_data       (host_read_data)
  );

  // Clocks
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(REG_CLOCK_PHASE);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  task automatic report(input string message);
    failures++;
    $display("COUNT_HOLD ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Grant after grant_delay cycles of request, never during core reset
  assign host_grant = host_request & ~rst_core & (request_cycles >= grant_delay);

  always_ff @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (host_request & ~host_grant) begin
      request_cycles <= request_cycles + 1;
    end else begin
      request_cycles <= 0;
    end
  end

  // Read data are valid only in the cycle after the grant, so any other cycle shows a marked stale value.
  always_ff @(posedge core_clk) begin
    count_read_valid <= host_grant;
    if (host_grant) begin
      count_read    <= count_value[host_bank][host_index[GROUP_BITS-1:0]];
      granted_value <= count_value[host_bank][host_index[GROUP_BITS-1:0]];
      grant_edge    <= core_edge;
      grants        <= grants + 1;
    end
    if (host_request) begin
      last_bank  <= host_bank;
      last_index <= host_index;
    end
  end

  assign host_read_data = count_read_valid ? {24'd0, count_read} : {STALE_MARK, count_value[last_bank][last_index[GROUP_BITS-1:0]]};

  // Count address check while a request waits
  always_ff @(posedge core_clk) begin
    if (host_request & ~host_count) begin
      report("host_request for an entry during a count read");
    end
    if (host_request & (host_index >= 8'(GROUPS))) begin
      report($sformatf("host_index %0d beyond the last group", host_index));
    end
  end

  // Dump of 4,096 samples into one count
  always_ff @(posedge core_clk) begin
    if (dump_armed & ~dump_done) begin
      if (dump_countdown == 0) begin
        count_value[dump_bank][dump_group[GROUP_BITS-1:0]] <= count_value[dump_bank][dump_group[GROUP_BITS-1:0]] + DUMP_SAMPLES;
        dump_done <= 1'b1;
        dump_edge <= core_edge;
      end else begin
        dump_countdown <= dump_countdown - 1;
      end
    end
  end

  // One request through the handshake
  task automatic access(input logic write, input logic [13:0] address, output logic [31:0] data, output logic error);
    int   waited;
    logic acknowledged;

    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = '0;

    waited       = 0;
    acknowledged = 1'b0;
    data         = 'x;
    error        = 1'bx;
    while (!acknowledged && waited < ACK_TIMEOUT_CYCLES) begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data         = reg_rdata;
        error        = reg_error;
      end
    end
    if (!acknowledged) begin
      report($sformatf("request to %h not acknowledged", address));
    end

    #1;
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
  endtask

  function automatic logic [13:0] count_address(input logic bank, input int group, input logic half);
    return ADDRESS_COUNT + 14'(64 * bank) + 14'(2 * group) + 14'(half);
  endfunction

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        error;

    access(1'b0, address, data, error);
    checks++;
    if (error !== 1'b0) begin
      report($sformatf("%s: reg_error %b, expected 0", what, error));
    end else if (data !== expected) begin
      report($sformatf("%s: read %h, expected %h", what, data, expected));
    end
  endtask

  task automatic expect_refused(input logic [13:0] address, input string what);
    logic [31:0] data;
    logic        error;

    access(1'b0, address, data, error);
    checks++;
    if (error !== 1'b1) begin
      report($sformatf("%s: reg_error %b with data %h, expected a refusal", what, error, data));
    end
  endtask

  task automatic arm_dump(input logic bank, input int group, input int delay);
    @(posedge core_clk);
    dump_bank      <= bank;
    dump_group     <= 8'(group);
    dump_countdown <= delay;
    dump_done      <= 1'b0;
    dump_armed     <= 1'b1;
  endtask

  task automatic disarm_dump();
    @(posedge core_clk);
    dump_armed <= 1'b0;
    dump_done  <= 1'b0;
  endtask

  task automatic set_count(input logic bank, input int group, input logic [39:0] value);
    @(posedge core_clk);
    count_value[bank][group] <= value;
    @(posedge core_clk);
  endtask

  // Low half, dump, high half at one dump time
  task automatic torn_read_case(input logic bank, input int group, input int delay, input int grant_wait);
    logic [31:0] low;
    logic [31:0] high;
    logic        error;
    logic [39:0] previous;
    logic [39:0] pair;
    int          grants_before;
    string       what;

    what = $sformatf("bank %0d group %0d dump after %0d core cycles, grant wait %0d", bank, group, delay, grant_wait);
    grant_delay = grant_wait;
    set_count(bank, group, COUNT_START);
    previous      = COUNT_START;
    grants_before = grants;
    arm_dump(bank, group, delay);

    access(1'b0, count_address(bank, group, 1'b0), low, error);
    checks++;
    if (error !== 1'b0) begin
      report($sformatf("%s: low half reg_error %b", what, error));
    end
    if (grants != grants_before + 1) begin
      report($sformatf("%s: %0d grants for one low-half read", what, grants - grants_before));
    end

    // The dump always lands before the high half
    while (!dump_done) begin
      @(posedge core_clk);
    end

    access(1'b0, count_address(bank, group, 1'b1), high, error);
    checks++;
    if (error !== 1'b0) begin
      report($sformatf("%s: high half reg_error %b", what, error));
    end
    if (grants != grants_before + 1) begin
      report($sformatf("%s: the high half asked for a grant", what));
    end

    pair = {high[7:0], low};
    if (high[31:8] !== 24'd0) begin
      report($sformatf("%s: high half %h has bits above 39", what, high));
    end
    if (pair !== granted_value) begin
      report($sformatf("%s: pair %h, value at the grant %h", what, pair, granted_value));
    end
    if (pair !== previous && pair !== previous + DUMP_SAMPLES) begin
      report($sformatf("%s: pair %h is neither %h nor %h", what, pair, previous, previous + DUMP_SAMPLES));
    end
    if (pair == previous) begin
      pairs_old++;
    end else begin
      pairs_new++;
    end
    if ((dump_edge < grant_edge) != (pair == previous + DUMP_SAMPLES)) begin
      report($sformatf("%s: dump at edge %0d, grant at edge %0d, pair %h", what, dump_edge, grant_edge, pair));
    end
    disarm_dump();
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    logic        error;
    int          mapped [2];
    int          lanes_seen;

    failures       = 0;
    checks         = 0;
    pairs_old      = 0;
    pairs_new      = 0;
    grant_delay    = 0;
    grants         <= 0;
    core_edge      <= 0;
    request_cycles <= 0;
    dump_armed     <= 1'b0;
    dump_done      <= 1'b0;
    dump_countdown <= 0;
    dump_bank      <= 1'b0;
    dump_group     <= '0;
    count_read     <= '0;
    last_bank      <= 1'b0;
    last_index     <= '0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    rst_reg        = 1'b1;
    rst_regc       <= 1'b1;
    rst_core       <= 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        count_value[bank][group] <= 40'(64'h11_0000_0000 * 64'(bank + 1) + 64'(group));
      end
    end

    if (!$value$plusargs("expected_lanes=%d", lanes_expected)) begin
      lanes_expected = 0;
      report("no +expected_lanes=N given");
    end

    repeat (8) @(posedge reg_clk);
    #1;
    rst_reg = 1'b0;
    @(posedge core_clk);
    rst_regc <= 1'b0;
    rst_core <= 1'b0;
    repeat (4) @(posedge reg_clk);

    // A high half with nothing held
    expect_refused(count_address(1'b1, 5, 1'b1), "high half after reset");

    // Count 0x00_FFFF_F800, low half, dump of 4,096, high half
    grant_delay = 2;
    set_count(1'b1, 5, COUNT_START);
    expect_read(count_address(1'b1, 5, 1'b0), COUNT_START[31:0], "low half before the dump");
    arm_dump(1'b1, 5, 0);
    while (!dump_done) begin
      @(posedge core_clk);
    end
    disarm_dump();
    if (count_value[1][5] !== COUNT_START + DUMP_SAMPLES) begin
      report($sformatf("count store holds %h after the dump", count_value[1][5]));
    end
    expect_read(count_address(1'b1, 5, 1'b1), 32'h0000_0000, "high half after the dump");
    expect_read(count_address(1'b1, 5, 1'b1), 32'h0000_0000, "high half read again");

    // A new pair gives the count after the dump
    expect_read(count_address(1'b1, 5, 1'b0), 32'h0000_0800, "low half of the new pair");
    expect_read(count_address(1'b1, 5, 1'b1), 32'h0000_0001, "high half of the new pair");

    // Other requests between the halves
    set_count(1'b0, GROUPS - 1, COUNT_START);
    expect_read(count_address(1'b0, GROUPS - 1, 1'b0), COUNT_START[31:0], "low half, off bank, last group");
    arm_dump(1'b0, GROUPS - 1, 0);
    while (!dump_done) begin
      @(posedge core_clk);
    end
    disarm_dump();
    expect_read(ADDRESS_CTRL, CSR_PATTERN, "CTRL read between the halves");
    expect_refused(count_address(1'b0, GROUPS - 2, 1'b1), "high half of another group");
    expect_refused(count_address(1'b1, GROUPS - 1, 1'b1), "high half of the other bank");
    expect_refused(ADDRESS_ENTRY + 14'd1, "high half of an entry");
    expect_read(count_address(1'b0, GROUPS - 1, 1'b1), 32'h0000_0000, "high half after other requests");

    // Core reset between the halves voids the held half
    expect_read(count_address(1'b0, GROUPS - 1, 1'b0), 32'h0000_0800, "low half before core reset");
    @(posedge core_clk);
    rst_core <= 1'b1;
    repeat (8) @(posedge core_clk);
    rst_core <= 1'b0;
    expect_refused(count_address(1'b0, GROUPS - 1, 1'b1), "high half after core reset");

    // Dump at every cycle of the low-half transfer and between the halves
    for (int delay = 0; delay < 80; delay++) begin
      torn_read_case(1'(delay % 2), delay % GROUPS, delay, delay % 4);
    end

    // The sweep must place the dump both before and after the grant
    if (checks == 0 || grants == 0 || pairs_old == 0 || pairs_new == 0) begin
      report($sformatf("sweep incomplete: %0d reads, %0d grants, %0d old pairs, %0d new pairs", checks, grants, pairs_old, pairs_new));
    end
    sweep_grants = grants;

    // Lane count from the COUNT map
    // Half 0 of each of the 32 group slots of both banks is read. The groups
    // granted must be 0 to 256 / LANES - 1 in each bank and the rest refused.
    // These reads stay out of the sweep's figures.
    grant_delay = 0;
    for (int bank = 0; bank < 2; bank++) begin
      mapped[bank] = 0;
      for (int slot = 0; slot < COUNT_SLOTS; slot++) begin
        access(1'b0, count_address(1'(bank), slot, 1'b0), data, error);
        if (error === 1'b0 && mapped[bank] == slot) begin
          mapped[bank]++;
        end else if (error !== 1'b1) begin
          report($sformatf("COUNT bank %0d group %0d: reg_error %b after %0d mapped groups", bank, slot, error, mapped[bank]));
        end
      end
    end
    lanes_seen = (mapped[0] > 0) ? 256 / mapped[0] : 0;
    $display("COUNT_HOLD lanes: groups 0 to %0d mapped in each bank, %0d lanes seen, %0d expected",
             mapped[0] - 1, lanes_seen, lanes_expected);
    if (mapped[1] != mapped[0]) begin
      report($sformatf("COUNT maps %0d groups in the off bank and %0d in the on bank", mapped[0], mapped[1]));
    end
    if (mapped[0] == 0 || lanes_seen * mapped[0] != 256 || lanes_seen != lanes_expected) begin
      report($sformatf("%0d groups mapped, %0d lanes expected", mapped[0], lanes_expected));
    end

    if (failures == 0) begin
      $display("COUNT_HOLD PASS: %0d reads checked, %0d grants, dump sweep gave %0d old and %0d new pairs", checks, sweep_grants, pairs_old, pairs_new);
    end else begin
      $display("COUNT_HOLD FAIL: %0d problems in %0d reads", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("COUNT_HOLD FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
