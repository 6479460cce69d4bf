=========================
Vendace-MRL Design Review
=========================

1 Method
========

The architecture was reviewed against the block's requirements before any
design work. Each fault was shown by a concrete case worked step by step through
the architecture, and the architecture was then fixed. A second round, on the
reset and link rules once they had been made exact, raised six further cases.
The fixes stand in the Vendace-MRL Specification and the Vendace-MRL Interface.

2 Findings
==========

The findings of both rounds are listed below, with the test or run that covers
each. Results are filled in as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - R1
     - Overflow judged on the write side sees the whole pointer round trip
       (about 5.8 ns). At depth 8 with slice 0 leading slice 3 by 4 lane cycles
       it flags overflow 1.67 ns before any real overwrite, so the buffer
       tolerates 3 lane cycles instead of 4 (1 instead of 2 at depth 6).
     - serious
     - Overflow is judged in the core from the synchronized write pointer, and
       the read pointer does not cross back. Deskew locks only when the marker
       offsets differ by at most EB_DEPTH minus 4.
     - Bench run with the slices skewed by EB_DEPTH minus 4 lane cycles over
       many clock phases, no overflow and no lost frame. Run at EB_DEPTH
       minus 2, lock refused and counted.
     - Pass. skew run: locked at 2 lane cycles over several phase sets and
       slips, no overflow or lost frame; refused and counted at 4.
   * - R2
     - At depth 6 a reflected Gray count modulo 12 wraps from 1110 to 0000,
       three bits at once, and a core edge inside the spread can capture 0110
       and pop four stale entries. Depth 7 wraps from 1011 to 0000.
     - serious
     - The pointer runs through the middle 2 x EB_DEPTH states of the 4-bit
       reflected code, so every step changes one bit.
     - Test stepping the pointer through all states at depths 6, 7 and 8,
       failing on any step of more than one bit. Bench at the chosen depth.
     - Pass. Gray pointer test at depths 6, 7 and 8; it fails on the plain
       reflected code.
   * - R3
     - Ready bits registered one cycle ahead still show A and C ready in the
       cycle after A's ACT. A second ACT to A's bank, C's ACT one cycle later
       against tRRD 3, or two overlapping RDA bursts follow.
     - serious
     - The registered vector is masked by the previous command's entry, bank,
       group and class. No programmable spacing is below 2 cycles.
     - Murphi pipeline model with the mask. DRAM model that fails on any timing
       rule. Back-to-back pick run.
     - Pass. Pipeline model and its broken variant without the mask; DRAM model
       in all twelve runs; RDA exactly tRCD after its ACT in the turnaround run.
   * - R4
     - RDA at t and WRA at t + 2 meet tCCD, yet both bursts use the data bus at
       t + 12 and t + 13 (RL 12, WL 10).
     - serious
     - tRTW added, 5 cycles by default.
     - DRAM model checks tRTW. Mixed read and write run.
     - Pass. DRAM model checks tRTW and bus collisions in every run; mixed and
       turnaround runs.
   * - R5
     - A DDR4-style port with 16 banks has 4 bank groups. RDA to group 0 bank 1
       at t and to group 0 bank 2 at t + 2 breaks tCCD_L, and about one random
       read in four hits it.
     - serious
     - tCCD_L, tRRD_L and tWTR_L with four group timers.
     - DRAM model checks the group rules. Workload still at most 4.0 cycles a
       completion.
     - Pass. Group rules checked in every run; workload 3.59 cycles per
       completion.
   * - R6
     - A WRA at T needs its beat read at T + 9 from a single-port macro, while a
       frame leaving the buffers at T + 7 writes its beat at T + 9. One of the
       two is lost.
     - moderate
     - The DFI read has priority and reads both macros in one cycle. Frame
       check stages the beat and writes it in the first free cycle.
     - Run with writes at the highest rate colliding with incoming beats, every
       written line read back.
     - Pass. write_collide run, every written line read back.
   * - R7
     - With one admission a cycle, a frame following a 7-command frame has its
       first command eligible at about cycle 11, against a limit of 8. No
       admission width cures sustained traffic.
     - moderate
     - Stated reading. The limit is a pipeline latency that holds when the
       frame's first command finds no older command waiting and a free
       scheduler entry, like the read limit's "when it is oldest".
     - RTL assertion of the 8-cycle bound under that condition. Bench figure of
       the port-to-port ingress latency.
     - Pass. The RTL assertion never fired in the twelve runs; port-to-port
       figure 12 cycles (ingress_latency run).
   * - R8
     - ACT to bank 5 at cycle 100 and core reset at 101 leave bank 5 open, and
       the next ACT to it breaks the protocol. A WRA at 95 loses its data at
       105. A REF just before the reset is followed by an ACT inside tRFC.
     - serious
     - The DFI interface finishes the data of issued commands. The scheduler
       waits 1,024 cycles after the reset and issues a precharge-all before its
       first ACT.
     - Bench runs with a core reset after an ACT, after a WRA and after a REF.
       No DRAM rule broken, every WRA gets its data, and an access in the first
       cycle after the reset completes.
     - Pass. core_reset run, resets after an ACT, a WRA and a REF.
   * - R9
     - With toggle handshakes both toggles rest at 1 after a write. A ring reset
       alone clears the ring toggle and the core takes it as a new request to
       register 0 with data 0. A core reset alone repeats the last access.
     - serious
     - Four-phase level handshake, idle at reset, each side ignoring it while
       the other is in reset, held fields changed only when idle.
     - Bench runs with a ring reset and with a core reset in the middle of
       register accesses. No register changes except those requested, and an
       access in the first ring cycle after the reset completes.
     - Pass. ring run with ring and core resets in mid-access.
   * - R10
     - A read in frame N is lost during a slice reset. Only idle frames follow,
       which carry no sequence number, so no gap is seen and the host waits for
       ever.
     - serious
     - ``lnk_nak`` pulses at the last accepted frame whenever deskew regains
       lock.
     - Bench run with a slice reset during a frame followed by idle frames. The
       far-side model replays and the read completes.
     - Pass. rx_reset run; link model variant without the relock nak is caught.
   * - R11
     - In shift, test_mode bypasses all reset synchronizers, and the crossing
       check's reset scheme fails a raw reset that reaches more than a
       synchronizer.
     - moderate
     - Reset crossing entries for func, and a shift entry with the bypass as
       its reason.
     - Crossing check in both modes.
     - Pass. The crossings check passed all 11 entries in both modes in the
       whole sign-off runs of runs 04, 06 and 08, on the final netlist.
   * - R12
     - A macro clock pin loads 25 fF. Hung on a leaf built for 20 flops it takes
       the leaf from about 15 to 40 fF, the clock slew at TT from 40 to 94 ps
       against 60 ps, and the leaf delay at SS up by about 41 ps.
     - moderate
     - Macro clock pins are sinks with separate drivers, balanced to the
       registers' mean arrival or slightly early.
     - Clock tree run. Slew at each macro clock pin within 60 ps and macro
       arrivals within the skew budget, by the project's skew script.
     - Pass. Run 06 final (eco variant), extracted: SRAM clock pin slew 42.4
       to 45.0 ps at TT, arrivals 8.4 ps before to 19.1 ps after the
       registers' mean at SS, core_clk skew with the SRAM pins 73.3 ps at SS
       with OCV (44.3 ps without) by the clock script. Sign-off's clocks
       check passed all 40 items in runs 04, 06 and 08, and run 08's clock
       script gave the same figures as run 06's.
   * - R13
     - The eight regfiles draw 32 mW in about 16.7 by 134.4 um, about 14 W/mm2,
       5.5 times the block average that the IR estimate used.
     - moderate
     - Mesh and bump pitch derived from the ROB column's density, with the pairs
       split if needed.
     - IR run with the bump array as sources. Drop per rail at most 2%, and the
       worst region named in the run record.
     - Pass. Runs 06 and 08: 1.68% on VDD and 1.80% on VSS, with M5 and M6 straps at
       2.7 um, M7 to M9 at 10.8 um and each bump a 16 um pad. Run 04, on the
       sparser grid with one feed point a bump, dropped 12.2% and 10.3% at
       the lane 0 register files.
   * - R14
     - The locked cell limit of 100,000 lets the size check pass 150,000
       synthesized cells, three times the planned size.
     - moderate
     - Not changed. The limit is a ceiling against a runaway netlist, twice the
       estimate, because synthesis settings alone move the count by half. The
       planned size of about 50,000 is held by the project's own count at
       first synthesis.
     - Cell count at first synthesis, in the run record and README.
     - First synthesis 69,281 cells at depth 8; EB_DEPTH set to 6, 61,809 cells
       (specification, section 11.1).
   * - R15
     - The 8-cycle ingress limit is measured nowhere, and the limits bound
       neither utilization nor insertion nor skew.
     - serious
     - Partly fixed, with R7 for the ingress limit. Utilization, insertion and
       skew are not in the locked limits, because the command's figures count
       the bounding box and one level's registers. The project's scripts
       measure them against 52%, 350 ps and 80 ps and fail when they cannot.
     - Project scripts for utilization, insertion and skew, each seen to fail
       once on a bad input. Each latency figure printed once per run with the
       run's maximum.
     - Scripts written and each seen to fail on a bad input. Run 06 final
       (eco variant): utilization 52.27%, core_clk insertion 309.4 ps and
       skew 73.3 ps at SS with OCV (294.6 and 44.3 ps without). Run 04 had
       48.7% on an earlier, larger core.
   * - S1
     - A core reset alone leaves the far side with the old sequence numbers,
       credits and outstanding reads. Its next frame is dropped as ahead of
       sequence and the link does not recover.
     - serious
     - Restart handshake. ``lnk_restart`` is 1 from the reset until a good
       restart frame is checked. Meanwhile command frames are dropped silently
       and the far side discards its replay buffer, fails its reads, takes full
       credits and restarts at seq 0.
     - Bench run with a core reset in mid-traffic. The far-side model restarts,
       no response appears for a read from before the reset, credits match and
       new traffic completes.
     - Pass. core_reset and restart runs.
   * - S2
     - An asynchronous reset assertion reaching synchronous-reset flops at an
       arbitrary time can reset part of the DFI command register, so a
       corrupted DRAM command is driven.
     - serious
     - Two retiming flops after each reset synchronizer, so assertion and
       release are both timed from the clock.
     - Reset timed as an ordinary path in STA. Bench run asserting
       ``core_rst_n`` at many phases during traffic, every DFI cycle a legal
       command or deselect.
     - Pass. Retiming flops in every reset synchronizer. The core_reset run
       asserts the reset after an ACT, a WRA and a REF with every DFI command
       checked. In the whole sign-off runs of runs 04, 06 and 08 every setup
       path, the reset paths among them, met timing in both modes at all
       corners, and the constrained check found nothing unconstrained.
   * - S3
     - A nak is sent once per gap. When the replayed frame is corrupted again,
       no further nak comes and the link hangs.
     - serious
     - One nak when a gap opens, repeated every 1,024 core cycles while it
       stays open. Duplicates are dropped without a nak.
     - Bench run corrupting a frame and its replay. The nak repeats after 1,024
       cycles and the read completes. Duplicates counted without a nak.
     - Pass. crc_replay run, nak repeated exactly 1,024 cycles later; link model
       variant without the repeat is caught.
   * - S4
     - Writes and beats are not paired. A frame with two write slots, or a
       write slot without a beat, leaves a write without data.
     - serious
     - At most one write per frame, with its beat in the same frame. Malformed
       frames are dropped, counted and nak'd.
     - Bench run sending each kind of malformed frame. Each is counted, nak'd
       and replayed well formed, and every line reads back.
     - Pass. malformed run.
   * - S5
     - After a core reset the registers return to the default timing and
       traffic resumes with it, which breaks a DRAM that needs slower values.
     - serious
     - ``lnk_ready`` stays 0 and the scheduler idle until
       ``CTRL.TIMING_VALID`` is written to 1.
     - Bench run with a core reset and non-default timing. No DFI command
       before ``TIMING_VALID`` is set, and the DRAM model checks the new set.
     - Pass. core_reset run with a non-default timing set.
   * - S6
     - A core reset during a register access lets the core see the ring's
       request again after its reset and repeat or half-complete the access.
     - moderate
     - The core holds its reset indication until the ring node has seen it and
       lowered its request. The access ends with status ABORTED.
     - Bench run with a core reset during a ring read and a ring write. Status
       ABORTED, no register changes except those requested, and the next access
       completes.
     - Pass. ring run, status ABORTED and the next access completes.

3 Found sound
=============

The first round also recomputed the figures below and found them sound. The
falling-edge slice capture holds with up to about 600 ps of rx insertion at FF.
The marker spacing of eight frames is sufficient. The synchronizer slack is
about 930 ps on the core and 1,070 ps on the receive clocks, against 778 and
875 ps. The read return reaches the port at cycle 5 of 6 and the unloaded
ingress at cycle 6 of 8. At most 192 of the 256 request-table entries are in
use. The macros take 6,061 um2 and a 228 um east column in a core of about 121
by 243 um. The pin counts are about 812 west, 543 east and 54 south (813 west
since ``lnk_restart`` was added), and there are 19 macro clock pins. The DRAM
ceiling is one random read per three cycles, and the macro read paths take
about 240 ps with the 10% derate. The clock uncertainties and port budgets in
the limits match the targets.

4 Mutant survivors
==================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. The survivors of the draw are listed below with the test that answers
each, or the reason why no test can see it. A survivor is equivalent when the
state that it changes is never read, for any input at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Mutant
     - Change
     - Test, or why it is equivalent
     - Result
   * - 104, control
     - Stage 9 of the DFI write-data line holds its write-buffer slot instead
       of shifting it on.
     - Stage 9 carries a live slot only at a write latency of 11 or more, and
       the one run at 11 wrote one beat at a time, all in slot 0. The
       write_collide run now programs the longest write latency (31), so
       every slot passes every stage while other beats hold other slots, and
       it fails unless 8 or more beats are held at once.
     - Caught by write_collide (wrong data at the DRAM model).
   * - 4, all
     - Bit 4 of the write-buffer slot that frame check gives a read command
       (16 in place of 0).
     - Equivalent. The field is kept in the ingress queue and in admission,
       but only a write's request-table index and a WRA's DFI data use it. A
       read's index and scheduler entry take the ROB slot.
     - Survives, equivalent.
   * - 14, all
     - Bit 5 of the ROB slot that admission stores for a write (32 in place
       of 0).
     - Equivalent. The scheduler keeps the write-buffer slot for a write, and
       the request table's one reader, the ROB's tag fetch, reads only read
       entries (indexes below 128, writes sit at 128 to 191).
     - Survives, equivalent.
   * - 9, all
     - The ROB's low-half ready bit is also set by the high-half write.
     - Equivalent. The DFI interface labels the halves with its own toggle,
       which starts at the low half and is reset with the ROB, and it pops a
       read's slot only after the high half. The low bit of the slot is
       therefore already set at every high-half write, and it is cleared only
       by the drain after the high bit. A bench assertion of that held over
       7,554 high-half writes in the twelve runs; it was run on a copy and is
       not in the bench, because sign-off's mutant runs compile the bench
       against a flat netlist in which no inner name survives.
     - Survives, equivalent.
   * - 18, all
     - The read enable of the lane 1 high register file is stuck at 1.
     - Equivalent. The file's output is used only in the cycle after a
       high-half read of the drain, and in that cycle both versions hold the
       same word. The extra reads reach no output.
     - Survives, equivalent.

5 Counter clear
===============

Release 1.2 clears a counter on a ring write of 0, by an ECO on release 1.1's
database (Vendace-MRL Interface, section 7.2). The change and its ECO plan
were read against the requirements before the RTL patch was written, by a
reading that took no part in the change and tried to break it. The findings
below were met in that reading and are covered as listed. C1 to C5 were
already part of the change request, and C6 to C15 came from the reading.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - C1
     - A saturating counter could not be tested, since no run reaches 2^32
       events.
     - minor
     - The counters keep wrapping and do not saturate.
     - None needed. The interface states that a counter does not saturate.
     - Not applicable
   * - C2
     - Sign-off's equivalence check compares the ECO's netlist with a
       synthesis, which the release 1.1 netlist no longer matches.
     - serious
     - The patched copy is synthesized in a flow variant of its own, and its
       netlist is the release 1.2 configuration's synthesis netlist.
     - equiv in the release 1.2 sign-off run. Its 32 CRC state next states
       are proved by make register-equiv.
     - Open in run 09: a tool row (32 CRC state registers undecided); register-equiv proves the 32
   * - C3
     - A start cell that a repair resizes could move during legalization.
     - serious
     - The repairs see every start cell as don't-touch, so none is resized,
       and start cells are locked while the new cells are legalized.
     - frozen (placement, cells_moved) in the release 1.2 sign-off run.
     - Passes in run 09: 0 moved, 0 resized
   * - C4
     - The bench may hold twelve runs at most.
     - minor
     - The cases are records of the existing ring, core_reset and
       crc_replay runs. No run is added.
     - design and bench in the release 1.2 sign-off run.
     - Passes in run 09
   * - C5
     - The counters sit in the decode's default branch, with the timing
       registers' range (2 to 63) and timing_field set, so a clear would be
       refused during traffic.
     - serious
     - The counter branch has its own range (0 to 0), with timing_field
       cleared and writable set.
     - core_reset run: READS_DONE is cleared 30 times with TIMING_VALID at 1.
       A copy that left timing_field set failed it (status 1, expected 0).
     - Passes in run 09
   * - C6
     - The ring run has no traffic, and the core_reset run reads no ring
       records, so clears in traffic could not be written as records of
       those runs.
     - serious
     - The core_reset run reads ring records of its own
       (core_reset_accesses), in sustained reads, at rest and around its
       resets.
     - core_reset run.
     - Passes in run 09
   * - C7
     - The model marks every counter as changing, so the bench skipped the
       data check on every counter record, and a clear that answered OK
       without clearing would pass.
     - serious
     - Counter records at rest are checked exactly, and record flags give
       the bench's own count of REF commands, its prediction of READS_DONE,
       or the last value read.
     - ring and core_reset runs. All 20 control mutants of the patched RTL
       are caught.
     - Passes in run 09
   * - C8
     - A read-back in traffic cannot show that a clear took effect, and a
       ring reset during a clear of a counter at 0 has two equal outcomes.
     - serious
     - REFRESHES is held at a nonzero value with refresh off for the clears,
       the refused write and the ring resets of the ring run. READS_DONE in
       traffic is predicted from the reads returned at the DFI.
     - ring and core_reset runs. A copy that counted the event in the
       clearing cycle failed core_reset (27 where 26 was due).
     - Passes in run 09
   * - C9
     - A decode that clears the wrong counter, ignores an address bit or
       takes 0x2C to 0x2F would pass writes of 0x1234 and clears of counters
       at 0.
     - serious
     - Writes of 0 to 0x03, 0x16, 0x1F, 0x2C, 0x2F, 0x30, 0x60, 0xA0 and 0xA8
       must return ERROR and change no counter. Each counter is cleared alone
       while its neighbours hold distinct values, in core_reset and in
       crc_replay.
     - core_reset, ring and crc_replay runs. A copy with hit[3] stuck at 1
       failed crc_replay.
     - Passes in run 09
   * - C10
     - The event that a clear drops is the one held in the events register
       in the access cycle, one cycle after its source, so a bench aligned
       to the source is off by one.
     - minor
     - The interface defines the dropped event by the access cycle. The
       bench learns the offset from plain reads and judges a read-back only
       where every offset that fits gives the same count.
     - core_reset run: 27 clears judged, 7 of them in the cycle of a read
       return.
     - Passes in run 09
   * - C11
     - A clear that meets a core reset, or that is taken just after one,
       meets counters that the reset has already cleared.
     - minor
     - The cases are kept for the handshake (OK or ABORTED, data 0, no lost
       or repeated access). They are not counted as tests of the clear.
     - core_reset and ring runs.
     - Passes in run 09
   * - C12
     - The interface would still list the counters as read-only, without
       the outcomes where a clear meets an event or a reset.
     - serious
     - The register map, section 7.2 and section 8 of the interface give the
       clear, and the specification's section 5.1 notes it.
     - Read against the patch.
     - Written
   * - C13
     - Most of the fill is decap, and new fill could count as added cells.
     - minor
     - Fill gives way only where a new cell lands, and a fill cell that comes
       back in its old place keeps its name.
     - frozen (cells_added) in the release 1.2 sign-off run.
     - Passes in run 09: 464 cells added, 1,020 fill cells new
   * - C14
     - The repairs judge timing on release 1.1's extraction, in which the
       rewired nets keep their old wires.
     - serious
     - The ECO's result is extracted again, and its slack is read on that
       extraction. Sign-off extracts it afresh.
     - slack and electrical in the release 1.2 sign-off run.
     - Passes in run 09: slack unchanged from release 1.1
   * - C15
     - The twelve clear nets and 384 data nets run through one crowded
       corner, so the route could stop on pin access or exceed its bound.
     - serious
     - The route keeps its neighbours fixed. Nets that the router's check
       still marks are routed once more, and the stage stops on any marker
       that remains.
     - routing and frozen (nets_rerouted) in the release 1.2 sign-off run.
     - Passes in run 09: 1,295 nets rerouted, 0 violations

6 The 1.0 GHz grade
===================

Release 2.0 runs core_clk at 1.0 GHz in release 1.1's outline and pins
(Vendace-MRL Release 2.0 Implementation Plan). G1 to G5 were settled with the
grade's request. The plan was then read against the requirements, before the
first full run, by a reading that took no part in it and tried to break its
clocking, constraints, floorplan change, VT and grid. V1 to V12 came from
that reading, and V13 and V14 from the first clean run of the grade (run 11).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - G1
     - The bench has no gate delays, so at 1.0 ns it repeats the 0.9 GHz
       cycle figures (3.59 cycles per completion). A rate per microsecond
       taken from it would overstate the grade against the same DRAM.
     - serious
     - The throughput goal stays in core cycles. The integration notes give
       the timing set that firmware programs at 1.0 GHz and the random-read
       ceiling that it implies, and no document claims a bandwidth gain.
     - bench of the grade's configuration; integration notes, section 9.
     - Passes: run 14's bench gives 3.59 cycles a completion and 5 cycles
       from read data to response at 1.0 ns; integration notes 9.4 to 9.6
       give the set and the ceiling (250 a microsecond against 300)
   * - G2
     - A locked pending row '*' could be read as a project key, so a grade
       row would fail the lock.
     - minor
     - None needed: with '*' locked, signoff lock accepts the project's rows.
     - signoff lock in CI.
     - Passes: LOCK PASS with the project's list in tb/pending
   * - G3
     - Scaled with the clock, power reaches about 128 mW and the VSS drop
       about 2.0%, while M8, M9 and the bumps are frozen.
     - serious
     - A 0.16 um M7 pair halfway between the block's pairs, estimated at
       1.71% on VSS before routing (plan, section 7).
     - ir in the grade's sign-off run.
     - Passes: run 14's ir gives 1.54% on VDD and 1.73% on VSS at 127.3 mW
   * - G4
     - The frozen start and the abstract comparison need release 1.1's
       layout, and rebuilding it would double the run.
     - serious
     - Release 1.1's frame and abstract are committed as generated files from
       run 09's database. The frame keeps the 11 SRAMs, since the frozen
       check reads no start without a cell.
     - frozen in the grade's sign-off run; make lef-compare and
       frame-compare in make grade; lef-compare-test in CI.
     - Passes: run 14's frozen items show 0 changes, and lef-compare and
       frame-compare pass; frame-compare could not read the frame's SRAMs in
       run 11, was mended, and fails on moved pins (make frame-compare-test)
   * - G5
     - CI ran no bench of the grade.
     - minor
     - CI runs the grade's lock, design and bench, its SDC check and its
       early checks on the grade's netlist. The grade has no RTL patch of
       its own, so coverage and mutants are release 1.2's.
     - CI.
     - Passes: CI runs make ci-grade on the release commit
   * - V1
     - The closing ECO set no dont-use list, so its repairs could again put
       HB1xp67 buffers on a long net (about 300 ps on the CRC path of
       release 1.1 at 1.0 ns).
     - serious
     - The grade's ECO sessions set the flow's list and stop on an empty one.
     - The grade's final netlist holds no cell of the list's weak masters.
     - Passes: run 14's ECO added 3 hold buffers, none of a barred master
       (dont_use_check)
   * - V2
     - The grid file added no metal, leaving VSS at about 2.00%.
     - serious
     - As G3.
     - As G3.
     - Passes: run 14's ir gives 1.54% on VDD and 1.73% on VSS at 127.3 mW
   * - V3
     - The clock and crossing reports read the block's SDC, so the grade's
       crossing table would be timed at 1.111 ns.
     - serious
     - The reports take CHECK_SDC, which make grade sets, and fail on a
       missing file.
     - Crossing table of the grade with a 1000 ps period and 700 ps required.
     - Passes: doc/crossings_1ghz.rst, from run 14, times core_clk at 1000 ps
       with 700 ps required; worst 764.2 ps
   * - V4
     - No target took the grade past its ECO, and CI ran none of its checks.
     - serious
     - make grade runs the flow, ECO, sign-off run, views and own checks, and
       CI runs ci-grade.
     - make grade from a clean checkout; CI.
     - Passes: run 14, one make grade from a clean clone; CI
   * - V5
     - The plan named none of the own checks, and core_clk skew had 6.7 ps of
       margin in release 1.1.
     - moderate
     - The plan lists each own check with its limit, and make grade runs them.
     - Own checks in make grade.
     - Passes: run 14's own checks pass; core_clk skew 66.3 ps with OCV
       against 80
   * - V6
     - An exclusive fence of 221 um2 keeps the bank's gates and every buffer
       out, and the placer's regions are fragile.
     - moderate
     - The fence diverged in the placer (GPL-0305), so the registers are
       anchored through global placement only and nothing is kept out.
     - Placement of the grade: no error, legal placement.
     - Passes: runs 11, 13 and 14 placed legally with no placer error
   * - V7
     - The box was centred on all 2,138 other scheduler registers, mostly the
       request queue, not on the arbitration that reads the bank state.
     - moderate
     - The box is centred on the 128 winner registers, and the hook after
       global placement logs how far the arbitration ended from it.
     - FLW 984 line of the grade's placement.
     - Logged, not met: FLW 984 puts the bank centre 70.9 um from the
       arbitration's after the timing-driven placement, which drew the
       arbitration south-east; the core met timing all the same (run 14:
       +16.2 ps at SS, from column_open to a bank timer)
   * - V8
     - The plan's global-route criterion read as a loss, not as +38.5 ps of
       slack, and no stop stands before detailed routing.
     - moderate
     - The plan states the criterion as slack above +38.5 ps. It is judged on
       the development run, whose flow the clean run repeats exactly.
     - Global route of the development run.
     - Passes: run 14's global route kept +40.55 ps, with no overflow, before
       its detailed route
   * - V9
     - The stage budgets had no margin and left out stages.
     - moderate
     - Budgets from the longer of runs 08 and 09 for each stage, the grade run
       alone on the machine.
     - build/1ghz/logs/stages.txt of make grade.
     - Passes: run 14's stages each kept within their budgets (section 6 of
       its record)
   * - V10
     - The bench might run at its default 1.111 ns, since the grade's runs
       name no period.
     - moderate (risk)
     - None needed. Sign-off adds +period_ns of the first clock to every run,
       and its bench item reports that the runs applied 1.0 ns. A run of the
       workload ends at 24,414 ns at 1.0 ns against 27,038 ns at 1.111 ns.
       The bench's own first line still prints 1.111 ns, because it is
       written before the plusarg is read.
     - bench of the grade's configuration.
     - Passes: clock/core_clk "the runs applied 1.0 ns"
   * - V11
     - Equivalence could leave the CRC state undecided, as for release 1.2.
     - minor
     - make register-equiv against the grade's own synthesis stands ready.
     - equiv in the grade's sign-off run.
     - Passes: run 14's equiv proves all 12,874 registers against the grade's
       synthesis, so no BDD proof is needed
   * - V12
     - The plan's figures disagreed with the records (SLVT at synthesis, cell
       count, distances, how the netlists were compared).
     - minor
     - Corrected in the plan.
     - Read against the run record.
     - Written
   * - V13
     - Found by run 11: synthesis merged slice 0's Gray pointer bit 3 into
       the equal binary register write_index[3], which no crossing entry
       named, so sign-off's crossings check failed.
     - serious
     - The register is the Gray bit by construction (gray = index ^ index
       >> 1). The grade's configuration names it alone in an entry of its
       own, so that any other index bit at a synchronizer still fails.
     - crossings in the grade's sign-off run.
     - Passes: run 14's crossings; the crossing report times the bit as
       slice 0's bit 3 (132.8 ps)
   * - V14
     - Found by run 11: the frame comparison read the frame without masters
       for its SRAM instances and stopped (ODB-0421).
     - moderate
     - It writes stub masters for the database's blocks before reading the
       frame. make frame-compare-test holds a database to copies of the
       frame with core_clk and VDD moved by a track.
     - frame-compare in make grade; frame-compare-test on run 11's database.
     - Passes: run 14's frame-compare; both moved copies fail

7 Release 2.1, SRAM clocks gated
================================

Release 2.1 gates each SRAM clock pin with its macro's own enables to bring
the grade's power under 95 mW (Vendace-MRL Release 2.1 Implementation Plan).
P1 to P3 were settled with the request. The plan, the patch, the clock hooks
and the checks were then read against the requirements, before the first
full run, by a reading that took no part in them and tried to break the gate
enables, the test enable, the tree with 19 more gates, gate-level simulation,
the power estimate and the workload. R1 to R6 came from that reading, and M1
from release 2.1's first mutant draw. The results name run 20, the clean
``make low-power`` that made release 2.1, and run 17 where it left an item
open.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - P1
     - Release 2.0's hooks take every macro clock pin off its net before the
       tree and drive it with a BUFx4 from the ungated tree afterwards, so the
       19 gates would drive nothing, power would stay near 127 mW and equiv
       would fail. Without the hooks an ICGx1 drives the 25 fF pin with about
       156 ps of slew.
     - serious
     - Release 2.1 has hooks of its own (flow/pre_cts_low_power.tcl and
       flow/post_cts_low_power.tcl), read only by its variant. Each gate
       drives its pin through a BUFx4 beside the macro. scripts/
       sram_gate_check.tcl fails unless every macro clock pin has a gate of
       its own, clocked from core_clk, with an enable from the logic and its
       test enable from scan_en.
     - The gate check at the clock-tree stage and on the final database;
       make low-power-gate-check-test on release 2.0's clock-tree database;
       equiv and power in the sign-off run.
     - Passes in run 20: the gate check at the clock tree and on the final database (19 of 19); it failed on release 2.0's clock-tree database on all 19 pins (shown at the time of run 17); equiv proved in full; power 88.2 mW
   * - P2
     - Gates at the present tap add 35 to 45 ps at SS before the macro pins,
       against 13.7 ps of skew margin and +5.5 ps of hold at FF.
     - serious
     - Tap rule: the gate taps the net above the last three tree buffers and
       moves to the level whose arrival brings the pin nearest the
       registers' mean; the hook stops past 40 ps. Each tapped net gets a
       tap buffer of its own, so the gates do not load the registers'
       branch (added after run 16's clock tree, where they made one branch
       38 ps late). After run 17, tree buffers far from their leaves move
       to them, dummy loads with them, and a pin left more than 10 ps early
       gets a delay buffer (plan, section 6). Enables were budgeted (plan,
       section 5). The ROB read
       enables, which passed a 128-to-1 select, are computed from
       registered head ready bits.
     - The own clock report; hold at the macros' inputs at FF and the gate
       enables at SS (make macro-pin-timing); the sign-off run.
     - Passes in run 20: SRAM pins -9.1 to +18.8 ps from the registers' mean; core_clk skew 69.9 ps with OCV, also with the SRAM pins; hold at the SRAM inputs at least +3.1 ps at FF; gate enables at least 154.8 ps at SS. Run 17 had missed the skew by 0.1 ps (82.2 ps with the SRAM pins)
   * - P3
     - equiv and rtl compare release 2.1 only with its own synthesis and RTL,
       so a missed access would be caught by the bench alone.
     - moderate
     - Each wrapper takes its gate enables as ports and asserts at every
       rising edge that a macro enable implies its gate enable.
       make low-power-assertion-test fires the assertion on an edited copy.
       make gate-lockstep compares every ROB register file with an ungated
       twin in all twelve runs.
     - The locked bench on the RTL and both netlists; the assertion test;
       the lockstep check.
     - Passes in run 20: all twelve runs on the RTL and both netlists with every assertion held. The assertion test and the lockstep check read the RTL, unchanged since they passed at the time of run 17 (the lockstep check failing with the read gates held shut); they were not run again
   * - R1
     - The plan took the gate's enable setup as 20 ps and left out OCV. The
       ICGx1 enable setup at SS is 55 to 86 ps, and the request table's
       enable reads admission's fire, which itself reads the tag fetch.
     - moderate
     - The plan's budget table corrected (750 to 800 ps). The enables were
       read on the clock-tree trial: request table +167.8 ps, ROB read gates
       at least +113 ps, worst core endpoint +42.9 ps on an elastic-buffer
       gate. A registered superset stands ready for the request table.
     - Gate enables at SS in make macro-pin-timing and sign-off's slack.
     - Run 20: request table's enable +202.3 ps, ROB read gates at least +154.8 ps at SS; the registered superset was not needed
   * - R2
     - The tap rule could leave a pin late and nothing would stop the run.
       Its estimate leaves out the wire to the gate.
     - moderate
     - The gates are legalized before the tap is measured, the rule is
       measured again after the moves, and the hook stops if a pin lies more
       than 40 ps from the registers' mean (FLW-0998).
     - FLW-0996 lines at the clock-tree stage; the own clock report.
     - Run 20: FLW-0996 pins -11.8 to +19.3 ps at the clock tree (-9.1 to +18.8 ps routed), within 40; no stop
   * - R3
     - The gates and their buffers were set inside the macros' pin-side
       blockages, and each bank's read and write pairs on top of each other,
       and the tap was measured there.
     - minor
     - detailed_placement runs before the tap is measured.
     - check_placement at the clock-tree stage.
     - Passes in run 20: check_placement clean at the clock-tree stage
   * - R4
     - The wrapper assertions cannot fail in this design, since each gate
       enable is the very net of its macro enable, so they do not show that
       the gated macros make the same accesses.
     - minor
     - The plan and the specification say the assertion holds by
       construction and guards later changes. make gate-lockstep compares
       each gated ROB register file with an ungated twin in all twelve runs,
       and gate-level simulation of both netlists checks the data.
     - make gate-lockstep; gatesim in the sign-off run.
     - Passes: the twins read the same data in all twelve runs, and differ in
       11 of 12 with the read gates held shut
   * - R5
     - The gate check did not look at the test enable, and a tie cell behind
       a buffer on the enable would pass.
     - minor
     - The check walks the test enable to scan_en and the enable through
       buffers and inverters before its tie test. Requiring the gate and
       macro enables to share a source was not added, because repairs may
       clone their driver.
     - The gate check's PASS lines.
     - Passes on the clock-tree trial's database
   * - R6
     - The make targets that test the gate check and the stage budget check
       were read as tests of build scripts, which the requirements leave out.
     - minor
     - Kept. The project's rules require every check that it writes to be
       seen to fail once on a bad input, and the request asks for the gate
       check's failure on a database without gates.
     - make low-power-gate-check-test; make stage-times-test in CI.
     - Both fail their bad inputs as expected
   * - M1
     - Release 2.1's mutant draw catches 25 of 30 against 26. The survivors
       are release 2.0's four (section 4) and one new one on a read gate:
       its test enable stuck at 1, so the gate is always open. Like the
       older survivor ren_in stuck at 1, it changes only a pin of a register
       file whose read enable is low at the extra edges, so no output
       changes, but the set-aside analysis counts the gated clock pin as a
       change that spreads (its spread miter fails in frame 0) and the
       equivalence proof stops at its CPU limit, also with patience = 4.
     - serious
     - Listed in tb/pending with a reason that starts with 'tool:'. The
       design and the draw are unchanged, and the bench is locked, so no
       test was added. make gate-lockstep stands in: all twelve runs with
       each edit on every ROB register file beside an ungated twin give
       equal read data. The other three survivors (a constant bit in frame
       check, one in admission, and write_half stuck in the ROB's low ready
       bits) are release 2.0's equivalent mutants of section 4, which no
       test can catch.
     - mutants in the sign-off run, also with signoff 1.6d; make
       gate-lockstep.
     - Open: mutants stays failed on the pending row; signoff 1.6d left the
       same five survivors, again in run 20

8 Release 2.2, RTL mends
========================

Release 2.2 is release 2.1 with five RTL faults mended. Each was found after
layout on inputs that the Vendace-MRL Specification and the Vendace-MRL
Interface allow, and was seen at the ports at 0.9 and 1.0 GHz on release
1.2's function and on release 2.1, so releases 1.1 to 2.1 carry all five.
F6 is the placement of the synchronizers' two flops and a constraint comment.
The testbench files are locked, so each fault's run is part of a patch on
the testbench copy (patches/mends_bench.patch), as release 1.2's change was.
That patch also sets the core clock's edges at absolute times, so that the
relock run can hold core_clk and the lane clocks at exactly 9:8; at 1.111
and 1.0 ns this gives the edges of the former generator. make mends-bench
runs all seventeen runs on release 2.2's copy at 1.111 and 1.0 ns, and make
mends-bench-before runs the five new runs on the same copy without
patches/mends_rtl.patch, where each must fail. Sign-off's design check takes
at most twelve bench runs, so its bench, gate-level simulation and mutant
draw run release 1.2's twelve and not the five. Release 2.2 is run 22's
database, whose netlist sign-off's equiv and rtl tie to this RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - F1
     - tREFI 4,000, a REF at cycle X, then TREFI written to 1,024 at about
       X + 1,820 with TIMING_VALID cleared and set again. The scheduler
       decided a refresh when its count equalled the interval, so a count
       already past the new interval ran on to its 16-bit wrap: the next
       REF came at X + 66,560 (Specification, section 10.3, rule 6).
     - serious
     - The count is compared with >=, so a lowered interval that has
       already passed requests the REF at once. A TREFI write applies to
       the interval under way (Specification, section 10.3, rule 6).
     - refresh_lowered
     - Fails before the mend (no REF for 8,001 cycles against 2 x tREFI);
       passes at both periods
   * - F2
     - core_rst_n low, then rx_rst_nK low 0 to 5 core cycles after
       core_rst_n rises, or the two in the other order. A side already in
       reset as follower that got its own reset became initiator and
       cleared what it had seen of the other side's level, which stayed
       high or had fallen, so it waited for ever: lnk_restart stayed 1, or
       slice K's read side stayed in reset, until the next reset.
     - serious
     - A side keeps what it has seen of the other side's level since it
       entered reset in either role (Specification, section 2.5, rule 1).
       A slice reset shortly before a core reset can still cost one
       overflow before the relock, as the specification states.
     - reset_overlap: both orders at offsets 0 to 5 core cycles on each
       slice
     - Fails before the mend (lnk_restart still 1 after the later release);
       passes at both periods
   * - F3
     - READ_LATENCY 31, a 32-cycle PHY delay and an RDA every two cycles
       keep 33 reads between their RDA and their second data word. The
       in-flight read FIFO held 32 and nothing held an RDA back, so its
       assertion fired, and without it read 6 was never answered.
     - serious
     - The FIFO holds 34 entries, enough for the legal extremes, and the
       specification gives its depth and why (sections 7.1 and 10.3, rule 8).
     - read_in_flight: the longest latency and PHY delay, ACT and RDA every
       two cycles over ten banks
     - Fails before the mend (the FIFO's assertion); passes at both periods
   * - F4
     - No skew, core_clk and every rx_clkK at exactly 9:8, one slice reset
       at a time. Deskew popped every head in the drain's last cycle, so a
       marker reaching its head then was lost, and it counted a refusal as
       soon as any head held a marker with the spread past the limit. At 2
       of 12 phases the link never locked again, refusing once a marker
       period.
     - serious
     - The drain's last cycle keeps a marker at its head. A refusal is
       counted once every slice has shown a marker within a window of 12
       core cycles without a lock, and then every head is discarded
       (Specification, section 4.2).
     - relock: 9:8 clocks at 12 phases with each slice reset in turn, and a
       4-lane-cycle skew that must be refused once a marker period
     - Fails before the mend (LOCK_REFUSED at no skew); passes at both
       periods, the 4-lane-cycle skew refused 40 to 41 times in 40.0 to 44.2
       marker periods. Skews of 5 to 7 lane cycles were not run
   * - F5
     - Every timing parameter at its minimum, tREFI 1,026, random traffic,
       and CTRL written to 1 and back to 3 around a due refresh. The REF's
       registered ready bit outlived the pending request, which dropped
       when REFRESH_EN cleared, while ACTs were held back only by the
       pending request: a REF and an ACT were picked together, and the REF
       went out with the ACT's bank and address while the bank was marked
       open.
     - serious
     - A refresh request pending when REFRESH_EN clears stays pending, and
       no ACT is picked, until its REF issues; an assertion holds that a
       REF is picked only while a request is pending (Interface, section 8;
       Specification, section 10.3, rule 6).
     - refresh_disable: 48 clears around due refreshes at each period
     - Fails before the mend (the scheduler's assertion); passes at both
       periods. The faulty cycle is met in 4 of the 48 attempts
   * - F6
     - No flow step keeps a synchronizer's two flops together; run 17
       placed slice 0's write-pointer stages apart behind an INVx1 (695.2
       ps against 700). The constraints' comment said that the Gray
       pointer's 500 ps bound on each bit keeps the bits' spread within
       100 ps, which a bound on each bit does not do.
     - moderate
     - Release 2.2's flow, like release 2.1's, bounds each first-to-second
       path at 150 ps in the flow's constraints alone, so that the repairs
       keep the two stages together; the crossing report measures every
       synchronizer after routing. The comments in both constraint files
       and the specification's crossing table say that the bound is on
       each bit and the spread is measured, not bounded.
     - The crossing report on the final database (own checks).
     - Run 22: every synchronizer at least 753.8 ps against 700 (slice 0's
       write reset level), the write pointers at least 853.3 ps; Gray
       pointer bits at most 137.9 ps, spread at most 60.8 ps
   * - F7
     - A reading of the mended RTL for the same three causes elsewhere
       (counters compared for equality with a programmable value, buffers
       sized short of the legal extremes, registered flags that outlive
       the condition that closes another class) found one case: the
       scheduler's derived spacings are registered one cycle after the
       timing registers, and refresh goes on while TIMING_VALID is 0. A
       REF picked in the cycle after a TRFC write's access cycle loads the
       former tRFC (a wrapped copy of the scheduler saw REF and ACT 312
       cycles apart with 1,023 written). No other case was found in the
       timers, widths, queues and flags read.
     - minor
     - No RTL change. The ring is asynchronous to the core, so no port
       input sets a write's access cycle, and the write's response leaves
       the core after the new value is in force. The specification now
       says when a timing write is in force: for commands picked from the
       second cycle after its access cycle, a command picked earlier
       keeping the values in force at its pick (section 10.4). The locked
       bench's DRAM model checks a spacing against the value at the later
       command, which is stricter than section 10.3 and would fail a legal
       case (a REF under tRFC 312, TRFC raised, an ACT 400 cycles later);
       no run of the bench changes the set with a REF outstanding.
     - The reading; no run.
     - Listed; not tested
   * - M2
     - On release 2.2's RTL sign-off's mutant draw catches 24 of 30. Beside
       M1's five survivors, mutant 28 inverts the end of deskew's drain, so
       that a search starts only once some buffer holds two words. With
       every buffer at one word or less at a loss of lock, the markers of
       the next set are held while still draining and then discarded, and
       lock returns one marker period late. No run of the twelve loses
       lock with the buffers that low.
     - moderate
     - The relock run slips all four lanes by one word together after its
       slice resets, at each of its 16 settings, and requires lock again
       within one marker period and four core cycles. Sign-off's design
       check takes at most twelve runs, so its draw does not run it.
     - make mends-drain-test (in CI) applies the mutant's edit to a copy
       and requires, at each period, the relock or the search run to fail
       (section 9); mutants in the sign-off run.
     - On release 2.2's RTL the relock run failed on the edited copy at
       both periods (lnk_ready low 39.0 ns against a limit of 24.0 at 1.0
       ns). On release 2.3's the relock run fails at 1.0 ns and passes at
       1.111 ns, where the search run fails. Sign-off's draw counted 28 as
       a survivor on release 2.2: mutants stayed open on its pending row
       (M1). On release 2.3's RTL the draw catches 28 with the skew run
       (section 9)

9 Release 2.3, deskew's search
==============================

Release 2.3 is release 2.2 with one more deskew fault mended. Release 2.2
mended the refusals at no skew and the relock that never came at 9:8, but a
search still went on after held markers had been discarded, and counted
refusals at a tolerated skew at 0.9 GHz. The fault was seen at the ports on
release 2.2's RTL, and releases 1.1 to 2.2 carry it. Its runs are part of
the testbench copy's patch (patches/mends_bench.patch) beside the mends'
runs, and make search-bench-before runs them on release 2.2's RTL, where
each must fail at 1.111 ns. As in section 8, sign-off's bench, gate-level
simulation and mutant draw run release 1.2's twelve runs and not these.
The mutant draw on release 2.3's RTL catches 25 of 30, in CI on commit
8674cb1 and in the sign-off run of release 2.3 (run 24): mutant 28, deskew's drain end inverted, which release 2.2's draw
left alive (section 8, M2), is caught by the skew run of the twelve, and
the survivors are release 2.1's five (4, 9, 13, 14 and 18).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Result
   * - F8
     - core_clk at 1.111 ns, slices delayed by 3, 1, 1 and 1 lane cycles in
       one phase, then slice 2's delay changed from 1 to 3 while locked; or
       no skew, rx_rst_n2 pulsed for 64 lane cycles and slice 0's marker
       left out of the next group. Held markers discarded for the spread
       left the words written behind them in their buffers, and the search
       went on. At 0.9 GHz that excess drains at one word in about nine
       cycles, so the next group reached its heads late, the spread read
       larger than the skew, and LOCK_REFUSED counted. A drain that ended
       inside a marker group split it in the same way.
     - serious
     - A search whose 12-cycle window closes without a lock or a refusal
       discards every head and drains, whatever discarded its markers. A
       drain ends only after 7 core cycles in which no marker left any
       buffer, so that every search starts between two marker groups
       (Specification, section 4.2). Each half alone fails the search
       runs: without the gap a drain ends inside a group and lock stayed
       away for 10 marker periods, and without the drain at the window's
       close the resets were refused.
     - search: 12 phases of 16 slips of slice 2 between delays 1 and 3, 4
       phases of 24 resets of slice 2 with slice 0's marker left out, and
       skews of 4 to 7 lane cycles. search_random: 40 random tolerated
       lane sets of 12 slips, resets and missing markers each, at exactly
       9:8
     - Both fail on release 2.2 at 1.111 ns (11 of search_random's 480
       cases refused) and pass at 1.111 and 1.0 ns on release 2.3: no
       refusal in 780 cases at each period, lock again within 37.8 ns of a
       slip and 86.0 ns of a release
   * - W1
     - core_clk at 1.111 ns, two lanes 5 or 6 lane cycles behind the other
       two, all four at one phase (0.50 ns at 5, 0.20 ns at 6). The leading
       slices hold their markers until the spread passes the limit and
       gather about two words beyond the drain's one, which the drain
       after the refusal removes at one word in nine cycles, close to a
       whole marker period, so at some phases the next group passes during
       the drain.
     - minor
     - None. Release 2.2 has the same fault at the same phases. A drain
       that ended at two words would be shorter, but the search would then
       start with a word ahead of a marker, which section 4.2's bound on
       the measured spread does not allow for.
     - refusal_rate: skews of 4 to 7 lane cycles at four phases, by make
       refusal-rate, outside CI.
     - Fails at 1.111 ns on release 2.3 (12 and 11 refusals in 20 marker
       periods) and on release 2.2 (15 and 14); the other 14 cases count
       20 or 21, and every case at 1.0 ns. A listed miss
   * - W2
     - Lock after a slice reset with a marker left out takes longer than on
       release 2.2, since the search waits for a drain and a 7-cycle gap
       where release 2.2 went on searching.
     - minor
     - None; the bound is 5 marker periods (100 ns).
     - search and search_random
     - At most 86.0 ns after a release at 9:8 (release 2.2: 70.8 ns in the
       same cases); at most 92.6 ns in a probe outside the testbench copy
       that dropped a marker two groups after the release
   * - W3
     - The locked testbench's ring host drives its first byte
       DRIVE_NS after the call. A read started exactly DRIVE_NS before a
       ring clock edge sends that byte twice, and the block answers another
       address.
     - minor
     - The search runs start each register read at a falling ring clock
       edge. The host is locked and unchanged.
     - Seen in a trial of the search run on a half-mended copy; no run of
       the twelve was seen to meet it.
     - Listed
