// =============================================================================
// vendace_tb_pkg.sv : testbench frame, CRC and memory helpers
// =============================================================================

`timescale 1ns/1ps

package vendace_tb_pkg;

  import vendace_pkg::*;

  // ---------------------------------------------------------------------------
  // Stream between far side and lane drivers
  // ---------------------------------------------------------------------------

  localparam real LANE_PERIOD_NS = 1.25;
  localparam int  STREAM_DEPTH   = 64;
  localparam int  LANE_LEAD      = 2;
  localparam int  SHORTEST_RESET = 64;

  typedef struct packed {
    logic         restart;
    logic [11:0]  seq;
    logic [6:0]   slot_valid;
    logic         beat_valid;
    logic [447:0] slots;
    logic [511:0] beat;
  } frame_t;

  // request file records
  localparam logic [7:0] REQUEST_WRITE = 8'h01;
  localparam logic [7:0] REQUEST_END   = 8'hFF;

  // ---------------------------------------------------------------------------
  // CRC-32, bit-serial from bit 511 down
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc_word(logic [31:0] crc_in, logic [511:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 511; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(logic [511:0] word0, logic [511:0] word1);
    logic [511:0] header_zeroed;
    header_zeroed = word0;
    header_zeroed[63:32] = 32'h0;
    return crc_word(crc_word(CRC_INIT, header_zeroed), word1);
  endfunction

  // ---------------------------------------------------------------------------
  // Frame encoding
  // ---------------------------------------------------------------------------

  function automatic logic [511:0] frame_word0(frame_t frame);
    logic [511:0] word;
    word = '0;
    word[11:0]  = frame.seq;
    word[18:12] = frame.slot_valid;
    word[19]    = frame.beat_valid;
    word[20]    = frame.restart;
    word[511:64] = frame.slots;
    word[63:32] = frame_crc(word, frame.beat);
    return word;
  endfunction

  function automatic logic [63:0] command_slot(logic [9:0] tag, logic write, logic [27:0] address);
    logic [63:0] slot;
    slot = '0;
    slot[9:0]   = tag;
    slot[10]    = write;
    slot[43:16] = address;
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Initial DRAM content
  // ---------------------------------------------------------------------------

  function automatic logic [511:0] init_line(logic [27:0] address);
    logic [511:0] line;
    logic [31:0]  value;
    for (int i = 0; i < 16; i++) begin
      value = {address, i[3:0]} * 32'h9E37_79B1;
      line[32*i +: 32] = value ^ (value >> 15);
    end
    return line;
  endfunction

endpackage
