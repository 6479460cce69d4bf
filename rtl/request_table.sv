// =============================================================================
// request_table.sv : request table, admission writes and tag reads
// =============================================================================

module request_table
  import vendace_pkg::*;
(
  input  logic                         clk,

  input  logic                         write_valid,
  input  logic [TABLE_INDEX_WIDTH-1:0] write_index,
  input  logic [CMD_WIDTH-1:0]         write_data,
  output logic                         write_ready,

  input  logic                         tag_read_valid,
  input  logic [TABLE_INDEX_WIDTH-1:0] tag_read_index,
  output logic [TAG_WIDTH-1:0]         tag_read_data
);

  // ---------------------------------------------------------------------------
  // Single port, tag read first
  // ---------------------------------------------------------------------------

  logic                         macro_enable;
  logic                         write_enable;
  logic [TABLE_INDEX_WIDTH-1:0] macro_address;
  logic [CMD_WIDTH-1:0]         entry;

  assign write_ready   = !tag_read_valid;
  assign write_enable  = write_valid && !tag_read_valid;
  assign macro_enable  = tag_read_valid || write_valid;
  assign macro_address = tag_read_valid ? tag_read_index : write_index;

  sram_request_table u_table (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (write_enable),
    .address      (macro_address),
    .write_data   (write_data),
    .read_data    (entry)
  );

  // Host tag read back
  logic [CMD_WIDTH-TAG_WIDTH-1:0] unused_fields;

  assign {unused_fields, tag_read_data} = entry;

endmodule
