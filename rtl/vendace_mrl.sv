// =============================================================================
// vendace_mrl.sv : memory request layer top level
// =============================================================================

module vendace_mrl
  import vendace_pkg::*;
(
  input  logic                      rx_clk0,
  input  logic                      rx_rst_n0,
  input  logic [LANE_WIDTH-1:0]     rx_data0,
  input  logic                      rx_valid0,
  input  logic                      rx_marker0,

  input  logic                      rx_clk1,
  input  logic                      rx_rst_n1,
  input  logic [LANE_WIDTH-1:0]     rx_data1,
  input  logic                      rx_valid1,
  input  logic                      rx_marker1,

  input  logic                      rx_clk2,
  input  logic                      rx_rst_n2,
  input  logic [LANE_WIDTH-1:0]     rx_data2,
  input  logic                      rx_valid2,
  input  logic                      rx_marker2,

  input  logic                      rx_clk3,
  input  logic                      rx_rst_n3,
  input  logic [LANE_WIDTH-1:0]     rx_data3,
  input  logic                      rx_valid3,
  input  logic                      rx_marker3,

  output logic                      rsp_valid,
  output logic                      rsp_last,
  output logic [TAG_WIDTH-1:0]      rsp_tag,
  output logic [WORD_WIDTH/2-1:0]   rsp_data,

  output logic                      lnk_ready,
  output logic                      lnk_restart,
  output logic [SEQ_WIDTH-1:0]      lnk_ack_seq,
  output logic                      lnk_nak,
  output logic                      lnk_cmd_credit,
  output logic                      lnk_wb_credit,

  input  logic                      core_clk,
  input  logic                      core_rst_n,

  output logic                      dfi_cs_n,
  output logic                      dfi_act_n,
  output logic                      dfi_ras_n,
  output logic                      dfi_cas_n,
  output logic                      dfi_we_n,
  output logic [1:0]                dfi_bg,
  output logic [1:0]                dfi_ba,
  output logic [ROW_WIDTH-1:0]      dfi_address,
  output logic                      dfi_wrdata_en,
  output logic [WORD_WIDTH/2-1:0]   dfi_wrdata,
  output logic                      dfi_rddata_en,
  input  logic [WORD_WIDTH/2-1:0]   dfi_rddata,
  input  logic                      dfi_rddata_valid,

  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_valid,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_valid,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  localparam int OCCUPANCY_WIDTH = $clog2(2 * EB_DEPTH);

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // Chains are stitched by the flow, which rewires both buses.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic               core_rst_n_sync;
  logic [SLICES-1:0]  rx_rst_n_sync;
  logic               ring_rst_n_sync;

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .port_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  reset_sync u_reset_sync_rx0 (
    .clk       (rx_clk0),
    .port_n    (rx_rst_n0),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n_sync[0])
  );

  reset_sync u_reset_sync_rx1 (
    .clk       (rx_clk1),
    .port_n    (rx_rst_n1),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n_sync[1])
  );

  reset_sync u_reset_sync_rx2 (
    .clk       (rx_clk2),
    .port_n    (rx_rst_n2),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n_sync[2])
  );

  reset_sync u_reset_sync_rx3 (
    .clk       (rx_clk3),
    .port_n    (rx_rst_n3),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n_sync[3])
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .port_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Receive slices
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]                      slice_pop;
  logic [SLICES-1:0]                      slice_head_valid;
  logic [SLICES-1:0][LANE_WIDTH-1:0]      slice_head_data;
  logic [SLICES-1:0]                      slice_head_marker;
  logic [SLICES-1:0][OCCUPANCY_WIDTH-1:0] slice_occupancy;
  logic [SLICES-1:0]                      slice_overflow;
  logic [SLICES-1:0]                      slice_in_reset;

  rx_slice u_rx_slice0 (
    .rx_clk      (rx_clk0),
    .rx_rst_n    (rx_rst_n_sync[0]),
    .rx_data     (rx_data0),
    .rx_valid    (rx_valid0),
    .rx_marker   (rx_marker0),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .pop         (slice_pop[0]),
    .head_valid  (slice_head_valid[0]),
    .head_data   (slice_head_data[0]),
    .head_marker (slice_head_marker[0]),
    .occupancy   (slice_occupancy[0]),
    .overflow    (slice_overflow[0]),
    .in_reset    (slice_in_reset[0])
  );

  rx_slice u_rx_slice1 (
    .rx_clk      (rx_clk1),
    .rx_rst_n    (rx_rst_n_sync[1]),
    .rx_data     (rx_data1),
    .rx_valid    (rx_valid1),
    .rx_marker   (rx_marker1),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .pop         (slice_pop[1]),
    .head_valid  (slice_head_valid[1]),
    .head_data   (slice_head_data[1]),
    .head_marker (slice_head_marker[1]),
    .occupancy   (slice_occupancy[1]),
    .overflow    (slice_overflow[1]),
    .in_reset    (slice_in_reset[1])
  );

  rx_slice u_rx_slice2 (
    .rx_clk      (rx_clk2),
    .rx_rst_n    (rx_rst_n_sync[2]),
    .rx_data     (rx_data2),
    .rx_valid    (rx_valid2),
    .rx_marker   (rx_marker2),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .pop         (slice_pop[2]),
    .head_valid  (slice_head_valid[2]),
    .head_data   (slice_head_data[2]),
    .head_marker (slice_head_marker[2]),
    .occupancy   (slice_occupancy[2]),
    .overflow    (slice_overflow[2]),
    .in_reset    (slice_in_reset[2])
  );

  rx_slice u_rx_slice3 (
    .rx_clk      (rx_clk3),
    .rx_rst_n    (rx_rst_n_sync[3]),
    .rx_data     (rx_data3),
    .rx_valid    (rx_valid3),
    .rx_marker   (rx_marker3),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .pop         (slice_pop[3]),
    .head_valid  (slice_head_valid[3]),
    .head_data   (slice_head_data[3]),
    .head_marker (slice_head_marker[3]),
    .occupancy   (slice_occupancy[3]),
    .overflow    (slice_overflow[3]),
    .in_reset    (slice_in_reset[3])
  );

  // ---------------------------------------------------------------------------
  // Deskew
  // ---------------------------------------------------------------------------

  logic                  word_valid;
  logic [WORD_WIDTH-1:0] word_data;
  logic                  word_first;
  logic                  locked;
  logic                  lock_regained;
  logic                  lock_lost;
  logic                  lock_refused;
  logic                  overflow_event;

  deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .head_valid     (slice_head_valid),
    .head_data      (slice_head_data),
    .head_marker    (slice_head_marker),
    .occupancy      (slice_occupancy),
    .overflow       (slice_overflow),
    .in_reset       (slice_in_reset),
    .pop            (slice_pop),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_first     (word_first),
    .locked         (locked),
    .lock_regained  (lock_regained),
    .lock_lost      (lock_lost),
    .lock_refused   (lock_refused),
    .overflow_event (overflow_event)
  );

  // ---------------------------------------------------------------------------
  // Frame check
  // ---------------------------------------------------------------------------

  logic [5:0]                      iq_free_count;
  logic                            iq_push;
  logic [2:0]                      iq_push_count;
  logic [SLOTS-1:0][CMD_WIDTH-1:0] iq_push_cmds;
  logic                            wb_alloc_valid;
  logic [WB_SLOT_WIDTH-1:0]        wb_alloc_slot;
  logic                            wb_alloc_take;
  logic                            wb_write_ready;
  logic                            wb_write_valid;
  logic [WB_SLOT_WIDTH-1:0]        wb_write_slot;
  logic [WORD_WIDTH-1:0]           wb_write_data;
  logic                            frame_accepted;
  logic                            crc_error;
  logic                            seq_drop;
  logic                            duplicate;
  logic                            malformed;
  logic                            nak;
  logic                            gap_open;

  frame_check u_frame_check (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_first     (word_first),
    .lock_regained  (lock_regained),
    .lock_lost      (lock_lost),
    .iq_free_count  (iq_free_count),
    .iq_push        (iq_push),
    .iq_push_count  (iq_push_count),
    .iq_push_cmds   (iq_push_cmds),
    .wb_alloc_valid (wb_alloc_valid),
    .wb_alloc_slot  (wb_alloc_slot),
    .wb_alloc_take  (wb_alloc_take),
    .wb_write_ready (wb_write_ready),
    .wb_write_valid (wb_write_valid),
    .wb_write_slot  (wb_write_slot),
    .wb_write_data  (wb_write_data),
    .lnk_ack_seq    (lnk_ack_seq),
    .lnk_nak        (lnk_nak),
    .lnk_restart    (lnk_restart),
    .frame_accepted (frame_accepted),
    .crc_error      (crc_error),
    .seq_drop       (seq_drop),
    .duplicate      (duplicate),
    .malformed      (malformed),
    .nak            (nak),
    .gap_status     (gap_open)
  );

  // ---------------------------------------------------------------------------
  // Ingress queue
  // ---------------------------------------------------------------------------

  logic                 iq_valid;
  logic [CMD_WIDTH-1:0] iq_cmd;
  logic                 iq_ready;

  ingress_queue u_ingress_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .push           (iq_push),
    .push_count     (iq_push_count),
    .push_cmds      (iq_push_cmds),
    .free_count     (iq_free_count),
    .out_valid      (iq_valid),
    .out_cmd        (iq_cmd),
    .out_ready      (iq_ready),
    .lnk_cmd_credit (lnk_cmd_credit)
  );

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  logic                         rob_alloc_ready;
  logic [ROB_SLOT_WIDTH-1:0]    rob_alloc_slot;
  logic                         rob_alloc_take;
  logic                         tbl_wr_ready;
  logic                         tbl_wr_valid;
  logic [TABLE_INDEX_WIDTH-1:0] tbl_wr_index;
  logic [CMD_WIDTH-1:0]         tbl_wr_data;
  logic                         sched_in_ready;
  logic                         sched_in_valid;
  logic                         sched_in_write;
  logic [BANK_WIDTH-1:0]        sched_in_bank;
  logic [ROW_WIDTH-1:0]         sched_in_row;
  logic [COL_WIDTH-1:0]         sched_in_col;
  logic [ROB_SLOT_WIDTH-1:0]    sched_in_rob_slot;
  logic [WB_SLOT_WIDTH-1:0]     sched_in_wb_slot;

  admission u_admission (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .iq_valid          (iq_valid),
    .iq_cmd            (iq_cmd),
    .iq_ready          (iq_ready),
    .rob_alloc_ready   (rob_alloc_ready),
    .rob_alloc_slot    (rob_alloc_slot),
    .rob_alloc_take    (rob_alloc_take),
    .tbl_wr_ready      (tbl_wr_ready),
    .tbl_wr_valid      (tbl_wr_valid),
    .tbl_wr_index      (tbl_wr_index),
    .tbl_wr_data       (tbl_wr_data),
    .sched_in_ready    (sched_in_ready),
    .sched_in_valid    (sched_in_valid),
    .sched_in_write    (sched_in_write),
    .sched_in_bank     (sched_in_bank),
    .sched_in_row      (sched_in_row),
    .sched_in_col      (sched_in_col),
    .sched_in_rob_slot (sched_in_rob_slot),
    .sched_in_wb_slot  (sched_in_wb_slot)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  dram_timing_t              timing;
  logic                      timing_valid;
  logic                      refresh_enable;
  logic                      issue_valid;
  command_kind_t             issue_kind;
  logic [BANK_WIDTH-1:0]     issue_bank;
  logic [ROW_WIDTH-1:0]      issue_row;
  logic [COL_WIDTH-1:0]      issue_col;
  logic [ROB_SLOT_WIDTH-1:0] issue_rob_slot;
  logic [WB_SLOT_WIDTH-1:0]  issue_wb_slot;
  logic                      started;
  logic                      refresh_event;
  logic                      scheduler_eligible;

  scheduler u_scheduler (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .timing            (timing),
    .timing_valid      (timing_valid),
    .refresh_enable    (refresh_enable),
    .sched_in_valid    (sched_in_valid),
    .sched_in_write    (sched_in_write),
    .sched_in_bank     (sched_in_bank),
    .sched_in_row      (sched_in_row),
    .sched_in_col      (sched_in_col),
    .sched_in_rob_slot (sched_in_rob_slot),
    .sched_in_wb_slot  (sched_in_wb_slot),
    .sched_in_ready    (sched_in_ready),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .issue_col         (issue_col),
    .issue_rob_slot    (issue_rob_slot),
    .issue_wb_slot     (issue_wb_slot),
    .started           (started),
    .refresh_event     (refresh_event),
    .eligible          (scheduler_eligible)
  );

  // ---------------------------------------------------------------------------
  // DFI interface
  // ---------------------------------------------------------------------------

  logic                      wb_read_valid;
  logic [WB_SLOT_WIDTH-1:0]  wb_read_slot;
  logic [WORD_WIDTH-1:0]     wb_read_data;
  logic                      wb_release_valid;
  logic [WB_SLOT_WIDTH-1:0]  wb_release_slot;
  logic                      rob_write_valid;
  logic [ROB_SLOT_WIDTH-1:0] rob_write_slot;
  logic                      rob_write_half;
  logic [WORD_WIDTH/2-1:0]   rob_write_data;
  logic                      read_done;
  logic                      write_done;

  dfi_interface u_dfi_interface (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_sync),
    .timing           (timing),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_bank       (issue_bank),
    .issue_row        (issue_row),
    .issue_col        (issue_col),
    .issue_rob_slot   (issue_rob_slot),
    .issue_wb_slot    (issue_wb_slot),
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
    .wb_read_valid    (wb_read_valid),
    .wb_read_slot     (wb_read_slot),
    .wb_read_data     (wb_read_data),
    .wb_release_valid (wb_release_valid),
    .wb_release_slot  (wb_release_slot),
    .rob_write_valid  (rob_write_valid),
    .rob_write_slot   (rob_write_slot),
    .rob_write_half   (rob_write_half),
    .rob_write_data   (rob_write_data),
    .read_done        (read_done),
    .write_done       (write_done)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  write_buffer u_write_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .alloc_take    (wb_alloc_take),
    .alloc_valid   (wb_alloc_valid),
    .alloc_slot    (wb_alloc_slot),
    .write_valid   (wb_write_valid),
    .write_slot    (wb_write_slot),
    .write_data    (wb_write_data),
    .write_ready   (wb_write_ready),
    .read_valid    (wb_read_valid),
    .read_slot     (wb_read_slot),
    .read_data     (wb_read_data),
    .release_valid (wb_release_valid),
    .release_slot  (wb_release_slot),
    .lnk_wb_credit (lnk_wb_credit)
  );

  // ---------------------------------------------------------------------------
  // Request table
  // ---------------------------------------------------------------------------

  logic                         tag_read_valid;
  logic [TABLE_INDEX_WIDTH-1:0] tag_read_index;
  logic [TAG_WIDTH-1:0]         tag_read_data;

  request_table u_request_table (
    .clk            (core_clk),
    .write_valid    (tbl_wr_valid),
    .write_index    (tbl_wr_index),
    .write_data     (tbl_wr_data),
    .write_ready    (tbl_wr_ready),
    .tag_read_valid (tag_read_valid),
    .tag_read_index (tag_read_index),
    .tag_read_data  (tag_read_data)
  );

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  reorder_buffer u_reorder_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .alloc_take     (rob_alloc_take),
    .alloc_ready    (rob_alloc_ready),
    .alloc_slot     (rob_alloc_slot),
    .write_valid    (rob_write_valid),
    .write_slot     (rob_write_slot),
    .write_half     (rob_write_half),
    .write_data     (rob_write_data),
    .tag_read_valid (tag_read_valid),
    .tag_read_index (tag_read_index),
    .tag_read_data  (tag_read_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Register ring crossing
  // ---------------------------------------------------------------------------

  // The request fields and the acknowledge data cross without synchronizers.
  // Each side holds them stable while its handshake level is high.
  logic        req;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_wdata;
  logic        ring_reset;
  logic        req_sync;
  logic        ring_reset_sync;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [1:0]  ack_status;
  logic        core_reset;
  logic        ack_sync;
  logic        core_reset_sync;

  synchronizer #(
    .WIDTH (2)
  ) u_sync_ring_to_core (
    .clk (core_clk),
    .d   ({ring_reset, req}),
    .q   ({ring_reset_sync, req_sync})
  );

  synchronizer #(
    .WIDTH (2)
  ) u_sync_core_to_ring (
    .clk (ring_clk),
    .d   ({core_reset, ack}),
    .q   ({core_reset_sync, ack_sync})
  );

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n_sync),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .req             (req),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .ack_sync        (ack_sync),
    .ack_rdata       (ack_rdata),
    .ack_status      (ack_status),
    .core_reset_sync (core_reset_sync),
    .ring_reset      (ring_reset)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Frame check keeps its gap state to itself, so STATUS bit 2 reads 0.
  registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .req_sync        (req_sync),
    .ring_reset_sync (ring_reset_sync),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_status      (ack_status),
    .core_reset      (core_reset),
    .locked          (locked),
    .lnk_restart     (lnk_restart),
    .gap_open        (gap_open),
    .slice_in_reset  (slice_in_reset),
    .started         (started),
    .frame_accepted  (frame_accepted),
    .crc_error       (crc_error),
    .seq_drop        (seq_drop),
    .duplicate       (duplicate),
    .malformed       (malformed),
    .nak             (nak),
    .lock_refused    (lock_refused),
    .overflow        (overflow_event),
    .lock_lost       (lock_lost),
    .read_done       (read_done),
    .write_done      (write_done),
    .refresh_done    (refresh_event),
    .timing          (timing),
    .timing_valid    (timing_valid),
    .refresh_enable  (refresh_enable),
    .link_ready      (lnk_ready)
  );

  // ---------------------------------------------------------------------------
  // Ingress latency check
  // ---------------------------------------------------------------------------

  // Cycle 0 is the buffer pop of word 1, which deskew shows in cycle 1. A frame
  // is followed only when it is released into an empty queue with admission,
  // the scheduler and the ROB free, and its first command must then be
  // eligible by cycle 8. These flops drive nothing but the assertion.
  logic [3:0] word_one_age;
  logic [3:0] ingress_age;
  logic       ingress_open;

  always_ff @(posedge core_clk) begin
    if (word_valid && !word_first) begin
      word_one_age <= 4'd2;
    end else if (word_one_age != 4'd15) begin
      word_one_age <= word_one_age + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      ingress_open <= 1'b0;
    end else if (ingress_open) begin
      ingress_open <= !scheduler_eligible && sched_in_ready && rob_alloc_ready;
    end else begin
      ingress_open <= iq_push && !iq_valid && iq_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!ingress_open) begin
      ingress_age <= word_one_age + 1'b1;
    end else if (ingress_age != 4'd15) begin
      ingress_age <= ingress_age + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n_sync && ingress_open && scheduler_eligible) begin
      assert (ingress_age <= 4'd8);
    end
  end

endmodule
