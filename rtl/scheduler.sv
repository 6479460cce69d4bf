// =============================================================================
// scheduler.sv : DRAM command scheduler, one command per cycle
// =============================================================================

module scheduler
  import vendace_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dram_timing_t              timing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      timing_valid,
  input  logic                      refresh_enable,

  // requests from admission
  input  logic                      sched_in_valid,
  input  logic                      sched_in_write,
  input  logic [BANK_WIDTH-1:0]     sched_in_bank,
  input  logic [ROW_WIDTH-1:0]      sched_in_row,
  input  logic [COL_WIDTH-1:0]      sched_in_col,
  input  logic [ROB_SLOT_WIDTH-1:0] sched_in_rob_slot,
  input  logic [WB_SLOT_WIDTH-1:0]  sched_in_wb_slot,
  output logic                      sched_in_ready,

  // command to the DFI interface
  output logic                      issue_valid,
  output command_kind_t             issue_kind,
  output logic [BANK_WIDTH-1:0]     issue_bank,
  output logic [ROW_WIDTH-1:0]      issue_row,
  output logic [COL_WIDTH-1:0]      issue_col,
  output logic [ROB_SLOT_WIDTH-1:0] issue_rob_slot,
  output logic [WB_SLOT_WIDTH-1:0]  issue_wb_slot,

  // status and events
  output logic                      started,
  output logic                      refresh_event,
  output logic                      eligible
);

  localparam int ENTRIES       = SCHED_ENTRIES;
  localparam int GROUP_WIDTH   = $clog2(GROUPS);
  localparam int STARTUP_WIDTH = $clog2(STARTUP_CYCLES);

  // ---------------------------------------------------------------------------
  // Derived spacings
  // ---------------------------------------------------------------------------

  // Each value is one less than its rule, because a timer loaded with it at the
  // command edge reaches zero in the first legal cycle.
  logic [6:0]  act_to_act;
  logic [7:0]  read_to_act;
  logic [7:0]  write_to_act;
  logic [5:0]  act_to_column;
  logic [5:0]  precharge_to_act;
  logic [9:0]  refresh_to_act;
  logic [3:0]  act_same_group;
  logic [3:0]  act_other_group;
  logic [5:0]  faw_span;
  logic [3:0]  column_same_group;
  logic [3:0]  column_other_group;
  logic [4:0]  read_to_write_same;
  logic [4:0]  read_to_write_other;
  logic [5:0]  write_to_read_same;
  logic [5:0]  write_to_read_other;
  logic [15:0] refresh_interval;

  logic [6:0] ras_plus_rp;
  logic [5:0] write_turn_same;
  logic [5:0] write_turn_other;

  assign ras_plus_rp      = {1'b0, timing.tras} + {1'b0, timing.trp};
  assign write_turn_same  = {1'b0, timing.write_latency} + 6'd2 + {2'b00, timing.twtr_l};
  assign write_turn_other = {1'b0, timing.write_latency} + 6'd2 + {2'b00, timing.twtr_s};

  always_ff @(posedge core_clk) begin
    act_to_act          <= ((timing.trc > ras_plus_rp) ? timing.trc : ras_plus_rp) - 7'd1;
    read_to_act         <= {3'b000, timing.trtp} + {2'b00, timing.trp} - 8'd1;
    write_to_act        <= {3'b000, timing.write_latency} + 8'd1 + {2'b00, timing.twr} + {2'b00, timing.trp};
    act_to_column       <= timing.trcd - 6'd1;
    precharge_to_act    <= timing.trp - 6'd1;
    refresh_to_act      <= timing.trfc - 10'd1;
    act_same_group      <= timing.trrd_l - 4'd1;
    act_other_group     <= timing.trrd_s - 4'd1;
    faw_span            <= timing.tfaw - 6'd1;
    column_same_group   <= timing.tccd_l - 4'd1;
    column_other_group  <= timing.tccd_s - 4'd1;
    read_to_write_same  <= ((timing.trtw > {1'b0, timing.tccd_l}) ? timing.trtw : {1'b0, timing.tccd_l}) - 5'd1;
    read_to_write_other <= ((timing.trtw > {1'b0, timing.tccd_s}) ? timing.trtw : {1'b0, timing.tccd_s}) - 5'd1;
    write_to_read_same  <= ((write_turn_same > {2'b00, timing.tccd_l}) ? write_turn_same : {2'b00, timing.tccd_l}) - 6'd1;
    write_to_read_other <= ((write_turn_other > {2'b00, timing.tccd_s}) ? write_turn_other : {2'b00, timing.tccd_s}) - 6'd1;
    refresh_interval    <= timing.trefi - 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Request entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_active;
  logic [ENTRIES-1:0]        entry_write;
  logic [BANK_WIDTH-1:0]     entry_bank [ENTRIES];
  logic [ROW_WIDTH-1:0]      entry_row  [ENTRIES];
  logic [COL_WIDTH-1:0]      entry_col  [ENTRIES];
  logic [ROB_SLOT_WIDTH-1:0] entry_slot [ENTRIES];

  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] free_after;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] insert_slot;
  logic [ENTRIES-1:0] insert_onehot;
  logic               insert_take;
  logic               room;

  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] act_grant;
  logic [ENTRIES-1:0] column_grant;

  // The free entry for the next request is chosen a cycle ahead, because the
  // priority search is too slow in front of the entry write enables. The
  // entry offered now is passed over whether it is taken or not, so the search
  // does not wait for the request valid. Near full, this can cost a cycle.
  assign entry_free = ~entry_valid;
  assign free_after = entry_free & ~insert_slot;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_lowest
    if (i == 0) begin : g_first
      assign lowest_free[i] = free_after[i];
    end else begin : g_rest
      assign lowest_free[i] = free_after[i] && !(|free_after[i-1:0]);
    end
  end

  // no request is taken while in reset, not even in its first cycle
  assign sched_in_ready = room && rst_n;
  assign insert_take    = sched_in_valid && sched_in_ready;
  assign insert_onehot  = insert_slot & {ENTRIES{insert_take}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_active <= '0;
      insert_slot  <= '0;
      room         <= 1'b0;
    end else begin
      entry_valid  <= (entry_valid & ~column_grant) | insert_onehot;
      entry_active <= (entry_active | act_grant) & ~insert_onehot;
      insert_slot  <= lowest_free;
      room         <= |free_after;
    end
  end

  // an entry takes part in the pick from the cycle after it is written
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eligible <= 1'b0;
    end else begin
      eligible <= insert_take;
    end
  end

  // The bank and class are reset, unlike the rest of the entry, because they
  // select its readiness and synthesis can fold that select ahead of the valid
  // bit. Unreset, they leave the DFI command unknown in a gate simulation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_write <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_bank[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert_onehot[i]) begin
          entry_write[i] <= sched_in_write;
          entry_bank[i]  <= sched_in_bank;
        end
      end
    end
  end

  // a write carries its write-buffer slot in the ROB slot field
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_onehot[i]) begin
        entry_row[i]   <= sched_in_row;
        entry_col[i]   <= sched_in_col;
        entry_slot[i]  <= sched_in_write ? {1'b0, sched_in_wb_slot} : sched_in_rob_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // elder[i][j] is set when entry j arrived before entry i. One flop serves
  // each pair and is rewritten when either entry is loaded.
  logic [ENTRIES-1:0] elder [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pair_row
    assign elder[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic first_older;

      always_ff @(posedge core_clk) begin
        if (insert_onehot[j]) begin
          first_older <= 1'b1;
        end else if (insert_onehot[i]) begin
          first_older <= 1'b0;
        end
      end

      assign elder[j][i] = first_older;
      assign elder[i][j] = !first_older;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry decode
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]     bank_members  [BANKS];
  logic [ENTRIES-1:0]     group_members [GROUPS];
  logic [GROUP_WIDTH-1:0] entry_group   [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
    assign entry_group[i] = entry_bank[i][BANK_WIDTH-1 -: GROUP_WIDTH];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_members[b][i] = entry_bank[i] == BANK_WIDTH'(b);
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_members[g][i] = entry_group[i] == GROUP_WIDTH'(g);
    end
  end

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  // One winner flag per entry for each way the two classes can be open,
  // computed a cycle ahead from the ready bits and the age matrix
  logic [ENTRIES-1:0] act_wins_both;
  logic [ENTRIES-1:0] column_wins_both;
  logic [ENTRIES-1:0] act_wins_alone;
  logic [ENTRIES-1:0] column_wins_alone;

  logic               refresh_ready;
  logic               precharge_ready;
  logic               both_open;
  logic               act_open;
  logic               column_open;
  logic               special_open;
  logic               act_open_next;
  logic               column_open_next;
  logic               refresh_pending;
  logic               refresh_pending_next;

  logic               picked_act;
  logic               picked_column;
  logic               picked_write;
  logic               refresh_pick;
  logic               precharge_pick;

  // The winner flags do not see last cycle's command. Closing the whole class
  // of that command for one cycle is exact, because every ACT-to-ACT and
  // column-to-column spacing is at least 2, and an ACT or column has no effect
  // on the other class in the next cycle.
  assign act_grant    = (act_wins_both & {ENTRIES{both_open}}) | (act_wins_alone & {ENTRIES{act_open}});
  assign column_grant = (column_wins_both & {ENTRIES{both_open}}) | (column_wins_alone & {ENTRIES{column_open}});

  assign grant          = act_grant | column_grant;
  assign picked_act     = |act_grant;
  assign picked_column  = |column_grant;
  assign picked_write   = |(column_grant & entry_write);
  assign refresh_pick   = refresh_ready && special_open;
  assign precharge_pick = precharge_ready && special_open;

  // ACTs also stay closed while a refresh is waiting for the banks to drain
  assign act_open_next    = !(picked_act || refresh_pick || precharge_pick || refresh_pending_next);
  assign column_open_next = !(picked_column || refresh_pick || precharge_pick);

  // act_open and column_open mean that only that class is open
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      both_open    <= 1'b0;
      act_open     <= 1'b0;
      column_open  <= 1'b0;
      special_open <= 1'b0;
    end else begin
      both_open    <= act_open_next && column_open_next;
      act_open     <= act_open_next && !column_open_next;
      column_open  <= column_open_next && !act_open_next;
      special_open <= !(refresh_pick || precharge_pick);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank state machines
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] bank_act_hit;
  logic [BANKS-1:0] bank_column_hit;
  logic [BANKS-1:0] bank_act_ready;
  logic [BANKS-1:0] bank_column_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_act_hit[b]    = |(act_grant & bank_members[b]);
    assign bank_column_hit[b] = |(column_grant & bank_members[b]);

    bank_state u_bank (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .act_to_act       (act_to_act),
      .read_to_act      (read_to_act),
      .write_to_act     (write_to_act),
      .act_to_column    (act_to_column),
      .precharge_to_act (precharge_to_act),
      .refresh_to_act   (refresh_to_act),
      .act_hit          (bank_act_hit[b]),
      .column_hit       (bank_column_hit[b]),
      .column_write     (picked_write),
      .refresh_hit      (refresh_pick),
      .precharge_hit    (precharge_pick),
      .act_ready        (bank_act_ready[b]),
      .column_ready     (bank_column_ready[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank-group timers
  // ---------------------------------------------------------------------------

  logic [3:0] group_act_timer   [GROUPS];
  logic [5:0] group_read_timer  [GROUPS];
  logic [4:0] group_write_timer [GROUPS];

  logic [GROUPS-1:0] group_act_ready;
  logic [GROUPS-1:0] group_read_ready;
  logic [GROUPS-1:0] group_write_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       act_hit;
    logic       column_hit;
    logic [3:0] act_step;
    logic [5:0] read_step;
    logic [4:0] write_step;
    logic [3:0] act_same;
    logic [3:0] act_other;
    logic [5:0] read_after_read_same;
    logic [5:0] read_after_read_other;
    logic [5:0] read_after_write_same;
    logic [5:0] read_after_write_other;
    logic [4:0] write_after_write_same;
    logic [4:0] write_after_write_other;
    logic [4:0] write_after_read_same;
    logic [4:0] write_after_read_other;

    assign act_hit    = |(act_grant & group_members[g]);
    assign column_hit = |(column_grant & group_members[g]);

    // candidate values
    assign act_step   = (group_act_timer[g] == '0) ? '0 : group_act_timer[g] - 4'd1;
    assign read_step  = (group_read_timer[g] == '0) ? '0 : group_read_timer[g] - 6'd1;
    assign write_step = (group_write_timer[g] == '0) ? '0 : group_write_timer[g] - 5'd1;

    assign act_same  = (act_step > act_same_group) ? act_step : act_same_group;
    assign act_other = (act_step > act_other_group) ? act_step : act_other_group;

    assign read_after_read_same   = (read_step > {2'b00, column_same_group}) ? read_step : {2'b00, column_same_group};
    assign read_after_read_other  = (read_step > {2'b00, column_other_group}) ? read_step : {2'b00, column_other_group};
    assign read_after_write_same  = (read_step > write_to_read_same) ? read_step : write_to_read_same;
    assign read_after_write_other = (read_step > write_to_read_other) ? read_step : write_to_read_other;

    assign write_after_write_same  = (write_step > {1'b0, column_same_group}) ? write_step : {1'b0, column_same_group};
    assign write_after_write_other = (write_step > {1'b0, column_other_group}) ? write_step : {1'b0, column_other_group};
    assign write_after_read_same   = (write_step > read_to_write_same) ? write_step : read_to_write_same;
    assign write_after_read_other  = (write_step > read_to_write_other) ? write_step : read_to_write_other;

    // update
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        group_act_timer[g]   <= '1;
        group_read_timer[g]  <= '1;
        group_write_timer[g] <= '1;
      end else begin
        if (picked_act) begin
          group_act_timer[g] <= act_hit ? act_same : act_other;
        end else begin
          group_act_timer[g] <= act_step;
        end

        if (picked_column && picked_write) begin
          group_read_timer[g]  <= column_hit ? read_after_write_same : read_after_write_other;
          group_write_timer[g] <= column_hit ? write_after_write_same : write_after_write_other;
        end else if (picked_column) begin
          group_read_timer[g]  <= column_hit ? read_after_read_same : read_after_read_other;
          group_write_timer[g] <= column_hit ? write_after_read_same : write_after_read_other;
        end else begin
          group_read_timer[g]  <= read_step;
          group_write_timer[g] <= write_step;
        end
      end
    end

    assign group_act_ready[g]   = group_act_timer[g][3:1] == '0;
    assign group_read_ready[g]  = group_read_timer[g][5:1] == '0;
    assign group_write_ready[g] = group_write_timer[g][4:1] == '0;
  end

  // ---------------------------------------------------------------------------
  // Four-activate window
  // ---------------------------------------------------------------------------

  // one timer per ACT of the last four; the pointer names the oldest
  logic [5:0] faw_timer [4];
  logic [1:0] faw_pointer;
  logic       faw_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      faw_pointer <= '0;
      for (int k = 0; k < 4; k++) begin
        faw_timer[k] <= '1;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (picked_act && faw_pointer == 2'(k)) begin
          faw_timer[k] <= faw_span;
        end else if (faw_timer[k] != '0) begin
          faw_timer[k] <= faw_timer[k] - 6'd1;
        end
      end
      if (picked_act) begin
        faw_pointer <= faw_pointer + 2'd1;
      end
    end
  end

  assign faw_ready = faw_timer[faw_pointer][5:1] == '0;

  // ---------------------------------------------------------------------------
  // Startup and refresh
  // ---------------------------------------------------------------------------

  logic [STARTUP_WIDTH-1:0] startup_count;
  logic [15:0]              refresh_count;
  logic                     refresh_due;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      startup_count <= STARTUP_WIDTH'(STARTUP_CYCLES - 1);
      started       <= 1'b0;
    end else begin
      if (startup_count != '0) begin
        startup_count <= startup_count - STARTUP_WIDTH'(1);
      end
      if (precharge_pick) begin
        started <= 1'b1;
      end
    end
  end

  assign refresh_due = refresh_count == refresh_interval;

  assign refresh_pending_next = started && refresh_enable && ((refresh_pending && !refresh_pick) || refresh_due);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (!started || !refresh_enable || refresh_due) begin
        refresh_count <= '0;
      end else begin
        refresh_count <= refresh_count + 16'd1;
      end
      refresh_pending <= refresh_pending_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready bits for the next cycle
  // ---------------------------------------------------------------------------

  logic               act_window_ready;
  logic [ENTRIES-1:0] act_ready_next;
  logic [ENTRIES-1:0] column_ready_next;

  // new ACTs also wait for a valid timing set, so the registers can be changed
  // once the queue has drained
  assign act_window_ready = started && timing_valid && faw_ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    logic group_column_ready;

    assign group_column_ready = entry_write[i] ? group_write_ready[entry_group[i]] : group_read_ready[entry_group[i]];

    assign act_ready_next[i] = entry_valid[i] && !entry_active[i]
                            && bank_act_ready[entry_bank[i]]
                            && group_act_ready[entry_group[i]]
                            && act_window_ready;

    assign column_ready_next[i] = entry_valid[i] && entry_active[i]
                               && bank_column_ready[entry_bank[i]]
                               && group_column_ready;
  end

  // An entry loaded this cycle is not ready yet, so its stale age bits are
  // masked, and it is itself never picked before its own bits are written.
  // Requests to one bank see the same ACT readiness, so the oldest-first pick
  // alone serves them in arrival order. Any condition added per entry must
  // keep that property.
  logic [ENTRIES-1:0] act_older_next;
  logic [ENTRIES-1:0] column_older_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_older
    assign act_older_next[i]    = |(act_ready_next & elder[i]);
    assign column_older_next[i] = |(column_ready_next & elder[i]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_wins_both     <= '0;
      column_wins_both  <= '0;
      act_wins_alone    <= '0;
      column_wins_alone <= '0;
      refresh_ready     <= 1'b0;
      precharge_ready   <= 1'b0;
    end else begin
      act_wins_both     <= act_ready_next & ~act_older_next & ~column_older_next;
      column_wins_both  <= column_ready_next & ~act_older_next & ~column_older_next;
      act_wins_alone    <= act_ready_next & ~act_older_next;
      column_wins_alone <= column_ready_next & ~column_older_next;
      refresh_ready     <= refresh_pending && (&bank_act_ready);
      precharge_ready   <= !started && startup_count == '0 && timing_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [BANK_WIDTH-1:0]     pick_bank;
  logic [ROW_WIDTH-1:0]      pick_row;
  logic [COL_WIDTH-1:0]      pick_col;
  logic [ROB_SLOT_WIDTH-1:0] pick_slot;
  command_kind_t             pick_kind;

  always_comb begin
    pick_bank = '0;
    pick_row  = '0;
    pick_col  = '0;
    pick_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_bank = pick_bank | (entry_bank[i] & {BANK_WIDTH{grant[i]}});
      pick_row  = pick_row | (entry_row[i] & {ROW_WIDTH{grant[i]}});
      pick_col  = pick_col | (entry_col[i] & {COL_WIDTH{grant[i]}});
      pick_slot = pick_slot | (entry_slot[i] & {ROB_SLOT_WIDTH{grant[i]}});
    end
  end

  always_comb begin
    if (precharge_pick) begin
      pick_kind = KIND_PREA;
    end else if (refresh_pick) begin
      pick_kind = KIND_REF;
    end else if (picked_act) begin
      pick_kind = KIND_ACT;
    end else if (picked_write) begin
      pick_kind = KIND_WRA;
    end else if (picked_column) begin
      pick_kind = KIND_RDA;
    end else begin
      pick_kind = KIND_NONE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_kind    <= KIND_NONE;
      refresh_event <= 1'b0;
    end else begin
      issue_valid   <= pick_kind != KIND_NONE;
      issue_kind    <= pick_kind;
      refresh_event <= refresh_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_bank     <= pick_bank;
    issue_row      <= pick_row;
    issue_col      <= pick_col;
    issue_rob_slot <= pick_slot;
    issue_wb_slot  <= pick_slot[WB_SLOT_WIDTH-1:0];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert ((grant & (grant - ENTRIES'(1))) == '0);
      assert (!(refresh_pick || precharge_pick) || grant == '0);
      assert ((insert_onehot & entry_valid) == '0);
    end
  end

endmodule
