==============================================================
Run 22: release 2.2, the RTL mends laid out by make low-power
==============================================================

1. Setup
========

Run 22 is one ``make low-power`` started at 00:43:11 UTC in a fresh clone of
commit 7eee003 with an empty build folder, at the thread counts that the flow
and the ECO pin (8), on the machine kind of runs 14 and 20 (15 cores). Its
sources are release 2.1's gated copy with ``patches/mends_rtl.patch`` on top,
the five RTL mends of the Vendace-MRL Design Review, section 8 (F1 to F5), and
its testbench copy carries the mends' runs (``patches/mends_bench.patch``).
The flow, clock hooks, grid and budgets are release 2.1's (run 20). The
Gray pointer comments in both constraint files changed at that commit, and
they are inputs of every stage. CI ran beside the run's synthesis, floorplan
and placement (00:45 to 01:00, four cores), and the layout picture was drawn
from the ECO's database beside the views (02:47, one thread). The run ended
at 03:04:12 with LOW POWER TARGET PASSED, after 2 h 21 min.

Commit bd2565c, after the run's start, added a check to the relock run of
the testbench copy (all four lanes slipping together) and make
mends-drain-test. Sign-off runs release 1.2's twelve runs and not the
relock run, and the RTL and the twelve runs are unchanged, so the run stands
for that commit too.

2. Verdict
==========

The sign-off run gave::

    SIGNOFF OPEN vendace_mrl_1ghz_low_power (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the mutant draw on its 'tool:' row in ``tb/pending``:
24 of 30 caught (one proved equivalent, one set aside and redrawn), the
control draw 20 of 20. The survivors are run 20's five (4, 9, 13, 14 and 18)
and 28, deskew's drain end inverted, which the twelve runs do not catch (the
Vendace-MRL Design Review, section 8, M2). The run read the row's text as it
stood at commit 7eee003, which named run 20's draw; the text now gives this
draw.

``equiv`` proved the final netlist equal to release 2.2's own synthesis in
full (578 of 578 outputs, 12,907 of 12,907 registers' next states, 12,888
clocks and resets, 1,773 of 1,773 macro inputs). ``rtl``, ``bench`` and
``gatesim`` passed: the twelve runs on the mended RTL and on both netlists,
from three random starts and all ones. Coverage was 99.0% of lines and 98.0%
of branches. ``[frozen]`` held the release to release 1.1's frame with 0
changes in ports, pins, pin order and outline. ``power`` read 88.50 mW
against the goal of 95 mW. The run wrote release 2.2's 16 figures to its
clone's ``runs/signoff.csv`` under ``vendace_mrl_1ghz_low_power``, in place
of run 20's.

The target's own part passed as a whole (``extras``: own checks 0, gates 0,
frame 0, ECO cells 0, views 0, abstract 0), and the stage times passed
(section 6).

3. Worst paths
==============

From sign-off's timing checks, with 5% OCV:

=====  ======  ===================================================  ==========
Mode   Corner  Worst path                                           Slack (ps)
=====  ======  ===================================================  ==========
func   SS      setup: ``u_scheduler.group_write_timer[1][1]`` to    +30.6
               ``u_scheduler.act_wins_both[11]``
func   TT      setup: ``rx_marker0`` to its capture flop            +129.9
func   FF      setup: ``rx_marker0`` to its capture flop            +117.7
shift  SS      setup: a slice 1 entry to ``u_deskew.word_data``     +242.9
both   FF      hold: ``u_frame_check.wb_write_data[99]`` to         +5.5
               ``wb_write_data[232]`` on the scan input
both   TT      hold: the same path                                  +14.2
both   SS      hold: ``u_rx_slice2.write_initiator`` to an entry's  +20.6
               scan input
=====  ======  ===================================================  ==========

``make macro-pin-timing``, run on the ECO's database with the flow's
extraction after the run ended, read every SRAM clock gate's enable at
least +161.0 ps of setup at SS and +140.2 ps of hold at FF, and hold at
every SRAM input at least +6.2 ps at FF (run 20: +154.8, +153.5 and +3.1).

The setup path is the class that bound releases 1.1 and 2.1, the bank and
group timers into the arbitration's ``act_wins_both``; it keeps 21.7 ps less
than run 20's. The flow left +30.6 ps of setup at SS and +4.7 ps of hold at FF in
shift; the closing ECO added one hold buffer in shift and rerouted 4 nets. The
worst slew, 318.9 ps at SS, is inside the limit of 320 ps.

4. Power and IR drop
====================

Sign-off's power check read 88.50 mW at TT on the whole workload run, 0.30
mW more than run 20's 88.20. Its IR check read 0.94% (6.58 mV) on VDD and
1.05% (7.37 mV) on VSS, both at lane 2's high-half reorder-buffer SRAM
(run 20: 0.94% and 1.08%). SLVT is 5.66% of cells (run 20: 4.98%). Power
and drop rest on the SRAMs' typical-only views and are estimates.

5. Own checks
=============

The own checks read the ECO's database with the flow's extraction of it,
which gives the crossings the same figures as sign-off's extraction.

==========================================  ==========================================
Check                                       Run 22 (run 20)
==========================================  ==========================================
core_clk insertion and skew, SS with OCV    303.2 ps and 73.4 ps, limits 350 and 80
                                            (320.3 and 69.9); 45.1 ps without OCV
core_clk skew with the SRAM clock pins      73.4 ps with OCV at SS (69.9); 44.7 at FF
rx_clk0 to rx_clk3, SS with OCV             176.8 to 199.1 ps, skew 40.5 to 59.8 ps
                                            (179.5 to 183.2, 40.3 to 44.5)
SRAM clock pins                             slew 42.1 to 44.8 ps at TT; -9.3 to +5.0
                                            ps from the registers' mean at SS
                                            (-9.1 to +18.8)
Gray pointer bits, SS with OCV              worst 137.9 ps, spread at most 60.8 ps
                                            (145.7 and 63.3)
synchronizer first to second stage          worst 753.8 ps (slice 0's write reset
                                            level) against 700 (784.7); write
                                            pointers at least 853.3; at least
                                            1,106.2 (rx) and 3,773.0 (ring)
SLVT share                                  5.66%, limit 28% (4.98%)
utilization                                 52.28% with taps, 52% within 2 points
scan flush, four-state reset                16 chains pass; no control output
                                            unknown
gate check                                  19 of 19 SRAM clock pins, at the clock
                                            tree and on the final database
frame, abstract, ECO cells, views           all pass
==========================================  ==========================================

The clock hook at the tree stage: FLW-0986 bounded 6 synchronizers at 150
ps; FLW-0984 and FLW-0985 moved 8 buffers that drive only leaf buffers, with
2 dummy loads; FLW-0983 kept a delay buffer at 2 of 2 early SRAM clock pins;
FLW-0997 moved none of the 19 gates, on 5 tap buffers, with the pins -8.3
to +5.6 ps from the registers' mean of 299.4 ps on placement's estimate.

The skew rose 3.5 ps against run 20 with a mean arrival 14.7 ps earlier
(265.4 ps against 280.1 without OCV), within both limits; the SRAM clock
pins lie inside the registers' span. The worst synchronizer lost 30.9 ps
against run 20 and keeps 53.8 ps over its limit.

The port table (``doc/port_table_low_power.rst``), the crossing table
(``doc/crossings_low_power.rst``, on sign-off's extraction) and the layout
picture (``doc/layout_2_2.png``, ``doc/layout_small.png``) come from this
run's views and database.

6. Stage times
==============

``scripts/stage_times.py`` on the run's stage log, with the budgets of the
Vendace-MRL Release 2.1 Implementation Plan, section 9:

=====================================  =======  =======  =======
Stage                                  Budget   Run 22   Run 20
=====================================  =======  =======  =======
synthesis                              8        3.8      2.5
floorplan                              8        3.1      2.0
placement                              15       14.4     11.1
clock tree                             12       7.9      6.2
route                                  72       61.0     66.6
final report and GDS                   8        6.0      6.4
closing ECO                            30       22.3     28.7
views and own checks                   25       15.7     16.6
sign-off run, beside them              25       22.5     21.9
total                                  180      141.0    145.5
=====================================  =======  =======  =======

STAGE TIMES PASS. Synthesis, floorplan and placement ran beside CI, and
the placement came within 0.6 minutes of its budget.

7. Weaknesses
=============

- The placement came within 0.6 minutes of its budget beside CI, and the
  sign-off run within 2.5 minutes of its own.
- Setup at SS keeps +30.6 ps, 21.7 ps less than run 20, on the arbitration
  class; the worst slew is 1.1 ps inside its limit.
- Hold at FF keeps +5.5 ps on a scan input.
- Sign-off's bench, gate-level simulation and mutant draw run release 1.2's
  twelve runs, not the mends' five, since its design check takes at most
  twelve; the five run on the RTL alone (make mends-bench). ``equiv`` and
  ``rtl`` tie the netlists to that RTL.
- Mutant 28 survives sign-off's draw; the relock run catches it (make
  mends-drain-test) but is not among the runs that the draw uses.
