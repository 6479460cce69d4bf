// =============================================================================
// tb_ring_host.sv : register ring host, one packet at a time
// =============================================================================

`timescale 1ns/1ps

module tb_ring_host
  import vendace_pkg::*;
(
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  typedef logic [7:0] packet_t [6];

  localparam real DRIVE_NS = 1.0;

  // ---------------------------------------------------------------------------
  // Packets leaving the block
  // ---------------------------------------------------------------------------

  logic [47:0] received [$];
  logic [47:0] assembling;
  int          count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      assembling[8*count +: 8] = ring_out_data;
      count++;
      if (count == 6) begin
        received.push_back(assembling);
        count = 0;
      end
    end else begin
      count = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sending
  // ---------------------------------------------------------------------------

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
  end

  // The first byte is sampled at the first ring edge after the call.
  task automatic send(logic [47:0] packet, int bytes = 6);
    for (int i = 0; i < bytes; i++) begin
      #(DRIVE_NS);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[8*i +: 8];
      @(posedge ring_clk);
    end
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  function automatic logic [47:0] request(logic [1:0] op, logic [5:0] hop, logic [7:0] address,
                                          logic [31:0] data);
    return {data, address, op, hop};
  endfunction

  task automatic wait_packet(int timeout, output bit got, output logic [47:0] packet);
    got = 1'b0;
    packet = '0;
    for (int i = 0; i < timeout && received.size() == 0; i++)
      @(posedge ring_clk);
    if (received.size() > 0) begin
      got = 1'b1;
      packet = received.pop_front();
    end
  endtask

  // Access to this node (hop 0), then the response packet
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                       output bit got, output logic [1:0] status, output logic [31:0] value);
    logic [47:0] packet;
    received.delete();
    send(request(write ? RING_OP_WRITE : RING_OP_READ, 6'd0, address, data));
    wait_packet(200, got, packet);
    status = packet[1:0];
    value  = packet[47:16];
    if (got && (packet[7:6] != RING_OP_RESPONSE || packet[5:2] != 4'b0 || packet[15:8] != address))
      vendace_mrl_tb.report_error($sformatf("ring response %012h does not answer address %02h", packet, address));
  endtask

endmodule
