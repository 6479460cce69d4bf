// =============================================================================
// admission.sv : request admission into table, scheduler and ROB
// =============================================================================

module admission
  import vendace_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         iq_valid,
  input  logic [CMD_WIDTH-1:0]         iq_cmd,
  output logic                         iq_ready,

  input  logic                         rob_alloc_ready,
  input  logic [ROB_SLOT_WIDTH-1:0]    rob_alloc_slot,
  output logic                         rob_alloc_take,

  input  logic                         tbl_wr_ready,
  output logic                         tbl_wr_valid,
  output logic [TABLE_INDEX_WIDTH-1:0] tbl_wr_index,
  output logic [CMD_WIDTH-1:0]         tbl_wr_data,

  input  logic                         sched_in_ready,
  output logic                         sched_in_valid,
  output logic                         sched_in_write,
  output logic [BANK_WIDTH-1:0]        sched_in_bank,
  output logic [ROW_WIDTH-1:0]         sched_in_row,
  output logic [COL_WIDTH-1:0]         sched_in_col,
  output logic [ROB_SLOT_WIDTH-1:0]    sched_in_rob_slot,
  output logic [WB_SLOT_WIDTH-1:0]     sched_in_wb_slot
);

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  logic                       held;
  logic [TAG_WIDTH-1:0]       held_tag;
  logic                       held_write;
  logic [LINE_ADDR_WIDTH-1:0] held_address;
  logic [WB_SLOT_WIDTH-1:0]   held_wb_slot;
  logic                       fire;

  assign iq_ready = !held || fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (iq_ready) begin
      held <= iq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (iq_valid && iq_ready) begin
      held_tag     <= iq_cmd[SLOT_TAG_LSB +: TAG_WIDTH];
      held_write   <= iq_cmd[SLOT_WRITE_BIT];
      held_address <= iq_cmd[SLOT_ADDR_LSB +: LINE_ADDR_WIDTH];
      held_wb_slot <= iq_cmd[SLOT_WB_LSB +: WB_SLOT_WIDTH];
    end
  end

  logic [4:0]  unused_reserved_low;
  logic [13:0] unused_reserved_high;

  assign unused_reserved_low  = iq_cmd[SLOT_WRITE_BIT+1 +: 5];
  assign unused_reserved_high = iq_cmd[SLOT_ADDR_LSB+LINE_ADDR_WIDTH +: 14];

  // ---------------------------------------------------------------------------
  // Table entry, scheduler entry and ROB slot together
  // ---------------------------------------------------------------------------

  logic [ROB_SLOT_WIDTH-1:0] rob_slot;

  assign fire           = held && sched_in_ready && tbl_wr_ready && (held_write || rob_alloc_ready);
  assign rob_alloc_take = fire && !held_write;
  assign rob_slot       = held_write ? '0 : rob_alloc_slot;

  assign tbl_wr_valid = fire;
  assign tbl_wr_index = held_write ? {2'b10, held_wb_slot} : {1'b0, rob_alloc_slot};
  assign tbl_wr_data  = {18'd0, rob_slot, held_address, held_write, held_tag};

  assign sched_in_valid    = fire;
  assign sched_in_write    = held_write;
  assign sched_in_bank     = held_address[ADDR_BANK_LSB +: BANK_WIDTH];
  assign sched_in_col      = held_address[ADDR_COL_LSB +: COL_WIDTH];
  assign sched_in_row      = held_address[ADDR_ROW_LSB +: ROW_WIDTH];
  assign sched_in_rob_slot = rob_slot;
  assign sched_in_wb_slot  = held_wb_slot;

endmodule
