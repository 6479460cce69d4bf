// =============================================================================
// frame_check.sv : frame CRC, sequence check, ack and nak
// =============================================================================

module frame_check
  import vendace_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                word_valid,
  input  logic [WORD_WIDTH-1:0]               word_data,
  input  logic                                word_first,
  input  logic                                lock_regained,
  input  logic                                lock_lost,

  input  logic [5:0]                          iq_free_count,
  output logic                                iq_push,
  output logic [2:0]                          iq_push_count,
  output logic [SLOTS-1:0][CMD_WIDTH-1:0]     iq_push_cmds,

  input  logic                                wb_alloc_valid,
  input  logic [WB_SLOT_WIDTH-1:0]            wb_alloc_slot,
  output logic                                wb_alloc_take,
  input  logic                                wb_write_ready,
  output logic                                wb_write_valid,
  output logic [WB_SLOT_WIDTH-1:0]            wb_write_slot,
  output logic [WORD_WIDTH-1:0]               wb_write_data,

  output logic [SEQ_WIDTH-1:0]                lnk_ack_seq,
  output logic                                lnk_nak,
  output logic                                lnk_restart,

  output logic                                frame_accepted,
  output logic                                crc_error,
  output logic                                seq_drop,
  output logic                                duplicate,
  output logic                                malformed,
  output logic                                nak,
  output logic                                gap_status
);

  localparam int NAK_TIMER_WIDTH = $clog2(NAK_REPEAT_CYCLES);

  // ---------------------------------------------------------------------------
  // CRC engine, one pass per word
  // ---------------------------------------------------------------------------

  logic [31:0]           crc_state;
  logic [31:0]           crc_start;
  logic [WORD_WIDTH-1:0] crc_data;
  logic [31:0]           crc_next;

  assign crc_start = word_first ? CRC_INIT : crc_state;
  assign crc_data  = word_first ? {word_data[WORD_WIDTH-1:HDR_CRC_LSB+32], 32'd0, word_data[HDR_CRC_LSB-1:0]}
                                : word_data;

  crc32_engine u_crc (
    .state      (crc_start),
    .data       (crc_data),
    .next_state (crc_next)
  );

  always_ff @(posedge clk) begin
    if (word_valid) begin
      crc_state <= crc_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Word 0 hold
  // ---------------------------------------------------------------------------

  logic                                        word0_held;
  logic                                        word1_taken;
  logic [SEQ_WIDTH-1:0]                        frame_seq;
  logic [SLOTS-1:0]                            frame_slots;
  logic                                        frame_beat;
  logic                                        frame_command;
  logic                                        frame_restart;
  logic                                        frame_well_formed;
  logic [2:0]                                  frame_count;
  logic [31:0]                                 frame_crc;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]             slot_tag;
  logic [SLOTS-1:0]                            slot_write;
  logic [SLOTS-1:0][LINE_ADDR_WIDTH-1:0]       slot_address;

  assign word1_taken = word_valid && !word_first && word0_held;

  // header decode, taken off the verdict cycle
  logic [SLOTS-1:0] header_slots;
  logic [SLOTS-1:0] header_writes;
  logic             header_beat;
  logic             header_command;
  logic             header_well_formed;
  logic [2:0]       header_count;

  assign header_slots   = word_data[HDR_SLOT_LSB +: SLOTS];
  assign header_beat    = word_data[HDR_BEAT_BIT];
  assign header_command = |header_slots || header_beat;

  always_comb begin
    header_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      header_writes[s] = header_slots[s] && word_data[CMD_WIDTH*(s+1) + SLOT_WRITE_BIT];
      header_count     = header_count + 3'(header_slots[s]);
    end
  end

  assign header_well_formed = header_beat ? (header_writes != '0 && (header_writes & (header_writes - 1'b1)) == '0)
                                          : header_writes == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || lock_lost) begin
      word0_held <= 1'b0;
    end else if (word_valid) begin
      word0_held <= word_first;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_first) begin
      frame_seq         <= word_data[HDR_SEQ_LSB +: SEQ_WIDTH];
      frame_slots       <= header_slots;
      frame_beat        <= header_beat;
      frame_command     <= header_command;
      frame_restart     <= word_data[HDR_RESTART_BIT] && !header_command;
      frame_well_formed <= header_well_formed;
      frame_count       <= header_count;
      frame_crc         <= word_data[HDR_CRC_LSB +: 32];
      for (int s = 0; s < SLOTS; s++) begin
        slot_tag[s]     <= word_data[CMD_WIDTH*(s+1) + SLOT_TAG_LSB +: TAG_WIDTH];
        slot_write[s]   <= word_data[CMD_WIDTH*(s+1) + SLOT_WRITE_BIT];
        slot_address[s] <= word_data[CMD_WIDTH*(s+1) + SLOT_ADDR_LSB +: LINE_ADDR_WIDTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word 1: beat and sequence compare
  // ---------------------------------------------------------------------------

  logic                  judge;
  logic [WORD_WIDTH-1:0] beat;
  logic                  seq_match;
  logic                  seq_behind;
  logic [SEQ_WIDTH-1:0]  expected_seq;
  logic [SEQ_WIDTH-1:0]  seq_distance;

  assign seq_distance = frame_seq - expected_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge <= 1'b0;
    end else begin
      judge <= word1_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (word1_taken) begin
      beat       <= word_data;
      seq_match  <= seq_distance == '0;
      seq_behind <= seq_distance[SEQ_WIDTH-1];
    end
  end

  // ---------------------------------------------------------------------------
  // CRC and room
  // ---------------------------------------------------------------------------

  logic crc_good;
  logic staging_valid;
  logic staging_free;
  logic room;

  assign crc_good     = crc_state == frame_crc;
  assign staging_free = !staging_valid || wb_write_ready;

  assign room = iq_free_count >= 6'(frame_count)
             && (!frame_beat || (wb_alloc_valid && staging_free));

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  logic judged;
  logic accept;
  logic duplicate_next;
  logic malformed_next;
  logic seq_drop_next;
  logic crc_error_next;
  logic restart_done;
  logic gap_drop;

  assign judged         = judge && crc_good && frame_command && !lnk_restart;
  assign accept         = judged && seq_match && frame_well_formed && room;
  assign duplicate_next = judged && !seq_match && seq_behind;
  assign malformed_next = judged && !accept && !duplicate_next && !frame_well_formed;
  assign seq_drop_next  = judged && !accept && !duplicate_next && frame_well_formed;
  assign crc_error_next = judge && !crc_good;
  assign restart_done   = judge && crc_good && frame_restart && lnk_restart;
  assign gap_drop       = (crc_error_next || malformed_next || seq_drop_next) && !lnk_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      lnk_ack_seq  <= '1;
    end else if (accept) begin
      expected_seq <= expected_seq + 1'b1;
      lnk_ack_seq  <= frame_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_restart <= 1'b1;
    end else if (restart_done) begin
      lnk_restart <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Gap and nak
  // ---------------------------------------------------------------------------

  logic                       gap_open;
  logic [NAK_TIMER_WIDTH-1:0] nak_timer;
  logic                       nak_next;

  // Regaining lock opens a gap even when only idle frames were lost, because
  // they carry no sequence number and would never show one.
  assign nak_next = !lnk_restart
                 && ((gap_drop && !gap_open) || lock_regained || (gap_open && nak_timer == '1));

  always_ff @(posedge clk) begin
    if (!rst_n || lnk_restart) begin
      gap_open <= 1'b0;
    end else if (lock_regained) begin
      gap_open <= 1'b1;
    end else if (accept) begin
      gap_open <= 1'b0;
    end else if (gap_drop) begin
      gap_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || nak_next) begin
      nak_timer <= '0;
    end else if (gap_open) begin
      nak_timer <= nak_timer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_nak        <= 1'b0;
      frame_accepted <= 1'b0;
      crc_error      <= 1'b0;
      seq_drop       <= 1'b0;
      duplicate      <= 1'b0;
      malformed      <= 1'b0;
    end else begin
      lnk_nak        <= nak_next;
      frame_accepted <= accept;
      crc_error      <= crc_error_next;
      seq_drop       <= seq_drop_next;
      duplicate      <= duplicate_next;
      malformed      <= malformed_next;
    end
  end

  assign nak = lnk_nak;

  // ---------------------------------------------------------------------------
  // Command release
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][2:0]                 slot_rank;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]       release_tag;
  logic [SLOTS-1:0]                      release_write;
  logic [SLOTS-1:0][LINE_ADDR_WIDTH-1:0] release_address;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]       packed_tag;
  logic [SLOTS-1:0]                      packed_write;
  logic [SLOTS-1:0][LINE_ADDR_WIDTH-1:0] packed_address;

  // rank of each valid slot among the valid ones
  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_rank[s] = rank;
      rank         = rank + 3'(frame_slots[s]);
    end
  end

  always_comb begin
    packed_tag     = '0;
    packed_write   = '0;
    packed_address = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (frame_slots[s] && slot_rank[s] == 3'(k)) begin
          packed_tag[k]     = packed_tag[k] | slot_tag[s];
          packed_write[k]   = packed_write[k] | slot_write[s];
          packed_address[k] = packed_address[k] | slot_address[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_push       <= 1'b0;
      wb_alloc_take <= 1'b0;
    end else begin
      iq_push       <= accept;
      wb_alloc_take <= accept && frame_beat;
    end
  end

  // The wide release and staging registers load on every judged frame, so
  // that the late accept decision drives only a few flops.
  always_ff @(posedge clk) begin
    if (judge) begin
      iq_push_count   <= frame_count;
      release_tag     <= packed_tag;
      release_write   <= packed_write;
      release_address <= packed_address;
    end
  end

  // The write slot is the one taken in this cycle, so the write command gets
  // the allocator's output directly.
  localparam int GAP_LOW_BITS  = SLOT_ADDR_LSB - SLOT_WRITE_BIT - 1;
  localparam int GAP_HIGH_BITS = SLOT_WB_LSB - SLOT_ADDR_LSB - LINE_ADDR_WIDTH;

  for (genvar k = 0; k < SLOTS; k++) begin : g_command
    assign iq_push_cmds[k] = {release_write[k] ? wb_alloc_slot : WB_SLOT_WIDTH'(0),
                              GAP_HIGH_BITS'(0),
                              release_address[k],
                              GAP_LOW_BITS'(0),
                              release_write[k],
                              release_tag[k]};
  end

  // ---------------------------------------------------------------------------
  // Beat staging
  // ---------------------------------------------------------------------------

  logic                     staging_slot_pending;
  logic [WB_SLOT_WIDTH-1:0] staging_slot;
  logic                     staging_load;

  assign staging_load = accept && frame_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else if (staging_load) begin
      staging_valid <= 1'b1;
    end else if (wb_write_ready) begin
      staging_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (judge && frame_beat && staging_free) begin
      wb_write_data <= beat;
    end
  end

  always_ff @(posedge clk) begin
    staging_slot_pending <= staging_load;
  end

  always_ff @(posedge clk) begin
    if (staging_slot_pending) begin
      staging_slot <= wb_alloc_slot;
    end
  end

  assign wb_write_valid = staging_valid;
  assign wb_write_slot  = staging_slot_pending ? wb_alloc_slot : staging_slot;

  assign gap_status = gap_open;

endmodule
