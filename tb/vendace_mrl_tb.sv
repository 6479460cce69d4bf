// =============================================================================
// vendace_mrl_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module vendace_mrl_tb;

  import vendace_pkg::*;
  import vendace_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real RING_PERIOD_NS    = 4.0;
  localparam int  RESET_CYCLES      = 72;
  localparam int  WRITE_LATENCY_MAX = 31;

  real  core_period = 1.111;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_rst_n  = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    #0.37;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle++;

  // ===========================================================================
  // Design and models
  // ===========================================================================

  logic [3:0]   rx_clk;
  logic [127:0] rx_data [4];
  logic [3:0]   rx_valid;
  logic [3:0]   rx_marker;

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
  logic [255:0] dfi_rddata;
  logic         dfi_rddata_valid;

  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  vendace_mrl dut (
    .rx_clk0          (rx_clk[0]),
    .rx_rst_n0        (rx_rst_n[0]),
    .rx_data0         (rx_data[0]),
    .rx_valid0        (rx_valid[0]),
    .rx_marker0       (rx_marker[0]),
    .rx_clk1          (rx_clk[1]),
    .rx_rst_n1        (rx_rst_n[1]),
    .rx_data1         (rx_data[1]),
    .rx_valid1        (rx_valid[1]),
    .rx_marker1       (rx_marker[1]),
    .rx_clk2          (rx_clk[2]),
    .rx_rst_n2        (rx_rst_n[2]),
    .rx_data2         (rx_data[2]),
    .rx_valid2        (rx_valid[2]),
    .rx_marker2       (rx_marker[2]),
    .rx_clk3          (rx_clk[3]),
    .rx_rst_n3        (rx_rst_n[3]),
    .rx_data3         (rx_data[3]),
    .rx_valid3        (rx_valid[3]),
    .rx_marker3       (rx_marker[3]),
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
    .core_rst_n       (core_rst_n),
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
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  logic [511:0] stream_data [STREAM_DEPTH];
  logic [STREAM_DEPTH-1:0] stream_valid;
  logic [STREAM_DEPTH-1:0] stream_marker;
  longint       stream_count;

  tb_far_side u_far (
    .core_clk       (core_clk),
    .lnk_ready      (lnk_ready),
    .lnk_restart    (lnk_restart),
    .lnk_ack_seq    (lnk_ack_seq),
    .lnk_nak        (lnk_nak),
    .lnk_cmd_credit (lnk_cmd_credit),
    .lnk_wb_credit  (lnk_wb_credit),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid),
    .stream_marker  (stream_marker),
    .stream_count   (stream_count)
  );

  tb_lane_driver #(.LANE(0)) u_lane0 (
    .rx_clk (rx_clk[0]), .rx_data (rx_data[0]), .rx_valid (rx_valid[0]), .rx_marker (rx_marker[0]),
    .stream_data (stream_data), .stream_valid (stream_valid), .stream_marker (stream_marker),
    .stream_count (stream_count)
  );
  tb_lane_driver #(.LANE(1)) u_lane1 (
    .rx_clk (rx_clk[1]), .rx_data (rx_data[1]), .rx_valid (rx_valid[1]), .rx_marker (rx_marker[1]),
    .stream_data (stream_data), .stream_valid (stream_valid), .stream_marker (stream_marker),
    .stream_count (stream_count)
  );
  tb_lane_driver #(.LANE(2)) u_lane2 (
    .rx_clk (rx_clk[2]), .rx_data (rx_data[2]), .rx_valid (rx_valid[2]), .rx_marker (rx_marker[2]),
    .stream_data (stream_data), .stream_valid (stream_valid), .stream_marker (stream_marker),
    .stream_count (stream_count)
  );
  tb_lane_driver #(.LANE(3)) u_lane3 (
    .rx_clk (rx_clk[3]), .rx_data (rx_data[3]), .rx_valid (rx_valid[3]), .rx_marker (rx_marker[3]),
    .stream_data (stream_data), .stream_valid (stream_valid), .stream_marker (stream_marker),
    .stream_count (stream_count)
  );

  logic        return_first;
  logic [27:0] return_address;

  tb_dram u_dram (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .return_first     (return_first),
    .return_address   (return_address)
  );

  tb_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  tb_response_checker u_checker (
    .core_clk         (core_clk),
    .rsp_valid        (rsp_valid),
    .rsp_last         (rsp_last),
    .rsp_tag          (rsp_tag),
    .rsp_data         (rsp_data),
    .lnk_restart      (lnk_restart),
    .dfi_rddata_valid (dfi_rddata_valid),
    .return_first     (return_first),
    .return_address   (return_address)
  );

  // ===========================================================================
  // Errors and verdict
  // ===========================================================================

  int    errors = 0;
  string first_error = "";
  string test = "workload";

  function automatic void report_error(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 1)
      first_error = text;
    if (errors >= 20)
      finish();
  endfunction

  function automatic void finish();
    $display("run ends at %0.0f ns", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_error);
    $finish;
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      report_error(text);
  endfunction

  // ===========================================================================
  // Port rules that hold in every run
  // ===========================================================================

  longint core_reset_cycles = 0;
  bit     powered = 1'b0;

  // Outputs are judged only once the power-on reset has reached them.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles > 4)
      powered = 1'b1;

    // Assertion reaches the logic two edges after the port falls, and the
    // outputs are registered, so the first four cycles are not judged.
    if (core_reset_cycles > 4) begin
      check(!rsp_valid, "rsp_valid during core reset");
      check(!lnk_ready, "lnk_ready during core reset");
      check(!lnk_nak, "lnk_nak during core reset");
      check(!lnk_cmd_credit && !lnk_wb_credit, "credit pulse during core reset");
      check(lnk_restart, "lnk_restart low during core reset");
      check(lnk_ack_seq == 12'hFFF, $sformatf("lnk_ack_seq %03h during core reset", lnk_ack_seq));
    end
    if (core_rst_n && !u_dram.commands_allowed)
      check(!lnk_ready, "lnk_ready before CTRL.TIMING_VALID was written");
  end

  // ===========================================================================
  // Reset and register helpers
  // ===========================================================================

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(int lane, int cycles);
    rx_rst_n[lane] = 1'b0;
    #(cycles * LANE_PERIOD_NS);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit got;
    logic [1:0] status;
    u_ring.access(1'b0, address, 32'h0, got, status, value);
    check(got && status == RING_OK, $sformatf("read of register %02h: response %0d status %0d", address, got,
                                             status));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    bit got;
    logic [1:0] status;
    logic [31:0] result;
    u_ring.access(1'b1, address, value, got, status, result);
    check(got && status == RING_OK && result == value,
          $sformatf("write of %0d to register %02h: response %0d status %0d value %0d", value, address, got,
                    status, result));
  endtask

  // ---------------------------------------------------------------------------
  // Timing sets
  // ---------------------------------------------------------------------------

  // Non-default set: tRC below tRAS + tRP makes the auto-precharge start govern the next ACT.
  function automatic dram_timing_t timing_set();
    dram_timing_t value;
    value = TIMING_DEFAULT;
    value.tras          = 24;
    value.trc           = 30;
    value.read_latency  = 14;
    value.write_latency = 9;
    value.tccd_s        = 3;
    value.trrd_s        = 2;
    value.twtr_l        = 6;
    value.trtw          = 7;
    value.trfc          = 120;
    value.trefi         = 1024;
    return value;
  endfunction

  function automatic void apply_timing(inout dram_timing_t value, input logic [7:0] address,
                                       input logic [31:0] data);
    case (address)
      REG_TRCD:          value.trcd          = data[5:0];
      REG_TRP:           value.trp           = data[5:0];
      REG_TRAS:          value.tras          = data[5:0];
      REG_TRC:           value.trc           = data[6:0];
      REG_TFAW:          value.tfaw          = data[5:0];
      REG_READ_LATENCY:  value.read_latency  = data[4:0];
      REG_WRITE_LATENCY: value.write_latency = data[4:0];
      REG_TWR:           value.twr           = data[5:0];
      REG_TRTP:          value.trtp          = data[4:0];
      REG_TCCD_S:        value.tccd_s        = data[3:0];
      REG_TCCD_L:        value.tccd_l        = data[3:0];
      REG_TRRD_S:        value.trrd_s        = data[3:0];
      REG_TRRD_L:        value.trrd_l        = data[3:0];
      REG_TWTR_S:        value.twtr_s        = data[3:0];
      REG_TWTR_L:        value.twtr_l        = data[3:0];
      REG_TRTW:          value.trtw          = data[4:0];
      REG_TRFC:          value.trfc          = data[9:0];
      REG_TREFI:         value.trefi         = data[15:0];
      default: ;
    endcase
  endfunction

  longint timing_valid_cycle = 0;

  // A write latency of 0 keeps the one of the set.
  task automatic program_timing(bit non_default, int write_latency = 0);
    dram_timing_t value;
    value = non_default ? timing_set() : TIMING_DEFAULT;
    if (write_latency > 0)
      value.write_latency = 5'(write_latency);
    if (value.write_latency != TIMING_DEFAULT.write_latency)
      reg_write(REG_WRITE_LATENCY, value.write_latency);
    if (non_default) begin
      reg_write(REG_TRAS, value.tras);
      reg_write(REG_TRC, value.trc);
      reg_write(REG_READ_LATENCY, value.read_latency);
      reg_write(REG_TCCD_S, value.tccd_s);
      reg_write(REG_TRRD_S, value.trrd_s);
      reg_write(REG_TWTR_L, value.twtr_l);
      reg_write(REG_TRTW, value.trtw);
      reg_write(REG_TRFC, value.trfc);
      reg_write(REG_TREFI, value.trefi);
    end
    u_dram.set_timing(value);
    u_dram.commands_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    timing_valid_cycle = u_dram.cycle;
  endtask

  task automatic wait_link(int timeout);
    int waited;
    waited = 0;
    while (!(lnk_ready && !lnk_restart && !u_far.restart_mode) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited < timeout, $sformatf("link not up after %0d cycles", timeout));
  endtask

  task automatic bring_up(bit non_default, int write_latency = 0);
    wait (core_rst_n && ring_rst_n);
    repeat (6) @(posedge ring_clk);
    program_timing(non_default, write_latency);
    wait_link(4000);
    u_far.mirror_enable = 1'b1;
  endtask

  // Waits until every request has completed and every credit is back.
  task automatic drain(int timeout);
    int waited;
    waited = 0;
    while (!(u_far.idle() && u_checker.expected.size() == 0 && u_dram.quiet()
             && u_far.command_credits == CMD_CREDITS && u_far.beat_credits == WB_CREDITS)
           && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited < timeout,
          $sformatf("not drained after %0d cycles: %0d pending, %0d unacknowledged, %0d responses due, credits %0d/%0d",
                    timeout, u_far.pending.size(), u_far.replay.size(), u_checker.expected.size(),
                    u_far.command_credits, u_far.beat_credits));
  endtask

  task automatic check_writes_done();
    check(u_dram.write_log.size() == 0,
          $sformatf("%0d accepted writes never reached the DRAM", u_dram.write_log.size()));
  endtask

  task automatic report_latency(bit required);
    if (u_checker.latency_count > 0) begin
      $display("FIGURE read_to_response_cycles %0d", u_checker.latency_max);
      check(u_checker.latency_max <= 6, $sformatf("read return took %0d cycles, limit 6", u_checker.latency_max));
    end else if (required) begin
      report_error("no read was measured for the return latency");
    end
  endtask

  task automatic report_counters();
    logic [31:0] value;
    string line;
    line = "counters:";
    for (int address = REG_FRAMES_ACCEPTED; address <= REG_REFRESHES; address++) begin
      reg_read(8'(address), value);
      line = {line, $sformatf(" %02h=%0d", address, value)};
    end
    $display("%s", line);
  endtask

  // ===========================================================================
  // Lane setup
  // ===========================================================================

  localparam int SKEW_TOLERATED = EB_DEPTH - 4;
  localparam int SKEW_REFUSED   = EB_DEPTH - 2;

  task automatic configure_lanes(real phase0, int skew0, real phase1, int skew1,
                                 real phase2, int skew2, real phase3, int skew3);
    u_lane0.configure(phase0, skew0, 0.06, 1'b1);
    u_lane1.configure(phase1, skew1, 0.45, 1'b0);
    u_lane2.configure(phase2, skew2, 0.25, 1'b1);
    u_lane3.configure(phase3, skew3, 0.33, 1'b0);
  endtask

  // Spread of the lanes' capture edges for one word, in lane cycles
  function automatic real lane_spread();
    real offset [4];
    real earliest;
    real latest;
    offset[0] = u_lane0.skew * LANE_PERIOD_NS + u_lane0.phase_ns;
    offset[1] = u_lane1.skew * LANE_PERIOD_NS + u_lane1.phase_ns;
    offset[2] = u_lane2.skew * LANE_PERIOD_NS + u_lane2.phase_ns;
    offset[3] = u_lane3.skew * LANE_PERIOD_NS + u_lane3.phase_ns;
    earliest = offset[0];
    latest   = offset[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (offset[lane] < earliest)
        earliest = offset[lane];
      if (offset[lane] > latest)
        latest = offset[lane];
    end
    return (latest - earliest) / LANE_PERIOD_NS;
  endfunction

  function automatic void check_tolerated_spread(string where);
    check(lane_spread() <= SKEW_TOLERATED + 1.0e-6,
          $sformatf("lane spread %0.2f lane cycles %s, tolerated %0d", lane_spread(), where, SKEW_TOLERATED));
  endfunction

  function automatic real lane_time(int lane, longint word);
    case (lane)
      0: return u_lane0.present_time[word % STREAM_DEPTH];
      1: return u_lane1.present_time[word % STREAM_DEPTH];
      2: return u_lane2.present_time[word % STREAM_DEPTH];
      default: return u_lane3.present_time[word % STREAM_DEPTH];
    endcase
  endfunction

  function automatic longint lane_presented(int lane);
    case (lane)
      0: return u_lane0.presented;
      1: return u_lane1.presented;
      2: return u_lane2.presented;
      default: return u_lane3.presented;
    endcase
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Shared checks
  // ---------------------------------------------------------------------------

  task automatic wait_for_count(ref int counter, input int start_count, input int timeout, input string what);
    int waited;
    waited = 0;
    while (counter == start_count && waited < timeout) begin
      @(posedge core_clk);
      #0.1;
      waited++;
    end
    check(waited < timeout, $sformatf("no %s within %0d cycles", what, timeout));
  endtask

  task automatic check_link_counters();
    logic [31:0] value;
    int repeats;
    reg_read(REG_FRAMES_ACCEPTED, value);
    check(value == u_far.mirror_accepted, $sformatf("FRAMES_ACCEPTED %0d, expected %0d", value, u_far.mirror_accepted));
    reg_read(REG_CRC_ERRORS, value);
    check(value == u_far.mirror_crc, $sformatf("CRC_ERRORS %0d, expected %0d", value, u_far.mirror_crc));
    reg_read(REG_SEQ_DROPS, value);
    check(value == u_far.mirror_seq, $sformatf("SEQ_DROPS %0d, expected %0d", value, u_far.mirror_seq));
    reg_read(REG_DUPLICATES, value);
    check(value == u_far.mirror_duplicates, $sformatf("DUPLICATES %0d, expected %0d", value,
                                                      u_far.mirror_duplicates));
    reg_read(REG_MALFORMED, value);
    check(value == u_far.mirror_malformed, $sformatf("MALFORMED %0d, expected %0d", value,
                                                     u_far.mirror_malformed));
    reg_read(REG_NAKS, value);
    check(value == u_far.nak_cycles.size(), $sformatf("NAKS %0d, but %0d pulses on lnk_nak", value,
                                                      u_far.nak_cycles.size()));
    repeats = 0;
    for (int i = 1; i < u_far.nak_cycles.size(); i++)
      if (u_far.nak_cycles[i] - u_far.nak_cycles[i-1] == NAK_REPEAT_CYCLES)
        repeats++;
    check(u_far.nak_cycles.size() == u_far.mirror_naks + repeats,
          $sformatf("%0d naks on lnk_nak, expected %0d from drops and %0d repeats", u_far.nak_cycles.size(),
                    u_far.mirror_naks, repeats));
  endtask

  // Every counter at rest, for runs without a reset after bring-up.
  task automatic check_quiet_counters();
    logic [31:0] value;
    check_link_counters();
    check(lnk_ack_seq == 12'(u_far.next_seq - 1), $sformatf("lnk_ack_seq %0d at rest, last frame %0d", lnk_ack_seq,
                                                            12'(u_far.next_seq - 1)));
    reg_read(REG_STATUS, value);
    check(value == 32'h101, $sformatf("STATUS %03h at rest, expected 101", value));
    reg_read(REG_LOCK_REFUSED, value);
    check(value == 0, $sformatf("LOCK_REFUSED %0d", value));
    reg_read(REG_OVERFLOWS, value);
    check(value == 0, $sformatf("OVERFLOWS %0d", value));
    reg_read(REG_LOCK_LOSSES, value);
    check(value == 0, $sformatf("LOCK_LOSSES %0d", value));
    reg_read(REG_READS_DONE, value);
    check(value == u_checker.completions, $sformatf("READS_DONE %0d, %0d reads completed", value,
                                                    u_checker.completions));
    reg_read(REG_WRITES_DONE, value);
    check(value == u_dram.wra_count, $sformatf("WRITES_DONE %0d, %0d WRA seen", value, u_dram.wra_count));
    reg_read(REG_REFRESHES, value);
    check(value == u_dram.ref_count, $sformatf("REFRESHES %0d, %0d REF seen", value, u_dram.ref_count));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained random reads
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int  total;
    real per_completion;
    u_far.load("workload");
    bring_up(1'b0);
    u_far.enqueue(0, u_far.request_total);
    drain(40000);
    total = u_checker.completions;
    check(total == u_far.request_total, $sformatf("%0d of %0d reads completed", total, u_far.request_total));

    // Ramp-up and tail are left out: the window runs from completion 64 to 64 before the end.
    if (total > 256) begin
      per_completion = real'(u_checker.completion_cycle[total - 65] - u_checker.completion_cycle[63])
                       / real'(total - 128);
      $display("first to last completion: %0.2f cycles each",
               real'(u_checker.completion_cycle[total - 1] - u_checker.completion_cycle[0]) / real'(total - 1));
      $display("FIGURE cycles_per_completion %0.2f", per_completion);
      check(per_completion <= 4.0, $sformatf("%0.2f cycles per completion, limit 4.0", per_completion));
    end
    report_latency(1'b1);
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Reads and writes on shared lines
  // ---------------------------------------------------------------------------

  task automatic run_mixed();
    u_far.load("mixed");
    u_far.random_slots = 1'b1;
    u_far.scatter      = 1'b1;
    u_dram.phy_delay   = 1;
    bring_up(1'b0);
    u_far.enqueue(0, u_far.request_total);
    drain(10000);
    check_writes_done();
    report_latency(1'b1);
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // CRC errors, gaps, duplicates and the repeated nak
  // ---------------------------------------------------------------------------

  task automatic run_crc_replay();
    int first_half;
    int naks_before;
    int repeats;
    u_far.load("crc_replay");
    u_far.random_slots = 1'b1;
    u_far.scatter      = 1'b1;
    u_far.fault_crc[3]  = 1;
    u_far.fault_lose[9] = 1;
    u_far.fault_crc[15] = 1;
    u_far.fault_lose[16] = 1;
    bring_up(1'b0);
    first_half = u_far.request_total / 2;
    u_far.enqueue(0, first_half);
    drain(8000);

    // accepted frames sent again, and a bad idle frame
    u_far.duplicate_next = 1'b1;
    repeat (40) @(posedge core_clk);
    u_far.duplicate_next = 1'b1;
    repeat (40) @(posedge core_clk);
    u_far.corrupt_idle_next = 1'b1;
    repeat (200) @(posedge core_clk);
    check(!u_far.duplicate_next && !u_far.corrupt_idle_next, "duplicate or bad idle frame never sent");

    // A replay corrupted again leaves the gap open until the nak repeats.
    naks_before = u_far.nak_cycles.size();
    u_far.fault_crc[u_far.next_seq] = 2;
    u_far.enqueue(first_half, u_far.request_total - first_half);
    drain(8000);
    repeats = 0;
    for (int i = naks_before + 1; i < u_far.nak_cycles.size(); i++) begin
      $display("nak interval %0d cycles", u_far.nak_cycles[i] - u_far.nak_cycles[i-1]);
      if (u_far.nak_cycles[i] - u_far.nak_cycles[i-1] == NAK_REPEAT_CYCLES)
        repeats++;
    end
    check(repeats == 1, $sformatf("%0d naks repeated after %0d cycles, expected 1", repeats, NAK_REPEAT_CYCLES));
    check_writes_done();
    check_quiet_counters();
    relock_corrupt_replay();
    report_latency(1'b0);
  endtask

  // A frame is lost to a lock loss, and its replay after the relock nak is
  // corrupted. Only idle frames follow, so the repeated nak alone recovers it.
  // The far side sends nothing while lnk_ready is low, so the slice reset is
  // asserted as the frame is on its way.
  task automatic relock_corrupt_replay();
    int          request;
    longint      word;
    logic [11:0] seq;
    int          naks;
    int          waited;
    logic [31:0] crc_errors;
    logic [31:0] value;
    request = u_far.add_read(10'h3A5, 28'hFFF_FF05);
    reg_read(REG_CRC_ERRORS, crc_errors);
    u_far.mirror_enable = 1'b0;
    naks = u_far.nak_cycles.size();
    u_far.hold = 1'b1;
    u_far.enqueue(request, 1);
    word = u_far.last_command_word;
    u_far.hold = 1'b0;
    while (u_far.last_command_word == word)
      @(posedge core_clk);
    word = u_far.last_command_word;
    seq  = u_far.last_command_seq;
    u_far.fault_crc[seq] = 1;
    while (lane_presented(1) < word - 1)
      #0.05;
    rx_rst_n[1] = 1'b0;
    #(RESET_CYCLES * LANE_PERIOD_NS);
    rx_rst_n[1] = 1'b1;

    waited = 0;
    while (u_far.nak_cycles.size() < naks + 2 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    check(u_far.nak_cycles.size() >= naks + 2, $sformatf("%0d naks after relock with a corrupted replay, expected 2",
                                                         u_far.nak_cycles.size() - naks));
    if (u_far.nak_cycles.size() >= naks + 2) begin
      $display("relock nak, then a repeat %0d cycles later", u_far.nak_cycles[naks+1] - u_far.nak_cycles[naks]);
      check(u_far.nak_cycles[naks+1] - u_far.nak_cycles[naks] == NAK_REPEAT_CYCLES,
            $sformatf("nak repeated after %0d cycles, expected %0d", u_far.nak_cycles[naks+1] - u_far.nak_cycles[naks],
                      NAK_REPEAT_CYCLES));
    end
    check(u_far.nak_ack == 12'(seq - 1), $sformatf("nak acknowledges %0d, frame %0d was lost", u_far.nak_ack, seq));
    drain(3000);
    check(u_far.fault_crc[seq] == 0, "replay after the relock nak was not sent");
    check(lnk_ack_seq == seq, $sformatf("lnk_ack_seq %0d after the replay of frame %0d", lnk_ack_seq, seq));
    reg_read(REG_CRC_ERRORS, value);
    check(value == crc_errors + 1, $sformatf("CRC_ERRORS rose by %0d, expected 1", value - crc_errors));
    reg_read(REG_NAKS, value);
    check(value == u_far.nak_cycles.size(), $sformatf("NAKS %0d, but %0d pulses on lnk_nak", value,
                                                      u_far.nak_cycles.size()));
    reg_read(REG_LOCK_LOSSES, value);
    check(value == 1, $sformatf("LOCK_LOSSES %0d after one slice reset", value));
  endtask

  // ---------------------------------------------------------------------------
  // Slice skew at the tolerated limit and one lane cycle beyond
  // ---------------------------------------------------------------------------

  task automatic skew_phase(int first, int count);
    int naks;
    logic [31:0] value;
    repeat (100) @(posedge core_clk);
    naks = u_far.nak_cycles.size();
    u_far.enqueue(first, count);
    drain(10000);
    check(u_far.nak_cycles.size() == naks, "nak during skewed traffic");
    reg_read(REG_OVERFLOWS, value);
    check(value == 0, $sformatf("OVERFLOWS %0d at the tolerated skew", value));
    reg_read(REG_SEQ_DROPS, value);
    check(value == 0, $sformatf("SEQ_DROPS %0d at the tolerated skew", value));
    reg_read(REG_CRC_ERRORS, value);
    check(value == 0, $sformatf("CRC_ERRORS %0d at the tolerated skew", value));
  endtask

  // A lane falls one word behind while locked. Deskew must ignore its first
  // marker at the new offset and re-align on the second, and replays recover
  // the frames caught by it. A marker lasts one lane cycle, longer than a core
  // cycle, so sampling at the core clock sees each one.
  task automatic lane_slip(int lane, int first, int count);
    logic [31:0] losses;
    logic [31:0] value;
    int          naks;
    int          markers;
    bit          previous;
    longint      second_marker;
    longint      fell;
    check(lnk_ready, $sformatf("lnk_ready low before lane %0d slips", lane));
    reg_read(REG_LOCK_LOSSES, losses);
    naks = u_far.nak_cycles.size();

    // The slip repeats the word on the pins, which must not be a marker.
    previous = 1'b1;
    while (!(rx_marker[lane] && !previous)) begin
      previous = rx_marker[lane];
      @(posedge core_clk);
    end
    repeat (3) @(posedge core_clk);
    case (lane)
      0: u_lane0.skew++;
      1: u_lane1.skew++;
      2: u_lane2.skew++;
      default: u_lane3.skew++;
    endcase
    check_tolerated_spread($sformatf("after lane %0d slipped", lane));
    u_far.enqueue(first, count);

    markers       = 0;
    second_marker = -1;
    fell          = -1;
    previous      = 1'b0;
    for (int waited = 0; waited < 400 && fell < 0; waited++) begin
      @(posedge core_clk);
      if (rx_marker[lane] && !previous) begin
        markers++;
        if (markers == 2)
          second_marker = core_cycle;
      end
      previous = rx_marker[lane];
      if (!lnk_ready)
        fell = core_cycle;
    end
    $display("lane %0d slipped: lnk_ready fell %0d cycles after the second marker at the new offset", lane,
             fell - second_marker);
    check(second_marker > 0 && fell > second_marker && fell - second_marker <= 24,
          $sformatf("lnk_ready fell %0d cycles after the second marker of lane %0d at its new offset, expected 1 to 24",
                    fell - second_marker, lane));

    drain(6000);
    reg_read(REG_LOCK_LOSSES, value);
    check(value == losses + 1, $sformatf("LOCK_LOSSES rose by %0d when lane %0d slipped, expected 1", value - losses,
                                         lane));
    check(u_far.nak_cycles.size() > naks, $sformatf("no nak after lane %0d slipped", lane));
  endtask

  task automatic all_lanes_reset();
    rx_rst_n = 4'b0000;
    #(RESET_CYCLES * LANE_PERIOD_NS);
  endtask

  task automatic run_skew();
    logic [31:0] value;
    int ready_cycles;
    int slip_order [4] = '{2, 0, 3, 1};
    u_far.load("skew");
    bring_up(1'b0);
    skew_phase(0, 60);

    // skew of SKEW_TOLERATED words with the lagging lane up to 0.5 ns early
    all_lanes_reset();
    configure_lanes(0.20, SKEW_TOLERATED, 0.70, 0, 0.45, SKEW_TOLERATED / 4, 1.10, SKEW_TOLERATED - 1);
    check_tolerated_spread("in set B");
    rx_rst_n = 4'b1111;
    wait_link(3000);
    $display("locked at skew set B, cycle %0d", core_cycle);
    skew_phase(60, 60);

    all_lanes_reset();
    configure_lanes(1.05, SKEW_TOLERATED - 1, 0.95, SKEW_TOLERATED, 1.15, 0, 0.10, SKEW_TOLERATED / 2);
    check_tolerated_spread("in set C");
    rx_rst_n = 4'b1111;
    wait_link(3000);
    skew_phase(120, 60);

    // Each lane in turn falls one word behind, keeping the skew tolerated.
    foreach (slip_order[i])
      lane_slip(slip_order[i], 180 + 5 * i, 5);

    // Two lane cycles more are always refused. One more may lock or not.
    reg_read(REG_LOCK_REFUSED, value);
    check(value == 0, $sformatf("LOCK_REFUSED %0d at the tolerated skew", value));
    all_lanes_reset();
    configure_lanes(0.40, 0, 0.40, SKEW_REFUSED, 0.80, SKEW_REFUSED / 2, 0.20, SKEW_REFUSED - 2);
    check(lane_spread() >= SKEW_REFUSED - 1.0e-6,
          $sformatf("lane spread %0.2f lane cycles in the refused set", lane_spread()));
    rx_rst_n = 4'b1111;
    ready_cycles = 0;
    repeat (1500) begin
      @(posedge core_clk);
      if (lnk_ready)
        ready_cycles++;
    end
    check(ready_cycles == 0, $sformatf("lnk_ready high for %0d cycles at a skew of %0d lane cycles", ready_cycles,
                                       SKEW_REFUSED));
    report_counters();
    reg_read(REG_STATUS, value);
    $display("STATUS %03h", value);
    reg_read(REG_LOCK_REFUSED, value);
    check(value > 0, $sformatf("LOCK_REFUSED not counted at a skew of %0d lane cycles", SKEW_REFUSED));
    report_latency(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    int next;
    int start_count;
    int restarts;
    int restart_frames;
    int stale [3];
    logic [31:0] status;
    string point_name [3];
    point_name = '{"ACT", "WRA", "REF"};
    u_far.load("core_reset");
    u_far.max_slots     = 3;
    u_far.frame_spacing = 1;
    u_dram.hold_stale   = 1'b1;
    bring_up(1'b1);
    next = 0;
    for (int point = 0; point < 3; point++) begin
      int chunk;
      int completions;
      chunk = point == 2 ? 420 : 120;
      u_far.enqueue(next, chunk);
      next += chunk;
      completions = u_checker.completions;
      while (u_checker.completions < completions + 8)
        @(posedge core_clk);

      case (point)
        0: begin
          start_count = u_dram.act_count;
          wait_for_count(u_dram.act_count, start_count, 3000, "ACT");
        end
        1: begin
          start_count = u_dram.wra_count;
          wait_for_count(u_dram.wra_count, start_count, 3000, "WRA");
        end
        default: begin
          start_count = u_dram.ref_count;
          wait_for_count(u_dram.ref_count, start_count, 4000, "REF");
        end
      endcase
      // After the first reset only idle frames come until the link is
      // ready, and lnk_restart must wait for a restart frame.
      u_far.restart_held = point == 0;
      core_rst_n = 1'b0;
      $display("core reset right after %s at cycle %0d, %0d reads pending, %0d frames unacknowledged",
               point_name[point], core_cycle, u_checker.expected.size(), u_far.replay.size());
      restarts = u_far.restarts;
      restart_frames = u_far.restart_frames_sent;

      // A command frame reaches the pins as the reset ends and must be
      // dropped. Its read is sent again once the link has restarted.
      stale[point] = u_far.add_read(10'h3F0 + 10'(point), {17'h0FFF0 + 17'(point), 7'(point * 9), 4'(point * 5)});
      u_far.stale_request = stale[point];
      repeat (RESET_CYCLES - 4) @(posedge core_clk);
      u_far.stale_frames = 2;
      repeat (4) @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
      check(u_far.restarts == restarts + 1, "lnk_restart did not rise during the core reset");
      reg_read(REG_STATUS, status);
      check(!status[8], $sformatf("STATUS %03h after core reset shows the scheduler started", status));

      program_timing(1'b1);
      if (point == 0) begin
        int waited;
        waited = 0;
        while (!lnk_ready && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        repeat (200) @(posedge core_clk);
        check(lnk_ready && lnk_restart, $sformatf("lnk_ready %b lnk_restart %b with idle frames only", lnk_ready,
                                                 lnk_restart));
        check(u_far.restart_frames_sent == restart_frames,
              "restart frame sent while held");
        u_far.restart_held = 1'b0;
      end
      wait_link(4000);
      check(u_far.stale_frames == 0, "stale frame not sent");
      u_far.enqueue_front(stale[point]);
    end
    u_far.enqueue(next, u_far.request_total - next);
    drain(10000);
    $display("read data returned after a core reset: %0d words", u_dram.stale_returns);
    check(u_dram.stale_returns > 0, "no read data was in flight at any core reset");
    report_latency(1'b0);
    report_counters();
  endtask

  // ---------------------------------------------------------------------------
  // One slice reset during a frame
  // ---------------------------------------------------------------------------

  task automatic run_rx_reset();
    logic [31:0] value;
    u_far.load("rx_reset");
    u_far.max_slots = 1;
    bring_up(1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      longint      word;
      logic [11:0] seq;
      int          naks;
      int          waited;
      bit          ready_fell;
      drain(3000);
      repeat (20 + 13 * lane) @(posedge core_clk);
      u_far.hold = 1'b1;
      u_far.enqueue(lane, 1);
      word = u_far.last_command_word;
      u_far.hold = 1'b0;
      while (u_far.last_command_word == word)
        @(posedge core_clk);
      word = u_far.last_command_word;
      seq  = u_far.last_command_seq;

      // The slice's reset is asserted as its lane shows the word before the
      // frame, so the frame's second word never enters the buffer.
      while (lane_presented(lane) < word - 1)
        #0.05;
      naks = u_far.nak_cycles.size();
      rx_rst_n[lane] = 1'b0;
      ready_fell = 1'b0;
      fork
        for (int i = 0; i < 3 * RESET_CYCLES; i++) begin
          #(LANE_PERIOD_NS);
          if (!lnk_ready)
            ready_fell = 1'b1;
        end
        begin
          repeat (8) @(posedge ring_clk);
          reg_read(REG_STATUS, value);
          check(value[7:4] == 4'(1 << lane) && !value[0],
                $sformatf("STATUS %03h while rx_rst_n%0d is asserted", value, lane));
        end
      join
      rx_rst_n[lane] = 1'b1;
      check(ready_fell, $sformatf("lnk_ready stayed high through rx_rst_n%0d", lane));

      waited = 0;
      while (u_far.nak_cycles.size() == naks && waited < 10000) begin
        @(posedge core_clk);
        waited++;
      end
      $display("rx_rst_n%0d: frame %0d, nak %0d cycles after release", lane, seq, waited);
      check(waited < 10000, $sformatf("no nak after rx_rst_n%0d", lane));
      check(u_far.nak_ack == 12'(seq - 1), $sformatf("nak after rx_rst_n%0d acknowledges %0d, frame %0d was lost", lane,
                                                u_far.nak_ack, seq));
      drain(4000);
    end

    // A read frame and a write frame lost to one slice reset, then idle frames
    begin
      longint      word;
      logic [11:0] seq;
      int          naks;
      int          waited;
      drain(3000);
      repeat (30) @(posedge core_clk);
      u_far.hold = 1'b1;
      u_far.enqueue(u_far.request_total - 2, 2);
      word = u_far.last_command_word;
      u_far.hold = 1'b0;
      while (u_far.last_command_word == word)
        @(posedge core_clk);
      word = u_far.last_command_word;
      seq  = u_far.last_command_seq;

      // Asserted on the word before the read frame, as above. One word later
      // both words of the read frame can still be written before the reset
      // reaches the slice, and the frame may be accepted.
      while (lane_presented(3) < word - 1)
        #0.05;
      naks = u_far.nak_cycles.size();
      rx_rst_n[3] = 1'b0;
      while (u_far.last_command_word == word)
        @(posedge core_clk);
      check(u_far.last_command_seq == 12'(seq + 1), "write frame not sent behind the read frame");
      #(RESET_CYCLES * LANE_PERIOD_NS);
      rx_rst_n[3] = 1'b1;
      waited = 0;
      while (u_far.nak_cycles.size() == naks && waited < 10000) begin
        @(posedge core_clk);
        waited++;
      end
      $display("rx_rst_n3 in frames %0d and %0d: nak %0d cycles after release", seq, 12'(seq + 1), waited);
      check(waited < 10000, "no nak after rx_rst_n3 with only idle frames behind");
      check(u_far.nak_ack == 12'(seq - 1), $sformatf("nak acknowledges %0d, frames %0d and %0d were lost",
                                                     u_far.nak_ack, seq, 12'(seq + 1)));
      drain(4000);
      check(lnk_ack_seq == 12'(seq + 1), $sformatf("lnk_ack_seq %0d after both frames were replayed", lnk_ack_seq));
      check_writes_done();
    end

    // one more in mid-traffic
    begin
      int naks;
      int completions;
      u_far.max_slots = 2;
      naks = u_far.nak_cycles.size();
      completions = u_checker.completions;
      u_far.enqueue(4, u_far.request_total - 6);
      while (u_checker.completions < completions + 2)
        @(posedge core_clk);
      pulse_rx_reset(2, RESET_CYCLES);
      drain(6000);
      check(u_far.nak_cycles.size() > naks, "no nak after rx_rst_n2 in mid-traffic");
    end
    reg_read(REG_LOCK_LOSSES, value);
    check(value == 6, $sformatf("LOCK_LOSSES %0d after six slice resets", value));
    report_latency(1'b0);
    report_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic [127:0] ring_records [512];

  task automatic ring_forwarding();
    bit got;
    logic [47:0] packet;
    logic [47:0] sent;

    sent = u_ring.request(RING_OP_READ, 6'd1, REG_ID, 32'h0);
    u_ring.received.delete();
    u_ring.send(sent);
    u_ring.wait_packet(50, got, packet);
    check(got && packet == u_ring.request(RING_OP_READ, 6'd0, REG_ID, 32'h0),
          $sformatf("read for the next node forwarded as %012h", packet));

    sent = u_ring.request(RING_OP_WRITE, 6'd2, REG_TRCD, 32'd30);
    u_ring.send(sent);
    u_ring.wait_packet(50, got, packet);
    check(got && packet == u_ring.request(RING_OP_WRITE, 6'd1, REG_TRCD, 32'd30),
          $sformatf("write two nodes on forwarded as %012h", packet));

    sent = u_ring.request(RING_OP_RESPONSE, 6'd1, 8'h55, 32'hCAFE_F00D);
    u_ring.send(sent);
    u_ring.wait_packet(50, got, packet);
    check(got && packet == sent, $sformatf("response forwarded as %012h", packet));

    sent = u_ring.request(2'b00, 6'd0, 8'h12, 32'h1234_5678);
    u_ring.send(sent);
    u_ring.wait_packet(50, got, packet);
    check(got && packet == sent, $sformatf("reserved packet forwarded as %012h", packet));
  endtask

  // A second request sent right behind the first finds the access in
  // progress and must be dropped.
  task automatic ring_busy_drop();
    bit got;
    logic [47:0] packet;
    logic [31:0] value;
    u_ring.received.delete();
    u_ring.send(u_ring.request(RING_OP_WRITE, 6'd0, REG_TRCD, 32'd20));
    u_ring.send(u_ring.request(RING_OP_WRITE, 6'd0, REG_TRP, 32'd21));
    u_ring.wait_packet(200, got, packet);
    check(got && packet == {32'd20, REG_TRCD, RING_OP_RESPONSE, 4'b0, RING_OK},
          $sformatf("first of two requests answered with %012h", packet));
    u_ring.wait_packet(100, got, packet);
    check(!got, $sformatf("request behind a busy access answered with %012h", packet));
    reg_read(REG_TRP, value);
    check(value == 12, $sformatf("TRP %0d after a dropped write", value));
    reg_write(REG_TRCD, 32'd12);
  endtask

  task automatic ring_reset_release(logic [7:0] next_flags);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    if (next_flags[3])
      repeat (4) @(posedge ring_clk);
    else if (!next_flags[4])
      repeat (10) @(posedge ring_clk);
  endtask

  task automatic run_ring();
    dram_timing_t shadow;
    shadow = TIMING_DEFAULT;
    $readmemh("tests/cases/ring_accesses.hex", ring_records);
    wait (core_rst_n && ring_rst_n);
    repeat (6) @(posedge ring_clk);
    ring_forwarding();
    ring_busy_drop();

    for (int i = 0; i < 511 && ring_records[i][127:120] != 8'hFF; i++) begin
      logic [7:0]  kind;
      logic [7:0]  address;
      logic [31:0] data;
      logic [7:0]  flags;
      logic [1:0]  status;
      logic [31:0] wanted;
      logic [31:0] alternative;
      logic [7:0]  next_flags;
      bit          got;
      logic [1:0]  seen_status;
      logic [31:0] seen;
      logic [47:0] packet;
      kind        = ring_records[i][127:120];
      address     = ring_records[i][119:112];
      data        = ring_records[i][111:80];
      flags       = ring_records[i][79:72];
      status      = ring_records[i][65:64];
      wanted      = ring_records[i][63:32];
      alternative = ring_records[i][31:0];
      next_flags  = ring_records[i+1][79:72];
      case (kind)
        8'h01, 8'h02: begin
          if (kind == 8'h02 && address == REG_CTRL && data[0] && status == RING_OK)
            u_dram.commands_allowed = 1'b1;
          u_ring.access(kind == 8'h02, address, data, got, seen_status, seen);
          if (!got && flags[4]) begin
            $display("ring access in the first cycle at the port was refused; sent again");
            u_ring.access(kind == 8'h02, address, data, got, seen_status, seen);
          end
          check(got, $sformatf("ring record %0d: no response", i));
          check(seen_status == status, $sformatf("ring record %0d, register %02h: status %0d, expected %0d", i,
                                                 address, seen_status, status));
          if (!flags[0])
            check(seen == wanted || (flags[1] && seen == alternative),
                  $sformatf("ring record %0d, register %02h: %0d, expected %0d", i, address, seen, wanted));
          if (kind == 8'h02 && seen_status == RING_OK) begin
            apply_timing(shadow, address, data);
            u_dram.set_timing(shadow);
          end
          if (kind == 8'h02 && address == REG_CTRL && seen_status == RING_OK && !data[0]) begin
            repeat (4) @(posedge core_clk);
            check(!lnk_ready, "lnk_ready high after CTRL.TIMING_VALID was cleared");
          end
        end
        8'h10: begin
          u_ring.received.delete();
          fork
            u_ring.send(u_ring.request(RING_OP_WRITE, 6'd0, address, data));
            begin
              repeat (3) @(posedge ring_clk);
              #0.5;
              ring_rst_n = 1'b0;
            end
          join
          ring_reset_release(next_flags);
          check(u_ring.received.size() == 0, "response to a packet cut by ring_rst_n");
        end
        8'h11: begin
          u_ring.send(u_ring.request(RING_OP_WRITE, 6'd0, address, data));
          ring_rst_n = 1'b0;
          ring_reset_release(next_flags);
          u_ring.received.delete();
        end
        8'h12: begin
          u_ring.received.delete();
          u_ring.send(u_ring.request(RING_OP_WRITE, 6'd0, address, data));
          repeat (2) @(posedge ring_clk);
          fork
            pulse_core_reset(RESET_CYCLES);
            u_ring.wait_packet(400, got, packet);
          join
          check(got && (packet[1:0] == RING_ABORTED || packet[1:0] == RING_OK),
                $sformatf("access cut by core reset: response %0d, status %0d", got, packet[1:0]));
          shadow = TIMING_DEFAULT;
          u_dram.set_timing(shadow);
          repeat (10) @(posedge ring_clk);
        end
        8'h20: begin
          ring_rst_n = 1'b0;
          ring_reset_release(next_flags);
        end
        8'h21: begin
          pulse_core_reset(RESET_CYCLES);
          shadow = TIMING_DEFAULT;
          u_dram.set_timing(shadow);
        end
        default: report_error($sformatf("ring record %0d has unknown kind %02h", i, kind));
      endcase
    end
    wait_link(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Writes at the highest rate, then read back
  // ---------------------------------------------------------------------------

  // The longest write latency carries each beat's write-buffer slot through
  // every stage of the write-data line, while other beats hold other slots.
  task automatic run_write_collide();
    u_far.load("write_collide");
    u_dram.phy_delay = 3;
    bring_up(1'b1, WRITE_LATENCY_MAX);
    u_far.enqueue(0, u_far.request_total);
    drain(10000);
    $display("write beats held at once: %0d", WB_CREDITS - u_far.min_beat_credits);
    check(WB_CREDITS - u_far.min_beat_credits >= 8,
          $sformatf("at most %0d write beats held at once", WB_CREDITS - u_far.min_beat_credits));
    check_writes_done();
    report_latency(1'b0);
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Ingress latency, single frames into an idle block
  // ---------------------------------------------------------------------------

  // The internal bound of 8 cycles runs from deskew popping word 1 to the
  // command being eligible. The port-to-port figure adds about 4 cycles
  // before the pop (falling-edge capture, buffer write, two-flop pointer
  // synchronizer) and 2 after eligibility (pick and DFI register), so the
  // bound corresponds to about 14 here.
  task automatic run_ingress_latency();
    int  worst;
    u_far.load("ingress_latency");
    u_far.max_slots = 1;
    bring_up(1'b0);
    while (!u_dram.started)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    worst = 0;
    for (int i = 0; i < u_far.request_total; i++) begin
      longint word;
      int     acts;
      real    pin;
      real    launch;
      int     cycles;
      drain(3000);
      repeat (40 + 3 * i) @(posedge core_clk);
      word = u_far.last_command_word;
      acts = u_dram.act_count;
      u_far.enqueue(i, 1);
      while (u_far.last_command_word == word)
        #0.05;
      word = u_far.last_command_word + 1;
      wait_for_count(u_dram.act_count, acts, 500, "ACT");
      pin = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        check(lane_presented(lane) >= word, "ACT start_count the frame reached every pin");
        if (lane_time(lane, word) > pin)
          pin = lane_time(lane, word);
      end
      launch = u_dram.last_act_time - core_period;
      cycles = int'($ceil((launch - pin) / core_period));
      if (cycles > worst)
        worst = cycles;
    end
    drain(3000);
    $display("FIGURE ingress_latency_cycles %0d", worst);
    check_quiet_counters();
    report_latency(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Malformed frames
  // ---------------------------------------------------------------------------

  task automatic run_malformed();
    int share;
    u_far.load("malformed");
    bring_up(1'b0);
    share = u_far.request_total / 3;
    for (int kind = 1; kind <= 3; kind++) begin
      u_far.malform_next = kind;
      u_far.max_slots    = kind == 3 ? 1 : 7;
      u_far.enqueue((kind - 1) * share, kind == 3 ? u_far.request_total - 2 * share : share);
      drain(10000);
      check(u_far.malform_next == 0, $sformatf("no frame suited malformation %0d", kind));
      u_far.malform_next = 0;
    end
    check(u_far.mirror_malformed == 3, $sformatf("%0d malformed frames sent, expected 3", u_far.mirror_malformed));
    check_writes_done();
    check_quiet_counters();
    report_latency(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Core resets against the far side's restart
  // ---------------------------------------------------------------------------

  task automatic wait_ack_count(int timeout);
    int waited;
    waited = 0;
    while (!(u_far.pending.size() == 0 && u_far.replay.size() == 0) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited < timeout, $sformatf("frames not all acknowledged after %0d cycles", timeout));
  endtask

  task automatic check_no_drops();
    logic [31:0] value;
    for (int address = REG_CRC_ERRORS; address <= REG_NAKS; address++) begin
      reg_read(8'(address), value);
      check(value == 0, $sformatf("counter %02h is %0d during a restart", address, value));
    end
  endtask

  // Commands left in the ingress queue by a core reset are lost with their credits.
  task automatic restart_queued_commands();
    int          queued;
    int          restarts;
    logic [31:0] value;
    u_far.enqueue(0, 64);
    wait_ack_count(4000);
    repeat (20) @(posedge core_clk);
    queued = CMD_CREDITS - u_far.command_credits;
    $display("core reset with %0d commands in the ingress queue", queued);
    check(queued > 0, "no command waits in the ingress queue before the core reset");
    restarts = u_far.restarts;
    pulse_core_reset(RESET_CYCLES);
    check(u_far.restarts == restarts + 1, "lnk_restart did not rise during the core reset");
    check(u_far.command_credits == CMD_CREDITS, "far side did not take full credits");
    program_timing(1'b0);
    check_timing_valid_early();
    wait_link(4000);
    check(lnk_ack_seq == 12'hFFF, $sformatf("lnk_ack_seq %03h after the restart", lnk_ack_seq));
    u_far.enqueue(96, 20);
    drain(6000);
    check(lnk_ack_seq == 12'(u_far.next_seq - 1), $sformatf("lnk_ack_seq %0d, last frame %0d since the restart",
                                                            lnk_ack_seq, 12'(u_far.next_seq - 1)));
    reg_read(REG_FRAMES_ACCEPTED, value);
    check(value == u_far.next_seq, $sformatf("FRAMES_ACCEPTED %0d after the restart, %0d frames sent", value,
                                             u_far.next_seq));
  endtask

  // Without the synchronizer flops the release reaches the logic two edges
  // sooner, so the start-up PREA comes two cycles earlier.
  task automatic pulse_core_reset_test_mode(int cycles);
    test_mode = 1'b1;
    pulse_core_reset(cycles);
    repeat (16) @(posedge core_clk);
    test_mode = 1'b0;
  endtask

  // The start-up wait is timed only when TIMING_VALID is set well inside it.
  task automatic check_timing_valid_early();
    check(timing_valid_cycle - u_dram.reset_release < STARTUP_CYCLES - 100,
          $sformatf("TIMING_VALID set %0d cycles after the core reset, too late to time the start-up",
                    timing_valid_cycle - u_dram.reset_release));
  endtask

  // Frames acknowledged before a core reset are sent again while lnk_restart
  // is 1 and the slices are locked. They must be dropped without a trace.
  task automatic restart_stale_replay();
    int          naks;
    int          waited;
    logic [31:0] value;
    frame_t      stale [$];
    for (int i = 0; i < u_far.history.size(); i++)
      stale.push_back(u_far.history[i]);
    check(stale.size() > 1 && stale[0].seq == 12'd0, "no acknowledged frames from 0 on to send stale");
    naks = u_far.nak_cycles.size();
    u_far.restart_held = 1'b1;
    pulse_core_reset_test_mode(RESET_CYCLES);
    program_timing(1'b0);
    check_timing_valid_early();
    waited = 0;
    while (!lnk_ready && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check(lnk_ready && lnk_restart, $sformatf("lnk_ready %b lnk_restart %b before the stale frames", lnk_ready,
                                             lnk_restart));
    foreach (stale[i])
      u_far.stale_queue.push_back(stale[i]);
    u_far.stale_queue.push_back(stale[0]);
    $display("%0d stale frames from sequence %0d to %0d sent during the restart", u_far.stale_queue.size(),
             stale[0].seq, stale[stale.size() - 1].seq);
    while (u_far.stale_queue.size() > 0)
      @(posedge core_clk);
    repeat (60) @(posedge core_clk);
    check(lnk_restart && lnk_ack_seq == 12'hFFF, $sformatf("lnk_restart %b lnk_ack_seq %03h after stale frames",
                                                           lnk_restart, lnk_ack_seq));
    check_no_drops();
    reg_read(REG_FRAMES_ACCEPTED, value);
    check(value == 0, $sformatf("FRAMES_ACCEPTED %0d from stale frames", value));

    u_far.restart_held = 1'b0;
    wait_link(4000);
    check(lnk_ack_seq == 12'hFFF, $sformatf("lnk_ack_seq %03h when the restart ended", lnk_ack_seq));
    check(u_far.nak_cycles.size() == naks, "lnk_nak before the restart ended");
    u_far.enqueue(116, 20);
    fork
      begin
        while (lnk_ack_seq == 12'hFFF)
          @(posedge core_clk);
        check(lnk_ack_seq == 12'd0, $sformatf("first frame accepted after the restart is %0d", lnk_ack_seq));
      end
      drain(6000);
    join
    check(u_far.nak_cycles.size() == naks, "lnk_nak after the restart");
  endtask

  // The far side sees lnk_restart 63 cycles late, the slowest it may. A second
  // core reset starts as the first restart ends, so the far side sends command
  // frames between the two and restart frames long after the second rise.
  task automatic double_core_reset();
    int restarts;
    int epoch;
    bit between;
    bit done;
    drain(4000);
    repeat (100) @(posedge core_clk);
    u_far.link_delay = 63;
    repeat (70) @(posedge core_clk);
    u_far.hold = 1'b1;
    u_far.enqueue(136, 20);
    restarts = u_far.restarts;
    epoch = restarts + 2;

    u_far.restart_held = 1'b1;
    pulse_core_reset(RESET_CYCLES);
    program_timing(1'b0);
    while (u_far.restarts == restarts || !lnk_ready)
      @(posedge core_clk);
    u_far.hold = 1'b0;
    u_far.restart_held = 1'b0;
    while (lnk_restart)
      @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    $display("second core reset as lnk_restart fell at cycle %0d", core_cycle);
    done = 1'b0;
    fork
      begin
        repeat (SHORTEST_RESET) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        program_timing(1'b0);
        wait_link(6000);
        drain(6000);
        done = 1'b1;
      end
      begin
        bit previous;
        previous = 1'b0;
        while (!done) begin
          @(posedge core_clk);
          if (lnk_ack_seq != 12'hFFF && !(u_far.restarts == epoch && u_far.epoch_frames > 0))
            report_error($sformatf("frame %0d accepted before the far side restarted a second time", lnk_ack_seq));
          if (previous && !lnk_restart) begin
            check(u_far.restarts == epoch && u_far.first_restart_word >= 0,
                  "second restart ended before the far side saw it");
            for (int lane = 0; lane < 4; lane++)
              check(lane_presented(lane) > u_far.first_restart_word,
                    $sformatf("second restart ended before lane %0d showed a restart frame sent after it", lane));
          end
          previous = lnk_restart;
        end
      end
    join
    $display("%0d command frames sent between the two core resets", u_far.last_epoch_frames);
    check(u_far.restarts == epoch, $sformatf("%0d restarts seen by the far side, expected 2", u_far.restarts - restarts));
    check(u_far.last_epoch_frames > 0, "no command frame was sent between the two core resets");
    repeat (100) @(posedge core_clk);
    u_far.link_delay = 0;
  endtask

  // The core reset of restart_queued_commands is in func mode, the next in test mode.
  task automatic check_startup_delays(int functional_count);
    longint functional;
    longint test;
    check(functional_count > 0, "no start-up PREA after the func-mode core reset");
    check(u_dram.startup_delays.size() == functional_count + 1,
          $sformatf("start-up PREAs %p cycles after the releases, expected one after the test-mode reset",
                    u_dram.startup_delays));
    if (functional_count > 0 && u_dram.startup_delays.size() == functional_count + 1) begin
      functional = u_dram.startup_delays[functional_count - 1];
      test       = u_dram.startup_delays[functional_count];
      $display("start-up PREA %0d cycles after the release in func mode, %0d in test mode", functional, test);
      check(test == functional - 2,
            $sformatf("start-up PREA %0d cycles after a test-mode reset, expected %0d", test, functional - 2));
    end
  endtask

  task automatic run_restart();
    int functional_count;
    u_far.load("restart");
    bring_up(1'b0);
    restart_queued_commands();
    functional_count = u_dram.startup_delays.size();
    restart_stale_replay();
    check_startup_delays(functional_count);
    double_core_reset();
    check_link_counters();
    check_writes_done();
    report_latency(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Column spacing and read-to-write turnaround at their limits
  // ---------------------------------------------------------------------------

  task automatic run_turnaround();
    dram_timing_t value;
    bit           got;
    logic [1:0]   status;
    logic [31:0]  result;
    u_far.load("turnaround");
    u_far.max_slots = 1;
    wait (core_rst_n && ring_rst_n);
    repeat (6) @(posedge ring_clk);

    // tRTW one below READ_LATENCY - WRITE_LATENCY + 2 must keep TIMING_VALID clear
    value = TIMING_DEFAULT;
    value.trcd          = 2;
    value.read_latency  = 16;
    value.write_latency = 7;
    value.trtw          = 10;
    reg_write(REG_TRCD, value.trcd);
    reg_write(REG_READ_LATENCY, value.read_latency);
    reg_write(REG_WRITE_LATENCY, value.write_latency);
    reg_write(REG_TRTW, value.trtw);
    u_ring.access(1'b1, REG_CTRL, 32'h3, got, status, result);
    check(got && status == RING_ERROR && result == 32'h2,
          $sformatf("CTRL write with tRTW %0d: response %0d status %0d value %0d", value.trtw, got, status, result));
    reg_read(REG_CTRL, result);
    check(result == 32'h2, $sformatf("CTRL %0d after a refused write", result));
    value.trtw = 11;
    reg_write(REG_TRTW, value.trtw);
    u_dram.set_timing(value);
    u_dram.commands_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    wait_link(4000);
    u_far.mirror_enable = 1'b1;
    while (!u_dram.started)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);

    // one read to an idle bank
    u_far.enqueue(0, 1);
    drain(3000);
    $display("ACT to RDA of a single read: %0d cycles, tRCD %0d", u_dram.last_act_to_column, value.trcd);
    check(u_dram.last_act_to_column == value.trcd,
          $sformatf("RDA %0d cycles after its ACT on an idle bank, tRCD %0d", u_dram.last_act_to_column, value.trcd));

    // read, write, read in one frame
    u_far.max_slots = 3;
    u_far.enqueue(1, 12);
    drain(4000);
    $display("closest RDA to WRA: %0d cycles, tRTW %0d", u_dram.min_read_to_write, value.trtw);
    check(u_dram.min_read_to_write == value.trtw,
          $sformatf("closest RDA to WRA %0d cycles, expected tRTW %0d", u_dram.min_read_to_write, value.trtw));

    u_far.max_slots = 7;
    u_far.enqueue(13, u_far.request_total - 13 - 8);
    drain(4000);
    exact_spacings(value, u_far.request_total - 8);
    check_writes_done();
    check_quiet_counters();
    report_latency(1'b1);
  endtask

  // Two timing sets at write latency 11. In the first, write recovery sets
  // the precharge and WL + 2 + tWTR_L is 20. In the second, tRAS sets it and
  // the sum is 22. Refresh is off so that nothing else can delay a command.
  task automatic exact_spacings(dram_timing_t value, int first);
    for (int set = 0; set < 2; set++) begin
      longint spacing;
      u_dram.refresh_enable = 1'b0;
      reg_write(REG_CTRL, 32'h0);
      value.write_latency = 11;
      value.twr           = set == 0 ? 20 : 14;
      value.tras          = set == 0 ? 29 : 63;
      value.twtr_l        = set == 0 ? 7 : 9;
      reg_write(REG_WRITE_LATENCY, value.write_latency);
      reg_write(REG_TWR, value.twr);
      reg_write(REG_TRAS, value.tras);
      reg_write(REG_TWTR_L, value.twtr_l);
      u_dram.set_timing(value);
      reg_write(REG_CTRL, 32'h1);
      wait_link(4000);
      repeat (400) @(posedge core_clk);

      // WRA to RDA in one bank group
      u_far.enqueue(first + 4 * set, 2);
      drain(4000);
      spacing = value.write_latency + 2 + value.twtr_l;
      $display("WRA to RDA in one group: %0d cycles, WL + 2 + tWTR_L %0d", u_dram.last_write_to_read, spacing);
      check(u_dram.last_write_to_read == spacing,
            $sformatf("RDA %0d cycles after the WRA in its group, expected WL + 2 + tWTR_L %0d",
                      u_dram.last_write_to_read, spacing));

      // WRA, then the next ACT to its bank
      u_far.enqueue(first + 4 * set + 2, 2);
      drain(4000);
      $display("bank 6 precharge to ACT after a WRA: %0d cycles, tRP %0d", u_dram.act_wait[6], value.trp);
      check(u_dram.act_wait[6] == value.trp,
            $sformatf("ACT %0d cycles after the precharge that follows a WRA, expected tRP %0d", u_dram.act_wait[6],
                      value.trp));
    end

    reg_write(REG_CTRL, 32'h3);
    u_dram.refresh_mark   = u_dram.cycle;
    u_dram.refresh_enable = 1'b1;
  endtask

  // ===========================================================================
  // CRC against the reference model's frames
  // ===========================================================================

  logic [511:0] crc_vectors [32];

  task automatic check_crc_vectors();
    logic [511:0] word0;
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    for (int i = 0; i < 32; i += 2) begin
      word0 = crc_vectors[i];
      check(frame_crc(word0, crc_vectors[i+1]) == word0[63:32],
            $sformatf("bench CRC of model frame %0d is %08h, model says %08h", i / 2,
                      frame_crc(word0, crc_vectors[i+1]), word0[63:32]));
      word0[64 + i] = !word0[64 + i];
      check(frame_crc(word0, crc_vectors[i+1]) != word0[63:32], $sformatf("bit flip in frame %0d not seen", i / 2));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  typedef enum int {
    RUN_NONE, RUN_WORKLOAD, RUN_MIXED, RUN_CRC_REPLAY, RUN_SKEW, RUN_CORE_RESET, RUN_RX_RESET, RUN_RING,
    RUN_WRITE_COLLIDE, RUN_INGRESS_LATENCY, RUN_MALFORMED, RUN_RESTART, RUN_TURNAROUND
  } run_t;

  real  watchdog_ns;
  run_t selected = RUN_NONE;

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "skew")
      configure_lanes(0.60, 0, 0.30, SKEW_TOLERATED / 2, 0.60, SKEW_TOLERATED, 1.00, SKEW_TOLERATED / 4);
    else
      configure_lanes(0.35, 0, 0.90, 1, 0.10, 1, 0.62, 0);
    check_tolerated_spread("at power-on");

    // power-on resets, each longer than 64 cycles of its clock
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * LANE_PERIOD_NS);
        rx_rst_n = 4'b1111;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #0.5;
        ring_rst_n = 1'b1;
      end
    join_none

    $display("test %s, core period %0.3f ns", test, core_period);
    check_crc_vectors();
    case (test)
      "workload":        selected = RUN_WORKLOAD;
      "mixed":           selected = RUN_MIXED;
      "crc_replay":      selected = RUN_CRC_REPLAY;
      "skew":            selected = RUN_SKEW;
      "core_reset":      selected = RUN_CORE_RESET;
      "rx_reset":        selected = RUN_RX_RESET;
      "ring":            selected = RUN_RING;
      "write_collide":   selected = RUN_WRITE_COLLIDE;
      "ingress_latency": selected = RUN_INGRESS_LATENCY;
      "malformed":       selected = RUN_MALFORMED;
      "restart":         selected = RUN_RESTART;
      "turnaround":      selected = RUN_TURNAROUND;
      default: begin
        report_error($sformatf("unknown test %s", test));
        finish();
      end
    endcase
  end

  // Each run is a process of its own, because Verilator inlines every task
  // and one process holding all twelve runs takes tens of minutes to compile.
  // The run stays inside an if, since splitting a process into C++ functions
  // at its top-level statements can part a fork from its join.
  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_WORKLOAD) begin
      run_workload();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_MIXED) begin
      run_mixed();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_CRC_REPLAY) begin
      run_crc_replay();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_SKEW) begin
      run_skew();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_CORE_RESET) begin
      run_core_reset();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_RX_RESET) begin
      run_rx_reset();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_RING) begin
      run_ring();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_WRITE_COLLIDE) begin
      run_write_collide();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_INGRESS_LATENCY) begin
      run_ingress_latency();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_MALFORMED) begin
      run_malformed();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_RESTART) begin
      run_restart();
      finish();
    end
  end

  initial begin
    wait (selected != RUN_NONE);
    if (selected == RUN_TURNAROUND) begin
      run_turnaround();
      finish();
    end
  end

  // About twice the longest run seen on the RTL
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "workload")
      watchdog_ns = 40000.0;
    else if (name == "ring" || name == "core_reset")
      watchdog_ns = 30000.0;
    else
      watchdog_ns = 16000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    report_error($sformatf("watchdog after %0.0f ns: %0d pending, %0d unacknowledged, %0d responses due",
                           watchdog_ns, u_far.pending.size(), u_far.replay.size(), u_checker.expected.size()));
    finish();
  end

endmodule
