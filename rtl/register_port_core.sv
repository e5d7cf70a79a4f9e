// ============================================================================
// register_port_core.sv   Register port decode and decision, core_clk half
// ============================================================================

module register_port_core #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        request_level,
  input  logic        held_write,
  input  logic [13:0] held_address,
  input  logic [31:0] held_write_data,
  output logic        acknowledge_level,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        csr_write,
  output logic [3:0]  csr_index,
  output logic [31:0] write_data,
  input  logic [31:0] csr_read_data,
  output logic        offset_write,
  input  logic [7:0]  offset_read_data,
  output logic        input_access,
  output logic        weights_access,

  input  logic        correlator_enable,
  input  logic        dump_busy,
  input  logic [1:0]  clear_busy,
  input  logic [1:0]  bank_ready,
  output logic        clear_start,
  output logic [1:0]  clear_banks,

  output logic        weight_staging_write,
  output logic [6:0]  weight_set,
  output logic [2:0]  weight_word,
  input  logic        weight_staging_match,
  output logic        weight_request,
  output logic        weight_write,
  input  logic        weight_grant,
  input  logic [63:0] weight_read_data,

  output logic        host_request,
  output logic        host_count,
  output logic        host_bank,
  output logic [7:0]  host_index,
  input  logic        host_grant,
  input  logic [63:0] host_read_data
);

  localparam int         GROUPS             = 256 / LANES;
  localparam logic [3:0] INDEX_CTRL         = 4'h0;
  localparam logic [3:0] INDEX_WSET_SELECT  = 4'h2;
  localparam logic [3:0] INDEX_DWELL_LENGTH = 4'h5;
  localparam logic [3:0] INDEX_CLEAR        = 4'h6;

  // STATUS, WSET_ACTIVE, OVERRUN, POINTERS and CONFIG
  localparam logic [15:0] READ_ONLY_INDEX    = 16'b0000_0011_1000_1010;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_LATCH,
    CORE_DECODE,
    CORE_PREPARE,
    CORE_ACCESS,
    CORE_WAIT,
    CORE_RETURN,
    CORE_RESPOND
  } core_state_t;

  core_state_t state;
  logic        request_seen;

  logic        command_write;
  logic [13:0] command_address;
  logic [31:0] command_data;

  logic        map_csr;
  logic        map_offset;
  logic        map_weight;
  logic        map_entry;
  logic        map_count;
  logic        map_read_only;
  logic        map_length_bad;
  logic        map_refused;

  logic        target_csr;
  logic        target_offset;
  logic        target_weight;
  logic        target_entry;
  logic        target_count;
  logic        target_refused;

  logic        half_high;
  logic        wide_item;
  logic        held_match;
  logic        control_refused;
  logic        clear_refused;
  logic        runtime_refused;
  logic        access_refused;
  logic        access_done;
  logic        needs_wait;
  logic        granted;

  logic        high_valid;
  logic [12:0] high_item;
  logic [31:0] high_data;
  logic [63:0] return_data;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // The command is taken one cycle after the request is seen, so the held reg_clk values
  // have had two core_clk cycles to settle.
  always_ff @(posedge clk) begin
    if (state == CORE_LATCH) begin
      command_write   <= held_write;
      command_address <= held_address;
      command_data    <= held_write_data;
    end
  end

  // Address decode
  assign map_csr        = (command_address[13:4] == 10'h000) & (command_address[3:0] <= 4'h9);
  assign map_offset     = command_address[13:4] == 10'h004;
  assign map_weight     = (command_address[13:11] == 3'b010) & (command_address[3:1] <= 3'd4);
  assign map_entry      = command_address[13:10] == 4'b1000;
  assign map_count      = (command_address[13:7] == 7'b1001000) & ({1'b0, command_address[5:1]} < 6'(GROUPS));
  assign map_read_only  = map_entry | map_count | (map_csr & READ_ONLY_INDEX[command_address[3:0]]);
  assign map_length_bad = (command_data[12:0] == 13'd0) | (command_data[12:0] > 13'd4096);
  assign map_refused    = ~(map_csr | map_offset | map_weight | map_entry | map_count)
                        | (command_write & map_read_only)
                        | (command_write & map_csr & (command_address[3:0] == INDEX_DWELL_LENGTH) & map_length_bad);

  always_ff @(posedge clk) begin
    if (state == CORE_DECODE) begin
      target_csr     <= map_csr;
      target_offset  <= map_offset;
      target_weight  <= map_weight;
      target_entry   <= map_entry;
      target_count   <= map_count;
      target_refused <= map_refused;
    end
  end

  // Refusals that depend on the state at the access edge
  assign half_high       = command_address[0];
  assign wide_item       = target_weight | target_entry | target_count;
  assign held_match      = high_valid & (high_item == command_address[13:1]);
  assign control_refused = command_data[1] & ((clear_busy != 2'b00) | (bank_ready != 2'b11));
  assign clear_refused   = correlator_enable | dump_busy | (clear_busy != 2'b00);

  always_comb begin
    runtime_refused = 1'b0;
    if (target_csr & command_write & (csr_index == INDEX_CTRL)) begin
      runtime_refused = control_refused;
    end
    if (target_csr & command_write & (csr_index == INDEX_CLEAR)) begin
      runtime_refused = clear_refused;
    end
    if (target_weight & command_write & half_high) begin
      runtime_refused = ~weight_staging_match;
    end
    if (wide_item & ~command_write & half_high) begin
      runtime_refused = ~held_match;
    end
  end

  assign access_refused = core_rst | target_refused | runtime_refused;
  assign needs_wait     = ~half_high & ((target_weight & ~command_write) | target_entry | target_count)
                        | (half_high & target_weight & command_write);
  assign access_done    = (state == CORE_ACCESS) & request_seen & ~access_refused & ~needs_wait;
  assign granted        = (state == CORE_WAIT) & (weight_grant | host_grant);

  // Strobes at the access edge
  assign csr_index            = command_address[3:0];
  assign write_data           = command_data;
  assign csr_write            = access_done & target_csr & command_write;
  assign offset_write         = access_done & target_offset & command_write;
  assign weight_staging_write = access_done & target_weight & command_write;
  assign clear_start          = csr_write & (csr_index == INDEX_CLEAR) & (command_data[1:0] != 2'b00);
  assign clear_banks          = command_data[1:0];

  // SRAM and bank requests, held until the grant
  assign weight_set     = command_address[10:4];
  assign weight_word    = command_address[3:1];
  assign weight_request = (state == CORE_WAIT) & target_weight;
  assign weight_write   = command_write;
  assign host_request   = (state == CORE_WAIT) & (target_entry | target_count);
  assign host_count     = target_count;
  assign host_bank      = target_count ? command_address[6] : command_address[9];
  assign host_index     = target_count ? {3'b000, command_address[5:1]} : command_address[8:1];

  // Region gates open from the cycle before the access edge
  assign input_access   = ((state == CORE_PREPARE) | (state == CORE_ACCESS))
                        & (target_offset | (target_csr & (csr_index == INDEX_CTRL)));
  assign weights_access = ((state == CORE_PREPARE) | (state == CORE_ACCESS) | (state == CORE_WAIT))
                        & (target_weight | (target_csr & (csr_index == INDEX_WSET_SELECT)));

  // Decision sequence
  // A request withdrawn by a reg_clk reset before its access edge is dropped without effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= CORE_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        CORE_IDLE: begin
          if (request_seen) begin
            state <= CORE_LATCH;
          end
        end
        CORE_LATCH: begin
          if (request_seen) begin
            state <= CORE_DECODE;
          end else begin
            state <= CORE_IDLE;
          end
        end
        CORE_DECODE: begin
          if (request_seen) begin
            state <= CORE_PREPARE;
          end else begin
            state <= CORE_IDLE;
          end
        end
        CORE_PREPARE: begin
          if (request_seen) begin
            state <= CORE_ACCESS;
          end else begin
            state <= CORE_IDLE;
          end
        end
        CORE_ACCESS: begin
          if (~request_seen) begin
            state <= CORE_IDLE;
          end else if (~access_refused & needs_wait) begin
            state <= CORE_WAIT;
          end else begin
            state             <= CORE_RESPOND;
            acknowledge_level <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (granted & ~command_write) begin
            state <= CORE_RETURN;
          end else if (granted | core_rst) begin
            state             <= CORE_RESPOND;
            acknowledge_level <= 1'b1;
          end else if (~request_seen) begin
            state <= CORE_IDLE;
          end
        end
        CORE_RETURN: begin
          state             <= CORE_RESPOND;
          acknowledge_level <= 1'b1;
        end
        default: begin
          if (~request_seen) begin
            state             <= CORE_IDLE;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response, kept through core reset
  assign return_data = target_weight ? weight_read_data : host_read_data;

  always_ff @(posedge clk) begin
    if (state == CORE_ACCESS) begin
      response_error <= access_refused;
      response_data  <= '0;
      if (~access_refused & ~command_write) begin
        if (target_csr) begin
          response_data <= csr_read_data;
        end
        if (target_offset) begin
          response_data <= {24'd0, offset_read_data};
        end
        if (wide_item) begin
          response_data <= high_data;
        end
      end
    end
    if ((state == CORE_WAIT) & ~granted & core_rst) begin
      response_error <= 1'b1;
      response_data  <= '0;
    end
    if (state == CORE_RETURN) begin
      response_data <= return_data[31:0];
    end
  end

  // Held high half of a wide item, void while the core is in reset
  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      high_valid <= 1'b0;
    end else if (state == CORE_RETURN) begin
      high_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_RETURN) begin
      high_item <= command_address[13:1];
      high_data <= return_data[63:32];
    end
  end

endmodule
