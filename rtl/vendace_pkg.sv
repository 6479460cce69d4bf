// =============================================================================
// vendace_pkg.sv : shared sizes, codes and register map
// =============================================================================

package vendace_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int EB_DEPTH        = 6;
  localparam int LANE_WIDTH      = 128;
  localparam int SLICES          = 4;
  localparam int WORD_WIDTH      = 512;
  localparam int SLOTS           = 7;
  localparam int CMD_WIDTH       = 64;
  localparam int SEQ_WIDTH       = 12;
  localparam int TAG_WIDTH       = 10;
  localparam int LINE_ADDR_WIDTH = 28;
  localparam int ROW_WIDTH       = 17;
  localparam int COL_WIDTH       = 7;
  localparam int BANK_WIDTH      = 4;
  localparam int ROB_SLOTS       = 128;
  localparam int ROB_SLOT_WIDTH  = 7;
  localparam int WB_SLOTS        = 64;
  localparam int WB_SLOT_WIDTH   = 6;
  localparam int TABLE_INDEX_WIDTH = 8;
  localparam int IQ_DEPTH        = 32;
  localparam int SCHED_ENTRIES   = 32;
  localparam int BANKS           = 16;
  localparam int GROUPS          = 4;
  localparam int CMD_CREDITS     = IQ_DEPTH;
  localparam int WB_CREDITS      = WB_SLOTS;
  localparam int NAK_REPEAT_CYCLES = 1024;
  localparam int STARTUP_CYCLES  = 1024;

  // ---------------------------------------------------------------------------
  // Frame header fields (word 0, bits 63:0)
  // ---------------------------------------------------------------------------

  localparam int HDR_SEQ_LSB     = 0;
  localparam int HDR_SLOT_LSB    = 12;
  localparam int HDR_BEAT_BIT    = 19;
  localparam int HDR_RESTART_BIT = 20;
  localparam int HDR_CRC_LSB     = 32;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Command slot fields
  // ---------------------------------------------------------------------------

  localparam int SLOT_TAG_LSB    = 0;
  localparam int SLOT_WRITE_BIT  = 10;
  localparam int SLOT_ADDR_LSB   = 16;
  localparam int SLOT_WB_LSB     = 58;

  // line address: bank in bits 3:0, column in 10:4, row in 27:11
  localparam int ADDR_BANK_LSB   = 0;
  localparam int ADDR_COL_LSB    = 4;
  localparam int ADDR_ROW_LSB    = 11;

  // ---------------------------------------------------------------------------
  // DRAM command kinds from the scheduler
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_NONE = 3'd0,
    KIND_ACT  = 3'd1,
    KIND_RDA  = 3'd2,
    KIND_WRA  = 3'd3,
    KIND_PREA = 3'd4,
    KIND_REF  = 3'd5
  } command_kind_t;

  // ---------------------------------------------------------------------------
  // DRAM timing set, in core cycles
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]  trcd;
    logic [5:0]  trp;
    logic [5:0]  tras;
    logic [6:0]  trc;
    logic [5:0]  tfaw;
    logic [4:0]  read_latency;
    logic [4:0]  write_latency;
    logic [5:0]  twr;
    logic [4:0]  trtp;
    logic [3:0]  tccd_s;
    logic [3:0]  tccd_l;
    logic [3:0]  trrd_s;
    logic [3:0]  trrd_l;
    logic [3:0]  twtr_s;
    logic [3:0]  twtr_l;
    logic [4:0]  trtw;
    logic [9:0]  trfc;
    logic [15:0] trefi;
  } dram_timing_t;

  // positional, in field order, because Icarus rejects named fields here
  localparam dram_timing_t TIMING_DEFAULT = {
    6'd12,     // trcd
    6'd12,     // trp
    6'd29,     // tras
    7'd42,     // trc
    6'd12,     // tfaw
    5'd12,     // read_latency
    5'd10,     // write_latency
    6'd14,     // twr
    5'd6,      // trtp
    4'd2,      // tccd_s
    4'd6,      // tccd_l
    4'd3,      // trrd_s
    4'd5,      // trrd_l
    4'd3,      // twtr_s
    4'd7,      // twtr_l
    5'd5,      // trtw
    10'd312,   // trfc
    16'd7020   // trefi
  };

  // ---------------------------------------------------------------------------
  // Register map (word addresses on the ring)
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CTRL            = 8'h01;
  localparam logic [7:0] REG_STATUS          = 8'h02;
  localparam logic [7:0] REG_TRCD            = 8'h04;
  localparam logic [7:0] REG_TRP             = 8'h05;
  localparam logic [7:0] REG_TRAS            = 8'h06;
  localparam logic [7:0] REG_TRC             = 8'h07;
  localparam logic [7:0] REG_TFAW            = 8'h08;
  localparam logic [7:0] REG_READ_LATENCY    = 8'h09;
  localparam logic [7:0] REG_WRITE_LATENCY   = 8'h0A;
  localparam logic [7:0] REG_TWR             = 8'h0B;
  localparam logic [7:0] REG_TRTP            = 8'h0C;
  localparam logic [7:0] REG_TCCD_S          = 8'h0D;
  localparam logic [7:0] REG_TCCD_L          = 8'h0E;
  localparam logic [7:0] REG_TRRD_S          = 8'h0F;
  localparam logic [7:0] REG_TRRD_L          = 8'h10;
  localparam logic [7:0] REG_TWTR_S          = 8'h11;
  localparam logic [7:0] REG_TWTR_L          = 8'h12;
  localparam logic [7:0] REG_TRTW            = 8'h13;
  localparam logic [7:0] REG_TRFC            = 8'h14;
  localparam logic [7:0] REG_TREFI           = 8'h15;
  localparam logic [7:0] REG_FRAMES_ACCEPTED = 8'h20;
  localparam logic [7:0] REG_CRC_ERRORS      = 8'h21;
  localparam logic [7:0] REG_SEQ_DROPS       = 8'h22;
  localparam logic [7:0] REG_DUPLICATES      = 8'h23;
  localparam logic [7:0] REG_MALFORMED       = 8'h24;
  localparam logic [7:0] REG_NAKS            = 8'h25;
  localparam logic [7:0] REG_LOCK_REFUSED    = 8'h26;
  localparam logic [7:0] REG_OVERFLOWS       = 8'h27;
  localparam logic [7:0] REG_LOCK_LOSSES     = 8'h28;
  localparam logic [7:0] REG_READS_DONE      = 8'h29;
  localparam logic [7:0] REG_WRITES_DONE     = 8'h2A;
  localparam logic [7:0] REG_REFRESHES       = 8'h2B;

  localparam logic [31:0] ID_VALUE = 32'h564D_524C;

  // ring access status
  localparam logic [1:0] RING_OK      = 2'd0;
  localparam logic [1:0] RING_ERROR   = 2'd1;
  localparam logic [1:0] RING_ABORTED = 2'd2;
  localparam logic [1:0] RING_BUSY    = 2'd3;

  // ring packet opcodes (byte 0, bits 7:6)
  localparam logic [1:0] RING_OP_READ     = 2'b01;
  localparam logic [1:0] RING_OP_WRITE    = 2'b10;
  localparam logic [1:0] RING_OP_RESPONSE = 2'b11;

endpackage
