==============================================================
Run 17: release 2.1 from one make low-power, two own checks missed
==============================================================

1. Setup
========

Run 17 is one ``make low-power`` started at 01:39:38 UTC in a fresh clone of
commit ade9b14 (the tap buffers of run 16) with an empty build folder, at the
thread counts that the flow and the ECO pin (8), on the machine kind of run
14 (15 cores). Until its closing ECO it had the machine to itself, apart from
the project's clock report and short probes of two threads on its final
database. A clock-tree trial of eight threads ran in the working tree beside
its closing ECO (03:07 to 03:15 and 03:33 to 03:41), and run 18 started
beside its sign-off run at 03:25 at low priority. It ended at 03:40:55 with
LOW POWER TARGET FAILED: extras, after 2 h 1 min: the flow, the ECO, the
sign-off run, the views, the gate check, the frame and abstract comparisons
and the stage budgets passed, and two own checks failed (section 5).

2. Verdict
==========

The sign-off run gave::

    SIGNOFF OPEN vendace_mrl_1ghz_low_power (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the mutant draw on its 'tool:' row in ``tb/pending``
(Vendace-MRL Design Review, section 7, M1): 25 of 30 caught against 26, with
the control draw at 20 of 20. The run wrote release 2.1's 16 figures to its
clone's ``runs/signoff.csv`` under ``vendace_mrl_1ghz_low_power``. ``equiv``
proved the final netlist equal to release 2.1's own synthesis in full (578 of
578 outputs, 12,883 of 12,883 registers' next states, 12,864 clocks and
resets, 1,773 of 1,773 macro inputs). ``rtl``, ``gatesim`` and ``bench``
passed, so the locked bench passes on the gated RTL and on both netlists, with
every wrapper's assertion held in all twelve runs. ``[frozen]`` held the
release to release 1.1's frame with 0 changes in ports, pins, pin order and
outline. ``power`` read 88.23 mW against the goal of 95 mW.

3. Worst paths
==============

The worst setup and hold path of each clock in each mode and corner, from
sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), with 5% OCV. In shift every clock runs at 10 ns, so only its
hold is shown; its hold paths are those of func. The group ``path delay``
holds the crossings bounded by set_max_delay.

=====  ======  ===========  ==========  ================================================================
Mode   Corner  Clock        Slack (ps)  Worst path
=====  ======  ===========  ==========  ================================================================
func   SS      core_clk     +47.0       ``g_bank[4].u_bank.act_timer[2]`` to ``u_scheduler.act_wins_both[3]``
func   SS      rx_clk0..3   +68.9 to    ``capture_valid`` (falling edge) to an entry's clock-gate enable
                            +115.3      (rising edge); rx_clk1 worst
func   SS      ring_clk     +1,424.2    ``ring_in_valid`` (port, 2.0 ns budget) to ``u_ring_node.req_wdata[21]``
func   SS      path delay   +315.3      ``u_rx_slice3.g_entry[1].entry[128]`` to ``u_deskew.word_data[430]``
func   TT      core_clk     +310.5      as at SS
func   TT      rx_clk0..3   +131.3 to   ``rx_validK`` and ``rx_markerK`` at the port to their capture flops
                            +132.9
func   FF      core_clk     +415.4      ``dfi_rddata[233]`` at the port to ``return_data[233]``
func   FF      rx_clk0..3   +118.9 to   ``rx_validK`` and ``rx_markerK`` at the port to their capture flops
                            +120.3
shift  SS      all          +315.3      the bounded crossing of func; the chains keep +394.3 (rx_clk0,
                                        ``scan_in[11]``) and more
=====  ======  ===========  ==========  ================================================================

====  ======  ===========  ==========  ================================================================
Mode  Corner  Clock        Hold (ps)   Worst path
====  ======  ===========  ==========  ================================================================
both  FF      core_clk     +5.1        ``u_dfi_interface.rob_write_data[60]`` to the write data of lane 0's
                                       high-half SRAM
both  FF      rx_clk0..3   +7.4 to     entry to entry within a slice; rx_clk2 worst
                           +10.2
both  FF      ring_clk     +10.7       ``ring_in_data[0]`` at the port to ``req_wdata[24]``
both  TT      core_clk     +14.3       ``fifo_slot[16][3]`` to ``fifo_slot[16][2]`` on the scan input
both  SS      rx_clk2      +20.9       ``u_reset_sync_rx2.rst_n`` to an entry's scan input
====  ======  ===========  ==========  ================================================================

The SRAM clock gates' enables are timed by sign-off with the rest and are not
among the five worst paths of core_clk. ``make macro-pin-timing`` read them
one corner a session on the ECO's database and extraction:

==========================================  ================  ================
SRAM clock gate enables                     Setup at SS       Hold at FF
==========================================  ================  ================
reorder buffer read gates (8)               +170.5 to +530.1  +156.7 to +238.9
reorder buffer write gates (8)              +357.9 to +528.3  +145.4 to +205.6
request table                               +212.1            +159.0
write buffer (2)                            +478.4, +494.1    +171.9, +155.7
==========================================  ================  ================

Causes:

* core_clk at SS. The bank timers feed the arbitration's ``act_wins_both``,
  the class that bound release 1.1. Release 2.0's worst path, from
  ``column_open`` through 242 ps of buffers to the bank timers (+16.2 ps in
  run 14), is no longer among the worst five, so the copy of that register
  for each group of banks was not needed and was not made.
* rx clocks at SS. As in release 2.0: the capture flop takes the falling
  edge and its clock gate's enable the next rising edge, half a cycle less
  the duty-cycle allowance.
* Hold at FF. The SRAMs' data and address pins need about 50 ps of hold.
  The macro pins stand within 21 ps of the registers' mean (section 5), and
  the ECO's 3 hold buffers left every SRAM input at +5.1 ps or more, against
  release 2.0's +5.5 ps.
* Gate enables. The lowest, lane 3's low-half read gate at +170.5 ps, is the
  registered head ready bit through the read select's buffers; every enable
  keeps over 170 ps at SS, so none needed a further register.

4. VT, power and IR drop
========================

As in release 2.0, SLVT stays where synthesis and the repairs put it: 3,421
of 69,413 cells (4.93%, limit 28%), with 20,322 LVT (29.28%) and 45,670 RVT
(65.79%) (``scripts/vt_share.tcl``).

Sign-off's power check read 88.23 mW at TT on the whole workload run
(24,414 ns), against 127.3 mW in run 14:

==========================  =========  =========
Group (mW)                  Run 14     Run 17
==========================  =========  =========
macros                      98.3       59.4
sequential                  13.2       13.2
clock tree                  9.1        9.0
combinational               6.7        6.7
total                       127.3      88.2
of it leakage               1.5        1.5
==========================  =========  =========

The macros' 59.4 mW are the specification's fixed 45.6 mW and 13.8 mW from
their Liberty, of which the clock pins' energy is 12.3 mW. Each macro's
clock-pin activity on the workload, from its internal power in sign-off's
``power/instances.tsv`` over 2.69 mW a free-running pin:

============================================  =========  ==========  ==========
Macro                                         Pins       Activity    Internal
============================================  =========  ==========  ==========
reorder buffer, 8 register files              rclk, wclk 0.254       1.367 mW each
request table                                 clk        0.508       1.366 mW
write buffer, 2 macros                        clk        0.000       0
============================================  =========  ==========  ==========

These match the estimate before layout (0.252, 0.503 and 0, 12.19 mW on the
19 pins; ``make low-power-activity``). The rest of the report was read for
further cuts. Sequential power is the flops' own clock pins, about 1.1 uW a
flop, spread over 12,864 registers: the largest banks are the ingress
queue's entries (1,440 flops, 1.69 mW), deskew's word data (0.72 mW), frame
check's beat and write-buffer data (0.64 mW each), and the response and DFI
return data (0.41 mW each), which load on most cycles of this workload.
Gating them would need clock gates that the flow does not infer and further
RTL change, for at most a few milliwatts; with the goal met by 6.8 mW, none
was attempted.

Sign-off's IR check read 0.94% (6.56 mV) on VDD, at lane 2's high-half
reorder-buffer SRAM, and 1.09% (7.61 mV) on VSS, at a tap buffer beside lane
3's gates, against 1.54% and 1.73% in run 14. The M7 pair stays (Vendace-MRL
Release 2.1 Implementation Plan, section 8). Power and drop rest on the SRAMs'
typical-only views and are estimates.

5. Own checks, comparisons and views
====================================

==========================================  ==========================================
Check                                       Run 17
==========================================  ==========================================
core_clk insertion and skew, SS with OCV    317.4 ps and 80.1 ps, limit 80: FAIL
                                            (302.3 and 49.5 ps without OCV)
core_clk skew with the SRAM clock pins      82.2 ps with OCV at SS: FAIL; 71.1 at FF
rx_clk0 to rx_clk3, SS with OCV             179.5 to 183.4 ps, skew 40.3 to 44.3 ps
SRAM clock pins                             slew 42.4 to 45.3 ps at TT; -21.0 to +19.6 ps
                                            from the registers' mean at SS
Gray pointer bits, SS with OCV              worst 145.0 ps, spread at most 62.3 ps
synchronizer first to second stage          slice 0's write pointer 695.2 ps against
                                            700: FAIL; every other one at least
                                            776.3 (core), 1,087.8 (rx), 3,765.8 (ring)
SLVT share                                  4.93%, limit 28%
utilization                                 52.33% with taps, 52% within 2 points
scan flush                                  16 chains, every bit out as shifted in
four-state reset                            no control output unknown
gate check                                  19 SRAM clock pins, each behind a gate of
                                            its own
==========================================  ==========================================

The skew. The 140 registers below seven leaf buffers on the east edge (x 115
to 124 um, y 114 to 126 um) were the latest of the tree by 13 ps. Their
parent, ``clkbuf_6_31__f_core_clk``, lay 28 um west of them across the
reorder buffer's lane 2 and 3 macros, and its routed net of 105 um took 39
ps to reach them, where a leaf's input net takes about 20 ps elsewhere. The
tree builder left five such buffers, which drive only leaf buffers, more
than 20 um from their loads. The placement estimate at the clock tree did
not show this branch as late, since it sees no detour. Without it the latest
registers stand at about 300 ps, which would bring the skew to about 65 ps.
The earliest SRAM clock pin, the request table's at -21.0 ps, adds 2.1 ps
in the check that counts the pins.

The synchronizer. Slice 0's write pointer synchronizer has its two stages
apart: the first stage's SDFHx1 drives an INVx1 with 8.5 fF of wire to the
second, at 145 ps of slew, so the data path takes 208 ps, and the second
stage's clock comes 28 ps earlier than the first's with OCV. The repairs
saw 695 ps of positive slack and had no reason to size it.

``make lef-compare`` found the abstract equal to release 1.1's, ``make
frame-compare`` the final database equal to release 1.1's frame, and
``scripts/dont_use_check.py`` none of the ECO's 5 added cells of a barred
master. The views in ``build/views_low_power`` were each written in a
session of their own and read back.

6. Stage times
==============

``scripts/stage_times.py`` on the run's stage log, with the budgets of the
Vendace-MRL Release 2.1 Implementation Plan, section 9:

=====================================  =======  =======
Stage                                  Budget   Run 17
=====================================  =======  =======
synthesis                              8        2.4
floorplan                              8        1.8
placement                              15       10.2
clock tree                             12       5.2
route                                  60       56.6
final report and GDS                   8        5.2
closing ECO                            30       21.1
views and own checks                   25       13.8
sign-off run, beside them              25       18.8
total                                  180      121.3
=====================================  =======  =======

STAGE TIMES PASS. The route took 56.6 of its 60 minutes: global route 7.8
and detailed route 48.5, with the router's first iteration at 15 minutes.

7. What followed
================

Run 18 (commit 4d53b71) moved the far buffers of section 5 to their loads'
centre before the gates were hung. Its synthesis ran beside run 17's sign-off
run at low priority and took 8.6 minutes against its budget of 8, and it was
stopped in its placement, to start again with a synchronizer bound as well.
Run 19 (commit 67f245b) carried both steps: its synchronizer kept 791.4 ps,
but the buffer rule passed by the one buffer that made the skew, and the
skew read 80.8 ps (``runs/19_low_power_steps.rst``). Both steps came out
again (commit 0e70330). Run 20 (commit 63daba1) carried the synchronizer
bound, a buffer move that looks past dummy loads and a delay buffer for
early SRAM clock pins, met every own check and became release 2.1's run
(``runs/20_low_power_release.rst``).
