// =============================================================================
// ring_node.sv : register ring node and access request side
// =============================================================================

module ring_node
  import vendace_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_status,
  input  logic        core_reset_sync,
  output logic        ring_reset
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_ACK,
    RELEASE,
    RESPOND
  } access_state_t;

  access_state_t state;

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------

  logic [2:0] byte_index;
  logic       first_byte;
  logic       last_byte;
  logic [1:0] opcode;
  logic [5:0] field;
  logic       is_request;
  logic       consume_packet;
  logic       consume_byte;
  logic       take_packet;

  assign first_byte = ring_in_valid && byte_index == 3'd0;
  assign last_byte  = ring_in_valid && byte_index == 3'd5;
  assign opcode     = ring_in_data[7:6];
  assign field      = ring_in_data[5:0];
  assign is_request = opcode == RING_OP_READ || opcode == RING_OP_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= '0;
    end else if (!ring_in_valid || last_byte) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 1'b1;
    end
  end

  // A request for this node is consumed whole, and is executed only when no
  // other access is in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_packet <= 1'b0;
      take_packet    <= 1'b0;
    end else if (first_byte) begin
      consume_packet <= is_request && field == '0;
      take_packet    <= is_request && field == '0 && state == IDLE;
    end
  end

  assign consume_byte = first_byte ? (is_request && field == '0) : consume_packet;

  // ---------------------------------------------------------------------------
  // Request fields and response data
  // ---------------------------------------------------------------------------

  // The write data register doubles as the response shift register, because
  // the core has captured the request before it acknowledges.
  logic       load_byte;
  logic       shift_out;
  logic [1:0] response_status;

  assign load_byte = take_packet && ring_in_valid && byte_index >= 3'd2;

  always_ff @(posedge clk) begin
    if (first_byte && state == IDLE) begin
      req_write <= opcode == RING_OP_WRITE;
    end
    if (take_packet && ring_in_valid && byte_index == 3'd1) begin
      req_address <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_byte) begin
      req_wdata <= {ring_in_data, req_wdata[31:8]};
    end else if (state == WAIT_ACK && ack_sync) begin
      req_wdata <= ack_rdata;
    end else if (state == WAIT_ACK && core_reset_sync) begin
      req_wdata <= '0;
    end else if (shift_out) begin
      req_wdata <= {8'd0, req_wdata[31:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack_sync) begin
      response_status <= ack_status;
    end else if (state == WAIT_ACK && core_reset_sync) begin
      response_status <= RING_ABORTED;
    end
  end

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------

  logic [2:0] response_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_packet && last_byte) begin
            state <= START;
          end
        end

        // Wait out a core reset and the previous acknowledge
        START: begin
          if (!ack_sync && !core_reset_sync) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync || core_reset_sync) begin
            req   <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_sync) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_index == 3'd5) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_reset <= 1'b1;
    end else begin
      ring_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  logic [7:0] response_byte;
  logic [7:0] forward_byte;

  assign shift_out = state == RESPOND && response_index >= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_index <= '0;
    end else if (state == RESPOND && response_index != 3'd5) begin
      response_index <= response_index + 1'b1;
    end else begin
      response_index <= '0;
    end
  end

  always_comb begin
    case (response_index)
      3'd0:    response_byte = {RING_OP_RESPONSE, 4'd0, response_status};
      3'd1:    response_byte = req_address;
      default: response_byte = req_wdata[7:0];
    endcase
  end

  // Requests for later nodes lose one hop
  assign forward_byte = (first_byte && is_request) ? {opcode, field - 1'b1} : ring_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == RESPOND || (ring_in_valid && !consume_byte);
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= state == RESPOND ? response_byte : forward_byte;
  end

endmodule
