=========================
Vendace-MRL Specification
=========================

1 Design
========

Vendace-MRL is the memory request layer of one die-to-die link of a
memory-expansion chiplet. The chiplet carries four instances, one per link, and
each instance feeds one DRAM channel. Request frames arrive from the PHY on four
receive slices. The block aligns the slices, checks each frame, queues its
commands, schedules the DRAM commands of its channel on a DFI-style port and
returns read data to the transmit adapter in request order. Registers are
reached over an 8-bit daisy-chained ring.

The block is hardened flat as one level named ``vendace_mrl`` in ASAP7 on
OpenROAD-flow-scripts. At about 50,000 cells a partition would save no run time
and would add abstract and flat-timing work.

1.1 Data flow
-------------

The path of a request is drawn below, with the west edge at the left.

::

   rx slice 0..3 --> deskew --> frame check --+--> ingress queue --> admission --> scheduler
   (elastic buffers)                          |                        |    |           |
                                              +--> write buffer        |    |           v
                                                        |              |    |     DFI interface --> DFI commands
                                                        +--------------|----|---------> DFI write data
                                                                       v    v
   response port <---------- reorder buffer <------ request table   (ROB slot)  <----- DFI read data

Each slice captures a 128-bit word per cycle of its own recovered clock into an
elastic buffer that crosses into the core. Deskew pops the four buffers together
once they are aligned on the frame marker and delivers one 512-bit frame word per
core cycle. Frame check runs the CRC-32 and the sequence check, accepts or drops
the frame, and sends its commands to the ingress queue and its write beat to the
write buffer. Admission takes one command a cycle, writes it into the request
table, gives it a scheduler entry and, for a read, the next reorder-buffer (ROB)
slot. The scheduler keeps the timing state of 16 banks and issues one DRAM command
per core cycle. Read data returns into the ROB, which drains in request order to
the response port as two 256-bit words per read.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clocks. Each clock's SDC name equals its port name.

==================  ==================  =========  ===========  ===========================================
Clock               Source              Function   Shift        Relation
==================  ==================  =========  ===========  ===========================================
core_clk            chiplet PLL         1.111 ns   10 ns        shared with the channel controller and
                                                                transmit adapter
rx_clk0 to rx_clk3  PHY receive slices  1.250 ns   10 ns        asynchronous to the core and to each other
ring_clk            register ring       4.000 ns   10 ns        asynchronous to all others
==================  ==================  =========  ===========  ===========================================

Clock uncertainty is 3% of the period for setup and 10 ps for hold, in both
modes. The receive clocks are taken as 50% duty cycle, and the PHY must keep the
high time of each rx_clkK between 45% and 55% of the period (62.5 ps either
way). The SDC models this error on the falling edge, because the slice inputs are
captured on that edge (section 12.2).

2.2 Modes
---------

The block has two modes, ``func`` and ``shift``. In func, ``scan_en`` and
``test_mode`` are 0 by case analysis. In shift both are 1, all clocks run at
10 ns, and the clock gates pass the clock because their test enable is tied to
``scan_en``. Scan chains do not cross a clock domain, so no crossing is timed in
shift.

2.3 Reset synchronizer
----------------------

Each domain has an active-low asynchronous reset port: ``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n``. Each port feeds one reset
synchronizer (``reset_sync``, six instances) built as follows:

1. Two flops with asynchronous clear, clocked by the domain's clock, with the
   first flop's D input tied to 1.
2. A multiplexer that selects the reset port itself when ``test_mode`` is 1 and
   the second flop otherwise.
3. Two plain retiming flops without reset. The output of the second is the
   domain's synchronous active-low reset ``rst_n``.

Assertion therefore reaches the logic on the second clock edge after the port
falls, and release on the fourth edge after it rises. Both are timed from the
clock. The retiming flops are there because an assertion that reached the
synchronous-reset flops at an arbitrary time could reset one part of a register
and not another, for example clear ``dfi_cs_n`` to the deselect state one cycle
later than ``dfi_address``, and so drive a corrupted DRAM command. The care that
an asynchronous reset needs is discussed in Digital Synchronization Question,
section 14.

No other flop has an asynchronous pin, because no ASAP7 scan flop has one. All
other flops use the synchronous reset of their domain.

A reset pulse at a port must last at least 64 cycles of that domain's clock, and
the clock must run during the reset. This length lets the DFI timing shift
registers, which are not reset, fill with zeros (section 2.4), and lets the
elastic-buffer reset handshakes complete inside the pulse.

2.4 Reset of one domain
-----------------------

A reset of one domain alone has the effects below. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the release
   * - ``core_rst_n``
     - Deskew lock, ingress queue, admission, scheduler, ROB, request-table use
       and the write-buffer free list are cleared. The expected sequence number
       is 0, ``lnk_ack_seq`` is 0xFFF, the counters are 0, the registers hold
       their reset values and ``CTRL.TIMING_VALID`` is 0. All four elastic
       buffers are emptied through their reset handshakes. ``lnk_restart`` is 1
       from the first reset cycle. The write-data and read-enable timing of
       commands issued before the reset finish on their original latencies, and
       the write buffer still serves those beats. DFI read data for commands
       issued before the reset is discarded. ``lnk_cmd_credit`` and
       ``lnk_wb_credit`` do not pulse.
     - ``lnk_restart`` stays 1 until a good restart frame has been checked after
       lock returns (section 5.3). ``lnk_ready`` is 0 until deskew is locked and
       ``CTRL.TIMING_VALID`` has been written to 1. The scheduler starts with a
       precharge-all (section 10.4). Credits are not pulsed for commands or
       beats from before the reset.
   * - ``rx_rst_nK``
     - Slice K drops its incoming words. Its elastic buffer is emptied on both
       sides by the reset handshake (section 2.5). Deskew leaves lock
       (``LOCK_LOSSES`` counts it) and the frame in progress is discarded.
       Requests already admitted are not disturbed.
     - When lock returns, ``lnk_nak`` pulses and a gap opens (section 5.2), so
       the far side replays whatever was lost, even when only idle frames
       followed.
   * - ``ring_rst_n``
     - Only the ring node is reset. A packet in progress is dropped and
       ``ring_out_valid`` is 0. The registers keep their values. The core ignores
       the register request level while the ring reset indication is 1, so an
       access that the core has completed is not repeated.
     - The first valid byte from the fourth ring cycle after the release starts
       a packet. An access that starts in the fourth ring cycle after the
       release completes normally.

The DFI interface keeps the write-data and read-enable timing of the commands it
has issued in shift registers without reset. During a core reset they fill with
zeros, so they are clear 64 cycles after the reset is asserted. Since write
latency and read latency are at most 31 cycles, all beats of writes issued
before the reset have been read from the write buffer by then.

2.5 Elastic-buffer reset handshake
----------------------------------

Each elastic buffer has a write side W in rx_clkK and a read side R in core_clk.
Each side drives an "in reset" level that crosses to the other side through a
two-flop synchronizer. A side enters and leaves reset by these rules:

1. A side whose local reset asserts enters reset as initiator, also when it is
   already in reset as follower. It leaves when its reset is released and it
   has seen the other side's level high since it entered reset, in either
   role.
2. A side in normal operation that sees a rising edge of the other side's
   synchronized level enters reset as follower. It leaves when the other side's
   synchronized level is low again and its local reset is released.
3. In reset, W holds its write pointer at the first index and writes nothing. R
   holds its read pointer at the first index, shows the buffer empty and reports
   the slice in reset to deskew, which drops lock.

When both sides are reset together, both are initiators and each leaves once it
has seen the other in reset. A write side that leaves reset before its read side
writes on, so the first lock after the read side's release can be lost again,
counting OVERFLOWS and LOCK_LOSSES, with a nak. A slice whose clock has stopped
keeps its read side in reset, so deskew cannot lock without it.

3 Link format
=============

3.1 Frame
---------

A frame is 1,024 bits sent as two 512-bit words over two lane cycles, word 0
first. Slice k carries bits 128k+127 to 128k of each word. Word 0 holds the
64-bit header in bits 63:0 and seven 64-bit command slots, slot s in bits
64(s+1)+63 to 64(s+1). Word 1 is the 64-byte write beat, byte b in bits 8b+7 to
8b.

The far side sets ``rx_validK`` on every word of a frame and sends frames back
to back, with idle frames whenever it has nothing else. It sets ``rx_markerK``
on word 0 of every eighth frame, idle or not, on all four slices.

3.2 Header
----------

The header fields are listed below.

========  ==============  ===============================================
Bits      Field           Meaning
========  ==============  ===============================================
11:0      seq             sequence number of a command frame
18:12     slot_valid      bit 12 + s set when slot s carries a command
19        beat_valid      word 1 carries a write beat
20        restart         restart frame (section 5.3)
31:21     reserved        sent as 0, ignored
63:32     crc             CRC-32 of the frame (section 3.4)
========  ==============  ===============================================

3.3 Command slot and line address
---------------------------------

A command slot has the fields below.

========  ==============  ===============================================
Bits      Field           Meaning
========  ==============  ===============================================
9:0       tag             host tag, returned with the read data
10        write           0 for a read, 1 for a write
15:11     reserved        sent as 0, ignored
43:16     address         28-bit line address of a 64-byte line
63:44     reserved        sent as 0, ignored
========  ==============  ===============================================

Inside the block, frame check places the write-buffer slot of a write in bits
63:58 of its command.

The line address maps onto the channel as shown below.

========  ==============  ===============================================
Bits      Field           Use
========  ==============  ===============================================
3:0       bank            bank group in bits 3:2, bank in bits 1:0
10:4      column          column of the 64-byte burst
27:11     row             row
========  ==============  ===============================================

An ACT drives the row on ``dfi_address``. An RDA or WRA drives
``{6'b0, 1'b1, column[6:0], 3'b000}``, which sets A10 for auto-precharge. For
example, line address 0x123 is bank group 0, bank 3, column 0x12 and row 0, and
its RDA drives ``dfi_address`` = 0x00490.

3.4 CRC-32
----------

The CRC uses polynomial 0x04C11DB7 with the register initialised to 0xFFFFFFFF,
no reflection and no final inversion. The message is word 0 with bits 63:32
taken as zero, followed by word 1. Each word is fed from bit 511 down to bit 0,
one bit a step::

   feedback = crc[31] ^ bit;
   crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);

The header's crc field holds the final register. This equals CRC-32/MPEG-2 over
the 128 bytes of the frame taken most significant byte of word 0 first. The
engine is one 512-bit step, used once per word.

The frames below are check values for the engine. All fields not named are 0.

============================================  =====================================  ==========
Frame                                         Word 0 bits 127:0 before the CRC       crc
============================================  =====================================  ==========
idle                                          0x0000000000000000_0000000000000000    0x46A0EABC
restart                                       0x0000000000000000_0000000000100000    0x244C7E31
read, slot 0, seq 1, tag 5, address 0x123     0x0000000001230005_0000000000001001    0x1A918E4F
============================================  =====================================  ==========

3.5 Frame kinds
---------------

A frame with a bad CRC is dropped before its kind is looked at. A frame with a
good CRC is one of three kinds:

* An idle frame has no valid slot, no beat and restart 0. It carries no sequence
  number and does nothing.
* A restart frame has restart 1, no valid slot and no beat. It ends a restart
  while ``lnk_restart`` is 1 (section 5.3) and is treated as idle at any other
  time.
* A command frame has at least one valid slot or its beat valid. Its restart
  bit is ignored.

A command frame is well formed when it carries at most one write slot and carries
a write slot if and only if beat_valid is 1. Any other command frame is malformed.

4 Alignment
===========

4.1 Marker rule
---------------

Markers arrive on word 0 of every eighth frame, every 16 lane words on each
slice. Alignment is therefore unambiguous up to 7 lane cycles of skew. The
tolerated skew is smaller and set by the buffer depth (section 4.2).

4.2 Lock
--------

While unlocked, deskew first drains: it pops every head word until every
buffer holds one word or less and no marker has left any buffer for 7 core
cycles, then searches. The 7 cycles put the start of a search between two
marker groups: markers of one group at a skew that can lock leave their heads
under 6 cycles apart, and at 7 lane cycles of skew two groups are at least 8
cycles apart at 0.9 GHz. A marker that reaches its head in the cycle in which
the drain ends is kept. Searching, it pops and discards the head word of each
slice whose head carries no marker and holds a slice whose head carries one,
unless that slice has overflowed or the slices' occupancies already differ by
more than EB_DEPTH minus 4 words, when the marker is discarded too. When all
four heads carry a marker and the largest occupancy exceeds the smallest by at
most EB_DEPTH minus 4 words, it locks and from then on pops all four slices
together, starting with the marker words as word 0.

A search has one window of 12 core cycles, which opens at the first marker
that any slice shows and closes 12 cycles later; a slice in reset shows none.
A lock is refused when every slice has shown a marker at its head within the
window, held or discarded, and deskew has not locked. At a refusal deskew
counts ``LOCK_REFUSED`` once, discards every head word, drains and searches
again. When the window closes without a lock or a refusal, deskew discards
every head word, drains and searches again without counting. A search thus
never goes on over the words left behind a discarded marker, whatever
discarded it (the spread, an overflow, or another slice in reset): those words
would bring the slice's next marker to its head late and make the spread look
larger than the skew.

EB_DEPTH is 6 in this design. Depths of 6 to 8 were accepted, and the trial
synthesis at 8 came to 64,198 cells against a planned 50,000 with tree and
repair, so the smallest depth was taken (section 11.1). With EB_DEPTH of 6 the
block tolerates 2 lane cycles of slice-to-slice skew, and a depth of 8 would
tolerate 4. Each slice's
occupancy is seen through a separate pointer synchronizer, so the measured spread
can differ from the true skew by one lane cycle. A skew of EB_DEPTH minus 4 lane
cycles always locks, a skew of EB_DEPTH minus 3 may lock or be refused, and a
skew of EB_DEPTH minus 2 to 7 lane cycles is always refused.

Beyond 7 lane cycles the markers no longer tell the skew (section 4.1) and
the block is outside its tolerated range. Deskew never locks on words of one
frame there, but it may lock on markers of different frames when the skew is
near a whole marker period, or never lock, and whether it counts
``LOCK_REFUSED`` is free. When markers leave the buffers always less than 7
core cycles apart, as with slices 4 lane cycles apart each, the drain never
ends, no search starts and nothing is counted.

4.3 Re-alignment
----------------

While locked, deskew counts the words it pops modulo 16 and expects markers at
count 0 on all slices. A single marker at another count is ignored. When the next
marker on the same slice arrives at the same new count, the two successive
markers agree on a new offset, and deskew leaves lock (``LOCK_LOSSES``) and
searches again. A missing marker is ignored. Words popped at a wrong alignment
fail their CRC and are covered by the gap rule.

Deskew also leaves lock when any slice reports its read side in reset or an
overflow (section 9.3). Each loss of lock discards the frame in progress and
counts ``LOCK_LOSSES``. When lock is regained while ``lnk_restart`` is 0,
``lnk_nak`` pulses (section 5.2).

5 Link rules
============

5.1 Acceptance
--------------

Frame check decides once per frame, in the cycle after the CRC of word 1 is
complete. The cases below are taken in order, and the first that applies
decides. Expected is the sequence number of the next command frame to accept,
0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 30

   * - Case
     - Condition
     - Counter
     - Result
   * - 1
     - CRC bad (any kind of frame)
     - ``CRC_ERRORS``
     - dropped, gap rule while ``lnk_restart`` is 0
   * - 2
     - idle frame, or restart frame while ``lnk_restart`` is 0
     - none
     - nothing
   * - 3
     - restart frame while ``lnk_restart`` is 1
     - none
     - restart ends
   * - 4
     - command frame while ``lnk_restart`` is 1
     - none
     - dropped silently, no nak
   * - 5
     - command frame, seq equal to expected, well formed, ingress queue room for
       all valid slots, and a free write-buffer slot when beat_valid is 1
     - ``FRAMES_ACCEPTED``
     - accepted
   * - 6
     - command frame, (seq minus expected) modulo 4096 of at least 2048
     - ``DUPLICATES``
     - dropped as a duplicate, no nak
   * - 7
     - command frame, malformed
     - ``MALFORMED``
     - dropped, gap rule
   * - 8
     - command frame, seq ahead of expected or no room
     - ``SEQ_DROPS``
     - dropped, gap rule

On acceptance, expected is incremented modulo 4096, ``lnk_ack_seq`` takes the
frame's seq, the commands enter the ingress queue in slot order (slot 0 first),
the beat goes to the write buffer through a one-beat staging register, and an
open gap closes. ``lnk_ack_seq`` always shows the last accepted frame. With
credits obeyed, no room occurs only when the far side breaks its credit rules.

The counters in the table, and the others of the Vendace-MRL Interface, section
7.2, start from 0 after a core reset and wrap at 2^32. In release 1.1 they are
read-only. From release 1.2 a ring write of 0 clears a counter and returns OK
with data 0, and the event of the access cycle is then not counted. A write of
any other value is refused with ERROR, as before.

5.2 Gap and nak
---------------

When a frame is dropped under the gap rule and no gap is open, a gap opens and
``lnk_nak`` pulses for one cycle. While the gap is open, further drops give no
nak, but ``lnk_nak`` pulses again every 1,024 core cycles (NAK_REPEAT_CYCLES)
after the last pulse. The gap closes when a frame is accepted. A repeat that
falls due in the cycle of an acceptance is still sent, with the new
``lnk_ack_seq``. A replayed frame that is corrupted again is therefore
requested again within 1,024 cycles, and a duplicate does not cause a nak.

When deskew gains lock while ``lnk_restart`` is 0, ``lnk_nak`` pulses and a gap
opens, or the repeat restarts if one is open. The far side then replays from
``lnk_ack_seq`` + 1, which recovers frames lost while the slices were unlocked
even when only idle frames followed. If nothing was lost, the far side has
nothing to replay, and the gap stays open with its repeating nak until the next
command frame is accepted. ``NAKS`` counts each pulse. While ``lnk_restart`` is
1 no gap opens and ``lnk_nak`` does not pulse.

5.3 Restart
-----------

A core reset sets ``lnk_restart`` to 1, since the far side's sequence numbers,
credits and outstanding reads no longer match the block. While it is 1 all
command frames are dropped silently. On seeing ``lnk_restart`` at 1, the far side
must discard its replay buffer, fail its outstanding reads, take full credits
(32 command and 64 write-beat credits) and send restart frames until
``lnk_restart`` falls. ``lnk_restart`` falls in the cycle after a restart frame
with a good CRC has been checked. The far side's next command frame has seq 0
and is sent only while ``lnk_ready`` is 1.

5.4 Credits
-----------

The far side holds 32 command credits and 64 write-beat credits after a
restart. It spends one command credit per valid slot and one write-beat credit
per beat when it sends a frame for the first time. A replayed frame reuses the
credits it already spent. ``lnk_cmd_credit`` pulses for one cycle each time a
command leaves the ingress queue, at most once a cycle. ``lnk_wb_credit`` pulses
for one cycle each time a write beat has been read out of the write buffer for
the DFI, at most every second cycle. The far side sends command frames only
while ``lnk_ready`` is 1 and ``lnk_restart`` is 0, and only within its credits.
Frame acceptance itself does not depend on ``lnk_ready``.

6 Ordering
==========

Responses leave in request order, which is the order of acceptance and, within
a frame, of slot number. The two words of a read leave on consecutive cycles,
word 0 (line bits 255:0) first and the second with ``rsp_last``, and the words of
different reads never interleave. Writes are posted and return no response.

The scheduler serves the requests of one bank in arrival order and picks across
banks oldest-first among those ready. Two requests to the same line are
therefore not reordered. A read after a write to the same line returns the
written data, a read before a write returns the old data, and of two writes the
later one is left in memory. Between different banks the order of the DRAM
commands is free. The order of the responses is not.

7 Units and pipeline
====================

7.1 Units
---------

Each unit is one module in one file. The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Domain
     - Function
   * - ``rx_slice`` (4)
     - rx_clkK, read side core_clk
     - falling-edge capture register, elastic buffer of EB_DEPTH entries of 129
       bits in flops with one clock gate an entry, Gray write pointer into the
       core, overflow judged in the core, reset handshake
   * - ``deskew``
     - core_clk
     - marker search, lock, re-alignment, one 512-bit frame word per cycle
   * - ``frame_check``
     - core_clk
     - CRC-32, sequence check, acceptance, ack and nak, restart, beat staging
   * - ``ingress_queue``
     - core_clk
     - 32 commands of 64 bits, up to 7 pushed a cycle, bypass when empty,
       command credits
   * - ``admission``
     - core_clk
     - request-table write, scheduler entry and ROB slot, one command a cycle
   * - ``scheduler``
     - core_clk
     - 32-entry request queue, 16 bank state machines, 4 bank-group timers,
       refresh and precharge-all, one command a cycle
   * - ``dfi_interface``
     - core_clk
     - command, write-data and read-enable timing, in-flight read FIFO of 34
       entries, registered ports
   * - ``write_buffer``
     - core_clk
     - two macros, free list of 64 slots, beat credits
   * - ``request_table``
     - core_clk
     - one macro, 256 entries
   * - ``reorder_buffer``
     - core_clk
     - eight macros, 128 slots, in-order drain to the response port
   * - ``ring_node``
     - ring_clk
     - packet decode and forwarding, register request side
   * - ``registers``
     - core_clk
     - DRAM timing, control, status and counters, register acknowledge side
   * - wrappers
     - any
     - SRAMs, clock gate, two-flop synchronizer, reset synchronizer

7.2 Ingress
-----------

The ingress limit runs from the core cycle in which deskew pops word 1 of a frame
from the elastic buffers (cycle 0) to the cycle in which the frame's first
command is valid and eligible in the scheduler. Eligible means held in a
scheduler entry and seen by the pick, so that it is issued as soon as its bank
timing allows and no older ready request wins. The stages are given below.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
1      deskew output register holds word 1
2      CRC of word 1 folded into the state left by word 0
3      CRC and sequence verdict, commands released
4      ingress queue, bypassed when empty
5      admission writes the table, the scheduler entry and ROB slot
6      scheduler entry valid and eligible
7, 8   spare
=====  ==========================================================

Admission takes one command a cycle, because the request table has a single
port, while a frame can bring seven commands every 2.25 core cycles, and the
scheduler drains at the DRAM's rate. No admission width can hold a fixed latency
under sustained traffic. The 8-cycle limit is therefore a pipeline latency, read
like the read limit's "when it is oldest". It holds for each frame whose first
command finds no older command waiting for admission, a free scheduler entry and,
for a read, a free ROB slot. A command that waits behind older ones is queued,
and its wait is not part of the limit. An RTL assertion checks this bound in
simulation. The testbench measures the
port-to-port equivalent and prints its maximum once per run as
``FIGURE ingress_cycles N``, for information.

7.3 Scheduler
-------------

The scheduler's bank-ready check, oldest-first pick and bank-state update fit in
one core cycle, so that it can issue every cycle. Ready bits are registered one
cycle ahead and masked with the previous cycle's command: its entry, its bank and
group, and its class (ACT or column command). The mask is exact only because
no programmable spacing is below 2 cycles. Each bank offers at most one
candidate, the ACT of its oldest request when the bank is closed, or the column
command of its activated request. The oldest ready candidate wins. When a refresh
is due, no new ACT is started until the REF is issued. A scheduler entry is
freed when its column command issues.

7.4 Read return
---------------

The read limit runs from the first ``dfi_rddata_valid`` cycle of a read at the
port (cycle 0) to its first response word on ``rsp_valid``, when that read is the
oldest outstanding. The stages are given below.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
1      read data input register holds bits 255:0
2      bits 255:0 written into ROB macros 0 to 3, half 0 marked ready
3      drain sees half 0 ready and reads it, bits 511:256 written
4      half 0 at the register files' outputs, drain reads half 1
5      response register drives word 0 on the port
6      response register drives word 1 with ``rsp_last``
=====  ==========================================================

Word 0 leaves at cycle 5, within the limit of 6. Each ROB slot has a ready bit
per half, so that the drain does not read a macro row in the cycle it is written. A
bypass from the input register to the response register for the oldest slot is
allowed. The testbench prints the run's maximum as
``FIGURE read_to_response_cycles N``.

7.5 Throughput
--------------

On random reads spread over all 16 banks the block sustains one 64-byte
completion every four core cycles. The raw ceiling is one read per three cycles,
set by tRRD_S with ACTs to alternating groups (tFAW of 12 allows four ACTs in 12
cycles), and each read takes an ACT and an RDA. The remaining quarter covers bank
and group conflicts, refresh and the in-order drain. The testbench measures it in
a workload of at least 4,096 random reads with refresh enabled and the default
timing, counting core cycles from the first response to the last, and prints
``FIGURE cycles_per_completion N``. The same run gives the activity for power.

8 Memories
==========

8.1 Macros
----------

Each macro is an ASAP7 fake SRAM behind a wrapper, as listed below.

=================  =====================  =====  ================================================  =============
Memory             Macro                  Count  Organization                                      Ports
=================  =====================  =====  ================================================  =============
Reorder buffer     fakeregfile_128x64     8      128 slots, macros 0 to 3 hold bits 255:0 and      1 read,
                                                 macros 4 to 7 bits 511:256 of each beat           1 write
Write buffer       fakeram7_64x256        2      64 beats, macro 0 bits 255:0, macro 1 bits        1 read-write
                                                 511:256, same address
Request table      fakeram_256x64         1      256 entries of tag, write bit, line address and   1 read-write
                                                 ROB slot
=================  =====================  =====  ================================================  =============

All ports are on core_clk. The macro views are typical only, so timing derates
them by 10%, and all figures that rest on them are estimates. Each macro clock
pin loads 25 fF. The pins sit on the left edge on M4, with obstructions on M1 to
M4, so signals pass over the macros on M5 to M7. The fakeregfile has no GDS and
is a black box in LVS. The project's behavioural models of fakeregfile_128x64
and fakeram7_64x256 carry the LEF's pin names, because the shipped models cannot
be used.

8.2 Port sharing and priorities
-------------------------------

The request table's port serves one admission write or one tag read a cycle. A
read's entry is index ``{1'b0, rob_slot}`` and a write's is ``{2'b10,
wb_slot}``, so each entry belongs to one outstanding request. The ROB fetches
the tag of its head slot as soon as the slot becomes the head, and this tag read
has priority. Admission waits for a cycle when they collide. The entry data holds
the tag in bits 9:0, the write bit in bit 10, the line address in bits 38:11 and
the ROB slot in bits 45:39, with the other bits 0.

Each write-buffer macro also has one port with two users. The DFI read of a beat
is fixed in time by the write latency, so it has priority and reads both macros
in the same cycle, with bits 511:256 staged for the second DFI word. Frame check
keeps an accepted beat in its staging register and writes it in the first cycle
that the port is free. Column commands come at most every second cycle and beats
at most every second cycle, so a free cycle always comes within two cycles and
the staging register is empty before the next beat can be accepted.

The ROB's write port carries the DFI read data and its read port the drain. A
slot is allocated in admission order, written only by the data of its read and read
by the drain only after the ready bit of that half is set.

8.3 Occupancy
-------------

At most 128 reads (ROB) and 64 writes (write buffer) are outstanding, so at most
192 of the 256 request-table entries are in use. The ingress queue holds 32
commands, matching the command credits.

8.4 SRAM clock gates (release 2.1)
----------------------------------

From release 2.1, each SRAM clock pin is driven through its own ``clock_gate``
(ICGx1) in the wrapper, 19 gates in all. Each wrapper takes the gate enables as
ports, and the enables equal the macro's own pin enables, so the gated macros
make exactly the accesses of the ungated ones. Each wrapper asserts at every
rising edge of core_clk that an enable at a macro pin implies its gate's
enable, which holds by construction while the two are one net.

=====================  =====  =====================================================
Wrapper                Gates  Gate enable
=====================  =====  =====================================================
sram_rob_bank          2      read clock: the drain's read of that half; write
                              clock: the ROB write of that half
sram_request_table     1      the macro's chip enable (tag read or admission write)
sram_write_buffer      1      the macro's chip enable (DFI read or staged write)
=====================  =====  =====================================================

The ROB keeps the head slot's ready bits in two registers of their own, set a
cycle ahead from the next head, so that the read enables are short enough for
the gates. The drain and its timing are unchanged.

Every SRAM clock gate has its test enable on ``scan_en``, like the
elastic-buffer gates. It is 0 in func, so the macros are clocked only when
enabled, and 1 in shift, so the macros are clocked every shift cycle as in
release 2.0 and the shift timing at the macro pins is unchanged. The macros
are not on the chains and their contents after shift are undefined. In
capture (``scan_en`` 0) a macro is clocked only where its enable, set by the
scan data, is high.

9 Crossings
===========

9.1 Crossing table
------------------

Each asynchronous bit passes two synchronizer flops, as the reference documents
on metastability require. The crossings and their SDC bounds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Crossing
     - Direction
     - Scheme
     - SDC bound
   * - elastic-buffer write pointer, 4-bit Gray (per slice)
     - rx_clkK to core_clk
     - two-flop synchronizer
     - 0.5 ns a bit; the bit-to-bit spread of at most 100 ps has no SDC
       bound and is measured after routing
   * - elastic-buffer entries, 129 bits each
     - rx_clkK to core_clk
     - read only after the synchronized write pointer shows them
     - 1.0 ns
   * - reset handshake levels (per slice)
     - both ways
     - two-flop synchronizer on a level
     - 1.0 ns
   * - register request level
     - ring_clk to core_clk
     - two-flop synchronizer, four-phase
     - 1.0 ns
   * - register request fields (write, address, data)
     - ring_clk to core_clk
     - held while the request is 1
     - 1.0 ns
   * - register acknowledge level
     - core_clk to ring_clk
     - two-flop synchronizer, four-phase
     - 1.0 ns
   * - acknowledge fields (read data, status)
     - core_clk to ring_clk
     - held while the acknowledge is 1
     - 1.0 ns
   * - core and ring reset indications
     - each way
     - two-flop synchronizer on a level
     - 1.0 ns
   * - reset ports
     - port to its domain
     - reset synchronizer (section 2.3)
     - 1.0 ns

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same path, and the longest bound is 1.0 ns. An
entry is read at least two core edges after the first synchronizer flop has
captured the pointer step that shows it, so its data has more than 2.2 ns to
settle against the 1.0 ns bound. Held fields are read two synchronizer flops
after their level, which gives the same margin. In shift the reset ports bypass
their synchronizers, so the crossing configuration gives the reset scheme for
func and a separate shift entry with that bypass as its reason.

An asynchronous bit drives a single synchronizer flop, since two flops
sampling the same changing input can disagree (Digital Synchronization Question,
section 13). The synchronizer wrapper is ``synchronizer`` with two flops per bit
and no reset, and its flops are named ``stage1`` and ``stage2`` so that the
constraints find them.

9.2 Gray write pointer
----------------------

The write pointer counts through 2 x EB_DEPTH states, the middle run of the
4-bit reflected Gray code. Index i runs from 8 - EB_DEPTH to 7 + EB_DEPTH and
its code is ``i ^ (i >> 1)``. The entry written is (i - (8 - EB_DEPTH)) modulo
EB_DEPTH. The runs for the accepted depths are shown below.

=====  ==========================================================================
Depth  Codes in order, wrapping to the first
=====  ==========================================================================
6      0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011
7      0001 0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011 1001
8      0000 0001 0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011 1001 1000
=====  ==========================================================================

Each step changes one bit, the wrap included. Inside the run each step is a
step of the reflected code. The reflected code is symmetric about its middle,
since codes i and 15 - i differ only in bit 3. The run starts at 8 - EB_DEPTH
and ends at 15 - (8 - EB_DEPTH), so the wrap also changes bit 3 alone. A plain count modulo
12 would wrap from 1110 to 0000 and change three bits at once.

The read pointer uses the same code and stays in the core. The writer cannot be
stalled and the core reads faster than a slice writes, so the read pointer does
not cross back.

9.3 Overflow
------------

Overflow is judged in the core, from the synchronized write pointer against the
read pointer. A slice overflows when its occupancy as seen by the core exceeds
EB_DEPTH. Deskew then counts ``OVERFLOWS``, leaves lock and discards the slice's
words until its occupancy is back within EB_DEPTH. A word read across an
overflow fails its frame's CRC or is discarded with the lock. Judged on the write
side, overflow would see the whole pointer round trip of about 5.8 ns and fire
inside the skew that the block must tolerate, whereas the true margin at 4 lane
cycles of skew and depth 8 (or 2 and depth 6) is about 1.7 ns.

9.4 Settling time
-----------------

The two flops of each synchronizer should stand close together, with nothing
but a wire between them, because any delay between them subtracts from the
settling time and the failure rate depends exponentially on that time
(Metastability numbers, sections 1 and 21). Digital Synchronization Question,
section 8, gives the settling time as the cycle time less the clock-to-output
and setup times, and warns that routing between distant flops uses it up. The
first-to-second flop slack must be at least 70% of the capturing period
(section 12.3).

No flow step places the two flops side by side. The flow of releases 2.1 and
2.2 bounds each first-to-second data path at 150 ps while it repairs timing, so
that the repairs keep the pair close. Releases 1.1, 1.2 and 2.0 leave the pair
to the placer. In every release the crossing report measures the slack after
routing. No chain ends on a synchronizer's first stage, and no functional
logic reads a first-stage flop.

The reference documents are newsgroup threads. Their section numbers count the
messages of a thread in order, the opening message being section 1.

10 DRAM timing
==============

10.1 Commands
-------------

The port is DDR4-style with 16 banks in 4 bank groups. The scheduler runs
closed-page with auto-precharge, so each request is an ACT followed by an RDA or
a WRA. It issues one command per core cycle, encoded as below. A burst occupies
two DFI cycles.

========  =======  =======  =======  =======  ======  =========================  =========================
Command   cs_n     act_n    ras_n    cas_n    we_n    bg, ba                     address
========  =======  =======  =======  =======  ======  =========================  =========================
deselect  1        1        1        1        1       those of the last command  those of the last command
ACT       0        0        1        1        1       bank                       row
RDA       0        1        1        0        1       bank                       column, A10 = 1
WRA       0        1        1        0        0       bank                       column, A10 = 1
PREA      0        1        0        1        0       0                          A10 = 1 (0x00400)
REF       0        1        0        0        1       0                          A10 = 1 (0x00400)
========  =======  =======  =======  =======  ======  =========================  =========================

``dfi_rddata_en`` is 1 in cycles RDA + RL and RDA + RL + 1, counted at the DFI
pins. ``dfi_wrdata_en`` and ``dfi_wrdata`` are driven in cycles WRA + WL and
WRA + WL + 1, bits 255:0 first.

10.2 Parameters
---------------

The timing set is programmable over the ring and counted in core cycles. Its
parameters, defaults and legal ranges are given below. A register write outside
the range is rejected, which keeps all spacings at 2 cycles or more.

==================================  =============  =======  =============
Parameter                           Register       Default  Legal range
==================================  =============  =======  =============
tRCD, ACT to column command         TRCD           12       2 to 63
tRP, precharge to ACT               TRP            12       2 to 63
tRAS, ACT to precharge              TRAS           29       2 to 63
tRC, ACT to ACT, same bank          TRC            42       2 to 127
tFAW, four-ACT window               TFAW           12       2 to 63
read latency RL                     READ_LATENCY   12       2 to 31
write latency WL                    WRITE_LATENCY  10       2 to 31
tWR, write recovery                 TWR            14       2 to 63
tRTP, read to precharge             TRTP           6        2 to 31
tCCD_S, column, other group         TCCD_S         2        2 to 15
tCCD_L, column, same group          TCCD_L         6        2 to 15
tRRD_S, ACT, other group            TRRD_S         3        2 to 15
tRRD_L, ACT, same group             TRRD_L         5        2 to 15
tWTR_S, write to read, other group  TWTR_S         3        2 to 15
tWTR_L, write to read, same group   TWTR_L         7        2 to 15
tRTW, read to write                 TRTW           5        2 to 31
tRFC, REF to ACT                    TRFC           312      2 to 1023
tREFI, refresh interval             TREFI          7020     1024 to 65535
==================================  =============  =======  =============

The block checks one relation between parameters. A write that sets
``CTRL.TIMING_VALID`` is refused with status ERROR when tRTW + WL is below
RL + 2, because a write burst could then start while the read burst before it is
still on the data bus. Every other relation of a correct DRAM is left to the
programmed set, for example tRC of at least tRAS + tRP.

10.3 Rules
----------

The scheduler keeps the rules below, and the testbench's DRAM model checks them
all. Each spacing is checked against the value in force when the earlier command
of the pair was picked (section 10.4).

1. ACT to ACT in the same bank is at least tRC, and ACT to a column command in
   the same bank at least tRCD.
2. ACT to ACT in another bank is at least tRRD_L in the same group and tRRD_S in
   another group. No tFAW window holds more than four ACTs. The scheduler also
   keeps tRRD_L between two ACTs to one bank.
3. Column command to column command is at least tCCD_L in the same group and
   tCCD_S in another group.
4. RDA to WRA, in any banks, is at least tRTW. WRA to RDA is at least
   WL + 2 + tWTR_L in the same group and WL + 2 + tWTR_S in another group.
5. The auto-precharge of an RDA starts at the later of RDA + tRTP and
   ACT + tRAS, and that of a WRA at the later of WRA + WL + 2 + tWR and
   ACT + tRAS. The next ACT to the bank is at least the precharge start plus tRP.
   An ACT to an open bank is an error.
6. A REF is issued only when all banks are closed and past tRP. No ACT
   follows a REF within tRFC. While REFRESH_EN is 1 and the scheduler has started,
   REFs are at most 2 x tREFI apart, counted from the start-up precharge-all or
   from the write that set REFRESH_EN. The scheduler requests a REF every tREFI.
   A TREFI write applies to the interval under way: when more than the new
   tREFI has already passed, the REF is requested at once. A refresh request
   that is pending when REFRESH_EN clears stays pending, and no ACT is picked,
   until its REF issues.
7. A PREA is issued only when all open banks are past ACT + tRAS, and it closes
   all banks. The next ACT is at least PREA + tRP.
8. Read and write data follow section 10.1. The PHY returns
   ``dfi_rddata_valid`` on two consecutive cycles, a fixed delay of 1 to 32
   cycles after ``dfi_rddata_en``, bits 255:0 first. Reads return in issue
   order. The DFI interface keeps each read in its in-flight FIFO from its
   RDA until its second data word is taken, READ_LATENCY plus the PHY's delay
   plus 3 cycles at most, which is 66 cycles at the extremes and 33 reads at
   one RDA every two cycles (tCCD_S of 2). The FIFO holds 34.

10.4 Start-up and TIMING_VALID
------------------------------

After a core reset the scheduler waits 1,024 cycles (STARTUP_CYCLES) from the
release and for ``CTRL.TIMING_VALID``, then issues a PREA and waits tRP before
anything else. The wait outlasts tRFC, tRAS and the write recovery of any command
issued before the reset, so no DRAM rule is broken across a reset. Until it has
started, the scheduler issues nothing and does not refresh.

The timing registers can be written only while ``TIMING_VALID`` is 0. Clearing
``TIMING_VALID`` in traffic stops new ACTs and lowers ``lnk_ready``. The column
commands of activated banks and refresh continue, so all banks close. The set
must be changed only after all admitted requests have completed, and new ACTs
resume when ``TIMING_VALID`` is set again. A request without its ACT waits until
``TIMING_VALID`` is set again, so the set can be changed only while no request
is outstanding.

A timing register write is in force for the commands that the scheduler picks
from the second cycle after the write's access cycle; each reaches the DFI pins
two cycles after its pick. A command picked earlier, such as a REF while
refresh continues, keeps the values in force at its pick, and section 10.3
counts its spacings against those. The write's response leaves the core later
than the new value comes into force.

11 Size and floorplan
=====================

11.1 Cell estimate
------------------

Cells were estimated per unit before synthesis, as below. EB_DEPTH (6 to 8) is
the sizing parameter, worth about 1,300 cells per two entries.

====================================  ======  ======
Unit                                  Flops   Cells
====================================  ======  ======
rx slices, EB_DEPTH 8                 4,750   6,000
buffer read sides and deskew          650     3,500
frame check                           1,150   8,000
ingress queue                         2,100   3,800
admission and free lists              450     2,000
scheduler                             2,800   11,000
DFI interface                         700     2,500
reorder buffer control and response   600     3,000
ring node and registers               600     2,500
gates, synchronizers, resets                  1,500
Total before tree and repair          13,800  43,800
====================================  ======  ======

With the clock tree, hold and repair buffers the block was planned at about
50,000 cells. The locked cell count is a ceiling of 100,000 against a runaway
netlist, and the planned size is held by the project's own count at first
synthesis.

The first syntheses of the full RTL are compared with the plan below. Every
unit is at its full size. The excess is in frame check (the 512-bit staging and
beat registers and the CRC step), the ingress queue (seven write ports into 32
entries), the scheduler and the DFI interface (four 256-bit data stages), and
comes largely from the hold multiplexers of enabled registers, since no ASAP7
flip-flop has an enable. EB_DEPTH was then set to 6, the depth nearest the
planned count.

=========================  =========  ========  ==============================
Synthesis                  EB_DEPTH   Cells     Area, macros included (um2)
=========================  =========  ========  ==============================
First full RTL             8          69,281    15,594
RTL before the depth was   8          64,198    14,969
set
Chosen depth               6          61,809    14,500
=========================  =========  ========  ==============================

Flops per unit at depth 8, from the flat netlist: scheduler 2,442, frame check
1,718, DFI interface 1,557, ingress queue 1,457, each rx slice 1,202, reorder
buffer 583, registers 583, deskew 549, ring node 67, write buffer 64,
admission 46.

11.2 Core area and outline
--------------------------

The core area follows from the estimate and 52% utilization, counting standard
cells and macros over the core area and excluding fill and decap.

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
13,800 scan flops at 0.3645 um2             5,030
30,000 other cells at about 0.09 um2        2,700
clock tree, hold and repair, 15%            1,160
tap and end cells, about 6,000 at 0.029     180
standard cells                              9,070
8 x fakeregfile_128x64 at 8.36 x 33.60      2,247
2 x fakeram7_64x256 at 33.25 x 46.80        3,112
1 x fakeram_256x64 at 16.72 x 42.00         702
macros                                      6,062
total at 52%                                29,100
==========================================  ==========

An outline twice as tall as wide then measures about 121 by 243 um
(29,400 um2), which gives 51.5% at this estimate. The outline is fixed at RTL
freeze from the synthesized area.

The full-size netlist came out larger than the estimate, so the first full pass
(run 03) used a core of 129.6 by 259.2 um, sized from the first placement with
15% added for the tree and repair. The tree and repair added less than that.
At global route the block holds the areas below.

==========================================  ==========
Item, run 03 at global route                Area (um2)
==========================================  ==========
66,907 standard cells                       10,151
5,417 tap and end cells                     158
11 macros                                   6,062
total                                       16,371
==========================================  ==========

That is 48.7% of the run 03 core. Detailed routing (run 04) adds no cells, so
the routed database holds the same area. At RTL freeze the register arrays were
mapped to flops word by word in synthesis, so that every register keeps the
name it has in the RTL, which grew the synthesized cell area from 14,530 to
14,632 um2 (0.7%). The outline is fixed
from these figures, as derived in the table below.

==========================================  ==========
Item, for the fixed outline                 Area (um2)
==========================================  ==========
standard cells, 10,151 grown by 0.7%        10,222
tap and end cells, about 5,250              152
11 macros                                   6,062
total                                       16,436
core at 52%                                 31,608
==========================================  ==========

The outline is the block's boundary as chip integration sees it: the die in
the DEF and the SIZE in the LEF. The die is twice as tall as wide, 129.6 by
259.2 um (33,592 um2), so that the power-bump pitch of 21.6 um divides both
sides (6 by 12 bumps). In a 2.7 um margin the core measures 124.2 by 253.8 um
(2,300 sites of 0.054 um by 940 rows of 0.27 um, 31,522 um2), which holds the
16,436 um2 above at 52.1%. Run 05 used an earlier core of 125.712 by
251.37 um, which was twice as tall as wide while its die was not; run 06 is
the first on this outline.

The finished block must come within 2 points of 52% utilization (standard
cells and macros over the core area, fill and decap excluded). The routed
database is measured by ``scripts/utilization.tcl``; the placement check in
CI estimates the routed figure from global placement with the growth of
run 04 (6.1%) and holds it to the same tolerance.

11.3 Placement
--------------

Data flows west to east across the short side and back. The first floorplan is
drawn below with north at the top.

::

   +--------+----------------------+---------------+--------+
   | rx0    | deskew, frame check, | write buffer  |  DFI   |
   | rx1    | ingress queue        | (2 stacked)   | write  |
   | rx2    |----------------------+---------------+  data  |
   | rx3    | admission, request   |               |  DFI   |
   |--------| table, scheduler     | ROB, four     | cmds   |
   | rsp    |----------------------+ back-to-back  |  DFI   |
   | lnk    | ROB control,         | pairs         | read   |
   |        | response staging     |               |  data  |
   +--------+----------------------+---------------+--------+
    south: ring, test ports

The west band is about 30 um wide. It holds the four slice front ends beside
their pins, slice 0 at the north, and each buffer's read side on the band's east
side. Each slice takes about 460 um2 of cells, so the four fill the band's
northern half at about 50%. The request table stands in the centre beside
admission and the scheduler.

The macros stand in an east column. The write buffer's two macros are stacked at
the north (93.6 um) and the eight regfiles form four back-to-back pairs at the
south (16.72 by 134.4 um). One regfile of each pair faces its pins towards the
DFI read band and the other towards the response path. The column is 228 um tall
in a 243 um core, which leaves 15 um for halos and gaps. Halos start at 1 um and
are set by a pin-access trial at placement, since the write-buffer macros bring
520 signal pins onto 46.8 um of edge. A band of about 5 um east of the column
holds the DFI registers beside their pins. Macros are placed by script from
queries, on the manufacturing grid.

11.4 Pins
---------

The signal pins per edge are counted below.

=====  =========================================  ====
Edge   Interface                                  Pins
=====  =========================================  ====
West   receive slices, 4 x 132                    528
West   response                                   268
West   link control                               17
East   core clock and reset                       2
East   DFI commands and write data                284
East   DFI read data                              257
South  register ring                              20
South  test                                       34
Total                                             1,410
=====  =========================================  ====

The west edge holds 813 pins and the east 543, on the horizontal pin layer M4,
whose 0.048 um pitch gives 5,062 tracks along 243 um. At a pitch of four tracks
(0.192 um) a slice's 132 pins take 25 um beside its front end, with ``rx_clkK``
at the middle of its group. The response and link pins take 55 um at the south
of the west edge. The DFI write-data pins face the write buffer and the read-data
pins the ROB. The 54 south pins use M5.

11.5 Power grid and IR drop
---------------------------

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps and an M8 and M9 mesh, with the supply pins on M9. Each macro gets M5
and M6 straps over its M4 supply pins. The supply is fed by a power-bump array
over the block, not by the whole strap set, and the README states the bump
pitch.

Static IR drop is held to 2% of the supply on each rail (14 mV at the typical
0.70 V). Macro power is added beside Liberty at 4 mW per regfile and 3 mW per
single-port macro, 41 mW in all. The ROB column draws 32 mW in
16.72 by 134.4 um, about 14 W/mm2, against a first estimate of about 2.6 W/mm2
(about 76 mW) for the whole block. For a grid fed at points of pitch p under a
uniform current density J, the worst drop grows with J x p squared. Over the ROB
column the feed pitch must therefore be about 0.43 times (1 over the square root
of 5.5) the pitch that meets the limit at the average density, or the ROB pairs
are split into two groups with logic between them. The bump pitch was set at
21.6 um, with VDD and VSS alternating, from this density ratio.

The first IR run on a final database (run 04) found the drop far above the
limit, because the whole block, not only the ROB column, draws more than the
first estimate: 115 mW on the workload, 3.2 W/mm2. The table below gives the
drop of that grid and of two denser trial grids on the same database. A bump
fed at one point of its strap reads the spreading resistance of the thin M9
strap around that point, so each bump is taken as a 16 um pad fed along its
own strap.

====================================================  ===========  ===========
Grid, run 04 database                                 VDD drop     VSS drop
====================================================  ===========  ===========
M5, M6 at 5.4 um, M7 to M9 at 21.6 um, point feeds    12.2%        10.3%
same grid, 16 um pads                                 5.0%         4.5%
M7 to M9 at 10.8 um, 16 um pads                       2.01%        2.03%
M5, M6 at 2.7 um and M7 to M9 at 10.8 um, 16 um pads  1.58%        1.35%
====================================================  ===========  ===========

The grid therefore has M5 and M6 straps at 2.7 um and the M7, M8 and M9 straps
at 10.8 um, with the bumps still at 21.6 um on every second strap pair. The
worst drop stays at the ROB register files.

12 Clocking
===========

12.1 Core clock
---------------

The core_clk pin is at the middle of the east edge. Its tree reaches the 19 macro
clock pins (two on each regfile, one on each other macro) and the DFI registers
first, and then the centre and the west band. The limits are 350 ps insertion and
80 ps skew, so that the neighbours' interface flops can be matched to this block.
About 9,000 core flops at about 20 per leaf need some 450 leaf drivers, which
is three branching levels above the leaves and five buffer stages from the pin.
At an estimated 45 ps a stage at SS, plus about 100 ps for the 240 um trunk to
the far corner of the west band, the insertion comes to about 325 ps. Run 03
measured 342 ps at the latest register and 305 ps on average at SS at global
route, with a skew of 56 ps.

A macro clock pin loads 25 fF, as much as 50 flop clock pins. Hung on a leaf built
for 20 flops it would raise the leaf from about 15 to 40 fF and its slew beyond
the 60 ps limit. Each macro clock pin is therefore a sink with a separate driver,
balanced to the registers' mean arrival or up to 20 ps early, because the macro
read paths (about 240 ps with the 10% derate) are the long side. All sinks lie
within the 80 ps window. Clock nets route on M5 to M7, with a non-default rule on
the trunks.

12.2 Receive clocks and slice capture
-------------------------------------

Each rx tree is local to its slice, within 350 ps insertion and 80 ps skew, and
the ring tree is small.

Slice data is valid from 60 to 450 ps after rx_clkK at the pin, so the eye at the
pin runs from 450 ps to 1,310 ps after a rising edge and its centre is at 880 ps.
With up to 350 ps of tree insertion a rising-edge capture would need about 290
ps of hold delay on 520 bits at the fast corner. The capture register therefore
samples on the falling edge, at 625 ps plus the insertion L, and the next stage
is on the rising edge.

With the duty-cycle error of 62.5 ps, a setup uncertainty of 37.5 ps, a hold
uncertainty of 10 ps and an input wire delay d from pin to flop, the capture
meets setup when L - d is at least t_setup - 75 ps and meets hold when L - d is
at most 612.5 ps - t_hold. Any insertion up to the 350 ps limit fits, and an
insertion of about 255 ps + d places the falling edge at the centre of the eye.
At 350 ps the edge falls at 975 ps, leaving 525 ps of setup and 335 ps of hold
margin before the flop's setup and hold times and the errors above. The half-cycle path
from the capture register to the rising-edge stage has 525 ps.

12.3 Synchronizer slack
-----------------------

The first-to-second flop slack must be at least 70% of the capturing period,
which is 778 ps on core_clk, 875 ps on rx_clkK and 2,800 ps on ring_clk. After the
setup uncertainty this leaves 300 ps (core), 337 ps (rx) and 1,080 ps (ring) for
clock-to-output, wire, setup and local skew. With the two flops adjacent on one
leaf these come to an estimated 150 ps at SS, which gives about 930 ps on the
core and 1,060 ps on the receive clocks. The measured slack per crossing is to be
measured.

The Gray pointer bits must reach their first synchronizer flops within 500 ps,
with a bit-to-bit spread within 100 ps. The constraints bound each bit at
500 ps; the spread is measured by the crossing report after routing. The
pointer register is placed on the
east side of its slice, next to the synchronizer.

13 Test
=======

All flops but the two asynchronous flops of each reset synchronizer are scan
flops, in 16 chains: 11 on core_clk, one on each rx_clkK with the falling-edge
flops first, and one on ring_clk. The 11 core chains hold about 820 flops each.
A receive chain holds all rx flops of its slice, about 920 at EB_DEPTH 6. No chain ends on a synchronizer's first stage.

Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. Each elastic-buffer entry has one, and from release 2.1
each SRAM clock pin has one (section 8.4). In test_mode the
reset synchronizers pass their ports directly, so the tester controls the resets.
A scan-shift simulation flushes a pattern through each chain.

14 Protocol models
==================

The replay and ordering rules are model-checked in Murphi before their RTL is
written. The link model holds the frames in flight, the far side's replay
buffer and credits, and the block's acceptance, gap, nak and restart rules, and
treats any message that a state does not expect as an error. The pipeline model
follows admission, the scheduler with its masked ready bits, and the ROB cycle by
cycle, with the stalls and bypasses stated in section 7. Both check data, order
and freedom from deadlock at the smallest size at which requests collide. Their
sizes, results, what they leave out and the rules they forced are given in the
Vendace-MRL Protocol Models document, and each counterexample is a testbench
run (restart, turnaround, and cases in crc_replay and rx_reset).

15 Sign-off
===========

The block is signed off as one level, ``vendace_mrl``, with the locked limits
of that name. The corners are the kit's SS (0.63 V, 100 C), TT and FF with 5%
OCV, hold being checked at FF as well, and the modes are func and shift. The
``signoff`` command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing, port budgets, electrical
rules, placement, routing, the power grid, IR drop, DRC and LVS.

The project's scripts measure the items below, which the command does not:

* utilization against 52%
* insertion and skew per clock against 350 ps and 80 ps
* Gray spread and synchronizer slack per crossing
* SLVT share against 28% of cells
* scan flush through each chain
* a four-state reset simulation in which no control output is unknown after reset
* the ingress bound, by assertion

The block is one level, so its timing is already flat. Each script fails when it
cannot measure its figure.
