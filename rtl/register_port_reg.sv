// ============================================================================
// register_port_reg.sv   Register port handshake, reg_clk half
// ============================================================================

module register_port_reg (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        request_level,
  output logic        held_write,
  output logic [13:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        acknowledge_seen;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  // Handshake sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_error     <= 1'b0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (reg_req & ~acknowledge_seen) begin
            request_level <= 1'b1;
            state         <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_seen) begin
            reg_ack       <= 1'b1;
            reg_rdata     <= response_data;
            reg_error     <= response_error;
            request_level <= 1'b0;
            state         <= PORT_DONE;
          end
        end
        default: begin
          if (~acknowledge_seen) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Request held for the core_clk half
  always_ff @(posedge clk) begin
    if ((state == PORT_IDLE) & reg_req & ~acknowledge_seen) begin
      held_write      <= reg_write;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

endmodule
