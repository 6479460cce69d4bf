===========================
Vendace-MRL Protocol Models
===========================

1 Models
--------

The replay and ordering rules of the link and the admission, scheduler and
reorder-buffer pipeline are each checked with a Murphi model, at the smallest
size at which requests collide. Both models are in ``model/murphi`` and are run
by rumur (v2025.02.02). Every model also has broken variants. Each variant
clears one constant in the model and must be caught by a known check.

The link model (``link.m``) contains the far side as a go-back-N sender with its
replay window and its command and beat credits, the channel, and the block's
frame check with its ingress queue and write-buffer occupancy. The channel
keeps frames in order and can corrupt any frame on it, which then arrives as a
CRC error. A lock loss (slice reset or buffer overflow) and a core reset each
discard every frame on the way. Corruptions, lock losses and core resets are
drawn from one budget of three faults, so that a later fault can never be the
only way out of a hang. The return path carries acknowledgements, naks, credit
pulses and lnk_restart changes to the far side in order. A message that its
receiver does not expect in its state is an error.

The pipeline model (``pipeline.m``) advances one core cycle per rule. It
contains the ingress queue, the beat staging register, the write-buffer slots,
the request table port, the scheduler queue with registered ready bits and the
mask, the bank and group timers, the DFI columns in flight, the DRAM data and
the reorder buffer with its drain. The input in each cycle is chosen freely:
nothing, a read, or a write with its beat, to either bank. A reference checker
tests every command against the DRAM rules at the cycle it is issued.

The sizes below were used. The timing values are the smallest that keep every
spacing at 2 or more and still separate the short and long group rules.

+-------------------------------+----------------------------------------------+
| Model                         | Size                                         |
+===============================+==============================================+
| link                          | 4 sequence numbers (window 2), 2 command     |
|                               | credits, 1 beat credit, 6 commands (every    |
|                               | second one a write), 3 frames on the wire,   |
|                               | 4 return messages, 3 faults                  |
+-------------------------------+----------------------------------------------+
| pipeline                      | 2 banks in 2 groups (or in one group), 4     |
|                               | requests, 2 ingress entries, 2 scheduler     |
|                               | entries, 2 ROB slots, 2 write-buffer slots,  |
|                               | 3 columns in flight                          |
+-------------------------------+----------------------------------------------+
| pipeline timing (cycles)      | tRCD 2, tRP 2, tRAS 3, tRC 5, tRRD_S 2,      |
|                               | tRRD_L 3, tCCD_S 2, tCCD_L 3, read latency   |
|                               | 3, write latency 2, tWR 2, tRTP 2, tWTR_S 2, |
|                               | tWTR_L 3, tRTW 3, PHY delay 1                |
+-------------------------------+----------------------------------------------+

2 Properties
------------

The link model checks these properties:

* An accepted frame carries the next command that the far side sent,
  so no frame is lost, repeated or reordered, and a wrapped sequence number is
  never taken for a new frame.
* A frame in sequence always finds room, and no credit returns above its
  initial count.
* Outside a restart, the block's expected sequence lies inside the far side's
  window, and every command and beat credit is held by exactly one party
  (the far side, an unaccepted frame, the block or the return path).
* A nak or acknowledgement always names a frame inside the far side's window.
* From every state the far side can finish all its commands with full credits
  (liveness, which covers deadlock).

The pipeline model checks these properties:

* No command breaks a DRAM rule, and read and write bursts never meet on the
  data bus.
* Column commands to one bank leave in request order, and a read returns the
  data of the last earlier write to its address.
* Responses leave in request order, each with the tag of its own table entry.
* No ROB slot, write-buffer slot or table entry is taken while owned, every
  beat is in the write buffer before the DFI reads it, the staging register is
  empty when the next beat arrives, and nothing is held once all requests
  are done.
* From every state all requests complete (liveness, which covers deadlock).

3 Results
---------

The table below was produced by ``make model`` (``mk/model.mk``), with 4
verifier threads for passing runs and one for broken variants. The times
include the liveness pass but not the compilation.

+-------------------------+-------------------------+----------+---------+---------+
| Run                     | Change                  | Result   | States  | Seconds |
+=========================+=========================+==========+=========+=========+
| link                    | none                    | pass     | 932,572 | 18.4    |
+-------------------------+-------------------------+----------+---------+---------+
| link_no_nak_repeat      | one nak per gap         | caught   | 584,223 | 22.9    |
+-------------------------+-------------------------+----------+---------+---------+
| link_no_relock_nak      | no nak on relock        | caught   | 848,508 | 34.4    |
+-------------------------+-------------------------+----------+---------+---------+
| link_no_restart         | no lnk_restart          | caught   | 21      | 0.0     |
+-------------------------+-------------------------+----------+---------+---------+
| link_no_restart_stale   | no lnk_restart, credit  | caught   | 363     | 0.0     |
|                         | invariant off           |          |         |         |
+-------------------------+-------------------------+----------+---------+---------+
| link_slow_far_side      | far side slower than a  | caught   | 27,405  | 0.4     |
|                         | core reset              |          |         |         |
+-------------------------+-------------------------+----------+---------+---------+
| pipeline                | none                    | pass     | 58,225  | 3.7     |
+-------------------------+-------------------------+----------+---------+---------+
| pipeline_shared_group   | both banks in one group | pass     | 49,199  | 3.7     |
+-------------------------+-------------------------+----------+---------+---------+
| pipeline_no_bank_age    | no per-bank age check   | pass     | 58,225  | 4.1     |
+-------------------------+-------------------------+----------+---------+---------+
| pipeline_no_mask        | ready bits not masked   | caught   | 93      | 0.0     |
+-------------------------+-------------------------+----------+---------+---------+
| pipeline_short_trtw     | tRTW 2                  | caught   | 18,752  | 0.5     |
+-------------------------+-------------------------+----------+---------+---------+

The target fails when a passing run fails, when any run exceeds 300 s, or when
a broken variant passes or is caught by a check other than its own. It is not
part of CI.

4 What the models leave out
---------------------------

The link model leaves out the contents of the command slots (each frame holds
one command), malformed frames, the elastic-buffer reset handshake, the timer
values (the nak repeat is an event that is enabled once the previous nak has
been served) and the lnk_ready gate on the far side, which sends while the
block is out of lock. A full return path holds back the block, which only
narrows the timing. Core reset is one atomic step.

The pipeline model leaves out refresh, precharge-all, tFAW, core reset, rows
(a closed page makes them irrelevant), the allowed bypass from the read-data
register to the response register, and programming of the timing registers.
The scheduler queue is kept oldest first instead of through an age matrix, so
the model checks the pick order but not the age matrix itself. With at most 4
requests, tFAW could bind only on a fifth ACT. After an ACT the class mask
already blocks the next ACT for a cycle, so tFAW adds nothing new to the
registered ready bits.

5 Rules for the specification
-----------------------------

The models found the following, or needed it decided. Each rule must be
stated in the specification.

1. The far side must see a change of lnk_restart within 64 core cycles, the
   shortest core_rst_n pulse. Otherwise a restart frame sent for an earlier
   restart can end a later one, and the block accepts a command that the far
   side has already failed (link_slow_far_side).
2. While lnk_restart is 1, a frame with a bad CRC is dropped silently and
   opens no gap, because its header cannot be trusted to tell its kind. The
   CRC_ERRORS count still increments.
3. The return path must deliver lnk_ack_seq changes, lnk_nak, credit pulses
   and lnk_restart changes to the far side in the order in which the block
   produced them. A credit pulse given before a core reset must reach the far
   side before the rise of lnk_restart. Otherwise its credit counts above the
   initial count.
4. The far side must keep fewer than 2,048 frames unacknowledged, so that a
   replayed frame is always told apart from a new one. The credits keep it
   far below this only when acknowledgements are seen no later than the
   credits that follow them.
5. A nak whose lnk_ack_seq + 1 equals the far side's next new sequence number
   has nothing to replay. The far side must accept it and send nothing. A
   corrupted idle frame on a quiet link opens a gap that stays open until the
   next accepted frame, so lnk_nak repeats every 1,024 cycles until then.
6. A frame lost at a lock loss is recovered only by the nak on relock. The
   rule holds because deskew needs two markers (at least eight frames) to
   lock, so no frame that was on the wire at the loss arrives after relock.
7. The nak repeat is needed whenever a replay is itself corrupted. The repeat
   period must exceed the far side's round trip from nak to replayed frame.
8. Outside a restart, the far side's credits, the credits of frames sent but
   not yet accepted, the block's ingress and write-buffer occupancy and the
   pulses still on the return path add up to 32 commands and 64 beats.
9. tRTW must be at least READ_LATENCY − WRITE_LATENCY + 2 (4 at the
   defaults), or a write burst meets the previous read burst on the data bus.
   A write of CTRL that sets TIMING_VALID while tRTW is smaller must be
   rejected with status ERROR (pipeline_short_trtw).
10. Every registered ready bit, including that of an entry admitted in the
    same cycle, is blind to the command of the cycle in which it is computed.
    The mask by the previous command's entry, bank, group and class is
    therefore required, and it is exact only because every spacing is at
    least 2 (pipeline_no_mask).
11. Per-bank order also follows from the oldest-first pick alone, because with
    closed pages two entries of one bank are always ready for ACT in the same
    cycles. The per-bank age check is kept as a second guard
    (pipeline_no_bank_age).
12. The staging register writes its beat in the first cycle in which the DFI
    does not read the write buffer. With beats at least two cycles apart, it is
    always empty for the next beat, and a beat is always in the buffer before
    its DFI read at WRA + WRITE_LATENCY − 1.
13. A write's slot and its table entry are freed when its beat is read for the
    DFI. A read's ROB slot and table entry are freed when its last response
    word leaves. The drain's tag read takes the table port in the cycle before
    the first response word, and admission waits for that cycle.

6 Testbench cases
-----------------

Each counterexample becomes a testbench run. The table below gives the trace
in short and the outcome that the testbench must check.

+-----------------------+------------------------------------------+-------------------------------+
| Case                  | Stimulus (from the trace)                | Expected outcome              |
+=======================+==========================================+===============================+
| nak_repeat_replay     | Two frames accepted. A lock loss, then   | lnk_nak repeats after 1,024   |
|                       | a new frame sent during it. On relock    | cycles, the replay is         |
|                       | the nak asks for a replay, and the       | accepted, and the far side    |
|                       | replayed frame is corrupted. Only idle   | finishes with full credits.   |
|                       | frames follow.                           |                               |
+-----------------------+------------------------------------------+-------------------------------+
| relock_nak_idle       | Two command frames (a read, then a       | lnk_nak rises when lock       |
|                       | write) sent, rx_rst_n of one slice in    | returns, both frames are      |
|                       | the middle of them, then only idle       | replayed and the read         |
|                       | frames.                                  | completes.                    |
+-----------------------+------------------------------------------+-------------------------------+
| restart_core_reset    | A frame accepted and still in the        | lnk_restart rises. The far    |
|                       | ingress queue, then core_rst_n.          | side fails the command,       |
|                       |                                          | restarts at sequence 0 with   |
|                       |                                          | full credits, and no credit   |
|                       |                                          | pulse follows for the lost    |
|                       |                                          | command.                      |
+-----------------------+------------------------------------------+-------------------------------+
| restart_stale_replay  | A frame accepted and acknowledged, then  | No lnk_nak before the restart |
|                       | core_rst_n and relock.                   | ends, lnk_ack_seq is 12'hFFF, |
|                       |                                          | and the next command frame is |
|                       |                                          | sequence 0.                   |
+-----------------------+------------------------------------------+-------------------------------+
| double_core_reset     | core_rst_n, restart frame accepted, then | The second restart ends only  |
|                       | a second core_rst_n as soon as           | on a restart frame sent after |
|                       | lnk_restart falls, with the far side at  | the far side saw the second   |
|                       | its slowest allowed reaction.            | rise, and no command from     |
|                       |                                          | between the two is accepted.  |
+-----------------------+------------------------------------------+-------------------------------+
| act_column_spacing    | One read to an idle bank.                | RDA no earlier than ACT +     |
|                       |                                          | tRCD, never in the cycle      |
|                       |                                          | after its own ACT.            |
+-----------------------+------------------------------------------+-------------------------------+
| read_write_turnaround | A read, a write to the same bank and a   | Every write follows the       |
|                       | read to the other bank, back to back,    | previous read by at least     |
|                       | at tRTW = READ_LATENCY − WRITE_LATENCY   | tRTW, and setting             |
|                       | + 2, and a write of TIMING_VALID with    | TIMING_VALID with a smaller   |
|                       | tRTW one smaller.                        | tRTW returns ERROR.           |
+-----------------------+------------------------------------------+-------------------------------+

The traces are in ``build/model/<run>.out`` after ``make model``.
