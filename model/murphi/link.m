-- =============================================================================
-- link.m : link replay, credits and restart, far side to block
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

const
  SEQS         : 4;
  WINDOW       : 2;
  CREDITS      : 2;
  BEAT_CREDITS : 1;
  COMMANDS     : 6;
  FWD_DEPTH    : 3;
  BACK_DEPTH   : 4;
  FAULTS       : 3;

  -- protocol switches, each cleared alone by one broken variant
  NAK_REPEAT      : true;
  NAK_ON_RELOCK   : true;
  LINK_RESTART    : true;
  FAST_FAR_SIDE   : true;
  AGREEMENT_CHECK : true;

type
  Seq       : 0..SEQS-1;
  CmdId     : 0..COMMANDS;
  Credit    : 0..CREDITS;
  BeatCredit: 0..BEAT_CREDITS;
  FwdCount  : 0..FWD_DEPTH;
  BackCount : 0..BACK_DEPTH;

  FrameKind : enum { IDLE, RESTART, COMMAND };
  Frame : record
    kind : FrameKind;
    bad  : boolean;
    seq  : Seq;
    id   : CmdId;
  end;

  MsgKind : enum { ACK, NAK, CMD_CREDIT, WB_CREDIT, RESTART_ON, RESTART_OFF };
  Msg : record
    kind : MsgKind;
    seq  : Seq;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- far side, commands base..next-1 held for replay
  far : record
    base       : CmdId;
    next       : CmdId;
    send       : CmdId;
    epoch      : CmdId;
    credits    : Credit;
    beats      : BeatCredit;
    restarting : boolean;
  end;

  blk : record
    expected : Seq;
    ack_seq  : Seq;
    gap      : boolean;
    restart  : boolean;
    locked   : boolean;
    queue    : Credit;
    beats    : BeatCredit;
  end;

  fwd       : array [0..FWD_DEPTH-1] of Frame;
  fwd_count : FwdCount;
  back       : array [0..BACK_DEPTH-1] of Msg;
  back_count : BackCount;

  -- next command that the block may accept, and faults left to inject
  expect_id : CmdId;
  faults    : 0..FAULTS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

-- Every odd command is a write and brings a beat
function has_beat(id : CmdId) : boolean;
begin
  return id % 2 = 1;
end;

function seq_of(id : CmdId) : Seq;
begin
  return (id - far.epoch) % SEQS;
end;

function distance(later : Seq; earlier : Seq) : Seq;
begin
  return (later + SEQS - earlier) % SEQS;
end;

procedure push_frame(kind : FrameKind; id : CmdId);
begin
  fwd[fwd_count].kind := kind;
  fwd[fwd_count].bad := false;
  if kind = COMMAND then
    fwd[fwd_count].seq := seq_of(id);
    fwd[fwd_count].id := id;
  end;
  fwd_count := fwd_count + 1;
end;

procedure pop_frame();
begin
  for i : 0..FWD_DEPTH-2 do
    fwd[i] := fwd[i+1];
  end;
  undefine fwd[FWD_DEPTH-1];
  fwd_count := fwd_count - 1;
end;

procedure flush_frames();
begin
  undefine fwd;
  fwd_count := 0;
end;

procedure push_msg(kind : MsgKind; seq : Seq);
begin
  assert back_count < BACK_DEPTH "return path overfilled";
  back[back_count].kind := kind;
  if kind = ACK | kind = NAK then
    back[back_count].seq := seq;
  end;
  back_count := back_count + 1;
end;

procedure pop_msg();
begin
  for i : 0..BACK_DEPTH-2 do
    back[i] := back[i+1];
  end;
  undefine back[BACK_DEPTH-1];
  back_count := back_count - 1;
end;

function pending(kind : MsgKind) : boolean;
begin
  return exists i : 0..BACK_DEPTH-1 do
    i < back_count & back[i].kind = kind
  end;
end;

function pending_count(kind : MsgKind) : BackCount;
var count : BackCount;
begin
  count := 0;
  for i : 0..BACK_DEPTH-1 do
    if i < back_count & back[i].kind = kind then
      count := count + 1;
    end;
  end;
  return count;
end;

function beats_between(first : CmdId; last : CmdId) : CmdId;
var count : CmdId;
begin
  count := 0;
  for id : 0..COMMANDS-1 do
    if id >= first & id < last & has_beat(id) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure open_gap();
begin
  if !blk.gap then
    blk.gap := true;
    push_msg(NAK, blk.ack_seq);
  end;
end;

-- -----------------------------------------------------------------------------
-- Far side
-- -----------------------------------------------------------------------------

rule "far sends new command"
  !far.restarting & far.send = far.next & far.next < COMMANDS &
  far.credits > 0 & (!has_beat(far.next) | far.beats > 0) &
  far.next - far.base < WINDOW & fwd_count < FWD_DEPTH
==>
begin
  push_frame(COMMAND, far.next);
  far.credits := far.credits - 1;
  if has_beat(far.next) then
    far.beats := far.beats - 1;
  end;
  far.next := far.next + 1;
  far.send := far.next;
end;

rule "far replays"
  !far.restarting & far.send < far.next & fwd_count < FWD_DEPTH
==>
begin
  push_frame(COMMAND, far.send);
  far.send := far.send + 1;
end;

rule "far sends restart frame"
  far.restarting & fwd_count < FWD_DEPTH
==>
begin
  push_frame(RESTART, 0);
end;

-- Idle frames carry nothing, but a corrupted one opens a gap.
rule "far sends idle"
  !far.restarting & far.send = far.next &
  (far.next = COMMANDS | far.credits = 0 | far.next - far.base = WINDOW |
   (has_beat(far.next) & far.beats = 0)) &
  fwd_count < FWD_DEPTH
==>
begin
  push_frame(IDLE, 0);
end;

rule "far takes return message"
  back_count > 0
==>
var step : Seq;
begin
  switch back[0].kind

  case ACK:
    assert !far.restarting "ack during restart";
    step := distance((back[0].seq + 1) % SEQS, seq_of(far.base));
    assert step >= 1 & step <= far.next - far.base "ack outside the replay window";
    far.base := far.base + step;
    if far.send < far.base then
      far.send := far.base;
    end;

  case NAK:
    assert !far.restarting "nak during restart";
    step := distance((back[0].seq + 1) % SEQS, seq_of(far.base));
    assert step <= far.next - far.base "nak outside the replay window";
    far.base := far.base + step;
    far.send := far.base;

  case CMD_CREDIT:
    assert !far.restarting "credit during restart";
    assert far.credits < CREDITS "credit above the initial count";
    far.credits := far.credits + 1;

  case WB_CREDIT:
    assert !far.restarting "beat credit during restart";
    assert far.beats < BEAT_CREDITS "beat credit above the initial count";
    far.beats := far.beats + 1;

  -- outstanding commands fail, numbering starts again at 0
  case RESTART_ON:
    assert !far.restarting "restart raised twice";
    far.restarting := true;
    far.base := far.next;
    far.send := far.next;
    far.epoch := far.next;
    far.credits := CREDITS;
    far.beats := BEAT_CREDITS;
    expect_id := far.next;

  case RESTART_OFF:
    assert far.restarting "restart ended twice";
    far.restarting := false;
  end;

  pop_msg();
end;

-- -----------------------------------------------------------------------------
-- Faults
-- -----------------------------------------------------------------------------

-- Faults are drawn from a fixed budget. Otherwise a later fault (a corrupted
-- idle frame, a relock) would always offer a way out and hide a hang.

ruleset i : 0..FWD_DEPTH-1 do
  rule "frame corrupted"
    faults > 0 & i < fwd_count & !fwd[i].bad
  ==>
  begin
    faults := faults - 1;
    fwd[i].bad := true;
  end;
end;

-- A slice reset or an elastic-buffer overflow drops deskew lock and every
-- frame on the way. Relock needs two markers, so no older frame survives.
rule "lock lost"
  faults > 0 & blk.locked
==>
begin
  faults := faults - 1;
  blk.locked := false;
  flush_frames();
end;

-- -----------------------------------------------------------------------------
-- Block
-- -----------------------------------------------------------------------------

procedure check_frame(frame : Frame);
begin
  if !blk.locked then
    return;
  end;

  -- Header of a bad frame is unknown, so no nak while lnk_restart is 1
  if frame.bad then
    if !blk.restart then
      open_gap();
    end;
    return;
  end;

  switch frame.kind

  case IDLE:

  case RESTART:
    if blk.restart then
      blk.restart := false;
      push_msg(RESTART_OFF, 0);
    end;

  case COMMAND:
    if blk.restart then
      return;
    end;
    if frame.seq = blk.expected then
      assert blk.queue < CREDITS "frame in sequence finds no room";
      assert !has_beat(frame.id) | blk.beats < BEAT_CREDITS "beat finds no room";
      assert frame.id = expect_id "accepted frame out of order";
      expect_id := expect_id + 1;
      blk.expected := (blk.expected + 1) % SEQS;
      blk.ack_seq := frame.seq;
      blk.gap := false;
      blk.queue := blk.queue + 1;
      if has_beat(frame.id) then
        blk.beats := blk.beats + 1;
      end;
      push_msg(ACK, frame.seq);
    elsif distance(frame.seq, blk.expected) < WINDOW then
      open_gap();
    end;
  end;
end;

rule "block takes frame"
  fwd_count > 0 & back_count < BACK_DEPTH
==>
var frame : Frame;
begin
  frame := fwd[0];
  pop_frame();
  check_frame(frame);
end;

rule "ingress queue drains"
  blk.queue > 0 & back_count < BACK_DEPTH
==>
begin
  blk.queue := blk.queue - 1;
  push_msg(CMD_CREDIT, 0);
end;

-- The repeat period is far longer than the round trip, so the previous
-- nak has been served before the next one.
rule "beat read for the DFI"
  blk.beats > 0 & back_count < BACK_DEPTH
==>
begin
  blk.beats := blk.beats - 1;
  push_msg(WB_CREDIT, 0);
end;

rule "nak repeats"
  NAK_REPEAT & blk.gap & !blk.restart & !pending(NAK) &
  back_count < BACK_DEPTH
==>
begin
  push_msg(NAK, blk.ack_seq);
end;

rule "lock regained"
  !blk.locked & back_count < BACK_DEPTH
==>
begin
  blk.locked := true;
  if !blk.restart & NAK_ON_RELOCK then
    blk.gap := true;
    push_msg(NAK, blk.ack_seq);
  end;
end;

-- The far side acts on lnk_restart within the shortest core reset, so it has
-- seen an earlier fall before this reset ends and sends no stale restart frame.
rule "core reset"
  faults > 0 & back_count < BACK_DEPTH & (!FAST_FAR_SIDE | !pending(RESTART_OFF))
==>
begin
  faults := faults - 1;
  blk.expected := 0;
  blk.ack_seq := SEQS - 1;
  blk.gap := false;
  blk.queue := 0;
  blk.beats := 0;
  blk.locked := false;
  flush_frames();
  if LINK_RESTART & !blk.restart then
    blk.restart := true;
    push_msg(RESTART_ON, 0);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "link up"
begin
  far.base := 0;
  far.next := 0;
  far.send := 0;
  far.epoch := 0;
  far.credits := CREDITS;
  far.beats := BEAT_CREDITS;
  far.restarting := false;

  blk.expected := 0;
  blk.ack_seq := SEQS - 1;
  blk.gap := false;
  blk.restart := false;
  blk.locked := true;
  blk.queue := 0;
  blk.beats := 0;

  undefine fwd;
  fwd_count := 0;
  undefine back;
  back_count := 0;

  expect_id := 0;
  faults := FAULTS;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Out of restart, the block expects a frame inside the far side window and
-- every credit is held by exactly one party.
invariant "sides agree out of restart"
  !AGREEMENT_CHECK | (blk.restart | far.restarting | pending(RESTART_ON) | pending(RESTART_OFF)) |
  (distance(blk.expected, seq_of(far.base)) <= far.next - far.base &
   expect_id = far.base + distance(blk.expected, seq_of(far.base)) &
   far.credits + (far.next - expect_id) + blk.queue +
     pending_count(CMD_CREDIT) = CREDITS &
   far.beats + beats_between(expect_id, far.next) + blk.beats +
     pending_count(WB_CREDIT) = BEAT_CREDITS);

invariant "window within half the sequence space"
  far.next - far.base <= WINDOW;

liveness "far side finishes"
  far.next = COMMANDS & far.base = far.next & !far.restarting &
  far.credits = CREDITS & far.beats = BEAT_CREDITS;
