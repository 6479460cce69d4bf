=====================
Vendace-MRL Interface
=====================

1 Ports
=======

Vendace-MRL has four neighbours. The PHY's four receive slices and the transmit
adapter sit on the west edge, the channel controller's DFI-style port on the
east edge, and the register ring and the scan ports on the south edge. Each
port is a scalar or a packed vector, and K stands for 0 to 3.

1.1 Receive slices and link
---------------------------

The west-edge ports are listed below. The reset value is the value while the
port's domain is in reset and after the release until the first transfer.
Data buses marked "not reset" carry meaning only while their valid is 1.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 11 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``rx_clkK``
     - in
     - 1
     -
     -
     - recovered lane clock of slice K, 0.8 GHz
   * - ``rx_rst_nK``
     - in
     - 1
     - async
     -
     - reset of slice K's write side, active low
   * - ``rx_dataK``
     - in
     - 128
     - rx_clkK
     -
     - bits 128K+127 to 128K of the current frame word, captured on the falling
       edge
   * - ``rx_validK``
     - in
     - 1
     - rx_clkK
     -
     - a word is present in this lane cycle
   * - ``rx_markerK``
     - in
     - 1
     - rx_clkK
     -
     - the word is word 0 of a marker frame
   * - ``rsp_valid``
     - out
     - 1
     - core_clk
     - 0
     - one response word this cycle
   * - ``rsp_last``
     - out
     - 1
     - core_clk
     - 0
     - second and last word of a read
   * - ``rsp_tag``
     - out
     - 10
     - core_clk
     - not reset
     - host tag of the read, on both words
   * - ``rsp_data``
     - out
     - 256
     - core_clk
     - not reset
     - line bits 255:0 in word 0, bits 511:256 in word 1
   * - ``lnk_ready``
     - out
     - 1
     - core_clk
     - 0
     - deskew locked, ``CTRL.TIMING_VALID`` is 1 and the core is out of reset
   * - ``lnk_restart``
     - out
     - 1
     - core_clk
     - 1
     - level, the block was reset and the far side must restart
   * - ``lnk_ack_seq``
     - out
     - 12
     - core_clk
     - 0xFFF
     - sequence number of the last accepted command frame
   * - ``lnk_nak``
     - out
     - 1
     - core_clk
     - 0
     - one-cycle pulse, replay from ``lnk_ack_seq`` + 1
   * - ``lnk_cmd_credit``
     - out
     - 1
     - core_clk
     - 0
     - one-cycle pulse per command leaving the ingress queue
   * - ``lnk_wb_credit``
     - out
     - 1
     - core_clk
     - 0
     - one-cycle pulse per write beat read out for the DFI

1.2 DFI port
------------

The east-edge ports are listed below. The command outputs are registered and
encoded as in the Vendace-MRL Specification, section 10.1.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 11 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 0.9 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``dfi_cs_n``
     - out
     - 1
     - core_clk
     - 1
     - chip select, 1 for deselect
   * - ``dfi_act_n``
     - out
     - 1
     - core_clk
     - 1
     - 0 for ACT
   * - ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - out
     - 1 each
     - core_clk
     - 1
     - DDR4 command encoding
   * - ``dfi_bg``
     - out
     - 2
     - core_clk
     - 0
     - bank group
   * - ``dfi_ba``
     - out
     - 2
     - core_clk
     - 0
     - bank within the group
   * - ``dfi_address``
     - out
     - 17
     - core_clk
     - 0
     - row for ACT, ``{6'b0, 1'b1, column, 3'b000}`` for RDA and WRA, 0x00400
       for PREA and REF
   * - ``dfi_wrdata_en``
     - out
     - 1
     - core_clk
     - 0 (note 1)
     - write data valid in this cycle
   * - ``dfi_wrdata``
     - out
     - 256
     - core_clk
     - not reset
     - write data, bits 255:0 of the beat first
   * - ``dfi_rddata_en``
     - out
     - 1
     - core_clk
     - 0 (note 1)
     - read data expected from the DRAM in this cycle
   * - ``dfi_rddata``
     - in
     - 256
     - core_clk
     -
     - read data, bits 255:0 of the line first
   * - ``dfi_rddata_valid``
     - in
     - 1
     - core_clk
     -
     - read data valid in this cycle

Note 1: during a core reset ``dfi_wrdata_en``, ``dfi_wrdata`` and
``dfi_rddata_en`` finish the commands issued before the reset, so they are 0
from the 64th reset cycle on.

1.3 Ring and test
-----------------

The south-edge ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 11 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - register ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring node reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     -
     - packet byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     -
     - ``ring_in_data`` carries a byte
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - not reset
     - packet byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 0
     - ``ring_out_data`` carries a byte
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable and test enable of all clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - reset synchronizers pass their ports directly
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     -
     - scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - 0 in RTL
     - scan chain outputs, connected by the flow

2 Receive slices
================

Each slice carries one quarter of each 512-bit frame word, as set out in the
Vendace-MRL Specification, sections 3 and 4. A word is written into the slice's
elastic buffer in a lane cycle in which ``rx_validK`` is 1. Data, valid and
marker must be stable from 450 ps after a rising edge of ``rx_clkK`` at the pin
to 60 ps after the next one. The high time of ``rx_clkK`` must lie between 45%
and 55% of its period. The four slices must carry the words of a frame within
2 lane cycles of each other (EB_DEPTH 6).

3 Response port
===============

The transmit adapter takes a response word in every cycle in which
``rsp_valid`` is 1, so the port has no ready. Each read returns as two words on
consecutive cycles, word 0 first and word 1 with ``rsp_last``, both with the
read's tag. Reads return in the order in which their frames were accepted and,
within a frame, in slot order. The words of different reads never interleave.
Writes return nothing.

4 Link control
==============

4.1 Signals
-----------

The link-control outputs go to the transmit adapter, which carries them to the
far side. ``lnk_ack_seq`` changes in the cycle after a frame is accepted and is
valid in every cycle. ``lnk_nak`` asks the far side to resend all command frames
after ``lnk_ack_seq``, in order. It pulses when a gap opens, again every 1,024
core cycles while the gap stays open, and when deskew regains lock. It does not
pulse while ``lnk_restart`` is 1. The acceptance rules and counters are given in
the Vendace-MRL Specification, section 5.

``lnk_restart`` rises in the first cycle of a core reset and falls in the cycle
after a restart frame with a good CRC has been checked. ``lnk_ready`` is 1 only
while deskew is locked, ``CTRL.TIMING_VALID`` is 1 and the core is out of reset.

4.2 Far side obligations
------------------------

The far side must keep the rules below. The testbench's far-side model follows
them, and the block's behaviour is specified only for a far side that does.

1. It sends frames back to back on all four slices, with ``rx_validK`` on every
   word, an idle frame whenever it has nothing else, and ``rx_markerK`` on word
   0 of every eighth frame.
2. It numbers each new command frame one higher than the last, modulo 4096,
   starting at 0 after a restart. Idle and restart frames carry no number.
3. It sends only well-formed command frames, with at most one write slot and the
   beat present if and only if a write slot is. Reserved bits are 0.
4. It keeps each command frame that has not been acknowledged by
   ``lnk_ack_seq``. On ``lnk_nak`` it resends from ``lnk_ack_seq`` + 1, in
   order.
5. It holds 32 command credits and 64 write-beat credits after a restart,
   spends one command credit per valid slot and one write-beat credit per beat
   when it first sends a frame, and regains them on ``lnk_cmd_credit`` and
   ``lnk_wb_credit``. A resent frame reuses its credits.
6. It sends command frames only while ``lnk_ready`` is 1 and ``lnk_restart`` is
   0. Frames already on their way when ``lnk_ready`` falls are still checked and
   can be accepted.
7. When ``lnk_restart`` is 1 it discards its replay buffer, fails its
   outstanding reads, takes full credits and sends restart frames until
   ``lnk_restart`` falls.
8. It sees every change of ``lnk_restart`` within 64 core cycles, the shortest
   ``core_rst_n`` pulse, and sees ``lnk_ack_seq``, ``lnk_nak``, the credit
   pulses and ``lnk_restart`` in the order in which the block drives them.
   Otherwise a restart frame sent for one restart can end the next, because a
   restart frame carries no number that tells the two apart.
9. It keeps fewer than 2,048 frames unacknowledged, so that a replayed frame
   is always told apart from a new one.

5 DFI port
==========

The block drives one command per core cycle, at most. Counted at the DFI pins,
``dfi_rddata_en`` is 1 in cycles RDA + RL and RDA + RL + 1, and
``dfi_wrdata_en`` with ``dfi_wrdata`` in cycles WRA + WL and WRA + WL + 1, bits
255:0 first. RL and WL are the values of READ_LATENCY and WRITE_LATENCY when the
column command is issued.

The PHY must return ``dfi_rddata_valid`` on two consecutive cycles at a fixed
delay of 1 to 32 cycles after ``dfi_rddata_en``, bits 255:0 first, and must
return reads in issue order. Read data that arrives while no read is in flight,
including data for reads issued before a core reset, is discarded.

The channel controller initializes the DRAM, sets a fixed burst length of 8 and
completes calibration before software sets ``CTRL.TIMING_VALID``. The block
issues only ACT, RDA, WRA, PREA and REF, and drives A12 as 0 in RDA and WRA.

6 Register ring
===============

6.1 Packets
-----------

A packet is six bytes on six consecutive ring cycles with ``ring_in_valid`` at
1. The next valid byte after the sixth starts a new packet, and a cycle with
``ring_in_valid`` at 0 inside a packet discards the partial packet. The bytes are
given below.

=====  ================================================================
Byte   Content
=====  ================================================================
0      bits 7:6 opcode, bits 5:0 field
1      register address
2      data bits 7:0
3      data bits 15:8
4      data bits 23:16
5      data bits 31:24
=====  ================================================================

The opcodes are given below.

======  ========  ==================================================
Opcode  Packet    Field
======  ========  ==================================================
00      reserved  forwarded unchanged
01      read      hop count, data bytes ignored
10      write     hop count
11      response  status in bits 1:0, bits 5:2 zero
======  ========  ==================================================

The status codes are given below.

======  =======  ==================================================
Code    Status   Meaning
======  =======  ==================================================
0       OK       access done
1       ERROR    access refused, nothing changed
2       ABORTED  a core reset ended the access, data 0
3       BUSY     not sent by this node
======  =======  ==================================================

6.2 Forwarding and access
-------------------------

The node forwards each byte one ring cycle later. A read or write with hop count
0 is for this node. It is consumed and the output is idle for its six cycles. A
request with another hop count is forwarded with the count less one. Responses
and reserved packets are forwarded unchanged.

The node performs its access and then sends a response packet with the status,
the same address and the data. The data is the register value for a read, the
value now in the register for a write, and the unchanged value for a refused
write. The ring master keeps one packet on the ring at a time and waits for the
response, so a response cannot meet another packet. A request for this node that
arrives while an access is in progress is dropped without a response.

The first valid byte from the fourth ring cycle after ``ring_rst_n`` rises is
taken as byte 0, so the ring master starts no packet before it and releases the
reset between packets.

6.3 Register handshake
----------------------

The ring node passes the access to the core on a four-phase handshake of levels,
each crossing through two flops. The ring side raises a request with the write
bit, address and data held, and the core performs the access once and raises an
acknowledge with the read data and status held. The ring side takes them and
lowers the request, and the core then lowers the acknowledge. Both levels are 0
at reset.

The core ignores the request while the ring's reset indication is 1. A core
reset raises a core reset indication, which the core holds until it has seen the
request low after the reset ends. The ring node does not raise a request while
that indication is 1, and a request it has already raised when the indication
arrives is ended with status ABORTED and data 0. Neither reset can create, repeat
or half-complete an access.

7 Registers
===========

7.1 Register map
----------------

Registers are 32 bits wide at word addresses on the ring. A write to an unknown
or read-only address, a value outside the legal range, or a write to a timing
register while ``CTRL.TIMING_VALID`` is 1 returns ERROR and changes nothing. So
does a write that sets ``CTRL.TIMING_VALID`` while TRTW + WRITE_LATENCY is below
READ_LATENCY + 2. A read or write of an unknown address returns ERROR with data 0. The map is given below.
All registers are reset by ``core_rst_n`` only.

In release 1.1 the counters are read-only. From release 1.2 a counter is
cleared by a write of 0 (access W0C), whatever ``CTRL.TIMING_VALID`` holds.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 12 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Legal range
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x564D524C
     -
     - block identifier, "VMRL" in ASCII
   * - 0x01
     - CTRL
     - RW
     - 0x00000002
     - 0 to 3
     - bit 0 TIMING_VALID, bit 1 REFRESH_EN
   * - 0x02
     - STATUS
     - RO
     - live
     -
     - bit 0 locked, bit 1 ``lnk_restart``, bit 2 gap open, bit 4 + K slice K
       read side in reset, bit 8 scheduler started
   * - 0x04
     - TRCD
     - RW
     - 12
     - 2 to 63
     - bits 5:0 tRCD
   * - 0x05
     - TRP
     - RW
     - 12
     - 2 to 63
     - bits 5:0 tRP
   * - 0x06
     - TRAS
     - RW
     - 29
     - 2 to 63
     - bits 5:0 tRAS
   * - 0x07
     - TRC
     - RW
     - 42
     - 2 to 127
     - bits 6:0 tRC
   * - 0x08
     - TFAW
     - RW
     - 12
     - 2 to 63
     - bits 5:0 tFAW
   * - 0x09
     - READ_LATENCY
     - RW
     - 12
     - 2 to 31
     - bits 4:0 RL
   * - 0x0A
     - WRITE_LATENCY
     - RW
     - 10
     - 2 to 31
     - bits 4:0 WL
   * - 0x0B
     - TWR
     - RW
     - 14
     - 2 to 63
     - bits 5:0 tWR
   * - 0x0C
     - TRTP
     - RW
     - 6
     - 2 to 31
     - bits 4:0 tRTP
   * - 0x0D
     - TCCD_S
     - RW
     - 2
     - 2 to 15
     - bits 3:0 tCCD_S
   * - 0x0E
     - TCCD_L
     - RW
     - 6
     - 2 to 15
     - bits 3:0 tCCD_L
   * - 0x0F
     - TRRD_S
     - RW
     - 3
     - 2 to 15
     - bits 3:0 tRRD_S
   * - 0x10
     - TRRD_L
     - RW
     - 5
     - 2 to 15
     - bits 3:0 tRRD_L
   * - 0x11
     - TWTR_S
     - RW
     - 3
     - 2 to 15
     - bits 3:0 tWTR_S
   * - 0x12
     - TWTR_L
     - RW
     - 7
     - 2 to 15
     - bits 3:0 tWTR_L
   * - 0x13
     - TRTW
     - RW
     - 5
     - 2 to 31
     - bits 4:0 tRTW
   * - 0x14
     - TRFC
     - RW
     - 312
     - 2 to 1023
     - bits 9:0 tRFC
   * - 0x15
     - TREFI
     - RW
     - 7020
     - 1024 to 65535
     - bits 15:0 tREFI
   * - 0x20 to 0x2B
     - counters
     - R, W0C
     - 0
     - 0
     - 32-bit event counts that wrap, cleared by a write of 0 from release 1.2
       (section 7.2)

Addresses 0x03, 0x16 to 0x1F and 0x2C to 0xFF are unknown. The timing values
are in core cycles and their use is defined in the Vendace-MRL Specification,
section 10.

7.2 Counters
------------

Each counter adds one per event, at most one a cycle, and wraps at 2^32. It
does not saturate. The events are given below.

=======  ================  ==================================================
Address  Name              Event
=======  ================  ==================================================
0x20     FRAMES_ACCEPTED   command frame accepted
0x21     CRC_ERRORS        frame of any kind with a bad CRC
0x22     SEQ_DROPS         command frame dropped as ahead of sequence or for lack of room
0x23     DUPLICATES        command frame dropped as a duplicate
0x24     MALFORMED         malformed command frame dropped
0x25     NAKS              ``lnk_nak`` pulse
0x26     LOCK_REFUSED      lock refused for too much skew (Vendace-MRL Specification, section 4.2)
0x27     OVERFLOWS         elastic-buffer overflow seen by deskew
0x28     LOCK_LOSSES       deskew left lock for any reason
0x29     READS_DONE        read data of a read returned on the DFI
0x2A     WRITES_DONE       write beat read out for the DFI
0x2B     REFRESHES         REF issued
=======  ================  ==================================================

In release 1.1 a write to a counter returns ERROR. From release 1.2 a write of
0 clears the counter in the core cycle of the access and returns OK with data 0.
The event that the counter would have added in that cycle is dropped, so the
counter and the response agree at 0, and events of later cycles are counted
from 0. A write of any other value returns ERROR with the counter's value, as a
read of that cycle would, and changes nothing. The access outcomes are given
below.

==========================  ========  ==========================================
Access to a counter         Status    Data
==========================  ========  ==========================================
read                        OK        value before the event of the access cycle
write of 0 (release 1.2)    OK        0, and the counter is cleared
write of any other value    ERROR     value before the event of the access cycle
any write (release 1.1)     ERROR     value before the event of the access cycle
==========================  ========  ==========================================

Address 0x2C and every other unknown address return ERROR for a write of 0 as
for any other write.

8 Where requests meet
=====================

The cases below are those in which two requests, or a request and a reset, meet
on one address or resource. Each gives the outcome, or states that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Read after write, same line
     - The read returns the written data. Requests to one bank are served in
       arrival order, which is frame order and, in one frame, slot order.
   * - Write after read, same line
     - The read returns the data from before the write.
   * - Two writes, same line
     - The line holds the later write's data.
   * - Two requests, same bank
     - Served in arrival order, each as an ACT and a column command with
       auto-precharge. The second ACT waits for the first request's precharge
       and tRP.
   * - Requests to different banks
     - The order of their DRAM commands is free (oldest ready first). The
       responses still leave in request order.
   * - Same request-table entry
     - An entry belongs to one outstanding request, the read in ROB slot s at
       index s and the write in write-buffer slot w at index 128 + w. When the
       ROB's tag read and an admission write want the port in the same cycle,
       the tag read wins and admission waits one cycle. A slot's tag is read no
       earlier than the cycle after its entry is written.
   * - Same write-buffer slot, beat write against a DFI read in the same cycle
     - The DFI read wins and reads both macros. The staged beat is written in
       the next free cycle, at most two cycles later. A slot is reused only
       after its DFI read, so the DFI read returns the old beat and the new beat
       lands after it. A beat is always in the macro before its WRA's read.
   * - Same ROB slot
     - A slot holds one read from admission until word 1 has left. The drain
       reads a half only after that half's ready bit is set, so a write and a
       read of the same half never meet in one cycle.
   * - Refresh due while requests wait
     - No new ACT starts until the REF is issued. Activated banks finish their
       column commands first.
   * - Two command frames with the same sequence number
     - The first is accepted and the second is dropped as a duplicate, counted,
       without a nak.
   * - Register access during traffic
     - The core performs the access in one cycle without stalling traffic. A
       read returns all 32 bits from that cycle, a counter its value before
       that cycle's event. A write to REFRESH_EN applies from the next refresh
       request. A refresh request already pending when REFRESH_EN is cleared
       is served: it stays pending, and no new ACT starts, until its REF
       issues.
   * - Timing register write while ``CTRL.TIMING_VALID`` is 1
     - Refused with ERROR, and the response carries the unchanged value.
   * - Counter clear and the counter's event in one cycle (release 1.2)
     - The clear wins. The event that the counter would add in the access
       cycle is not counted, and the counter holds 0 as the response says. An
       event in the next cycle is counted, so a read soon after the clear can
       return a small nonzero value in traffic.
   * - Counter clear while ``CTRL.TIMING_VALID`` is 1 (release 1.2)
     - Performed. The counters are not timing registers.
   * - ``CTRL.TIMING_VALID`` cleared in traffic
     - ``lnk_ready`` falls and no new ACT starts. Column commands of activated
       banks and refresh continue. The timing set may be changed once all
       admitted requests have completed, and new ACTs resume when
       ``TIMING_VALID`` is set again. A request without its ACT waits until
       ``TIMING_VALID`` is set again, so the set can be changed only while no
       request is outstanding.
   * - Ring request while an access is in progress
     - Dropped without a response.
   * - Core reset during a register access
     - The access ends with status ABORTED and data 0, or with its own status
       and data if the core performed it before the reset. The registers hold
       their reset values. An access that arrives after the reset completes.
   * - Ring reset during a register access
     - The access is performed once or not at all, and no response is sent.
       The ring master must read the register back.
   * - Core reset during a counter clear (release 1.2)
     - The access ends with status ABORTED and data 0, or with OK and data 0
       if the core performed it before the reset. Every counter is 0 after the
       reset either way. A clear that arrives during the reset waits at the
       ring node and is performed once the core is out of reset.
   * - Ring reset during a counter clear (release 1.2)
     - The counter is cleared once or not at all, and no response is sent. The
       ring master must read the counter back.
   * - Credits at a core reset
     - ``lnk_cmd_credit`` and ``lnk_wb_credit`` do not pulse during the reset,
       nor later for commands or beats from before it. The far side takes full
       credits (32 and 64) when it sees ``lnk_restart``.
   * - Credits at a slice or ring reset
     - Unchanged. Frames lost during a slice reset are replayed with the
       credits already spent.
   * - Core reset during traffic
     - Outstanding reads get no response and the far side fails them. Writes
       whose WRA was issued finish on the DFI. Requests not yet issued are
       lost, and no DRAM timing rule is broken.
   * - Slice reset during a frame
     - The frame is discarded. When lock returns, ``lnk_nak`` pulses and the
       far side replays it.
