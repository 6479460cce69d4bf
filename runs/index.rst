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
=====================  ==================  ========  ==========  =========  ========  =====  ==========

Run 01 timed ideal clocks. Run 02 was stopped during hold repair, with its
SRAM clocks on the wrong nets. Run 03 is listed at the last stage it had
finished when its record was written. Its hold slack sits at the flow's 10 ps
hold margin.
