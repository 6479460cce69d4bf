// =============================================================================
// tb_far_side.sv : far end of the link, go-back-N sender
// =============================================================================

`timescale 1ns/1ps

module tb_far_side
  import vendace_pkg::*;
  import vendace_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         lnk_ready,
  input  logic         lnk_restart,
  input  logic [11:0]  lnk_ack_seq,
  input  logic         lnk_nak,
  input  logic         lnk_cmd_credit,
  input  logic         lnk_wb_credit,

  output logic [511:0] stream_data [STREAM_DEPTH],
  output logic [STREAM_DEPTH-1:0] stream_valid,
  output logic [STREAM_DEPTH-1:0] stream_marker,
  output longint       stream_count
);

  // ===========================================================================
  // Requests
  // ===========================================================================

  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_BEATS    = 512;
  localparam int MAX_READS    = 6400;

  logic [63:0]  request_file  [MAX_REQUESTS];
  logic [511:0] beat_file     [MAX_BEATS];
  logic [527:0] expected_file [MAX_READS];

  logic         request_write   [MAX_REQUESTS];
  logic [9:0]   request_tag     [MAX_REQUESTS];
  logic [27:0]  request_address [MAX_REQUESTS];
  logic [511:0] request_data    [MAX_REQUESTS];
  int           request_total;

  int pending [$];

  task automatic load(string run);
    int beats;
    int reads;
    $readmemh({"tests/cases/", run, "_requests.hex"}, request_file);
    $readmemh({"tests/cases/", run, "_beats.hex"}, beat_file);
    $readmemh({"tests/cases/", run, "_expected.hex"}, expected_file);
    request_total = 0;
    beats = 0;
    reads = 0;
    while (request_total < MAX_REQUESTS && request_file[request_total][63:56] != REQUEST_END) begin
      request_write[request_total]   = request_file[request_total][63:56] == REQUEST_WRITE;
      request_tag[request_total]     = request_file[request_total][41:32];
      request_address[request_total] = request_file[request_total][27:0];
      if (request_write[request_total]) begin
        request_data[request_total] = beat_file[beats];
        beats++;
      end else begin
        if (expected_file[reads][527:512] != {6'b0, request_tag[request_total]})
          vendace_mrl_tb.report_error($sformatf("case files of %s disagree at read %0d", run, reads));
        request_data[request_total] = expected_file[reads][511:0];
        reads++;
      end
      request_total++;
    end
    if (request_total == 0 || expected_file[reads][527:512] != 16'hFFFF)
      vendace_mrl_tb.report_error($sformatf("case files of %s unreadable", run));
    $display("far side: %s, %0d requests, %0d writes, %0d reads", run, request_total, beats, reads);
  endtask

  // Requests made by the bench read lines that no case writes.
  function automatic int add_read(logic [9:0] tag, logic [27:0] address);
    request_write[request_total]   = 1'b0;
    request_tag[request_total]     = tag;
    request_address[request_total] = address;
    request_data[request_total]    = init_line(address);
    request_total++;
    return request_total - 1;
  endfunction

  function automatic void enqueue(int first, int count);
    for (int i = first; i < first + count && i < request_total; i++)
      pending.push_back(i);
  endfunction

  function automatic void enqueue_front(int index);
    pending.push_front(index);
  endfunction

  // ===========================================================================
  // Sender settings
  // ===========================================================================

  int max_slots     = 7;
  bit random_slots  = 1'b0;
  bit scatter       = 1'b0;
  int frame_spacing = 0;
  bit hold          = 1'b0;

  // faults, keyed by sequence number
  int fault_crc     [int];
  int fault_lose    [int];
  int malform_next  = 0;
  bit duplicate_next = 1'b0;
  int stale_frames  = 0;
  int stale_request = -1;
  bit restart_held  = 1'b0;
  int restart_frames_sent = 0;

  // ===========================================================================
  // Link state seen at the core clock
  // ===========================================================================

  int     command_credits = CMD_CREDITS;
  int     beat_credits    = WB_CREDITS;
  int     min_beat_credits = WB_CREDITS;
  bit     restart_mode    = 1'b1;
  bit     restart_seen    = 1'b0;
  bit     nak_pending     = 1'b0;
  logic [11:0] nak_ack;
  longint core_cycle      = 0;
  longint nak_cycles [$];
  int     restarts        = 0;
  logic [11:0] ack_seen   = 12'hFFF;
  int     epoch_frames    = 0;
  int     last_epoch_frames = 0;
  longint first_restart_word = -1;

  frame_t replay        [$];
  int     replay_sent   [$];
  int     send_position = 0;
  logic [11:0] next_seq = 12'd0;
  frame_t last_acked;
  bit     have_last_acked = 1'b0;
  frame_t history       [$];
  frame_t stale_queue   [$];

  // ---------------------------------------------------------------------------
  // Return path, delayed by link_delay core cycles
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        ready;
    logic        restart;
    logic [11:0] ack_seq;
    logic        nak;
    logic        cmd_credit;
    logic        wb_credit;
  } link_view_t;

  // Change link_delay only while the link has been quiet for 64 cycles.
  int         link_delay = 0;
  link_view_t link_history [$];
  link_view_t seen;

  function automatic bit ready_view();
    return link_delay == 0 ? lnk_ready : seen.ready;
  endfunction

  function automatic bit seq_acked(logic [11:0] seq, logic [11:0] ack);
    return 12'(ack - seq) < 12'd2048;
  endfunction

  function automatic void enter_restart();
    restart_mode    = 1'b1;
    replay.delete();
    replay_sent.delete();
    send_position   = 0;
    next_seq        = 12'd0;
    command_credits = CMD_CREDITS;
    beat_credits    = WB_CREDITS;
    nak_pending     = 1'b0;
    have_last_acked = 1'b0;
    ack_seen        = 12'hFFF;
    restarts++;
    last_epoch_frames  = epoch_frames;
    epoch_frames       = 0;
    first_restart_word = -1;
    history.delete();
    mirror_reset();
    vendace_mrl_tb.u_dram.flush_requests();
    vendace_mrl_tb.u_checker.expected.delete();
  endfunction

  // Until the power-on reset has acted the outputs hold their start values,
  // so the link is sampled as quiet and in restart.
  always @(posedge core_clk) begin
    core_cycle++;
    if (vendace_mrl_tb.powered)
      link_history.push_front('{ready: lnk_ready, restart: lnk_restart, ack_seq: lnk_ack_seq, nak: lnk_nak,
                                 cmd_credit: lnk_cmd_credit, wb_credit: lnk_wb_credit});
    else
      link_history.push_front('{ready: 1'b0, restart: 1'b1, ack_seq: 12'hFFF, nak: 1'b0,
                                 cmd_credit: 1'b0, wb_credit: 1'b0});
    if (link_history.size() > 64)
      void'(link_history.pop_back());
    seen = link_history[link_delay];

    // restart handshake
    if (seen.restart && !restart_mode)
      enter_restart();
    if (restart_mode && seen.restart) begin
      restart_seen = 1'b1;
    end else if (restart_mode && restart_seen) begin
      restart_mode = 1'b0;
      restart_seen = 1'b0;
    end

    if (!restart_mode) begin
      // credits
      if (seen.cmd_credit)
        command_credits++;
      if (seen.wb_credit)
        beat_credits++;
      if (command_credits > CMD_CREDITS || beat_credits > WB_CREDITS)
        vendace_mrl_tb.report_error($sformatf("credit returned twice (command %0d, beat %0d)",
                                              command_credits, beat_credits));

      // acknowledgements
      // 12'hFFF is the reset value. Runs stay far below 4095 frames.
      if (seen.ack_seq != ack_seen && seen.ack_seq != 12'hFFF) begin
        bit found;
        found = 1'b0;
        foreach (replay[i])
          if (replay[i].seq == seen.ack_seq && replay_sent[i] > 0)
            found = 1'b1;
        if (!found)
          vendace_mrl_tb.report_error($sformatf("lnk_ack_seq moved to %0d, not an unacknowledged sent frame",
                                                seen.ack_seq));
        ack_seen = seen.ack_seq;
      end
      while (replay.size() > 0 && seq_acked(replay[0].seq, ack_seen) && replay_sent[0] > 0) begin
        last_acked      = replay.pop_front();
        void'(replay_sent.pop_front());
        have_last_acked = 1'b1;
        if (send_position > 0)
          send_position--;
      end

      // negative acknowledgements
      if (seen.nak && nak_cycles.size() > 0 && nak_cycles[nak_cycles.size() - 1] == core_cycle - 1)
        vendace_mrl_tb.report_error("lnk_nak high for more than one cycle");
      if (seen.nak) begin
        nak_pending = 1'b1;
        nak_ack     = seen.ack_seq;
        nak_cycles.push_back(core_cycle);
      end
    end else if ((seen.cmd_credit || seen.wb_credit) && vendace_mrl_tb.powered) begin
      vendace_mrl_tb.report_error("credit pulse while lnk_restart is set");
    end
  end

  // ===========================================================================
  // Frame check mirror, for the counters
  // ===========================================================================

  bit          mirror_enable   = 1'b0;
  logic [11:0] mirror_expected = 12'd0;
  int mirror_accepted   = 0;
  int mirror_crc        = 0;
  int mirror_seq        = 0;
  int mirror_duplicates = 0;
  int mirror_malformed  = 0;
  int mirror_naks       = 0;
  bit mirror_gap        = 1'b0;

  function automatic void mirror_reset();
    mirror_expected   = 12'd0;
    mirror_accepted   = 0;
    mirror_crc        = 0;
    mirror_seq        = 0;
    mirror_duplicates = 0;
    mirror_malformed  = 0;
    mirror_naks       = 0;
    mirror_gap        = 1'b0;
  endfunction

  function automatic void mirror_drop();
    if (!mirror_gap)
      mirror_naks++;
    mirror_gap = 1'b1;
  endfunction

  function automatic void mirror(frame_t frame, bit crc_bad);
    int  writes;
    bit  well_formed;
    logic [11:0] distance;
    if (!mirror_enable)
      return;
    if (crc_bad) begin
      mirror_crc++;
      mirror_drop();
      return;
    end
    if (frame.slot_valid == 7'b0 && !frame.beat_valid)
      return;
    writes = 0;
    for (int s = 0; s < SLOTS; s++)
      if (frame.slot_valid[s] && frame.slots[64*s+10])
        writes++;
    well_formed = writes <= 1 && ((writes == 1) == frame.beat_valid);
    distance = frame.seq - mirror_expected;
    if (distance == 0 && well_formed) begin
      mirror_accepted++;
      mirror_expected++;
      mirror_gap = 1'b0;
    end else if (distance != 0 && distance >= 12'd2048) begin
      mirror_duplicates++;
    end else if (distance == 0) begin
      mirror_malformed++;
      mirror_drop();
    end else begin
      mirror_seq++;
      mirror_drop();
    end
  endfunction

  // ===========================================================================
  // Frame building
  // ===========================================================================

  function automatic frame_t build_frame();
    frame_t frame;
    int     chosen [$];
    int     limit;
    int     position [$];
    bit     has_write;
    frame = '0;
    limit = random_slots ? $urandom_range(max_slots, 1) : max_slots;
    has_write = 1'b0;
    while (pending.size() > 0 && chosen.size() < limit && command_credits > 0) begin
      int index;
      index = pending[0];
      if (request_write[index]) begin
        if (has_write || beat_credits == 0)
          break;
        has_write = 1'b1;
        beat_credits--;
        if (beat_credits < min_beat_credits)
          min_beat_credits = beat_credits;
        frame.beat_valid = 1'b1;
        frame.beat       = request_data[index];
      end
      command_credits--;
      chosen.push_back(pending.pop_front());
    end

    // slot positions in increasing order
    for (int s = 0; s < SLOTS; s++)
      position.push_back(s);
    if (scatter)
      while (position.size() > chosen.size())
        position.delete($urandom_range(position.size() - 1));
    foreach (chosen[i]) begin
      int index;
      index = chosen[i];
      frame.slot_valid[position[i]] = 1'b1;
      frame.slots[64*position[i] +: 64] =
        command_slot(request_tag[index], request_write[index], request_address[index]);
      vendace_mrl_tb.u_dram.expect_request(request_address[index], request_write[index]);
      if (request_write[index])
        vendace_mrl_tb.u_dram.expect_write(request_address[index], request_data[index]);
      else
        vendace_mrl_tb.u_checker.expect_read(request_tag[index], request_data[index],
                                             request_address[index], index);
    end
    frame.seq = next_seq;
    next_seq++;
    return frame;
  endfunction

  // One-off malformed copies (1 two writes, 2 a write without its beat, 3 a beat without a write)
  function automatic bit malform(inout frame_t frame, input int kind);
    int write_slot;
    int read_slot;
    write_slot = -1;
    read_slot  = -1;
    for (int s = 0; s < SLOTS; s++)
      if (frame.slot_valid[s]) begin
        if (frame.slots[64*s+10])
          write_slot = s;
        else
          read_slot = s;
      end
    case (kind)
      1: if (write_slot >= 0 && read_slot >= 0) begin
        frame.slots[64*read_slot+10] = 1'b1;
        return 1'b1;
      end
      2: if (write_slot >= 0) begin
        frame.beat_valid = 1'b0;
        return 1'b1;
      end
      3: if (write_slot < 0) begin
        frame.beat_valid = 1'b1;
        frame.beat       = {16{32'hBAD0_BEA7}};
        return 1'b1;
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  // ===========================================================================
  // Word stream
  // ===========================================================================

  int     frame_number     = 0;
  int     spacing_count    = 0;
  logic [511:0] pending_word1;
  longint last_command_word = -1;
  logic [11:0]  last_command_seq;
  int     word_kind [STREAM_DEPTH];
  logic [11:0] word_seq [STREAM_DEPTH];

  typedef enum int {KIND_IDLE, KIND_RESTART, KIND_COMMAND, KIND_STALE} word_kind_t;

  function automatic void put_word(logic [511:0] word, bit marker, int kind, logic [11:0] seq);
    int slot;
    slot = int'(stream_count % STREAM_DEPTH);
    stream_data[slot]   = word;
    stream_valid[slot]  = 1'b1;
    stream_marker[slot] = marker;
    word_kind[slot]     = kind;
    word_seq[slot]      = seq;
    stream_count++;
  endfunction

  function automatic void next_frame();
    frame_t       frame;
    logic [511:0] word0;
    logic [511:0] word1;
    bit           marker;
    bit           command;
    bit           crc_bad;
    int           kind;
    frame   = '0;
    command = 1'b0;
    crc_bad = 1'b0;
    kind    = KIND_IDLE;
    marker  = frame_number % 8 == 0;
    frame_number++;

    if (restart_mode) begin
      if (stale_queue.size() > 0) begin
        frame = stale_queue.pop_front();
        kind  = KIND_STALE;
      end else if (stale_frames > 0 && stale_request >= 0) begin
        stale_frames--;
        frame.slot_valid[0] = 1'b1;
        frame.slots[63:0] = command_slot(request_tag[stale_request], 1'b0, request_address[stale_request]);
        kind = KIND_STALE;
      end else if (!restart_held) begin
        frame.restart = 1'b1;
        kind = KIND_RESTART;
        restart_frames_sent++;
        if (first_restart_word < 0)
          first_restart_word = stream_count;
      end
    end else begin
      if (nak_pending) begin
        nak_pending = 1'b0;
        send_position = 0;
        if (replay.size() > 0 && replay[0].seq != 12'(nak_ack + 1))
          vendace_mrl_tb.report_error($sformatf("nak at %0d but the oldest unacknowledged frame is %0d",
                                                nak_ack, replay[0].seq));
      end
      if (ready_view() && duplicate_next && have_last_acked) begin
        duplicate_next = 1'b0;
        frame   = last_acked;
        command = 1'b1;
      end else if (ready_view() && send_position < replay.size()) begin
        frame = replay[send_position];
        replay_sent[send_position]++;
        send_position++;
        command = 1'b1;
      end else if (ready_view() && !hold && spacing_count >= frame_spacing && pending.size() > 0
                   && command_credits > 0 && (beat_credits > 0 || !request_write[pending[0]])) begin
        frame = build_frame();
        replay.push_back(frame);
        replay_sent.push_back(1);
        history.push_back(frame);
        if (history.size() > 4)
          void'(history.pop_front());
        epoch_frames++;
        send_position = replay.size();
        command = 1'b1;
        spacing_count = 0;
        if (malform_next != 0 && malform(frame, malform_next))
          malform_next = 0;
      end else begin
        spacing_count++;
      end
    end

    if (command) begin
      kind = KIND_COMMAND;
      if (fault_lose.exists(frame.seq) && fault_lose[frame.seq] > 0) begin
        fault_lose[frame.seq]--;
        frame = '0;
        kind  = KIND_IDLE;
      end
    end
    word0 = frame_word0(frame);
    word1 = frame.beat;
    if (kind == KIND_COMMAND && fault_crc.exists(frame.seq) && fault_crc[frame.seq] > 0) begin
      int bit_index;
      bit_index = $urandom_range(511);
      fault_crc[frame.seq]--;
      word1[bit_index] = !word1[bit_index];
      crc_bad = 1'b1;
    end
    if (kind == KIND_COMMAND) begin
      last_command_word = stream_count;
      last_command_seq  = frame.seq;
    end
    if (!restart_mode)
      mirror(frame, crc_bad);
    put_word(word0, marker, kind, frame.seq);
    pending_word1 = word1;
  endfunction

  // Idle frame with a bad CRC, sent once when asked.
  bit corrupt_idle_next = 1'b0;

  initial begin
    stream_count  = 0;
    stream_valid  = '0;
    stream_marker = '0;
    forever begin
      if (stream_count % 2 == 0) begin
        next_frame();
        if (corrupt_idle_next && word_kind[int'((stream_count - 1) % STREAM_DEPTH)] == KIND_IDLE
            && !restart_mode && ready_view()) begin
          corrupt_idle_next = 1'b0;
          stream_data[int'((stream_count - 1) % STREAM_DEPTH)][300] ^= 1'b1;
          if (mirror_enable) begin
            mirror_crc++;
            mirror_drop();
          end
        end
      end else begin
        put_word(pending_word1, 1'b0, word_kind[int'((stream_count - 1) % STREAM_DEPTH)],
                 word_seq[int'((stream_count - 1) % STREAM_DEPTH)]);
      end
      #(LANE_PERIOD_NS);
    end
  end

  // ===========================================================================
  // Status for the test sequence
  // ===========================================================================

  function automatic bit idle();
    return pending.size() == 0 && replay.size() == 0 && !restart_mode;
  endfunction

endmodule
