======================================================================
Run 16: release 2.1 from make low-power, stopped for the tap buffers
======================================================================

1. Setup
========

Run 16 is one ``make low-power`` started at 00:39:52 UTC in a fresh clone of
commit 33e75de with an empty build folder, at the thread counts that the flow
and the ECO pin (8), on the machine kind of run 14 (15 cores). The function
checks of the working tree (``make low-power-function``, six jobs) ran beside
its synthesis and floorplan, the own clock report and two short probes of its
clock-tree database (two threads each) beside its global route, and a
clock-tree trial of eight threads in the working tree beside its global and
detailed route, from 01:05 to 01:32.

Its clock-tree database showed a late branch that the SRAM clock gates had
made (section 3). The tap buffers that cure it were tried on the same
placement, and run 16 was stopped at 01:38, halfway through the router's
first iteration (15,599 violations at 50%), so that run 17 could start from
commit ade9b14 with the change. Run 16 left no final database and no
sign-off verdict.

2. Stages
=========

=====================================  =======  =======
Stage                                  Budget   Run 16
=====================================  =======  =======
synthesis                              8        2.7
floorplan                              8        1.9
placement                              15       10.6
clock tree                             12       6.2
route                                  60       stopped after 37 (global route 9.7)
=====================================  =======  =======

The budgets are those of the Vendace-MRL Release 2.1 Implementation Plan,
section 9. The stages ran at about run 14's pace: run 15's slow stages came
from that machine, not from the gated copy.

Global route ended with no overflow on any layer, the design area at 16,441
um2 (52%), 188 hold buffers, and a worst setup slack of +40.2 ps with the
flow's estimate from global routing.

3. The late branch
==================

The clock-tree stage hung every gate as in runs 15 and the trial (FLW-0996
figures equal to the tenth of a picosecond: pins -19.8 to +10.9 ps from the
registers' mean of 311.1 ps). The own clock report on its database, with
parasitics estimated from placement, read core_clk at SS with OCV:

=============================================  ==========  ==========
core_clk at SS with OCV, placement estimates   Insertion   Skew
=============================================  ==========  ==========
run 16, gates on the tree's nets               401.5 ps    137.9 ps
release 2.0's clock-tree database              378.5 ps    120.6 ps
release 2.0, run 14, routed and extracted      303.5 ps    66.3 ps
=============================================  ==========  ==========

Of 9,120 core_clk registers, 220 arrived later than 380 ps without OCV, all
of them below 15 leaf buffers on the east edge (x 113 to 125 um, y 69 to 84
um): the DFI interface's ``fifo_slot``, ``return_data`` and
``rob_write_data`` registers. Each of those leaves hangs below
``clkbuf_3_2_0_core_clk`` (a BUFx8 at 90.1, 55.6 um), whose net fed four
level-5 buffers in the tree as built and, after the hook, also the eight
gates of the reorder buffer's lanes 0 and 1 at x 89.8 and 114.7 um. The
wire out to them took the net's delay to the next buffer to 26 ps, where a
net of the tree as built takes about 1 ps, and the slower edge took 12 ps
more in that buffer (49 against 37 ps). The gates had made that branch 38 ps
later than the rest, and the tree's registers set the skew, not the SRAM
pins, which all lay within 28 ps of the mean.

4. The tap buffer trial
=======================

The hook was changed so that each tree net that the tap rule picks gets a
tap buffer: a copy of the tree buffer that drives the net, placed on it and
fed from the same net, which drives only the gates. The registers' branch
keeps the load that the tree builder balanced. The trial ran the changed
clock-tree stage in the working tree on run 16's placement (the placed
databases equal byte for byte):

=============================================  ===================  ===================
Clock-tree database, SS with OCV               Run 16               Trial with taps
=============================================  ===================  ===================
core_clk insertion, placement estimates        401.5 ps             371.5 ps
core_clk skew, placement estimates             137.9 ps             112.2 ps
registers' mean arrival (hook, without OCV)    311.1 ps             302.3 ps
SRAM clock pins from the mean                  -19.8 to +10.9 ps    -21.1 to +20.0 ps
gates moved by the tap rule                    0 of 19              2 of 19, on 6 taps
worst setup and hold slack after repair        +42.9 and +9.84 ps   +42.19 and +9.79 ps
gate check                                     pass                 pass
=============================================  ===================  ===================

The two gates that moved are the write buffer's, which the rule put one
level lower once their tap no longer carried the registers' load. With the
taps, the clock tree comes out ahead of release 2.0's at the same stage, by
8.4 ps of skew and 7 ps of insertion.

5. Weaknesses
=============

- The skew figures at the clock tree are estimates from placement, which
  read release 2.0's tree 54.3 ps worse than its routed extraction; they
  rank the two trees but do not predict the routed skew.
- Run 16's route time is not a figure of the target alone: the trial ran
  beside it.
