=====================================================================
Run 24: release 2.3, deskew's search mend laid out by make low-power
=====================================================================

1. Setup
========

Run 24 is one ``make low-power`` started at 05:54:53 UTC in a fresh clone
of commit 8674cb1 with an empty build folder, at the thread counts that the
flow and the ECO pin (8), on a machine of the kind of runs 14 to 22 (15
cores, 48 GB). Its sources are release 2.2's gated copy with
``patches/deskew_search.patch`` on top, the search mend of the Vendace-MRL
Design Review, section 9 (F8), and its testbench copy carries the mends' and
search runs (``patches/mends_bench.patch``). The flow, clock hooks, grid and
budgets are release 2.2's (run 22).

Run 23, the same target from a fresh clone of commit a619bd9, was ended in
its detailed route when the machine was replaced, after a global route with
no overflow and positive setup slack; its build folder was lost. The
commits between a619bd9 and 8674cb1 change the testbench copy's patch (the
search_random and refusal_rate runs and a lane driver that can leave out a
marker), ``mk/`` and the design review; the RTL, constraints and flow
scripts are run 23's, and sign-off's bench runs release 1.2's twelve runs.

CI ran beside the route (06:28 to 06:43, four cores, 904 s, passed). The
flow reached the closing ECO, whose rule check stopped the stage at
07:53:38 (section 3). The check was changed at commit d10aeaa, the clone
was brought to that commit, and ``make low-power`` was started again in the
same build folder at 08:13:45. Every stage before the ECO had the same
content hash and was not run again; the ECO ran from the start on the same
final database. The target ended at 08:58:35 with SIGNOFF OPEN on the
mutant row alone and LOW POWER TARGET FAILED on the stage budget check
alone, which the second start leaves without the stages before the ECO
(section 6).

2. Verdict
==========

The sign-off run gave::

    SIGNOFF OPEN vendace_mrl_1ghz_low_power (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the mutant draw on its 'tool:' row in ``tb/pending``:
25 of 30 caught (one proved equivalent, one set aside and redrawn), the
control draw 20 of 20. The survivors are release 2.1's five (4, 9, 13, 14
and 18). Mutant 28, deskew's drain end inverted, which survived release
2.2's draw, is caught by the skew run. The run read the row's text as it
stood at commit 8674cb1, which named release 2.2's draw; the text now gives
this draw.

``equiv`` proved the final netlist equal to release 2.3's own synthesis in
full (578 of 578 outputs, 12,910 of 12,910 registers' next states, 12,891
clocks and resets, 1,773 of 1,773 macro inputs). ``rtl``, ``bench`` and
``gatesim`` passed: the twelve runs on the RTL with the search mend and on
both netlists, from three random starts and all ones; ``rtl`` left 32 next
states of the CRC state register to 20,000 random cycles, as on every
release. Coverage was 99.0% of lines and 98.0% of branches. ``[frozen]``
held the release to release 1.1's frame. ``routing`` found 0 violations,
opens and shorts, and ``drc`` passed. ``power`` read 88.50 mW against the
goal of 95 mW. The run wrote release 2.3's 16 figures to its clone's
``runs/signoff.csv`` under ``vendace_mrl_1ghz_low_power``, in place of run
22's.

The target's own part passed as a whole (``extras``: own checks 0, gates 0,
frame 0, ECO cells 0, views 0, abstract 0).

3. Closing ECO and its rule check
=================================

Before the ECO, hold at FF was +1.55 ps in both modes, under the ECO's
margin. The shift pass inserted 20 hold buffers and 3 buffers of its
repairs; 45 nets changed, 23 cells were new, resized or moved, and 71 nets
were routed again in the copy, two leaf nets of core_clk among them, since
their M2 wires lay over a new cell. The copy's own route ended with no
marker.

The first ECO's rule check (``flow/eco_check.tcl``) then stopped the stage
with FLW-0975 on four markers of ``clknet_leaf_314_core_clk`` on M3 at
(123.660, 19.949) to (123.678, 19.963) um: a Metal Spacing and three EOL
keep-outs, inside one wire of that net that runs on continuously from a
VIA23 to a VIA34. They were read thus:

- The net's wire in the spliced database equals the routed copy's path for
  path, patches included.
- ``drt::check_drc`` finds the four markers in the check's box of that
  region (115.167, 9.129 to 127.713, 29.319 um), in the same box on the
  routed copy, and in boxes shifted by one gcell; it finds none in a box of
  1 um around them, in the net's own box widened by 1 um, or in a box with
  the check's height and the net's width. The markers follow the box, not
  the wires: the checker splits its box into tiles and reports false markers
  at their edges. The sign-off command's routing check states the same of a
  bare ``drt::check_drc`` and leaves such markers out.

The check now checks each marker on a rerouted net again in a window of
2 um around it and counts it only when that window shows it again (commit
d10aeaa). On the second start it found the same four in the boxes and none
of them in their windows, and the stage went on. The second start's ECO
made the same repairs on the same final database (20 hold buffers, 3
buffers, 45 changed nets, 71 rerouted). ``make eco-check-test`` on this
result passed: the check passes on the ECO's result and stops with FLW-0975
on a copy with one rerouted net shorted onto its neighbour's M2 wire (11
markers in the boxes, 7 found again). Sign-off's ``routing`` found 0
violations on the final database.

After the ECO, hold at FF was +5.14 ps in both modes (the flow's
extraction) and setup at SS +40.57 ps in func.

4. Worst paths
==============

From sign-off's timing checks, with 5% OCV:

=====  ======  ===================================================  ==========
Mode   Corner  Worst path                                           Slack (ps)
=====  ======  ===================================================  ==========
func   SS      setup: ``u_scheduler.g_bank[0].u_bank.act_timer[5]``  +40.6
               to ``u_scheduler.column_wins_both[16]``
func   TT      setup: ``rx_valid0`` to its capture flop             +131.5
func   FF      setup: ``rx_valid0`` to its capture flop             +119.5
shift  SS      setup: a slice 0 entry to ``u_deskew.word_data``     +286.3
both   FF      hold: ``u_dfi_interface.rob_write_data[80]`` to a    +5.1
               reorder-buffer register file's ``wdata_in[16]``
both   TT      hold: ``u_dfi_interface.dfi_wrdata[77]`` to          +14.3
               ``dfi_wrdata[98]`` on the scan input
both   SS      hold: ``u_rx_slice1.write_initiator`` to an entry's  +24.7
               scan input
=====  ======  ===================================================  ==========

``make macro-pin-timing``, run on the ECO's database with the flow's
extraction after the run ended, read every SRAM clock gate's enable at
least +190.6 ps of setup at SS and +144.0 ps of hold at FF, and hold at
every SRAM input at least +5.1 ps at FF (run 22: +161.0, +140.2 and +6.2).

The setup path is the class that bound releases 1.1 to 2.2, the bank
timers into the arbitration; it keeps 10.0 ps more than run 22's. The
worst slew, 307 ps at SS, is inside the limit of 320 ps.

5. Power, IR drop and own checks
================================

Sign-off's power check read 88.50 mW at TT on the whole workload run, as in
run 22. Its IR check read 0.94% (6.58 mV) on VDD and 1.05% (7.36 mV) on
VSS, both at lane 2's high-half reorder-buffer SRAM (run 22: 0.94% and
1.05%). Power and drop rest on the SRAMs' typical-only views and are
estimates.

The own checks read the ECO's database with the flow's extraction of it.

==========================================  ==========================================
Check                                       Run 24 (run 22)
==========================================  ==========================================
core_clk insertion and skew, SS with OCV    297.1 ps and 66.0 ps, limits 350 and 80
                                            (303.2 and 73.4); 36.8 ps without OCV
core_clk skew with the SRAM clock pins      66.0 ps with OCV at SS (73.4); 42.9 at FF
rx_clk0 to rx_clk3, SS with OCV             178.4 to 196.7 ps, skew 40.7 to 57.0 ps
                                            (176.8 to 199.1, 40.5 to 59.8)
SRAM clock pins                             slew 42.3 to 44.8 ps at TT; -9.1 to +8.4
                                            ps from the registers' mean at SS
                                            (-9.3 to +5.0)
Gray pointer bits, SS with OCV              worst 153.9 ps, spread at most 92.0 ps
                                            (137.9 and 60.8)
synchronizer first to second stage          worst 805.8 ps (slice 0's write
                                            pointer) against 700 (753.8); at
                                            least 1,101.1 (rx) and 3,773.2 (ring)
SLVT share                                  7.54%, limit 28% (5.66%)
utilization                                 52.47% with taps, 52% within 2 points
scan flush, four-state reset                16 chains pass; no control output
                                            unknown
gate check                                  19 of 19 SRAM clock pins, at the clock
                                            tree and on the final database
frame, abstract, ECO cells, views           all pass
==========================================  ==========================================

The clock hook at the tree stage: FLW-0986 bounded 6 synchronizers at 150
ps; FLW-0984 and FLW-0985 moved 9 buffers that drive only leaf buffers, with
3 dummy loads; FLW-0983 kept a delay buffer at 4 of 4 early SRAM clock pins;
FLW-0997 moved none of the 19 gates, on 5 tap buffers, with the pins -9.6
to +9.1 ps from the registers' mean of 300.2 ps on placement's estimate.

The port table (``doc/port_table_low_power.rst``), the crossing table
(``doc/crossings_low_power.rst``, on sign-off's extraction) and the layout
picture (``doc/layout_2_3.png``, ``doc/layout_small.png``) come from this
run's views and database.

6. Stage times
==============

The budgets are those of the Vendace-MRL Release 2.1 Implementation Plan,
section 9. ``scripts/stage_times.py`` reads the stage log from its last
``make low-power started``, so on this run it saw the second start alone,
found no end for the six stages before the ECO and failed
(``LOW POWER TARGET FAILED: stage-budget``); the two stages that it did
measure passed. The table gives each stage from the stage log's lines:

=====================================  =======  =======  =======
Stage                                  Budget   Run 24   Run 22
=====================================  =======  =======  =======
synthesis                              8        3.5      3.8
floorplan                              8        2.8      3.1
placement                              15       13.8     14.4
clock tree                             12       7.0      7.9
route                                  72       67.6     61.0
final report and GDS                   8        5.2      6.0
closing ECO, first start (stopped)     30       19.0     22.3
closing ECO, second start              30       24.6
views and own checks                   25       14.6     15.7
sign-off run, beside them              25       20.2     22.5
=====================================  =======  =======  =======

Each stage kept within its budget. From the first start to the end took
3 h 4 min, over the whole run's 180 minutes, with the first ECO's 19.0
minutes and 20.1 minutes between the two starts, in which no stage ran;
without them the stages add up to 2 h 25 min (144.6 minutes). The route ran beside CI and came within
4.4 minutes of its budget.

7. Weaknesses
=============

- The stage budget check failed on this run, since it was started twice;
  the stages are within their budgets when read from the log, and a single
  start was not run.
- Hold at FF keeps +5.1 ps on a reorder-buffer register file's data input,
  after the ECO.
- The ECO's rule check now leaves out a marker that a window of 2 um around
  it does not show again. A real marker that the checker shows only in
  some boxes would be left out too; sign-off's routing check found none.
- The ECO rerouted two leaf nets of core_clk for a new cell under their M2
  wires; the clock checks above were read after it.
- Sign-off's bench, gate-level simulation and mutant draw run release 1.2's
  twelve runs, not the mends' five or the search runs; those run on the
  RTL alone (make mends-bench). ``equiv`` and ``rtl`` tie the netlists to
  that RTL.
- The refusal rate at a skew of 5 or 6 lane cycles at 0.9 GHz stays below
  one a marker period at two phases (make refusal-rate fails; Vendace-MRL
  Design Review, section 9, W1).
