// =============================================================================
// write_buffer.sv : 64-beat write data buffer with free list
// =============================================================================

module write_buffer
  import vendace_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     alloc_take,
  output logic                     alloc_valid,
  output logic [WB_SLOT_WIDTH-1:0] alloc_slot,

  input  logic                     write_valid,
  input  logic [WB_SLOT_WIDTH-1:0] write_slot,
  input  logic [WORD_WIDTH-1:0]    write_data,
  output logic                     write_ready,

  input  logic                     read_valid,
  input  logic [WB_SLOT_WIDTH-1:0] read_slot,
  output logic [WORD_WIDTH-1:0]    read_data,

  input  logic                     release_valid,
  input  logic [WB_SLOT_WIDTH-1:0] release_slot,
  output logic                     lnk_wb_credit
);

  localparam int HALF = WORD_WIDTH / 2;

  // ---------------------------------------------------------------------------
  // Macro port, DFI read first
  // ---------------------------------------------------------------------------

  // The DFI read is fixed in time by the write latency, so it takes both macros
  // and the staged beat from frame check waits.
  logic                     write_enable;
  logic                     macro_enable;
  logic [WB_SLOT_WIDTH-1:0] macro_address;

  assign write_ready   = !read_valid;
  assign write_enable  = write_valid && !read_valid;
  assign macro_enable  = read_valid || write_valid;
  assign macro_address = read_valid ? read_slot : write_slot;

  sram_write_buffer u_low (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (write_enable),
    .address      (macro_address),
    .write_data   (write_data[HALF-1:0]),
    .read_data    (read_data[HALF-1:0])
  );

  sram_write_buffer u_high (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (write_enable),
    .address      (macro_address),
    .write_data   (write_data[WORD_WIDTH-1:HALF]),
    .read_data    (read_data[WORD_WIDTH-1:HALF])
  );

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  logic [WB_SLOTS-1:0] free_slots;

  always_comb begin
    alloc_slot = '0;
    for (int slot = WB_SLOTS - 1; slot >= 0; slot--) begin
      if (free_slots[slot]) begin
        alloc_slot = WB_SLOT_WIDTH'(slot);
      end
    end
  end

  assign alloc_valid = |free_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
    end else begin
      if (alloc_take) begin
        free_slots[alloc_slot] <= 1'b0;
      end
      if (release_valid) begin
        free_slots[release_slot] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_wb_credit <= 1'b0;
    end else begin
      lnk_wb_credit <= release_valid;
    end
  end

endmodule
