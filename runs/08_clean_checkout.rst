=======================================================
Run 08: SIGNOFF PASS from one make signoff
=======================================================

1. Setup
========

Run 08 is one ``make signoff`` invocation, started at 15:37:52 UTC in a fresh
clone of commit 5558ea9 with an empty build folder, at 8 threads for the
flow as ``flow/config.mk`` pins, on a freshly started machine with nothing
else running beside it. It rebuilt the block from synthesis to GDS, ran the
closing ECO, and then, side by side, the whole ``signoff run
signoff/vendace_mrl.toml -D variant=eco --record``, the project's own checks
and the hand-off views. It ended at 18:19:58 with exit status 0, after
2 h 42 min.

Its flow inputs are those of run 07 (commit 1c3a808). The one change at
commit 5558ea9 is in the ``signoff`` target: the views are built beside the
sign-off run instead of ahead of it, since sign-off reads no view.

2. Flow to the final database
=============================

The run followed runs 06 and 07. Synthesis wrote 63,555 cells by sign-off's
count (58,351 logic cells, buffers and ties aside), and placement and the
tree step left 68,876. Detailed routing took the same passes as both runs
(21,290, 2,833, 2,104, 57, 4, 4 and 0 violations) in 1 h 9 min, at 7.4
cores' worth of CPU and a peak of 28.8 GB. Its first two passes took 18 and
25 minutes, against 45 and 51 in run 07, which had other work beside it.

3. Closing ECO
==============

The ECO's timing sessions, on sign-off's extraction of the routed database,
read the same figures as runs 06 and 07, and made the same repairs: 3 slew
buffers on 2 nets and 4 hold buffers, all in the shift session, which took
hold at FF from +1.64 to +5.35 ps in both modes. The functional session that
follows found nothing more::

    ECO before func  fast setup   116.30 ps  hold     1.64 ps
    ECO after  shift fast setup   415.11 ps  hold     5.35 ps
    ECO after  func  slow setup    24.13 ps  hold    23.41 ps
    ECO after  func  fast setup   116.30 ps  hold     5.35 ps
    Changed nets: 13, new, resized or moved cells: 7
    Nets to route: 21, kept nets in the windows: 8458, cells left out: 161185
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.
    Markers in the copy: 0, on routed nets: 0
    ECO route: 394 s
    ECO check: 21 rerouted nets in 5 boxes
    ECO check: 0 markers on rerouted nets, 185 between other nets, 83 s

The route of the 21 nets took 6.6 minutes and the check around them 1.4, and
the whole stage, from sign-off's extraction to the eco variant's GDS, about
30 minutes.

4. Sign-off
===========

The whole sign-off run on the ECO's database gave::

    SIGNOFF PASS vendace_mrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 16 figures to ``runs/signoff.csv``. They equal run 06's except the
wire length (514,972 um against 514,979), which the ECO's new route changed.
The checks that failed in run 06 passed here::

    PASS  routing      5 of 5 items passed, 898 s
    PASS  drc          3 of 3 items passed, 753 s

``routing`` found 0 violations, 0 shorts and 0 of 70,385 signal nets open.
``drc`` ran its 258 rules on 68 of the die's 338 windows and found no error
beyond the 74,167 markers in the 17 rules that stock blocks break too, which
it does not judge. The worst slack of each mode and corner, on sign-off's
extraction with 5% OCV and the specification's uncertainty, is listed below.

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

The worst setup path is the one of run 06, ``u_rx_slice1.capture_valid`` to
the enable of entry 1's clock gate in rx slice 1 (a falling-edge capture
flop against the next rising edge of the gate, which sits about 140 ps
nearer the tree's root than the registers; run 06's record, section 5). The
worst hold path at FF, in both modes, runs from
``u_dfi_interface.rob_write_data[199]`` to a data input of the ROB's lane 3
high-half macro, which rests on the SRAM's typical-only view; at SS and TT
it runs from ``return_data[165]`` to the scan input of
``rob_write_data[160]``. The other figures of the run:

==============================  =========================================================
Check                           Run 08
==============================  =========================================================
ir                              1.68% on VDD, 1.80% on VSS (limit 2%), at the ROB's
                                high-half macros of lanes 0 and 2
electrical                      no slew, capacitance or fanout violator; worst slew
                                289.9 ps against 320 at SS; a buffer at every port
clocks                          port skew at most 25.4 ps (core_clk, limit 55.6) at SS;
                                clock slew at most 33.6 ps at TT (limit 60)
power                           115.1 mW at TT on the workload, 88.6 mW of it macros
                                (estimate from the specification's SRAM figures)
rtl, equiv                      pass; 32 of 40,998 compare points (CRC state) rest on
                                64 random runs of 20,000 cycles, not proof
lvs                             pass; it traces the GDS's metal and vias to the cells'
                                pins, since ASAP7 has no LVS deck
mutants                         86.7% (26 of 30) in the general draw, 100% (20 of 20) in
                                control logic; the four survivors of run 06
coverage                        99.3% of lines, 97.9% of branches
goals                           die_area_um2 33,592 um2, 3.59 cycles a completion,
                                5 cycles read data to response
==============================  =========================================================

5. Own checks and views
=======================

The project's own checks ran beside the sign-off run on the ECO's final
extraction and all passed (``OWN CHECKS PASSED``), with the figures of
run 06:

========================================  ==============================================
Check                                     Run 08
========================================  ==============================================
core_clk insertion, SS with OCV           309.4 ps (294.6 ps without)
core_clk skew, SS with OCV                73.3 ps (44.3 ps without), limit 80
core_clk skew, FF with OCV                51.3 ps (34.8 ps without)
rx_clk insertion and skew, SS with OCV    180.1 to 201.2 ps, 41.0 to 65.5 ps
SRAM clock pins                           slew 42.4 to 45.0 ps at TT
Gray pointers, SS with OCV                worst bit 130.7 ps, spread 54.8 ps
Synchronizers, first to second flop       912.5 ps (core), 1,101.4 (rx), 3,773.4 (ring)
SLVT share                                6.26% of cells
Utilization                               52.27% with taps, 51.80% without (die 2.000)
Scan flush, four-state reset              pass (16 chains, longest 921 flops), pass
========================================  ==============================================

``doc/crossings.rst`` was written again from this run's database with
sign-off's extraction (``make crossing-table CROSSING_RUN="run 08"``); only
its run name changed.

The views were written from sign-off's extraction of the same database and
each read back. Every one of the 1,410 port slacks came out as the writing
session timed it, within 0.002 ps, in both modes at both corners; the worst
setup and hold equal sign-off's; each model has 1,610 setup arcs (1,616 in
shift), 1,604 hold arcs and 1,188 clock-to-output arcs; at FF every clock's
largest clock-to-output lies below SS's (core_clk 275.2 against 498.1 ps);
and all 396 bump feed points of each rail lie on the LEF's M9 straps.

``doc/layout.png`` was rendered from this run's eco GDS
(``scripts/layout_picture.py``); at 360 by 720 pixels it is the same picture
as run 07's.

The release run, ``signoff run signoff/vendace_mrl.toml -D variant=eco
--release`` on the same database after ``make signoff`` had ended, gave::

    SIGNOFF PASS vendace_mrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,293 s, with ``record`` passing on the figures that the recorded run had
written.

6. Stage times
==============

==============================================  ===============  =========
Stage                                           Ended at (UTC)   Minutes
==============================================  ===============  =========
start, fresh clone, empty build folder          15:37            
synthesis                                       15:41            4
floorplan and placement                         15:56            15
clock tree and repair                           16:03            7
global route and repair                         16:14            11
detailed route and fill                         17:23            69
final report and GDS                            17:31            8
ECO (extraction, repairs, route, check, GDS)    18:00            29
views, beside the sign-off run                  18:17            17
sign-off run and own checks, side by side       18:20            20
==============================================  ===============  =========

The machine ran each stage about twice as fast as the one of run 07, with
the same results; the stage times of run 07 are in its record.

7. Open and not checked
=======================

* The drc check ran its deck on 68 of the die's 338 windows, one draw. Two
  more draws (``--seed 2`` and ``--seed 3``) passed on run 06's repaired
  database with the rerouted nets routed at 6 threads, a database that
  differs from this run's in the route of those nets. How many windows the
  draws share was not counted, and the deck has not run on the whole die.
* The ECO's check reads the router's own rule check around the rerouted
  nets only; the 185 markers between other nets in its boxes are counted
  and not judged by it. Sign-off's routing check judged the whole die.
* The checksums of the intermediate databases were not compared with runs
  06 and 07, whose build folders were lost with their machine. The
  router's violations after every pass, the ECO's figures and every sign-off
  figure except the wire length are the same as theirs.
* Power and IR drop rest on the SRAMs' typical-only views and the
  specification's SRAM power figures, and are estimates.
