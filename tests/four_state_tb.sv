// =============================================================================
// four_state_tb.sv : no unknown control output after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real LANE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int  CHECK_CYCLES   = 400;

  // +float_reset=core leaves that reset port undriven, a bad input that must fail.
  int    reset_cycles = 64;
  string float_reset  = "none";
  bit    float_core   = 1'b0;
  bit    float_ring   = 1'b0;
  bit    float_rx0    = 1'b0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("float_reset=%s", float_reset));
    float_core = float_reset == "core";
    float_ring = float_reset == "ring";
    float_rx0  = float_reset == "rx0";
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] rx_clk   = 4'b0;

  initial begin
    #0.37;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    #1.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.15 + 0.29 * lane);
      forever #(LANE_PERIOD_NS / 2.0) rx_clk[lane] = !rx_clk[lane];
    end
  end

  // ===========================================================================
  // Resets, each held for its own clock's cycles
  // ===========================================================================

  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n   = 4'b0;

  initial begin
    repeat (reset_cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (reset_cycles) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      repeat (reset_cycles) @(posedge rx_clk[lane]);
      #0.2;
      rx_rst_n[lane] = 1'b1;
    end
  end

  // A floated reset port shows the check failing on a bad input.
  wire       core_rst_port = float_core ? 1'bz : core_rst_n;
  wire       ring_rst_port = float_ring ? 1'bz : ring_rst_n;
  wire [3:0] rx_rst_port   = float_rx0 ? {rx_rst_n[3:1], 1'bz} : rx_rst_n;

  // ===========================================================================
  // Design, every input at a known value
  // ===========================================================================

  logic         rsp_valid;
  logic         rsp_last;
  logic [9:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic         lnk_ready;
  logic         lnk_restart;
  logic [11:0]  lnk_ack_seq;
  logic         lnk_nak;
  logic         lnk_cmd_credit;
  logic         lnk_wb_credit;
  logic         dfi_cs_n;
  logic         dfi_act_n;
  logic         dfi_ras_n;
  logic         dfi_cas_n;
  logic         dfi_we_n;
  logic [1:0]   dfi_bg;
  logic [1:0]   dfi_ba;
  logic [16:0]  dfi_address;
  logic         dfi_wrdata_en;
  logic [255:0] dfi_wrdata;
  logic         dfi_rddata_en;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  vendace_mrl dut (
    .rx_clk0          (rx_clk[0]),
    .rx_rst_n0        (rx_rst_port[0]),
    .rx_data0         (128'h0),
    .rx_valid0        (1'b0),
    .rx_marker0       (1'b0),
    .rx_clk1          (rx_clk[1]),
    .rx_rst_n1        (rx_rst_port[1]),
    .rx_data1         (128'h0),
    .rx_valid1        (1'b0),
    .rx_marker1       (1'b0),
    .rx_clk2          (rx_clk[2]),
    .rx_rst_n2        (rx_rst_port[2]),
    .rx_data2         (128'h0),
    .rx_valid2        (1'b0),
    .rx_marker2       (1'b0),
    .rx_clk3          (rx_clk[3]),
    .rx_rst_n3        (rx_rst_port[3]),
    .rx_data3         (128'h0),
    .rx_valid3        (1'b0),
    .rx_marker3       (1'b0),
    .rsp_valid        (rsp_valid),
    .rsp_last         (rsp_last),
    .rsp_tag          (rsp_tag),
    .rsp_data         (rsp_data),
    .lnk_ready        (lnk_ready),
    .lnk_restart      (lnk_restart),
    .lnk_ack_seq      (lnk_ack_seq),
    .lnk_nak          (lnk_nak),
    .lnk_cmd_credit   (lnk_cmd_credit),
    .lnk_wb_credit    (lnk_wb_credit),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_port),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_act_n        (dfi_act_n),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_bg           (dfi_bg),
    .dfi_ba           (dfi_ba),
    .dfi_address      (dfi_address),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (256'h0),
    .dfi_rddata_valid (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_port),
    .ring_in_data     (8'h0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Checks from the last reset release on
  // ===========================================================================

  wire [14:0] control = {lnk_ready, lnk_restart, lnk_nak, lnk_cmd_credit, lnk_wb_credit, rsp_valid, rsp_last,
                         dfi_cs_n, dfi_act_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_wrdata_en, dfi_rddata_en,
                         ring_out_valid};

  string control_name [15] = '{"lnk_ready", "lnk_restart", "lnk_nak", "lnk_cmd_credit", "lnk_wb_credit",
                               "rsp_valid", "rsp_last", "dfi_cs_n", "dfi_act_n", "dfi_ras_n", "dfi_cas_n",
                               "dfi_we_n", "dfi_wrdata_en", "dfi_rddata_en", "ring_out_valid"};

  int errors  = 0;
  int checked = 0;

  initial begin
    wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1 && rx_rst_n === 4'b1111);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      checked++;
      for (int i = 0; i < 15; i++)
        if (control[14 - i] !== 1'b0 && control[14 - i] !== 1'b1) begin
          errors++;
          if (errors <= 10)
            $display("ERROR at %0.3f ns: %s is %b", $realtime, control_name[i], control[14 - i]);
        end
    end
    $display("checked %0d cycles after reset release, reset held %0d cycles, %0d unknown values", checked,
             reset_cycles, errors);
    if (errors == 0)
      $display("PASS four_state_tb");
    else
      $display("FAIL four_state_tb");
    $finish;
  end

  initial begin
    #(100.0 * RING_PERIOD_NS * (reset_cycles + 8) + 2.0 * CORE_PERIOD_NS * CHECK_CYCLES);
    $display("FAIL four_state_tb: timeout");
    $finish;
  end

endmodule
