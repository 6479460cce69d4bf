================================================================
Run 19: release 2.1 with two more clock-hook steps, not taken
================================================================

1. Setup
========

Run 19 is one ``make low-power`` started at 03:41:32 UTC in a fresh clone of
commit 67f245b with an empty build folder, at the thread counts that the flow
and the ECO pin (8). Its hook carried two steps that run 17's lacked
(Vendace-MRL Release 2.1 Implementation Plan, section 6): each core tree
buffer that drives only leaf buffers and lies more than 20 um from their
centre moved there before the gates were hung (FLW-0985, 5 buffers), and each
two-flop synchronizer's first-to-second data path was bounded at 150 ps in
the flow's constraints alone (FLW-0986, 6 synchronizers). CI ran beside its
floorplan and placement (03:44 to 03:57, four cores), run 17's picture and
tables were drawn beside its placement, and CI ran again beside its closing
ECO and sign-off run from 05:28. Run 18 (commit 4d53b71, the first step
alone) had been stopped in its placement at 03:41.

2. Stages
=========

=====================================  =======  =======
Stage                                  Budget   Run 19
=====================================  =======  =======
synthesis                              8        2.8
floorplan                              8        3.6
placement                              15       16.6, over, with CI beside it
clock tree                             12       7.7
route                                  60       64.4, over: global route 10.4, detailed 53.7
final report and GDS                   8        5.7
=====================================  =======  =======

The later stages are in the run's stage log; with two stages over their
budgets the target cannot pass its stage check, whatever the rest gives.

3. The two steps at the clock tree
==================================

The tap rule moved 1 gate of 19 on 6 tap buffers (2 in run 17), and the
pins stood -30.7 to +9.8 ps from the registers' mean of 302.7 ps: the write
buffer's low-half gate kept a level whose pin lies 30.7 ps early, where run
17's rule had moved it one level down. The repairs after the tree left the
synchronizer bounds met by +6.7 ps.

4. The routed database
======================

The own clock and crossing reports on the flow's final database and
extraction (before the closing ECO, which changes neither tree nor
synchronizers) read:

==========================================  ===============  ===============
Check                                       Run 17           Run 19
==========================================  ===============  ===============
core_clk skew, SS with OCV                  80.1 ps          80.8 ps
core_clk skew with the SRAM clock pins      82.2 ps          87.6 ps
core_clk insertion, SS with OCV             317.4 ps         319.1 ps
slice 0 write pointer synchronizer          695.2 ps         791.4 ps
crossing report                             1 failure        PASSED
==========================================  ===============  ===============

The synchronizer bound did its work: slice 0's first-to-second slack rose by
96 ps and every crossing passed. The buffer move did not: the seven leaves
below ``clkbuf_6_31__f_core_clk`` were again the latest by 13 ps (inputs at
274 to 278 ps against 269 at most elsewhere), because that buffer was not
among the five moved. Its net also feeds ``clkload12``, a dummy load that
the tree builder put beside it, so the rule, which moves only buffers that
drive leaf buffers alone, passed it by. The buffers it did move brought
their own leaves in, and the write buffer's early pin set the skew with the
SRAM pins.

5. Decision
===========

Both steps came out again (commit 0e70330), so that ``make low-power``
rebuilds release 2.1 as run 17 made it: run 19 misses the same skew check by
more, misses the skew check with the SRAM pins by 7.6 ps, and its target
misses two stage budgets. The synchronizer bound is the fix for run 17's
crossing miss, and a buffer rule that looks past dummy loads, judged on a
routed database, the fix for its skew; neither is in run 17's release.
Run 20 (commit 63daba1) took up both, with the buffer rule looking past
dummy loads, and became release 2.1's run (``runs/20_low_power_release.rst``).

6. Weaknesses
=============

- The run is not a figure of the target alone: CI ran beside its placement
  and again beside its closing ECO and sign-off run.
- Its sign-off run was not read for this record; the record rests on the
  flow's stages and on the own reports of section 4.
