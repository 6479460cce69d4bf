// =============================================================================
// tb_lane_driver.sv : one receive slice, clock and data
// =============================================================================

`timescale 1ns/1ps

module tb_lane_driver
  import vendace_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic         rx_clk,
  output logic [127:0] rx_data,
  output logic         rx_valid,
  output logic         rx_marker,

  input  logic [511:0] stream_data [STREAM_DEPTH],
  input  logic [STREAM_DEPTH-1:0] stream_valid,
  input  logic [STREAM_DEPTH-1:0] stream_marker,
  input  longint       stream_count
);

  // ---------------------------------------------------------------------------
  // Settings, changed only while the slice is in reset
  // ---------------------------------------------------------------------------

  real phase_ns  = 0.2;
  int  skew      = 0;
  real change_ns = 0.2;
  bit  jitter    = 1'b0;

  // ---------------------------------------------------------------------------
  // What the pins show
  // ---------------------------------------------------------------------------

  longint presented      = -1;
  real    present_time [STREAM_DEPTH];

  function automatic void configure(real phase, int word_skew, real change, bit random_change);
    phase_ns  = phase;
    skew      = word_skew;
    change_ns = change;
    jitter    = random_change;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock and data
  // ---------------------------------------------------------------------------

  // Edges sit at absolute times cycle * 1.25 ns + phase, so a phase change
  // keeps the word index of every lane tied to the far side's word count.
  initial begin
    longint cycle;
    longint word;
    real    edge_time;
    real    delay;
    rx_clk    = 1'b0;
    rx_data   = '0;
    rx_valid  = 1'b0;
    rx_marker = 1'b0;
    forever begin
      cycle = longint'($floor(($realtime - phase_ns) / LANE_PERIOD_NS + 1.0e-6)) + 1;
      edge_time = cycle * LANE_PERIOD_NS + phase_ns;
      #(edge_time - $realtime);
      rx_clk = 1'b1;

      delay = change_ns;
      if (jitter)
        delay = 0.06 + 0.001 * $urandom_range(390);
      #(delay);
      word = cycle - LANE_LEAD - skew;
      if (word >= 0 && word < stream_count) begin
        rx_data   = stream_data[word % STREAM_DEPTH][128*LANE +: 128];
        rx_valid  = stream_valid[word % STREAM_DEPTH];
        rx_marker = stream_marker[word % STREAM_DEPTH];
        presented = word;
        present_time[word % STREAM_DEPTH] = $realtime;
      end else begin
        rx_data   = '0;
        rx_valid  = 1'b0;
        rx_marker = 1'b0;
      end

      #(LANE_PERIOD_NS / 2.0 - delay);
      rx_clk = 1'b0;
    end
  end

endmodule
