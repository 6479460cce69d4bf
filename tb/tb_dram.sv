// =============================================================================
// tb_dram.sv : DRAM and PHY on the DFI port, with rule checks
// =============================================================================

`timescale 1ns/1ps

module tb_dram
  import vendace_pkg::*;
  import vendace_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         dfi_cs_n,
  input  logic         dfi_act_n,
  input  logic         dfi_ras_n,
  input  logic         dfi_cas_n,
  input  logic         dfi_we_n,
  input  logic [1:0]   dfi_bg,
  input  logic [1:0]   dfi_ba,
  input  logic [16:0]  dfi_address,
  input  logic         dfi_wrdata_en,
  input  logic [255:0] dfi_wrdata,
  input  logic         dfi_rddata_en,
  output logic [255:0] dfi_rddata,
  output logic         dfi_rddata_valid,

  output logic         return_first,
  output logic [27:0]  return_address
);

  // ===========================================================================
  // Settings from the test sequence
  // ===========================================================================

  dram_timing_t timing         = TIMING_DEFAULT;
  bit           refresh_enable = 1'b1;
  int           phy_delay      = 2;
  bit           hold_stale     = 1'b0;
  bit           commands_allowed = 1'b0;

  function automatic void set_timing(dram_timing_t value);
    timing = value;
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  localparam longint LONG_AGO = -1_000_000;

  longint cycle = 0;
  bit     state_unknown = 1'b1;
  bit     bank_open      [BANKS];
  longint bank_act       [BANKS];
  longint bank_precharge [BANKS];
  logic [16:0] bank_row  [BANKS];
  longint last_act_group [GROUPS];
  longint last_col_group [GROUPS];
  longint last_wra_group [GROUPS];
  longint last_rda  = LONG_AGO;
  longint last_prea = LONG_AGO;
  longint last_ref  = LONG_AGO;
  longint act_window [$];

  bit     in_reset        = 1'b1;
  longint reset_assert    = 0;
  longint reset_release   = 0;
  bit     startup_pending = 1'b1;
  bit     started         = 1'b0;
  longint refresh_mark    = 0;

  int act_count  = 0;
  int rda_count  = 0;
  int wra_count  = 0;
  int prea_count = 0;
  int ref_count  = 0;
  int stale_returns = 0;
  real last_act_time = 0.0;

  // tightest spacings seen, for the runs that press them
  longint last_act_to_column = -1;
  longint min_read_to_write  = 1_000_000;
  longint last_write_to_read = -1;
  longint act_wait [BANKS];
  longint startup_delays [$];

  // data phases expected at the pins, keyed by cycle
  logic [28:0] read_phase  [longint];
  logic [28:0] write_phase [longint];

  logic [511:0] memory [logic [27:0]];
  logic [255:0] write_low;

  typedef struct packed {
    logic [27:0]  address;
    logic [511:0] data;
  } write_record_t;
  write_record_t write_log [$];

  typedef struct packed {
    longint       ready;
    logic         first;
    logic [27:0]  address;
    logic [255:0] data;
  } return_t;
  return_t returns [$];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b]      = 1'b0;
      bank_act[b]       = LONG_AGO;
      bank_precharge[b] = LONG_AGO;
      bank_row[b]       = '0;
      act_wait[b]       = -1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      last_act_group[g] = LONG_AGO;
      last_col_group[g] = LONG_AGO;
      last_wra_group[g] = LONG_AGO;
    end
    dfi_rddata       = '0;
    dfi_rddata_valid = 1'b0;
    return_first     = 1'b0;
    return_address   = '0;
  end

  function automatic void rule(string text);
    vendace_mrl_tb.report_error($sformatf("DFI cycle %0d: %s", cycle, text));
  endfunction

  function automatic logic [511:0] line(logic [27:0] address);
    if (memory.exists(address))
      return memory[address];
    return init_line(address);
  endfunction

  // Requests in arrival order. Each bank must serve its own in this order.
  typedef struct packed {
    logic [27:0] address;
    logic        write;
  } request_t;
  request_t requests [$];

  function automatic void expect_request(logic [27:0] address, logic write);
    requests.push_back('{address: address, write: write});
  endfunction

  function automatic void flush_requests();
    requests.delete();
  endfunction

  function automatic void served(int bank, logic [27:0] address, bit write);
    int found;
    found = -1;
    foreach (requests[i])
      if (found < 0 && requests[i].address[3:0] == 4'(bank))
        found = i;
    if (found < 0) begin
      rule($sformatf("%s to line %07h that no request asked for", write ? "WRA" : "RDA", address));
    end else begin
      if (requests[found].address != address || requests[found].write != write)
        rule($sformatf("bank %0d served %s of line %07h before the older %s of line %07h", bank,
                       write ? "WRA" : "RDA", address, requests[found].write ? "write" : "read",
                       requests[found].address));
      requests.delete(found);
    end
  endfunction

  function automatic void expect_write(logic [27:0] address, logic [511:0] data);
    write_log.push_back('{address: address, data: data});
  endfunction

  function automatic void write_done(logic [27:0] address, logic [511:0] data);
    int found;
    found = -1;
    foreach (write_log[i])
      if (found < 0 && write_log[i].address == address)
        found = i;
    if (found < 0) begin
      rule($sformatf("write to line %07h that no request wrote", address));
    end else begin
      if (write_log[found].data != data)
        for (int i = 0; i < 16; i++)
          if (data[32*i +: 32] != write_log[found].data[32*i +: 32]) begin
            rule($sformatf("write to line %07h carries %08h at bits %0d+, expected %08h", address, data[32*i +: 32],
                           32 * i, write_log[found].data[32*i +: 32]));
            break;
          end
      write_log.delete(found);
    end
    memory[address] = data;
  endfunction

  // ===========================================================================
  // Command checks
  // ===========================================================================

  function automatic longint since(longint earlier);
    return cycle - earlier;
  endfunction

  // Empty when an ACT to the bank would keep every rule in this cycle. The
  // compares are signed because an auto-precharge can start in the future.
  function automatic string act_blocker(int bank, int group);
    if (state_unknown)
      return "ACT before the first PREA";
    if (bank_open[bank])
      return $sformatf("ACT to open bank %0d", bank);
    if (since(bank_precharge[bank]) < longint'(timing.trp))
      return $sformatf("ACT to bank %0d %0d cycles after its precharge, tRP %0d", bank, since(bank_precharge[bank]),
                       timing.trp);
    if (since(bank_act[bank]) < longint'(timing.trc))
      return $sformatf("ACT to bank %0d %0d cycles after its ACT, tRC %0d", bank, since(bank_act[bank]), timing.trc);
    for (int g = 0; g < GROUPS; g++) begin
      if (g == group && since(last_act_group[g]) < longint'(timing.trrd_l))
        return $sformatf("ACT %0d cycles after an ACT in group %0d, tRRD_L %0d", since(last_act_group[g]), g,
                         timing.trrd_l);
      if (g != group && since(last_act_group[g]) < longint'(timing.trrd_s))
        return $sformatf("ACT %0d cycles after an ACT in group %0d, tRRD_S %0d", since(last_act_group[g]), g,
                         timing.trrd_s);
    end
    if (act_window.size() == 4 && since(act_window[0]) < longint'(timing.tfaw))
      return $sformatf("fifth ACT within %0d cycles, tFAW %0d", since(act_window[0]), timing.tfaw);
    if (since(last_ref) < longint'(timing.trfc))
      return $sformatf("ACT %0d cycles after REF, tRFC %0d", since(last_ref), timing.trfc);
    if (since(last_prea) < longint'(timing.trp))
      return $sformatf("ACT %0d cycles after PREA, tRP %0d", since(last_prea), timing.trp);
    return "";
  endfunction

  // Admission is in request order, so every request older than the one
  // activated is in the scheduler. Refresh, precharge-all, start-up and a
  // cleared TIMING_VALID hold back all ACTs alike, so the only reasons left
  // to pass over an older request are its bank order and the rules above.
  function automatic void check_oldest(int bank);
    bit     bank_seen [BANKS];
    int     chosen;
    string  problem;
    chosen = -1;
    foreach (requests[i])
      if (chosen < 0 && requests[i].address[3:0] == 4'(bank))
        chosen = i;
    if (chosen < 0) begin
      rule($sformatf("ACT to bank %0d with no request waiting for it", bank));
      return;
    end
    for (int b = 0; b < BANKS; b++)
      bank_seen[b] = 1'b0;
    for (int i = 0; i < chosen; i++) begin
      int other;
      other = int'(requests[i].address[3:0]);
      if (!bank_seen[other]) begin
        bank_seen[other] = 1'b1;
        problem = act_blocker(other, other / 4);
        if (problem == "") begin
          rule($sformatf("ACT for line %07h while the older request for line %07h could be activated",
                         requests[chosen].address, requests[i].address));
          return;
        end
      end
    end
  endfunction

  function automatic void check_act(int bank, int group, logic [16:0] row);
    string problem;
    problem = act_blocker(bank, group);
    if (problem != "")
      rule(problem);
    else
      check_oldest(bank);
    act_wait[bank] = since(bank_precharge[bank]);

    bank_open[bank]      = 1'b1;
    bank_act[bank]       = cycle;
    bank_row[bank]       = row;
    last_act_group[group] = cycle;
    act_window.push_back(cycle);
    if (act_window.size() > 4)
      void'(act_window.pop_front());
    act_count++;
    last_act_time = $realtime;
  endfunction

  function automatic void check_column(int bank, int group, bit write, logic [16:0] address);
    longint precharge;
    logic [27:0] line_address;
    if (address[16:11] != 6'b0 || address[2:0] != 3'b0)
      rule($sformatf("column address %05h has bits outside the column", address));
    if (!bank_open[bank])
      rule($sformatf("%s to closed bank %0d", write ? "WRA" : "RDA", bank));
    if (since(bank_act[bank]) < timing.trcd)
      rule($sformatf("column %0d cycles after ACT, tRCD %0d", since(bank_act[bank]), timing.trcd));
    for (int g = 0; g < GROUPS; g++) begin
      if (g == group && since(last_col_group[g]) < timing.tccd_l)
        rule($sformatf("column %0d cycles after a column in group %0d, tCCD_L %0d", since(last_col_group[g]), g,
                       timing.tccd_l));
      if (g != group && since(last_col_group[g]) < timing.tccd_s)
        rule($sformatf("column %0d cycles after a column in group %0d, tCCD_S %0d", since(last_col_group[g]), g,
                       timing.tccd_s));
    end
    line_address = {bank_row[bank], address[9:3], 4'(bank)};
    served(bank, line_address, write);
    last_act_to_column = since(bank_act[bank]);
    if (write && since(last_rda) < min_read_to_write)
      min_read_to_write = since(last_rda);
    if (write) begin
      if (since(last_rda) < timing.trtw)
        rule($sformatf("WRA %0d cycles after RDA, tRTW %0d", since(last_rda), timing.trtw));
      precharge = cycle + timing.write_latency + 2 + timing.twr;
      last_wra_group[group] = cycle;
      write_phase[cycle + timing.write_latency]     = {1'b1, line_address};
      write_phase[cycle + timing.write_latency + 1] = {1'b0, line_address};
      wra_count++;
    end else begin
      last_write_to_read = since(last_wra_group[group]);
      for (int g = 0; g < GROUPS; g++) begin
        if (g == group && since(last_wra_group[g]) < timing.write_latency + 2 + timing.twtr_l)
          rule($sformatf("RDA %0d cycles after WRA in group %0d, WL + 2 + tWTR_L %0d", since(last_wra_group[g]),
                         g, timing.write_latency + 2 + timing.twtr_l));
        if (g != group && since(last_wra_group[g]) < timing.write_latency + 2 + timing.twtr_s)
          rule($sformatf("RDA %0d cycles after WRA in group %0d, WL + 2 + tWTR_S %0d", since(last_wra_group[g]),
                         g, timing.write_latency + 2 + timing.twtr_s));
      end
      precharge = cycle + timing.trtp;
      last_rda = cycle;
      read_phase[cycle + timing.read_latency]     = {1'b1, line_address};
      read_phase[cycle + timing.read_latency + 1] = {1'b0, line_address};
      rda_count++;
    end
    if (bank_act[bank] + timing.tras > precharge)
      precharge = bank_act[bank] + timing.tras;
    bank_precharge[bank] = precharge;
    bank_open[bank] = 1'b0;
    last_col_group[group] = cycle;
  endfunction

  function automatic void check_prea();
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b]) begin
        if (since(bank_act[b]) < timing.tras)
          rule($sformatf("PREA %0d cycles after ACT to bank %0d, tRAS %0d", since(bank_act[b]), b, timing.tras));
        bank_open[b] = 1'b0;
        bank_precharge[b] = cycle;
      end
    state_unknown = 1'b0;
    last_prea = cycle;
    prea_count++;
    if (startup_pending) begin
      startup_delays.push_back(since(reset_release));
      if (since(reset_release) < STARTUP_CYCLES)
        rule($sformatf("startup PREA %0d cycles after reset release, expected at least %0d",
                       since(reset_release), STARTUP_CYCLES));
      startup_pending = 1'b0;
      started = 1'b1;
      refresh_mark = cycle;
    end
  endfunction

  function automatic void check_ref();
    if (state_unknown)
      rule("REF before the first PREA");
    for (int b = 0; b < BANKS; b++) begin
      if (bank_open[b])
        rule($sformatf("REF with bank %0d open", b));
      else if (since(bank_precharge[b]) < longint'(timing.trp))
        rule($sformatf("REF %0d cycles after precharge of bank %0d, tRP %0d", since(bank_precharge[b]), b,
                       timing.trp));
    end
    if (since(last_prea) < timing.trp)
      rule($sformatf("REF %0d cycles after PREA, tRP %0d", since(last_prea), timing.trp));
    last_ref = cycle;
    refresh_mark = cycle;
    ref_count++;
  endfunction

  // ===========================================================================
  // Pins, one sample a core cycle
  // ===========================================================================

  // Pins are judged once the power-on reset has reached the outputs.
  bit powered = 1'b0;

  // The data-phase shift registers have no reset and are clear only after
  // 64 cycles of the first reset. The data enables are judged from then on.
  bit data_powered = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n && cycle > 4)
      powered = 1'b1;
    if (!core_rst_n && cycle > SHORTEST_RESET + 4)
      data_powered = 1'b1;

    // reset tracking
    if (!core_rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_assert = cycle;
      commands_allowed = 1'b0;
    end
    if (core_rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_release = cycle;
      startup_pending = 1'b1;
      started = 1'b0;
    end

    // data bus
    if (powered && read_phase.exists(cycle) && write_phase.exists(cycle))
      rule($sformatf("read burst of line %07h meets write burst of line %07h on the data bus",
                     read_phase[cycle][27:0], write_phase[cycle][27:0]));

    // write data phases
    if (!data_powered) begin
    end else if (write_phase.exists(cycle)) begin
      if (!dfi_wrdata_en)
        rule($sformatf("WRA to line %07h got no dfi_wrdata_en", write_phase[cycle][27:0]));
      else if (write_phase[cycle][28])
        write_low = dfi_wrdata;
      else
        write_done(write_phase[cycle][27:0], {dfi_wrdata, write_low});
      write_phase.delete(cycle);
    end else if (dfi_wrdata_en) begin
      rule("dfi_wrdata_en without a WRA");
    end

    // read enables and the PHY return
    if (!data_powered) begin
    end else if (read_phase.exists(cycle)) begin
      if (!dfi_rddata_en) begin
        rule($sformatf("RDA of line %07h got no dfi_rddata_en", read_phase[cycle][27:0]));
      end else if (read_phase[cycle][28]) begin
        logic [511:0] data;
        data = line(read_phase[cycle][27:0]);
        returns.push_back('{ready: cycle + phy_delay, first: 1'b1, address: read_phase[cycle][27:0],
                            data: data[255:0]});
        returns.push_back('{ready: cycle + phy_delay + 1, first: 1'b0, address: read_phase[cycle][27:0],
                            data: data[511:256]});
      end
      read_phase.delete(cycle);
    end else if (dfi_rddata_en) begin
      rule("dfi_rddata_en without an RDA");
    end

    // commands
    if (powered && !dfi_cs_n) begin
      int  bank;
      int  group;
      bank  = {dfi_bg, dfi_ba};
      group = dfi_bg;
      if (in_reset && since(reset_assert) > 4)
        rule("command while core_rst_n is asserted");
      else if (!in_reset && !commands_allowed)
        rule("command before CTRL.TIMING_VALID was written");
      if (startup_pending && !in_reset && !(dfi_act_n && !dfi_ras_n && dfi_cas_n && !dfi_we_n))
        rule("first command after reset is not PREA");
      if (!dfi_act_n)
        check_act(bank, group, dfi_address);
      else
        case ({dfi_ras_n, dfi_cas_n, dfi_we_n})
          3'b101: if (dfi_address[10]) check_column(bank, group, 1'b0, dfi_address);
                  else rule("read without auto-precharge");
          3'b100: if (dfi_address[10]) check_column(bank, group, 1'b1, dfi_address);
                  else rule("write without auto-precharge");
          3'b010: if (dfi_address[10]) check_prea();
                  else rule("single-bank precharge");
          3'b001: check_ref();
          default: rule($sformatf("unexpected command ras_n %b cas_n %b we_n %b", dfi_ras_n, dfi_cas_n, dfi_we_n));
        endcase
    end

    // refresh interval
    if (started && refresh_enable && since(refresh_mark) > 2 * longint'(timing.trefi)) begin
      rule($sformatf("no REF for %0d cycles, 2 x tREFI %0d", since(refresh_mark), 2 * timing.trefi));
      refresh_mark = cycle;
    end

    // Read data held over a core reset leaves in the first cycle that the
    // core sees out of reset (port release plus four edges).
    dfi_rddata_valid <= 1'b0;
    return_first     <= 1'b0;
    if (returns.size() > 0 && returns[0].ready <= cycle + 1
        && !(hold_stale && (in_reset || cycle < reset_release + 3))) begin
      return_t item;
      item = returns.pop_front();
      if (item.ready < cycle + 1)
        stale_returns++;
      dfi_rddata_valid <= 1'b1;
      dfi_rddata       <= item.data;
      return_first     <= item.first;
      return_address   <= item.address;
    end
  end

  function automatic bit quiet();
    return read_phase.size() == 0 && write_phase.size() == 0 && returns.size() == 0;
  endfunction

endmodule
