// =============================================================================
// scan_flush_tb.sv : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS    = 16;
  localparam int PATTERN   = 256;
  localparam int MAX_CHAIN = 4096;

  // ---------------------------------------------------------------------------
  // Block in shift mode
  // ---------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  vendace_mrl u_dut (
    .rx_clk0          (clk),
    .rx_rst_n0        (1'b1),
    .rx_data0         ('0),
    .rx_valid0        (1'b0),
    .rx_marker0       (1'b0),
    .rx_clk1          (clk),
    .rx_rst_n1        (1'b1),
    .rx_data1         ('0),
    .rx_valid1        (1'b0),
    .rx_marker1       (1'b0),
    .rx_clk2          (clk),
    .rx_rst_n2        (1'b1),
    .rx_data2         ('0),
    .rx_valid2        (1'b0),
    .rx_marker2       (1'b0),
    .rx_clk3          (clk),
    .rx_rst_n3        (1'b1),
    .rx_data3         ('0),
    .rx_valid3        (1'b0),
    .rx_marker3       (1'b0),
    .rsp_valid        (),
    .rsp_last         (),
    .rsp_tag          (),
    .rsp_data         (),
    .lnk_ready        (),
    .lnk_restart      (),
    .lnk_ack_seq      (),
    .lnk_nak          (),
    .lnk_cmd_credit   (),
    .lnk_wb_credit    (),
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .dfi_cs_n         (),
    .dfi_act_n        (),
    .dfi_ras_n        (),
    .dfi_cas_n        (),
    .dfi_we_n         (),
    .dfi_bg           (),
    .dfi_ba           (),
    .dfi_address      (),
    .dfi_wrdata_en    (),
    .dfi_wrdata       (),
    .dfi_rddata_en    (),
    .dfi_rddata       ('0),
    .dfi_rddata_valid (1'b0),
    .ring_clk         (clk),
    .ring_rst_n       (1'b1),
    .ring_in_data     ('0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (),
    .ring_out_valid   (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  // One word a chain: bit 16 is the inversion parity, bits 15:0 the length.
  logic [16:0] table_words [CHAINS];
  int          length      [CHAINS];
  logic        parity      [CHAINS];
  int          longest;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan_flush_tb: no chain table (+chains=FILE)");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_words[chain] = 'x;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0) begin
        $display("FAIL scan_flush_tb: chain %0d missing from %s", chain, table_file);
        $finish;
      end
      length[chain] = table_words[chain][15:0];
      parity[chain] = table_words[chain][16];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // scan_out is sampled 4 ns after the rising edge. scan_in then changes
  // 1 ns after the falling edge, so that a lane chain's falling-edge flops
  // take each bit in the same cycle as its rising-edge flops.
  logic [15:0] lfsr    [CHAINS];
  logic        history [CHAINS][MAX_CHAIN + PATTERN];
  int          checked [CHAINS];
  int          errors  [CHAINS];
  logic        expected;
  int          failed;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 16'hACE1 ^ (16'(chain) * 16'h1357);
      checked[chain] = 0;
      errors[chain]  = 0;
    end
    if (longest > MAX_CHAIN) begin
      $display("FAIL scan_flush_tb: chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = history[chain][cycle - length[chain]] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end

      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain]        = lfsr[chain][0];
        lfsr[chain]           = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                                 lfsr[chain][15:1]};
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  parity %0d  %4d bits checked  %4d errors",
               chain, length[chain], parity[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL scan_flush_tb: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS scan_flush_tb: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
