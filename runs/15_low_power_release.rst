=====================================================================
Run 15: release 2.1, SRAM clocks gated, stopped in detailed route
=====================================================================

1. Setup
========

Run 15 is one ``make low-power`` started at 22:37:20 UTC in a fresh clone of
commit 284d5e6 with an empty build folder, at the thread counts that the flow
and the ECO pin (8), on the machine kind of run 14 (15 cores). CI ran beside
it from 22:59 to 23:17 (four cores, during its placement and clock tree),
and the project's own reports of the clock-tree database (single sessions of
two threads) ran during its global route. An earlier start of the same
target on commit 88e6cb5 was stopped after 13 minutes to correct the
synthesis budget, and left nothing that run 15 read.

Before it, the gated copy was synthesized, placed and taken through the clock
tree in the working tree (the clock-tree trial quoted in the plan). Run 15's
synthesized netlist equals the trial's but for the source paths in its
attributes, and its clock-tree stage logged the same tap figures to the
tenth of a picosecond.

The machine was shut down during the run's detailed route, which ended the
run and emptied its build folder. Run 15 decided the gated copy's synthesis,
placement, clock tree and global route; its sign-off run, views and own
checks were never made. Run 16 repeats the target (section 5).

2. Verdict
==========

No verdict: the run stopped in detailed route. Every stage before it ended
without error.

3. The gated copy and its clock tree
====================================

The gated copy synthesized to 63,574 cells and 11 macros (release 2.0:
62,415), with 43 ICGx1 cells: the 24 elastic-buffer gates and the 19 SRAM
clock gates, one per macro clock pin, none merged. Each slice's synchronizer
samples the four write_gray registers, and no write_index register remains.

The clock-tree hook hung every gate three levels above the leaf nearest its
macro, and the tap rule moved none. With parasitics estimated from
placement, the pins stood as below against the registers' mean arrival of
311.1 ps (SS), and each gate's clock pin 90.7 to 115.8 ps ahead of it.

============================================  ================  =================
SRAM clock pins                               From the mean     Gate clock ahead
============================================  ================  =================
reorder buffer, lanes 0 to 3, low and high    -10.4 to +10.9 ps 90.7 to 105.4 ps
request table                                 -14.4 ps          109.2 ps
write buffer, low and high                    -19.8, -12.5 ps   115.8, 108.4 ps
============================================  ================  =================

The gate check passed on the clock-tree database (19 pins, each behind a gate
of its own, one BUFx4 after each gate and four tree buffers before it), and
failed on release 2.0's clock-tree database on all 19 pins (``make
low-power-gate-check-test``). Global route ended with no overflow on any
layer. M7 carried 2.53% of its resources, the grade's added pair included.

4. Detailed route
=================

The router's first iteration had reached 90% at 00:15 UTC with 10,454
violations, about 65 minutes into the stage, when the machine was shut down.
Run 14's first iteration took about half of its 46.3 minutes of detailed
route; the stages before it also ran about twice as long as run 14's
(section 5), so the machine, not the gated copy, set the pace.

5. Stage times
==============

The times come from the run's stage log, read before the machine was shut
down. The budgets are those of the Vendace-MRL Release 2.1 Implementation
Plan, section 9, as they stood at commit 284d5e6 (floorplan 15 and placement
8; corrected to 8 and 15 for run 16, since the placement stage holds the
first global placement).

=====================================  =======  =======
Stage                                  Budget   Run 15
=====================================  =======  =======
synthesis                              8        5.5
floorplan                              15       4.3
placement                              8        22.7
clock tree                             12       10.5
route                                  60       stopped after about 65
=====================================  =======  =======

Global placement alone took 10.6 minutes, with CI's four cores beside it.
Release 2.0's own synthesis, run in the working tree the same day, took 3.8
minutes against run 14's 2.2, and its clock-tree stage 14.4 against 4.7.

6. Weaknesses
=============

- The run left no database and no report: every figure above comes from its
  logs as read during the run, and the clock-tree figures of section 3 from
  the trial in the working tree, which equals it.
- CI ran beside its placement, so its placement time is not a figure of the
  target alone.
