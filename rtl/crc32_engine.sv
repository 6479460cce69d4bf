// =============================================================================
// crc32_engine.sv : CRC-32 over one 512-bit word
// =============================================================================

module crc32_engine
  import vendace_pkg::*;
(
  input  logic [31:0]           state,
  input  logic [WORD_WIDTH-1:0] data,
  output logic [31:0]           next_state
);

  localparam int INPUT_WIDTH = 32 + WORD_WIDTH;

  // ---------------------------------------------------------------------------
  // Parity rows
  // ---------------------------------------------------------------------------

  // After one word the register holds state * x^512 plus the sum of data bit
  // i * x^(32+i), modulo the polynomial. Row b marks the inputs whose power of
  // x has bit b set, so every result bit is one balanced XOR tree.
  function automatic logic [INPUT_WIDTH-1:0] parity_row(input logic [4:0] b);
    logic [INPUT_WIDTH-1:0] row;
    logic [31:0]            power;

    row   = '0;
    power = 32'd1;
    for (int n = 0; n < INPUT_WIDTH; n++) begin
      if (n >= 32) begin
        row[n-32] = power[b];
      end
      if (n >= WORD_WIDTH) begin
        row[n] = power[b];
      end
      power = {power[30:0], 1'b0} ^ (power[31] ? CRC_POLY : 32'd0);
    end

    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // XOR trees
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 32; b++) begin : g_bit
    localparam logic [INPUT_WIDTH-1:0] ROW = parity_row(5'(b));

    assign next_state[b] = ^({state, data} & ROW);
  end

endmodule
