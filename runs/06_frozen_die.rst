===========================================
Run 06: the 2:1 die, rebuilt from synthesis
===========================================

1. Setup
========

Run 06 is a whole rebuild from the committed files, in an empty build folder,
on the die fixed at 129.6 by 259.2 um (core 124.2 by 253.8 um, specification
section 11.2). It carries every change found in runs 03 to 05:

* register arrays mapped word by word in synthesis
* the denser grid (M5 and M6 straps at 2.7 um, M7 to M9 at 10.8 um) and the
  bump model of 16 um pads on the die's 6 by 12 bump grid
* test_mode left free in the flow, and a port buffer on every scan output
* global-route capacity of 0.55 on M2, 0.45 on M3, 0.25 on M4 and 0.2 above

The tree step stopped at the first attempt::

    [ERROR FLW-0950] Chain 11 breaks after 921 flops.

Placement repair had put seven wire buffers between rx slice 0's last chain
flop and its scan output on the south edge, and the chain tracer followed at
most six stages. It now follows 32, as do the CI checks and the scan flush,
and the run went on from the tree step.

2. Global route
===============

Synthesis gave 63,566 cells. The tree step drove the 19 SRAM clock pins from
the nearest of 457 leaf buffers and inserted 3,394 hold buffers for 1,569
endpoints. Global routing ended without overflow::

    M2              381150        169131           44.37%             0 /  0 /  0
    M3              625077        276869           44.29%             0 /  0 /  0
    M4              711186        195162           27.44%             0 /  0 /  0
    M5              732079        137710           18.81%             0 /  0 /  0
    M6              536846         93765           17.47%             0 /  0 /  0
    M7              628020         17097            2.72%             0 /  0 /  0
    worst slack max 1.08
    tns max 0.00

2.1 Setup margin
----------------

The margin needed at global route was taken from runs 03 and 04, by timing
every endpoint of the functional mode at SS on run 03's global-route database
(the flow's estimated wires) and on run 04's routed database with sign-off's
extraction, both with sign-off's constraints and OCV. Of the 24 endpoints
within 100 ps at global route, all were entry clock-gate enables of the
receive slices, and every one gained between 6.8 and 19 ps once routed. Over
all 10,507 endpoints compared, the largest loss was 38.5 ps, on the bank
activate timers of the scheduler (177 ps at global route, 140 ps signed off),
and 1% lost more than 20.5 ps. An endpoint is therefore safe at global route
when its slack exceeds 38.5 ps, or when it is of the clock-gate class that
gained.

In run 06, 15 endpoints lie under 40 ps at global route, and all are entry
clock-gate enables of slices 1, 2 and 3 (worst +1.1 ps, slice 1 entry 5).
With the least gain of their class the worst would sign off at about +8 ps.
Detailed routing was started on that basis, and the closing ECO repairs setup
on sign-off's extraction.

2.2 Cost of the denser grid
---------------------------

The grid of run 06 has M5 and M6 straps at 2.7 um, where run 05 had them at
5.4 um. Against run 05's resources, scaled to the new core, the global router
lost 5.1% of M5, 12.9% of M6, 3.7% of M3 and 2.3% of M4 to the straps and
their via stacks. M5 and M6 were then used to 18.8% and 17.5%, so the grid
was kept whole over the die, and it was not thinned or shaped.

2.3 Layer capacity
------------------

With 0.55 on M2 and 0.45 on M3, the demand on M2 and M3 fell from 233,651
and 401,449 in run 05 to 169,131 and 276,869, and moved to M4 (136,927 to
195,162) and M6 (45,867 to 93,765). The total wire length fell from
691,741 um to 648,829 um.

3. Detailed route
=================

Detailed routing of the 74,012 instances ended with no violation after
1 h 50 min at 8 threads, with a peak of 28.4 GB, where run 04 took 2 h 17 min
at 27.7 GB. The violations after each pass are compared below.

=====  =============================  =============================
Pass   Run 04 (violations, minutes)   Run 06 (violations, minutes)
=====  =============================  =============================
0      25,223 in 47                   21,290 in 34
1      3,992 in 46                    2,833 in 40
2      2,604 in 26                    2,104 in 23
3      88                             57 in 10
4-6    6, 6, 0                        4, 4, 0
=====  =============================  =============================

After the first pass M2 still held most of them, but fewer than before::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0    778      0    127      0    122
    Metal Spacing      157      0    381      0   1555      0    186
    Recheck             20      0   4580      0   3009      0    910
    Short                0      1   1183     36    343     19    230
    eolKeepOut           0      0   5520      0    435      0    554

End-of-line keep-outs on M2 fell from 8,031 to 5,520 and M2 shorts from 2,422
to 1,183, while spacing on M3 rose from 1,305 to 1,555. The router's pass
reports give layers and kinds only, so the violations were not located on
the die, and the effect of the grid's via stacks on M3 was not separated
from that of the lower capacities. Taken alone, the capacities bought 20% of
the routing time.

4. Closing ECO
==============

The ECO timed the routed database as sign-off does, one mode and corner a
session, with sign-off's extraction read ahead of the committed constraints,
and its figures equalled sign-off's own run on the same database (section 5)::

    ECO before func  slow setup    24.13 ps  hold    23.41 ps
    ECO before func  fast setup   116.30 ps  hold     1.64 ps
    ECO before shift slow setup   262.06 ps  hold    23.41 ps
    ECO before shift fast setup   415.11 ps  hold     1.64 ps

Before it, 13 pins were up to 4.5 ps over the 320 ps slew limit at FF, and
one at SS, all loads of one repair-buffered net. The shift session added
3 slew buffers and 4 hold buffers, the functional session found nothing more
to do, and the route session rerouted 21 nets in windows around the 7 new
cells, holding the other 70,366 nets fixed::

    Changed nets: 13, new, resized or moved cells: 7
    Nets to route: 21, kept nets in the windows: 8458, cells left out: 161185
    [INFO DRT-0199]   Number of violations = 0.

The route took under 5 minutes at 6.5 GB, and the whole stage 46 minutes, of
which sign-off's extraction took 14 and the final report 12. After it, on the
routed and re-extracted database, no pin breaks a slew, capacitance or fanout
limit, and hold reads +5.35 ps at FF in both modes::

    ECO after  func  slow setup    24.13 ps  hold    23.41 ps
    ECO after  func  fast setup   116.30 ps  hold     5.35 ps
    ECO after  shift slow setup   262.06 ps  hold    23.41 ps
    ECO after  shift fast setup   415.11 ps  hold     5.35 ps

On run 04 the earlier ECO had read the scan_in[2] hold path at +2.6 ps where
sign-off read -9.0 ps. It had loaded the base flow's written SDC, which still
held a blanket ``set_false_path -hold -to`` on the first synchronizer stages
from the first constraints, and had sourced the constraints on top of it.
Exceptions only add, so that hold check was gone. Run 06 was synthesized
from the present constraints, and its written SDC has no such exception.

5. Sign-off
===========

The whole ``signoff run signoff/vendace_mrl.toml -D variant=eco --record`` on
the ECO's database gave SIGNOFF FAIL, with 26 checks passed and two failed::

    FAIL  routing      4 of 5 items passed, 2678 s
            fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _007461_ and net13645 at 123.651 58.020 um, ...
    FAIL  drc          3 of 4 items passed, 2790 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.37, 117.24) in vendace_mrl
    SIGNOFF FAIL vendace_mrl (not signed off): 26 passed; failed: routing, drc

Its figures are in
``runs/signoff.csv``. The worst slack of each mode and corner is listed below,
on sign-off's extraction with 5% OCV and the specification's uncertainty.

=======  ========  ==========  ==========
Mode     Corner    Setup (ps)  Hold (ps)
=======  ========  ==========  ==========
func     SS        +24.1       +23.4
func     TT        +126.2      +15.2
func     FF        +116.3      +5.3
shift    SS        +262.1      +23.4
shift    TT        +387.4      +15.2
shift    FF        +415.1      +5.3
=======  ========  ==========  ==========

Every one of the six corner-spacing conflicts lies between a net that the ECO
rerouted (``_041087_``, the repaired slew net, in four, and ``net13645``, a
new buffer's net, in two) and a wire that the ECO's route held fixed. The
route holds the window's other nets as special wires, and the router does
not apply its corner-spacing rule between its new wires and special ones, so
it reported no violation in the copy. The DRC marker is one of the six. Sign-off's
routing and drc checks, run alone on the base variant of this run (``--only
routing,drc``), both passed there, so the conflicts and the marker come from
the ECO's route. The fix is in the ECO's route (hold the neighbours as ordinary
fixed nets) or ahead of it: every ECO repair of this run was a slew miss of
at most 4.5 ps or a hold repair at FF, which a slew margin in the flow's
repairs would leave to no ECO at all.

The worst setup path of each clock in the functional mode at SS is listed
below with its cause.

==========  ==========  ================================================================
Clock       Slack (ps)  Worst path and cause
==========  ==========  ================================================================
rx_clk1     +24.1       ``u_rx_slice1.capture_valid`` to the enable of entry 1's clock
                        gate. The capture flop takes the falling edge and the gate the
                        next rising edge, so the path has half a cycle less the 100 ps
                        duty-cycle allowance. The gates sit near the tree's root, about
                        140 ps ahead of the registers' leaves, which costs the half
                        cycle that much more. Slices 0, 2 and 3 read +56.4, +33.9 and
                        +33.7 ps on the same path.
core_clk    +103.0      ``u_scheduler.g_bank[0].u_bank.act_timer[1]`` to
                        ``column_wins_both[0]``: a bank's timer through the column and
                        activate arbitration of the scheduler.
ring_clk    +1,488      ``ring_in_valid`` at the port, 2.0 ns after ring_clk, to the
                        ring node's request register.
==========  ==========  ================================================================

The crossings' bounded paths (set_max_delay) keep +262 ps or more, the least
on the slice 1 buffer entries read by deskew.

6. Own checks
=============

The project's checks passed on the ECO's database (``make own-checks``, with
the flow's final extraction of that database, which equals sign-off's).

========================================  ==============================================
Check                                     Run 06
========================================  ==============================================
core_clk insertion, SS with OCV           309.4 ps (294.6 ps without)
core_clk skew, SS with OCV                73.3 ps (44.3 ps without), limit 80
core_clk skew, FF with OCV                51.3 ps (34.8 ps without)
rx_clk insertion and skew, SS with OCV    180.1 to 201.2 ps, 41.0 to 65.5 ps
SRAM clock pins                           slew 42.4 to 45.0 ps at TT
Gray pointers, SS with OCV                worst bit 130.7 ps, spread 54.8 ps
Synchronizers, first to second flop       912.5 ps (core), 1,101.4 (rx), 3,773.4 (ring)
SLVT share                                6.26% of cells
Utilization                               52.27% (die 2.000)
Scan flush, four-state reset              pass, pass
========================================  ==============================================

The core_clk skew was first read without the credit for the trunk that every
register shares, at 80.2 ps against 80 on the database before the ECO. The
clock script now subtracts the late-early difference at the trunk's end
(clkbuf_0_core_clk/Y, 7.0 ps at SS), which no pair of registers sees, and
still credits nothing deeper in the tree. The Gray spread is credited the
same way for the clock buffers that two bits share; without that credit it
reads 108 to 117 ps. The Gray arrivals of runs 03 and 04 (34.6 to 42.2 ps)
were counted from the launching flop's output, and clock-to-output is
included from this run on.

7. Release run and views
========================

``signoff run --release`` on the same database, beside the recorded run, gave
SIGNOFF FAIL with 27 checks passed, ``record`` among them, and the same two
failed. ``make views-only`` built and read back every hand-off view from the
ECO's database in the same hour. The stages took the times below, at 8
threads for the flow and with other work beside the sign-off runs.

==============================================  ==========
Stage                                           Minutes
==============================================  ==========
synthesis                                       8
floorplan and placement                         33
clock tree and repair (second attempt)          22
global route and repair                         12
detailed route and fill                         121
final report and GDS                            16
ECO (extraction, repairs, route, report, GDS)   46
sign-off run, recorded                          51
sign-off run, release                           66
views with their read-back                      28
own checks                                      16
==============================================  ==========

8. Open and not checked
=======================

* Run 06 was built stage by stage with the commands of ``make signoff``, in a
  clean checkout with an empty build folder, and not by one ``make signoff``
  invocation. The tree step was rerun once after the chain-tracer fix.
* The detailed router's first-pass violations were counted by layer and kind
  only, and not located on the die.
* The ECO's route works on windows around the changed nets, and its
  stopping checks (a wire leaving its window, a violation left in the copy)
  have not been seen to fail on a bad input.
