// =============================================================================
// rx_slice.sv : receive slice capture and elastic buffer
// =============================================================================

module rx_slice
  import vendace_pkg::*;
#(
  parameter int DEPTH           = EB_DEPTH,
  parameter int OCCUPANCY_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                       rx_clk,
  input  logic                       rx_rst_n,
  input  logic [LANE_WIDTH-1:0]      rx_data,
  input  logic                       rx_valid,
  input  logic                       rx_marker,
  input  logic                       scan_en,

  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [LANE_WIDTH-1:0]      head_data,
  output logic                       head_marker,
  output logic [OCCUPANCY_WIDTH-1:0] occupancy,
  output logic                       overflow,
  output logic                       in_reset
);

  // ---------------------------------------------------------------------------
  // Pointer code
  // ---------------------------------------------------------------------------

  // Both pointers count through the middle run of the 4-bit reflected code,
  // indices FIRST_INDEX to LAST_INDEX, so that every step, the wrap included,
  // changes one bit of the Gray code at any depth from 6 to 8.
  localparam int         ENTRY_WIDTH = LANE_WIDTH + 1;
  localparam logic [3:0] FIRST_INDEX = 4'(8 - DEPTH);
  localparam logic [3:0] LAST_INDEX  = 4'(7 + DEPTH);

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == LAST_INDEX) ? FIRST_INDEX : index + 4'd1;
  endfunction

  function automatic logic [3:0] gray_of(input logic [3:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [3:0] index_of(input logic [3:0] gray);
    logic [3:0] index;
    index[3] = gray[3];
    for (int b = 2; b >= 0; b--) begin
      index[b] = index[b+1] ^ gray[b];
    end
    return index;
  endfunction

  // entry of an index, one-hot
  function automatic logic [DEPTH-1:0] entry_of(input logic [3:0] index);
    logic [3:0] position;
    position = index - FIRST_INDEX;
    if (position >= 4'(DEPTH)) begin
      position = position - 4'(DEPTH);
    end
    return DEPTH'(1) << position;
  endfunction

  // ---------------------------------------------------------------------------
  // Falling-edge capture
  // ---------------------------------------------------------------------------

  logic [LANE_WIDTH-1:0] capture_data;
  logic                  capture_valid;
  logic                  capture_marker;

  always_ff @(negedge rx_clk) begin
    capture_data <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    if (!rx_rst_n) begin
      capture_valid  <= 1'b0;
      capture_marker <= 1'b0;
    end else begin
      capture_valid  <= rx_valid;
      capture_marker <= rx_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset handshake, write side
  // ---------------------------------------------------------------------------

  // Each side leaves reset as initiator only after it has seen the other side
  // in reset for three cycles. The write pointer returns to its first index
  // only once the read side is seen in reset, and that margin keeps the jump,
  // which is not a Gray step, away from a read side in normal operation.
  logic       write_in_reset;
  logic       read_in_reset;
  logic       write_initiator;
  logic [2:0] write_seen;
  logic       read_reset_seen;
  logic       read_reset_previous;
  logic       write_reset_next;
  logic       write_initiator_next;
  logic [2:0] write_seen_next;
  logic [2:0] write_seen_shifted;

  synchronizer #(
    .WIDTH (1)
  ) u_sync_read_reset (
    .clk (rx_clk),
    .d   (read_in_reset),
    .q   (read_reset_seen)
  );

  assign write_seen_shifted = read_reset_seen ? {write_seen[1:0], 1'b1} : write_seen;

  always_comb begin
    write_reset_next     = write_in_reset;
    write_initiator_next = write_initiator;
    write_seen_next      = write_seen_shifted;

    if (!rx_rst_n) begin
      write_reset_next     = 1'b1;
      write_initiator_next = 1'b1;
      if (!(write_in_reset && write_initiator)) begin
        write_seen_next = 3'd0;
      end
    end else if (!write_in_reset && read_reset_seen && !read_reset_previous) begin
      write_reset_next     = 1'b1;
      write_initiator_next = 1'b0;
      write_seen_next      = 3'd0;
    end else if (write_in_reset && write_initiator) begin
      if (&write_seen) begin
        write_reset_next = 1'b0;
      end
    end else if (write_in_reset) begin
      if (!read_reset_seen) begin
        write_reset_next = 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    write_in_reset      <= write_reset_next;
    write_initiator     <= write_initiator_next;
    write_seen          <= write_seen_next;
    read_reset_previous <= read_reset_seen;
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [3:0]       write_index;
  logic [3:0]       write_gray;
  logic [DEPTH-1:0] write_select;
  logic             write_enable;

  assign write_enable = capture_valid && !write_in_reset;
  assign write_select = entry_of(write_index);

  always_ff @(posedge rx_clk) begin
    if (write_in_reset && read_reset_seen) begin
      write_index <= FIRST_INDEX;
      write_gray  <= gray_of(FIRST_INDEX);
    end else if (write_enable) begin
      write_index <= next_index(write_index);
      write_gray  <= gray_of(next_index(write_index));
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {capture_marker, capture_data};
    end

    assign entries[e] = entry;
  end

  // ---------------------------------------------------------------------------
  // Pointer crossing
  // ---------------------------------------------------------------------------

  logic [3:0] write_gray_seen;
  logic [3:0] write_index_seen;

  synchronizer #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign write_index_seen = index_of(write_gray_seen);

  // ---------------------------------------------------------------------------
  // Reset handshake, read side
  // ---------------------------------------------------------------------------

  logic       read_initiator;
  logic [2:0] read_seen;
  logic       write_reset_seen;
  logic       write_reset_previous;
  logic       read_reset_next;
  logic       read_initiator_next;
  logic [2:0] read_seen_next;
  logic [2:0] read_seen_shifted;

  synchronizer #(
    .WIDTH (1)
  ) u_sync_write_reset (
    .clk (core_clk),
    .d   (write_in_reset),
    .q   (write_reset_seen)
  );

  assign read_seen_shifted = write_reset_seen ? {read_seen[1:0], 1'b1} : read_seen;

  always_comb begin
    read_reset_next     = read_in_reset;
    read_initiator_next = read_initiator;
    read_seen_next      = read_seen_shifted;

    if (!core_rst_n) begin
      read_reset_next     = 1'b1;
      read_initiator_next = 1'b1;
      if (!(read_in_reset && read_initiator)) begin
        read_seen_next = 3'd0;
      end
    end else if (!read_in_reset && write_reset_seen && !write_reset_previous) begin
      read_reset_next     = 1'b1;
      read_initiator_next = 1'b0;
      read_seen_next      = 3'd0;
    end else if (read_in_reset && read_initiator) begin
      if (&read_seen) begin
        read_reset_next = 1'b0;
      end
    end else if (read_in_reset) begin
      if (!write_reset_seen) begin
        read_reset_next = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_in_reset        <= read_reset_next;
    read_initiator       <= read_initiator_next;
    read_seen            <= read_seen_next;
    write_reset_previous <= write_reset_seen;
  end

  assign in_reset = read_in_reset;

  // ---------------------------------------------------------------------------
  // Read pointer and head
  // ---------------------------------------------------------------------------

  logic [3:0]       read_index;
  logic [DEPTH-1:0] read_select;
  logic             buffer_filled;

  assign read_select   = entry_of(read_index);
  assign buffer_filled = write_index_seen != read_index;
  assign head_valid    = buffer_filled && !read_in_reset;

  always_ff @(posedge core_clk) begin
    if (read_in_reset) begin
      read_index <= FIRST_INDEX;
    end else if (pop && head_valid) begin
      read_index <= next_index(read_index);
    end
  end

  // Entries are written on rx_clk and read here without a synchronizer. A
  // word is read only after its pointer step has passed two flops, so its
  // flops have been stable for at least one core cycle.
  always_comb begin
    {head_marker, head_data} = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        {head_marker, head_data} = {head_marker, head_data} | entries[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and overflow
  // ---------------------------------------------------------------------------

  logic [4:0] index_difference;
  logic [3:0] occupancy_seen;
  logic [3:0] occupancy_next;

  assign index_difference = {1'b0, write_index_seen} - {1'b0, read_index};
  assign occupancy_seen   = index_difference[4] ? index_difference[3:0] + 4'(2 * DEPTH)
                                                : index_difference[3:0];

  // The pop is taken into account so that all four slices are compared at
  // the same sampling instant when deskew judges the spread.
  assign occupancy_next = (pop && head_valid) ? occupancy_seen - 4'd1 : occupancy_seen;

  always_ff @(posedge core_clk) begin
    if (read_in_reset) begin
      occupancy <= '0;
      overflow  <= 1'b0;
    end else begin
      occupancy <= OCCUPANCY_WIDTH'(occupancy_next);
      overflow  <= occupancy_seen > 4'(DEPTH);
    end
  end

endmodule
