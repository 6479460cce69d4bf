// =============================================================================
// gray_pointer_test.sv : elastic-buffer write pointer steps, depths 6 to 8
// =============================================================================

`timescale 1ns/1ps

module gray_pointer_test;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic rx_clk     = 1'b0;
  logic core_clk   = 1'b0;
  logic rx_rst_n   = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.625 rx_clk = !rx_clk;
  always #0.555 core_clk = !core_clk;

  initial begin
    repeat (64) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
  end

  // With +plain_code the checker is fed the plain reflected code counted
  // modulo 2 x depth instead of the RTL, and it must then fail.
  bit plain_code;

  initial begin
    plain_code = $test$plusargs("plain_code");
  end

  // ---------------------------------------------------------------------------
  // One slice per depth
  // ---------------------------------------------------------------------------

  localparam int DEPTHS = 3;
  localparam int STEPS  = 64;

  logic [DEPTHS-1:0][3:0] pointer;
  logic [DEPTHS-1:0]      done = '0;
  int                     failures [DEPTHS];

  for (genvar d = 0; d < DEPTHS; d++) begin : g_depth
    localparam int DEPTH = 6 + d;

    logic head_valid;
    logic head_marker;
    logic overflow;
    logic in_reset;
    logic [3:0] occupancy;
    logic [127:0] head_data;

    rx_slice #(
      .DEPTH (DEPTH)
    ) u_slice (
      .rx_clk      (rx_clk),
      .rx_rst_n    (rx_rst_n),
      .rx_data     (128'd0),
      .rx_valid    (1'b1),
      .rx_marker   (1'b0),
      .scan_en     (1'b0),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .pop         (head_valid),
      .head_valid  (head_valid),
      .head_data   (head_data),
      .head_marker (head_marker),
      .occupancy   (occupancy),
      .overflow    (overflow),
      .in_reset    (in_reset)
    );

    assign pointer[d] = u_slice.write_gray;

    // -------------------------------------------------------------------------
    // Step check
    // -------------------------------------------------------------------------

    initial begin
      logic [3:0]  code;
      logic [3:0]  previous;
      logic [15:0] seen;
      int          steps;
      int          index;
      int          changed;
      int          states;

      failures[d] = 0;
      seen        = '0;
      steps       = 0;
      index       = 0;

      wait (rx_rst_n && !u_slice.write_in_reset);
      @(negedge rx_clk);
      previous = plain_code ? 4'd0 : pointer[d];
      seen[previous] = 1'b1;

      while (steps < STEPS) begin
        @(negedge rx_clk);
        if (plain_code) begin
          index = (index + 1) % (2 * DEPTH);
          code  = 4'(index ^ (index >> 1));
        end else begin
          code = pointer[d];
        end
        if (code != previous) begin
          changed = 0;
          for (int b = 0; b < 4; b++) begin
            changed += int'(code[b] != previous[b]);
          end
          if (changed != 1) begin
            $display("FAIL depth %0d: step %b -> %b changes %0d bits", DEPTH, previous, code, changed);
            failures[d]++;
          end
          seen[code] = 1'b1;
          previous   = code;
          steps++;
        end
      end

      states = 0;
      for (int c = 0; c < 16; c++) begin
        states += int'(seen[c]);
      end
      if (states != 2 * DEPTH) begin
        $display("FAIL depth %0d: %0d distinct states, expected %0d", DEPTH, states, 2 * DEPTH);
        failures[d]++;
      end
      $display("depth %0d: %0d steps, %0d distinct states, %0d failures", DEPTH, steps, states, failures[d]);
      done[d] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    int total;

    #2000;
    total = 0;
    for (int d = 0; d < DEPTHS; d++) begin
      total += failures[d];
      if (!done[d]) begin
        $display("FAIL depth %0d: pointer stopped before %0d steps", 6 + d, STEPS);
        total++;
      end
    end
    if (total == 0) begin
      $display("PASS gray_pointer_test");
    end else begin
      $fatal(1, "FAIL gray_pointer_test: %0d failures", total);
    end
    $finish;
  end

endmodule
