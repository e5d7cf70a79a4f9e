// ============================================================================
// cov_dump.sv   Bank read-modify-write, clear writes and host arbitration
// ============================================================================

module cov_dump #(
  parameter  int LANES              = 16,
  parameter  int SNAPSHOT_CYCLE     = 3,
  parameter  int COUNT_SELECT_CYCLE = 4,
  localparam int LANE_BITS          = $clog2(LANES),
  localparam int GROUP_BITS         = $clog2(256 / LANES),
  localparam int DUMP_CYCLES        = 2 * LANES + 6,
  localparam int CYCLE_BITS         = $clog2(DUMP_CYCLES + 1)
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [CYCLE_BITS-1:0]      dump_cycle,
  input  logic                       decided_diode,
  input  logic [GROUP_BITS-1:0]      decided_group,
  input  logic [LANES-1:0][28:0]     snapshot,

  input  logic [1:0]                 clear_busy,
  output logic                       clear_last,

  input  logic                       host_request,
  input  logic                       host_count,
  input  logic                       host_bank,
  input  logic [7:0]                 host_index,
  input  logic                       dump_gate_open,
  input  logic                       counts_gate_open,
  output logic                       host_grant,
  output logic                       count_grant,
  output logic                       read_count,
  output logic                       read_bank,

  output logic [1:0]                 bank_enable,
  output logic [1:0]                 bank_write,
  output logic [1:0][7:0]            bank_address,
  output logic [1:0][63:0]           bank_write_data,
  input  logic [1:0][63:0]           bank_read_data
);

  // Entry k is read in dump cycle FIRST_READ + 2k and written three cycles later
  localparam int FIRST_READ   = SNAPSHOT_CYCLE + 1;
  localparam int FIRST_SELECT = FIRST_READ + 1;
  localparam int FIRST_WRITE  = FIRST_READ + 3;

  logic [CYCLE_BITS-1:0] read_step;
  logic [CYCLE_BITS-1:0] select_step;
  logic [CYCLE_BITS-1:0] write_step;
  logic                  dump_read;
  logic                  dump_write;
  logic [LANE_BITS-1:0]  lane_select;
  logic [7:0]            dump_address;
  logic [1:0]            dump_access;
  logic [1:0]            sram_busy;
  logic                  entry_grant;
  logic [7:0]            clear_address;
  logic [63:0]           read_word;
  logic [28:0]           addend;
  logic [63:0]           sum;

  // Dump schedule
  assign read_step   = dump_cycle - CYCLE_BITS'(FIRST_READ);
  assign select_step = dump_cycle - CYCLE_BITS'(FIRST_SELECT);
  assign write_step  = dump_cycle - CYCLE_BITS'(FIRST_WRITE);

  assign dump_read    = (dump_cycle >= CYCLE_BITS'(FIRST_READ)) & (read_step < CYCLE_BITS'(2 * LANES)) & ~read_step[0];
  assign dump_write   = (dump_cycle >= CYCLE_BITS'(FIRST_WRITE)) & (write_step < CYCLE_BITS'(2 * LANES)) & ~write_step[0];
  assign lane_select  = LANE_BITS'(select_step >> 1);
  assign dump_address = dump_read ? {decided_group, read_step[LANE_BITS:1]} : {decided_group, write_step[LANE_BITS:1]};

  // Read-modify-write data path
  always_ff @(posedge clk) begin
    read_word <= bank_read_data[decided_diode];
    addend    <= snapshot[lane_select];
    sum       <= read_word + {{35{addend[28]}}, addend};
  end

  // Clear address
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= 8'd0;
    end else if (|clear_busy) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clear_last = clear_address == 8'hFF;

  // Host arbitration, dump before clear before host read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      dump_access[bank] = (dump_read | dump_write) & (decided_diode == 1'(bank));
      sram_busy[bank]   = dump_access[bank] | clear_busy[bank];
    end
  end

  assign entry_grant = host_request & ~host_count & ~rst & dump_gate_open & ~sram_busy[host_bank];
  assign count_grant = host_request & host_count & ~rst & dump_gate_open & counts_gate_open & ~clear_busy[host_bank] & (dump_cycle != CYCLE_BITS'(COUNT_SELECT_CYCLE));
  assign host_grant  = entry_grant | count_grant;

  // Read return select, no reset so that a granted read survives core reset
  always_ff @(posedge clk) begin
    if (host_grant) begin
      read_count <= host_count;
      read_bank  <= host_bank;
    end
  end

  // SRAM ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank]     = sram_busy[bank] | (entry_grant & (host_bank == 1'(bank)));
      bank_write[bank]      = dump_access[bank] ? dump_write : clear_busy[bank];
      bank_address[bank]    = dump_access[bank] ? dump_address : clear_busy[bank] ? clear_address : host_index;
      bank_write_data[bank] = dump_access[bank] ? sum : 64'd0;
    end
  end

endmodule
