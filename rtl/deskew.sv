// =============================================================================
// deskew.sv : slice alignment on frame markers
// =============================================================================

module deskew
  import vendace_pkg::*;
#(
  parameter int DEPTH           = EB_DEPTH,
  parameter int OCCUPANCY_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [SLICES-1:0]                      head_valid,
  input  logic [SLICES-1:0][LANE_WIDTH-1:0]      head_data,
  input  logic [SLICES-1:0]                      head_marker,
  input  logic [SLICES-1:0][OCCUPANCY_WIDTH-1:0] occupancy,
  input  logic [SLICES-1:0]                      overflow,
  input  logic [SLICES-1:0]                      in_reset,
  output logic [SLICES-1:0]                      pop,

  output logic                                   word_valid,
  output logic [WORD_WIDTH-1:0]                  word_data,
  output logic                                   word_first,
  output logic                                   locked,
  output logic                                   lock_regained,
  output logic                                   lock_lost,
  output logic                                   lock_refused,
  output logic                                   overflow_event
);

  // Markers come every eight frames, so a word position is counted modulo
  // 16 words while locked.
  localparam int MARKER_SPACING = 16;
  localparam int POSITION_WIDTH = $clog2(MARKER_SPACING);
  localparam int SPREAD_LIMIT   = DEPTH - 4;

  // ---------------------------------------------------------------------------
  // Slice status
  // ---------------------------------------------------------------------------

  logic all_valid;
  logic all_markers;
  logic slices_ready;

  assign all_valid    = &head_valid;
  assign all_markers  = &(head_valid & head_marker);
  assign slices_ready = !(|in_reset) && !(|overflow);

  // ---------------------------------------------------------------------------
  // Occupancy spread
  // ---------------------------------------------------------------------------

  // Judged in the cycle in which the last marker reaches its head. A leading
  // slice that waited any longer without popping would use up its margin.
  logic spread_ok;

  always_comb begin
    spread_ok = 1'b1;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        if ({1'b0, occupancy[i]} > {1'b0, occupancy[j]} + (OCCUPANCY_WIDTH + 1)'(SPREAD_LIMIT)) begin
          spread_ok = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------

  logic                      draining;
  logic                      drained;
  logic                      hunting;
  logic                      locking;
  logic                      refusing;
  logic                      dropping;
  logic                      realign;
  logic                      pop_word;
  logic [POSITION_WIDTH-1:0] position;

  assign hunting  = !locked && !draining;
  assign locking  = hunting && slices_ready && all_markers && spread_ok;
  assign refusing = hunting && slices_ready && !spread_ok && |(head_valid & head_marker);
  assign dropping = locked && (!slices_ready || realign);
  assign pop_word = locking || (locked && all_valid && slices_ready && !realign);

  // A search starts with every buffer drained to one entry or less. A slice
  // that still held older words would reach its marker late and make the
  // spread look larger than the skew.
  always_comb begin
    drained = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      if (occupancy[k] > OCCUPANCY_WIDTH'(1)) begin
        drained = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dropping || refusing) begin
      draining <= 1'b1;
    end else if (drained) begin
      draining <= 1'b0;
    end
  end

  // While hunting, every head but a marker is discarded. A waiting marker goes
  // too when its slice has overflowed or the spread is already past the
  // limit, because the core sees the occupancy late and a marker that waits
  // longer can be overwritten before any overflow shows.
  always_comb begin
    if (pop_word || (!locked && draining)) begin
      pop = head_valid;
    end else if (hunting) begin
      pop = head_valid & (~head_marker | overflow | {SLICES{!spread_ok}});
    end else begin
      pop = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dropping) begin
      locked <= 1'b0;
    end else if (locking) begin
      locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (locking) begin
      position <= POSITION_WIDTH'(1);
    end else if (pop_word) begin
      position <= position + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker tracking while locked
  // ---------------------------------------------------------------------------

  logic                                  tracking;
  logic [SLICES-1:0]                     moved;
  logic [SLICES-1:0][POSITION_WIDTH-1:0] moved_position;
  logic [SLICES-1:0]                     confirmed;

  assign tracking = locked && pop_word;

  for (genvar k = 0; k < SLICES; k++) begin : g_marker
    assign confirmed[k] = tracking && head_marker[k] && position != '0
                       && moved[k] && moved_position[k] == position;

    always_ff @(posedge clk) begin
      if (!rst_n || !locked) begin
        moved[k] <= 1'b0;
      end else if (tracking && head_marker[k]) begin
        moved[k] <= position != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (tracking && head_marker[k]) begin
        moved_position[k] <= position;
      end
    end
  end

  // A single marker out of place keeps lock. The second one at the same new
  // position starts a new search.
  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      realign <= 1'b0;
    end else if (|confirmed) begin
      realign <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame word register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= pop_word;
      word_first <= locking || (pop_word && !position[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_word) begin
      word_data <= head_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] overflow_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_previous <= '0;
      lock_regained     <= 1'b0;
      lock_lost         <= 1'b0;
      lock_refused      <= 1'b0;
      overflow_event    <= 1'b0;
    end else begin
      overflow_previous <= overflow;
      lock_regained     <= locking;
      lock_lost         <= dropping;
      lock_refused      <= refusing;
      overflow_event    <= |(overflow & ~overflow_previous);
    end
  end

endmodule
