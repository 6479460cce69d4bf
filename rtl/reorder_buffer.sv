// =============================================================================
// reorder_buffer.sv : 128-beat reorder buffer and response port
// =============================================================================

module reorder_buffer
  import vendace_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         alloc_take,
  output logic                         alloc_ready,
  output logic [ROB_SLOT_WIDTH-1:0]    alloc_slot,

  input  logic                         write_valid,
  input  logic [ROB_SLOT_WIDTH-1:0]    write_slot,
  input  logic                         write_half,
  input  logic [WORD_WIDTH/2-1:0]      write_data,

  output logic                         tag_read_valid,
  output logic [TABLE_INDEX_WIDTH-1:0] tag_read_index,
  input  logic [TAG_WIDTH-1:0]         tag_read_data,

  output logic                         rsp_valid,
  output logic                         rsp_last,
  output logic [TAG_WIDTH-1:0]         rsp_tag,
  output logic [WORD_WIDTH/2-1:0]      rsp_data
);

  localparam int HALF  = WORD_WIDTH / 2;
  localparam int LANES = HALF / 64;

  // ---------------------------------------------------------------------------
  // Allocation, in order
  // ---------------------------------------------------------------------------

  // Pointers carry a wrap bit above the slot number.
  logic [ROB_SLOT_WIDTH:0] head;
  logic [ROB_SLOT_WIDTH:0] tail;
  logic                    read_high;

  assign alloc_slot  = tail[ROB_SLOT_WIDTH-1:0];
  assign alloc_ready = (head ^ tail) != {1'b1, {ROB_SLOT_WIDTH{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (alloc_take) begin
      tail <= tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (read_high) begin
      head <= head + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slot ready, one bit a half
  // ---------------------------------------------------------------------------

  logic [ROB_SLOTS-1:0] low_ready;
  logic [ROB_SLOTS-1:0] high_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_ready  <= '0;
      high_ready <= '0;
    end else begin
      if (read_high) begin
        low_ready[head[ROB_SLOT_WIDTH-1:0]]  <= 1'b0;
        high_ready[head[ROB_SLOT_WIDTH-1:0]] <= 1'b0;
      end
      if (write_valid && !write_half) begin
        low_ready[write_slot] <= 1'b1;
      end
      if (write_valid && write_half) begin
        high_ready[write_slot] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag prefetch from the request table
  // ---------------------------------------------------------------------------

  // Tags of the head and the next slot are held, indexed by slot bit 0. A slot's
  // table entry is written in the cycle of its allocation, so it can be read
  // from the next cycle on.
  logic [ROB_SLOT_WIDTH:0] fetch;
  logic [ROB_SLOT_WIDTH:0] fetch_distance;
  logic                    fetch_pending;
  logic                    pending_bit;
  logic [TAG_WIDTH-1:0]    held_tag [2];
  logic                    head_tag_valid;

  assign fetch_distance = fetch - head;
  assign tag_read_valid = (fetch != tail) && (fetch_distance < 2);
  assign tag_read_index = {1'b0, fetch[ROB_SLOT_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch         <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= tag_read_valid;
      if (tag_read_valid) begin
        fetch <= fetch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_bit <= fetch[0];
    if (fetch_pending) begin
      held_tag[pending_bit] <= tag_read_data;
    end
  end

  assign head_tag_valid = (fetch != head) && !(fetch_pending && pending_bit == head[0]);

  // ---------------------------------------------------------------------------
  // Drain, low half then high half of the head
  // ---------------------------------------------------------------------------

  logic word_phase;
  logic read_low;

  assign read_low  = !word_phase && low_ready[head[ROB_SLOT_WIDTH-1:0]] && head_tag_valid;
  assign read_high = word_phase && high_ready[head[ROB_SLOT_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_phase <= 1'b0;
    end else if (read_low || read_high) begin
      word_phase <= read_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Register files, lanes 0-3 low half, 4-7 high half
  // ---------------------------------------------------------------------------

  logic [HALF-1:0] low_data;
  logic [HALF-1:0] high_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sram_rob_bank u_low (
      .clk           (clk),
      .read_enable   (read_low),
      .read_address  (head[ROB_SLOT_WIDTH-1:0]),
      .read_data     (low_data[64*lane +: 64]),
      .write_enable  (write_valid && !write_half),
      .write_address (write_slot),
      .write_data    (write_data[64*lane +: 64])
    );

    sram_rob_bank u_high (
      .clk           (clk),
      .read_enable   (read_high),
      .read_address  (head[ROB_SLOT_WIDTH-1:0]),
      .read_data     (high_data[64*lane +: 64]),
      .write_enable  (write_valid && write_half),
      .write_address (write_slot),
      .write_data    (write_data[64*lane +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  logic                 read_valid;
  logic                 read_last;
  logic [TAG_WIDTH-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= read_low || read_high;
      read_last  <= read_high;
    end
  end

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_tag <= held_tag[head[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last  <= 1'b0;
    end else begin
      rsp_valid <= read_valid;
      rsp_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag  <= read_tag;
    rsp_data <= read_last ? high_data : low_data;
  end

endmodule
