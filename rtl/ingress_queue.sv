// =============================================================================
// ingress_queue.sv : command queue between frame check and admission
// =============================================================================

module ingress_queue
  import vendace_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            push,
  input  logic [2:0]                      push_count,
  input  logic [SLOTS-1:0][CMD_WIDTH-1:0] push_cmds,
  output logic [5:0]                      free_count,

  output logic                            out_valid,
  output logic [CMD_WIDTH-1:0]            out_cmd,
  input  logic                            out_ready,

  output logic                            lnk_cmd_credit
);

  localparam int INDEX_WIDTH = $clog2(IQ_DEPTH);
  localparam int COLUMNS     = 8;
  localparam int FIELD_WIDTH = TAG_WIDTH + 1 + LINE_ADDR_WIDTH + WB_SLOT_WIDTH;

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------

  // Only the tag, write bit, line address and write-buffer slot are stored.
  // The other command bits are zero by the frame format.
  function automatic logic [FIELD_WIDTH-1:0] fields_of(input logic [CMD_WIDTH-1:0] cmd);
    return {cmd[SLOT_WB_LSB +: WB_SLOT_WIDTH],
            cmd[SLOT_ADDR_LSB +: LINE_ADDR_WIDTH],
            cmd[SLOT_WRITE_BIT],
            cmd[SLOT_TAG_LSB +: TAG_WIDTH]};
  endfunction

  function automatic logic [CMD_WIDTH-1:0] cmd_of(input logic [FIELD_WIDTH-1:0] fields);
    logic [CMD_WIDTH-1:0] cmd;
    cmd                                    = '0;
    cmd[SLOT_TAG_LSB +: TAG_WIDTH]         = fields[0 +: TAG_WIDTH];
    cmd[SLOT_WRITE_BIT]                    = fields[TAG_WIDTH];
    cmd[SLOT_ADDR_LSB +: LINE_ADDR_WIDTH]  = fields[TAG_WIDTH+1 +: LINE_ADDR_WIDTH];
    cmd[SLOT_WB_LSB +: WB_SLOT_WIDTH]      = fields[TAG_WIDTH+1+LINE_ADDR_WIDTH +: WB_SLOT_WIDTH];
    return cmd;
  endfunction

  // ---------------------------------------------------------------------------
  // Pointers and free count
  // ---------------------------------------------------------------------------

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic                   take;

  assign out_valid = free_count != 6'(IQ_DEPTH);
  assign take      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      free_count <= 6'(IQ_DEPTH);
    end else begin
      if (take) begin
        head <= head + 1'b1;
      end
      if (push) begin
        tail <= tail + INDEX_WIDTH'(push_count);
      end
      free_count <= free_count + 6'(take) - (push ? 6'(push_count) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_cmd_credit <= 1'b0;
    end else begin
      lnk_cmd_credit <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation to entry columns
  // ---------------------------------------------------------------------------

  // Entry e is fed from column e mod 8, and command k of a push lands in
  // column tail + k, so the pushed commands are rotated by the tail's low bits.
  logic [COLUMNS-1:0][FIELD_WIDTH-1:0] rotate_in;
  logic [COLUMNS-1:0][FIELD_WIDTH-1:0] rotate_by1;
  logic [COLUMNS-1:0][FIELD_WIDTH-1:0] rotate_by2;
  logic [COLUMNS-1:0][FIELD_WIDTH-1:0] column_fields;

  always_comb begin
    rotate_in = '0;
    for (int k = 0; k < SLOTS; k++) begin
      rotate_in[k] = fields_of(push_cmds[k]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      rotate_by1[c] = tail[0] ? rotate_in[(c + COLUMNS - 1) % COLUMNS] : rotate_in[c];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      rotate_by2[c] = tail[1] ? rotate_by1[(c + COLUMNS - 2) % COLUMNS] : rotate_by1[c];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_fields[c] = tail[2] ? rotate_by2[(c + COLUMNS - 4) % COLUMNS] : rotate_by2[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0][FIELD_WIDTH-1:0] entries;
  logic [IQ_DEPTH-1:0]                  write_enable;

  for (genvar e = 0; e < IQ_DEPTH; e++) begin : g_entry
    logic [INDEX_WIDTH-1:0] offset;

    assign offset          = INDEX_WIDTH'(e) - tail;
    assign write_enable[e] = push && offset < INDEX_WIDTH'(push_count);

    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        entries[e] <= column_fields[e % COLUMNS];
      end
    end
  end

  assign out_cmd = cmd_of(entries[head]);

  // ---------------------------------------------------------------------------
  // Unused command bits
  // ---------------------------------------------------------------------------

  localparam int GAP_LOW_LSB   = SLOT_WRITE_BIT + 1;
  localparam int GAP_LOW_BITS  = SLOT_ADDR_LSB - GAP_LOW_LSB;
  localparam int GAP_HIGH_LSB  = SLOT_ADDR_LSB + LINE_ADDR_WIDTH;
  localparam int GAP_HIGH_BITS = SLOT_WB_LSB - GAP_HIGH_LSB;

  logic [SLOTS-1:0] unused_zero_bits;

  for (genvar k = 0; k < SLOTS; k++) begin : g_unused
    assign unused_zero_bits[k] = ^{push_cmds[k][GAP_LOW_LSB +: GAP_LOW_BITS],
                                   push_cmds[k][GAP_HIGH_LSB +: GAP_HIGH_BITS]};
  end

endmodule
