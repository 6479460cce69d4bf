===================
Vendace-MRL runs
===================

1. Runs
=======

Every run of the implementation flow that decided something has a record in
this folder. The table below gives the stage that each run reached and its
figures there. Setup is at the slow corner and hold at the fast corner, both
with the flow's parasitics at that stage, and area counts cells and macros.

=====================  ==================  ========  ==========  =========  ========  =====  ==========
Run                    Stage reached       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
=====================  ==================  ========  ==========  =========  ========  =====  ==========
01 placement           placement           -12.1     -91         -16.2      n/a       n/a    15,790
02 first clock tree    clock tree, halted  -892      -170,668    -57.1      n/a       n/a    n/a
03 full flow           global route        +5.8      0           +10.0      0         open   16,371
04 route and sign-off  final, GDS          +20.5     0           -9.0       0         0      16,371
05 frozen outline      global route        +1.5      0           +10.0      0         n/a    16,541
06 2:1 die, ECO        sign-off, eco       +24.1     0           +5.3       0         0      16,478
07 clean make signoff  sign-off, cut off    +24.1     0           +5.3       0         0      16,478
08 clean make signoff  sign-off PASS, eco  +24.1     0           +5.3       0         0      16,478
09 counter clear ECO   sign-off OPEN, ECO  +24.1     0           +5.3       0         0      16,520
10 grade trials        global route        +41.3     0           +9.9       0         n/a    n/a
11 clean make grade    sign-off FAIL, ECO  +16.2     0           +5.5       0         0      16,330
12 clean make signoff  sign-off OPEN, ECO  +24.1     0           +5.3       0         0      16,520
13 clean make grade    stopped, route      +40.6     0           n/a        0         n/a    n/a
14 release make grade  sign-off PASS, ECO  +16.2     0           +5.5       0         0      16,330
15 make low-power      stopped, route      +42.9     0           +9.8       0         n/a    n/a
16 make low-power      stopped, route      +40.2     0           n/a        0         n/a    16,441
17 make low-power      sign-off OPEN, ECO  +47.0     0           +5.1       0         0      16,347
18 make low-power      stopped, place      n/a       n/a         n/a        n/a       n/a    n/a
19 make low-power      final, GDS          n/a       n/a         n/a        0         0      n/a
20 make low-power      sign-off OPEN, ECO  +52.3     0           +3.1       0         0      16,321
21 make signoff        stopped, ECO        n/a       n/a         n/a        n/a       n/a    n/a
22 make low-power      sign-off OPEN, ECO  +30.6     0           +5.5       0         0      16,329
23 make low-power      stopped, route      n/a       n/a         n/a        0         n/a    n/a
24 make low-power      sign-off OPEN, ECO  +40.6     0           +5.1       0         0      16,389
=====================  ==================  ========  ==========  =========  ========  =====  ==========

Run 01 timed ideal clocks. Run 02 was stopped during hold repair, with its
SRAM clocks on the wrong nets. Run 03 is listed at global route, where its
hold slack sits at the flow's 10 ps hold margin. Run 04 routed the run 03
database and is listed with sign-off's figures on the extracted layout, with
5% OCV (setup at SS, hold at FF, TNS of setup; DRC is the router's count and
sign-off's DRC found no error beyond the stock markers). Run 05 is the first
run on the frozen outline and stopped at global route. Run 06 is the first on
the 2:1 die, rebuilt from synthesis, and is listed with sign-off's figures on
the closing ECO's database (eco variant). Run 07 is one ``make signoff`` from
a fresh clone of commit 1c3a808 with an empty build folder. It reproduced run
06's databases up to the ECO's repairs, and is listed with the ECO's timing
on its own final extraction; the machine stopped during its sign-off run,
which left no verdict. Run 08 is one ``make signoff`` from a fresh clone of
commit 5558ea9 with an empty build folder, which gave SIGNOFF PASS with the
own checks and views passing, and is listed with sign-off's figures on the
eco variant. Run 09 is one ``make signoff`` from a fresh clone of
commit 892b7bb with an empty build folder. It rebuilt release 1.1, which gave
SIGNOFF PASS again with run 08's database, and made release 1.2 by the
counter clear ECO on that database, which gave SIGNOFF OPEN with only
``equiv`` open on a tool row. It is listed with sign-off's figures on release
1.2's database (counter_clear variant).

Runs 10 to 13 are release 2.0, the 1.0 GHz grade, whose setup is timed at
1.0 ns. Run 10 took the grade to global route in the development build to
judge the floorplan change and the margins, and is listed with the flow's
figures there. Run 11 is one ``make grade`` from a fresh clone of commit
638d3eb with an empty build folder. Its sign-off run failed only on an
unlisted crossing source, which the grade's synthesis had made by merging two
equal registers, and the project's frame comparison could not read the
frame; both were mended outside the layout. Run 12 is ``make signoff`` from
a fresh clone of commit 638d3eb, beside the grade's runs, which rebuilt
releases 1.1 and 1.2 with their figures of record unchanged (SIGNOFF PASS and
SIGNOFF OPEN), and is listed with release 1.2's figures. Run 13 repeated the
grade's target from commit a34ba75, and its detailed route was stopped by the
out-of-memory killer beside run 12's closing ECO; it is listed at global
route. Run 14 is one ``make grade`` from a fresh clone of commit a34ba75 with
an empty build folder, alone on the machine, which gave SIGNOFF PASS on
``signoff/vendace_mrl_1ghz.toml`` with the own checks, the frame and abstract
comparisons and the views passing. Runs 11 and 14 are listed with sign-off's
figures on the 1ghz_eco variant.

Runs 15 to 20 are release 2.1, the grade with its SRAM clocks gated, each
one ``make low-power`` from a fresh clone with an empty build folder. Run 15
(commit 284d5e6) was ended in its detailed route when the machine was shut
down, and is listed with the slack after the clock tree's repairs and the
overflow of its global route. Run 16 (commit 33e75de) was stopped in its
detailed route once its clock tree had shown a branch made late by the SRAM
clock gates, and the tap buffers that cure it had been tried on its
placement; it is listed with the flow's figures at global route. Run 17 (commit ade9b14) is the
first to reach sign-off: SIGNOFF OPEN with only the mutant draw open on its
'tool:' row, and the target failed on two own checks, core_clk's skew (80.1
ps against 80) and one synchronizer's first-to-second slack (695.2 ps against
700); it is listed with sign-off's figures on the low_power_eco variant. Run
18 (commit 4d53b71) was stopped in its placement, once its synthesis had run
over its budget beside run 17's sign-off run. Run 19 (commit 67f245b) added that
buffer move and a synchronizer bound to the hook; it mended the synchronizer
but not the skew, both steps were taken out again, and it is listed at its
final report with the router's count, its sign-off run not read. Run 20
(commit 63daba1) carries the synchronizer bound, the buffer move that looks
past dummy loads and a delay buffer for early SRAM clock pins: SIGNOFF OPEN
with only the mutant draw open on its 'tool:' row, every own check and
stage budget met (core_clk skew 69.9 ps, slice 0's synchronizer 794.2 ps)
and LOW POWER TARGET PASSED; it is listed with sign-off's figures on the
low_power_eco variant. Release 2.1 is run 20's database.

Run 21 is one ``make signoff`` from a fresh clone of commit 63daba1, run to
try release 1.2's equivalence row again with signoff 1.6d. It was stopped
after release 1.2's counter clear ECO, once ``equiv`` had left the same 32
CRC state registers undecided; its sign-off runs did not finish.

Run 22 is one ``make low-power`` from a fresh clone of commit 7eee003, the
first with the RTL mends: SIGNOFF OPEN with only the mutant draw open on its
'tool:' row (24 of 30), every own check and stage budget met (core_clk skew
73.4 ps, the worst synchronizer 753.8 ps) and LOW POWER TARGET PASSED; it is
listed with sign-off's figures on the low_power_eco variant. Release 2.2 is
run 22's database.

Run 23 is one ``make low-power`` from a fresh clone of commit a619bd9, the
first with deskew's search mend. Its global route ended with no overflow and
positive setup slack, and it was ended in its detailed route when the
machine was replaced; its build folder did not survive, so it is listed
with the overflow alone. Run 24 is one ``make low-power`` from a fresh clone
of commit 8674cb1, whose RTL and flow inputs are run 23's. Its closing ECO
stopped on four markers that the router's rule check reports at the edges
of its tiles; the check was changed to find each marker again in a window
around it (commit d10aeaa), and the target was started again in the same
build folder, where only the ECO and what follows ran again: SIGNOFF OPEN
with only the mutant draw open on its 'tool:' row (25 of 30), every own
check met (core_clk skew 66.0 ps, the worst synchronizer 805.8 ps) and LOW
POWER TARGET FAILED on the stage budget check alone, which reads only the
second start. It is listed with sign-off's figures on the low_power_eco
variant. Release 2.3 is run 24's database.

``runs/signoff.csv`` holds the figures of record, written by
``signoff run --record``: release 1.1's rows under ``vendace_mrl`` and release
1.2's under ``vendace_mrl_counter_clear`` from run 09 (run 12 wrote them again,
equal row for row), release 2.0's under ``vendace_mrl_1ghz`` from run
14, and release 2.3's under ``vendace_mrl_1ghz_low_power`` from run 24 (run
22's rows, release 2.2's, before it, then run 20's, release 2.1's, and run
17's before those).
