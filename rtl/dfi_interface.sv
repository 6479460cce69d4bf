// =============================================================================
// dfi_interface.sv : DFI command, write-data and read-return timing
// =============================================================================

module dfi_interface
  import vendace_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dram_timing_t              timing,
  /* verilator lint_on UNUSEDSIGNAL */

  // command from the scheduler
  input  logic                      issue_valid,
  input  command_kind_t             issue_kind,
  input  logic [BANK_WIDTH-1:0]     issue_bank,
  input  logic [ROW_WIDTH-1:0]      issue_row,
  input  logic [COL_WIDTH-1:0]      issue_col,
  input  logic [ROB_SLOT_WIDTH-1:0] issue_rob_slot,
  input  logic [WB_SLOT_WIDTH-1:0]  issue_wb_slot,

  // DFI port
  output logic                      dfi_cs_n,
  output logic                      dfi_act_n,
  output logic                      dfi_ras_n,
  output logic                      dfi_cas_n,
  output logic                      dfi_we_n,
  output logic [1:0]                dfi_bg,
  output logic [1:0]                dfi_ba,
  output logic [ROW_WIDTH-1:0]      dfi_address,
  output logic                      dfi_wrdata_en,
  output logic [WORD_WIDTH/2-1:0]   dfi_wrdata,
  output logic                      dfi_rddata_en,
  input  logic [WORD_WIDTH/2-1:0]   dfi_rddata,
  input  logic                      dfi_rddata_valid,

  // write buffer
  output logic                      wb_read_valid,
  output logic [WB_SLOT_WIDTH-1:0]  wb_read_slot,
  input  logic [WORD_WIDTH-1:0]     wb_read_data,
  output logic                      wb_release_valid,
  output logic [WB_SLOT_WIDTH-1:0]  wb_release_slot,

  // reorder buffer
  output logic                      rob_write_valid,
  output logic [ROB_SLOT_WIDTH-1:0] rob_write_slot,
  output logic                      rob_write_half,
  output logic [WORD_WIDTH/2-1:0]   rob_write_data,

  // events
  output logic                      read_done,
  output logic                      write_done
);

  localparam int HALF_WIDTH  = WORD_WIDTH / 2;
  localparam int READ_LINE   = 33;
  localparam int WRITE_LINE  = 30;
  localparam int FIFO_DEPTH  = 32;
  localparam int FIFO_WIDTH  = $clog2(FIFO_DEPTH);

  logic issue_read;
  logic issue_write;

  // a command that meets the reset edge never reaches the pins
  assign issue_read  = rst_n && issue_valid && issue_kind == KIND_RDA;
  assign issue_write = rst_n && issue_valid && issue_kind == KIND_WRA;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b11111;
      dfi_bg      <= '0;
      dfi_ba      <= '0;
      dfi_address <= '0;
    end else begin
      case (issue_valid ? issue_kind : KIND_NONE)
        KIND_ACT:  {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b00111;
        KIND_RDA:  {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b01101;
        KIND_WRA:  {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b01100;
        KIND_PREA: {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b01010;
        KIND_REF:  {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b01001;
        default:   {dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 5'b11111;
      endcase

      if (issue_valid) begin
        dfi_bg <= issue_bank[3:2];
        dfi_ba <= issue_bank[1:0];
        if (issue_kind == KIND_ACT) begin
          dfi_address <= issue_row;
        end else if (issue_kind == KIND_PREA) begin
          dfi_address <= 17'h00400;
        end else begin
          dfi_address <= {6'b000000, 1'b1, issue_col, 3'b000};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-enable timing
  // ---------------------------------------------------------------------------

  // Stage 0 drives the pin, and a command enters at stages RL and RL + 1,
  // so the latency of each read is fixed when it is issued. The line has
  // no reset, because reads issued before a reset must still get their enables.
  logic [READ_LINE-1:0] read_line;
  logic [READ_LINE-1:0] read_insert;
  logic [5:0]           read_latency;

  assign read_latency = {1'b0, timing.read_latency};

  for (genvar k = 0; k < READ_LINE; k++) begin : g_read_insert
    assign read_insert[k] = issue_read && (6'(k) == read_latency || 6'(k) == read_latency + 6'd1);
  end

  always_ff @(posedge core_clk) begin
    read_line <= {1'b0, read_line[READ_LINE-1:1]} | read_insert;
  end

  assign dfi_rddata_en = read_line[0];

  // ---------------------------------------------------------------------------
  // Write-data timing
  // ---------------------------------------------------------------------------

  // Stage 0 reads the write buffer two cycles before the beat is due at the
  // pins, and the macro output is registered into dfi_wrdata one cycle later.
  // A write issued before a reset still gets its data, and since the shortest
  // reset outlasts the line, its slot release falls inside the reset and is
  // suppressed there.
  logic [WRITE_LINE-1:0]    write_line;
  logic [WB_SLOT_WIDTH-1:0] write_slot [WRITE_LINE];
  logic [WRITE_LINE-1:0]    write_insert;
  logic [5:0]               write_latency;

  assign write_latency = {1'b0, timing.write_latency};

  for (genvar k = 0; k < WRITE_LINE; k++) begin : g_write_insert
    assign write_insert[k] = issue_write && 6'(k) + 6'd2 == write_latency;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < WRITE_LINE; k++) begin
      if (write_insert[k]) begin
        write_line[k] <= 1'b1;
        write_slot[k] <= issue_wb_slot;
      end else if (k == WRITE_LINE - 1) begin
        write_line[k] <= 1'b0;
        write_slot[k] <= '0;
      end else begin
        write_line[k] <= write_line[k+1];
        write_slot[k] <= write_slot[k+1];
      end
    end
  end

  assign wb_read_valid = write_line[0];
  assign wb_read_slot  = write_slot[0];

  // beat out, low half first
  logic                     data_first;
  logic                     data_second;
  logic [WB_SLOT_WIDTH-1:0] data_slot;
  logic [HALF_WIDTH-1:0]    data_high;

  // the data registers load every cycle and are qualified by the enable
  always_ff @(posedge core_clk) begin
    data_first    <= write_line[0];
    data_second   <= data_first;
    data_slot     <= write_slot[0];
    data_high     <= wb_read_data[WORD_WIDTH-1:HALF_WIDTH];
    dfi_wrdata_en <= data_first || data_second;
    dfi_wrdata    <= data_first ? wb_read_data[HALF_WIDTH-1:0] : data_high;
  end

  // Slot release once the beat has left the write buffer. It is gated by the
  // reset as well, so that no credit is returned in the first cycle of a reset.
  logic release_pulse;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_pulse   <= 1'b0;
      wb_release_slot <= '0;
    end else begin
      release_pulse   <= data_first;
      wb_release_slot <= data_slot;
    end
  end

  assign wb_release_valid = release_pulse && rst_n;
  assign write_done       = release_pulse && rst_n;

  // ---------------------------------------------------------------------------
  // In-flight reads
  // ---------------------------------------------------------------------------

  logic [ROB_SLOT_WIDTH-1:0] fifo_slot [FIFO_DEPTH];
  logic [FIFO_WIDTH:0]       fifo_push;
  logic [FIFO_WIDTH:0]       fifo_pop;
  logic                      fifo_empty;
  logic                      fifo_full;

  assign fifo_empty = fifo_push == fifo_pop;
  assign fifo_full  = fifo_push == {~fifo_pop[FIFO_WIDTH], fifo_pop[FIFO_WIDTH-1:0]};

  always_ff @(posedge core_clk) begin
    if (issue_read) begin
      fifo_slot[fifo_push[FIFO_WIDTH-1:0]] <= issue_rob_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // Data that finds the FIFO empty belongs to a read from before the reset and
  // is dropped.
  logic                  return_valid;
  logic [HALF_WIDTH-1:0] return_data;
  logic                  return_half;
  logic                  return_take;

  assign return_take = return_valid && !fifo_empty;

  always_ff @(posedge core_clk) begin
    return_data    <= dfi_rddata;
    rob_write_data <= return_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid    <= 1'b0;
      return_half     <= 1'b0;
      fifo_push       <= '0;
      fifo_pop        <= '0;
      rob_write_valid <= 1'b0;
      rob_write_slot  <= '0;
      rob_write_half  <= 1'b0;
      read_done       <= 1'b0;
    end else begin
      return_valid    <= dfi_rddata_valid;
      rob_write_valid <= return_take;
      read_done       <= return_take && return_half;
      if (issue_read) begin
        fifo_push <= fifo_push + 1'b1;
      end
      if (return_take) begin
        return_half    <= !return_half;
        rob_write_slot <= fifo_slot[fifo_pop[FIFO_WIDTH-1:0]];
        rob_write_half <= return_half;
      end
      if (return_take && return_half) begin
        fifo_pop <= fifo_pop + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(issue_read && fifo_full));
    end
  end

endmodule
