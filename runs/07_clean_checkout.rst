=======================================================
Run 07: one make signoff from a clean checkout
=======================================================

1. Setup
========

Run 07 is one ``make signoff`` invocation, started in a fresh clone of commit
1c3a808 with an empty build folder, at 8 threads for the flow as
``flow/config.mk`` pins. It rebuilt the block from synthesis to GDS, ran the
closing ECO, the whole ``signoff run -D variant=eco --record`` and the
project's own checks. Its flow inputs up to the final report are those of
run 06. Two things changed after run 06:

* The ECO's route holds the other nets of its windows as FIXED regular wires
  instead of special wires. The router rips none of them up and judges its
  new wires against them with every rule, the M3 corner spacing among them.
* ``flow/eco_check.tcl`` runs the router's rule check (``drt::check_drc``)
  on the spliced database in boxes around every rerouted net and stops the
  stage on any marker that names one of them.

``make signoff`` also runs the project's own checks beside the sign-off run,
on the ECO's own final extraction, instead of after it.

2. Flow to the final database
=============================

Up to global route the run reproduced run 06 bit for bit. Synthesis wrote
the same netlist of 63,566 cells (it differs only in the checkout's path in
the source attributes), and the databases after placement, after the tree
step and after global route have the same checksums as run 06's. Detailed
routing then followed run 06 pass by pass (21,290, 2,833, 2,104 violations
after the first three passes), at 8 threads as pinned, though each pass took
about a quarter longer than in run 06 (45, 51 and 29 minutes against 34, 40
and 23), with CI beside the global route and two DRC runs of 3 threads
each beside the first pass and part of the second. It ended clean after 2 h 22 min, with a peak of 28.0 GB, on
the same routed database as run 06 (same checksum). Run 06's figures of the
base flow (sections 2 to 3 of its record) therefore hold for this run.

3. Closing ECO
==============

The ECO's timing sessions read the routed database as run 06's did, with the
same figures::

    ECO before func  slow setup    24.13 ps  hold    23.41 ps
    ECO before func  fast setup   116.30 ps  hold     1.64 ps
    ECO before shift slow setup   262.06 ps  hold    23.41 ps
    ECO before shift fast setup   415.11 ps  hold     1.64 ps

The shift session added the same 3 slew buffers on 2 nets and 4 hold
buffers, the functional session found nothing more, and the repaired
database has run 06's checksum. The route then took the 21 nets around the 7
new cells, with every other wire FIXED::

    Changed nets: 13, new, resized or moved cells: 7
    Regular wires made FIXED in the copy: 70308
    Nets to route: 21, kept nets in the windows: 8458, cells left out: 161185
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.
    Markers in the copy: 0, on routed nets: 0
    ECO route: 783 s

and the check on the spliced database found nothing on them::

    ECO check: 21 rerouted nets in 5 boxes
    ECO check: 0 markers on rerouted nets, 185 between other nets, 151 s

The route took 13 minutes at 8 threads, against under 5 in run 06, since
every kept net now carries its whole wire into the copy and the router's
first two passes visit the whole die.


The route and its checks were tried on run 06's databases before this run:

* On run 06's ECO result, where sign-off had found six M3 corner-spacing
  conflicts, the check found the same six, on ``_041087_`` and
  ``net13645``, and stopped with FLW-0975 (174 markers between other nets,
  none of which sign-off judged, in 219 s).
* Run 06's repaired database, routed the new way (21 nets, 15 minutes at 6
  threads; 51 violations after the first pass, none after the second), then
  read no marker on its rerouted nets (20 of the 21 listed). Sign-off's
  routing and drc checks alone (``--only routing,drc``) on its final
  database both passed: routing 5 of 5 items in 1,359 s, drc 3 of 3 in
  2,233 s.
* The route's own stop checks were seen to fail on bad inputs, each in a
  scratch copy of the script: with the router stopped after its first pass
  (``-droute_end_iter 0``) the copy kept 51 markers on routed nets and the
  stage stopped with FLW-0964; with the windows' inner margin set to -1 um,
  1,622 shapes lay outside it and the stage stopped with FLW-0963.

4. Sign-off
===========

The ECO's database went on to the hand-off views, which ``make signoff`` at
commit 1c3a808 built ahead of the sign-off run (``views`` was one of its
prerequisites). They were written and read back from 15:01 to 15:23. The
whole sign-off run then started at about 15:24, and its first checks (lock,
design, bench, placement, size, structure, grid) had passed when the machine
stopped at about 15:50. The stop ended the run, and its build folder was lost
with the machine, so run 07 has no sign-off verdict and no record in
``runs/signoff.csv``. Run 08 repeats the whole ``make signoff`` from a clean
checkout, with the views built beside the sign-off run instead of ahead of it.

5. Own checks
=============

They ran beside the sign-off run and were ended by the same stop, without a
result.

6. Stage times
==============

===============================================  ===============
Stage                                            Ended at (UTC)
===============================================  ===============
start, fresh clone, empty build folder           10:12
synthesis                                        10:18
floorplan and placement                          10:48
clock tree and repair                            11:00
global route and repair                          11:16
detailed route and fill                          13:48
final report and GDS                             14:01
ECO (extraction, repairs, route, check, GDS)     15:01
hand-off views, written and read back            15:23
sign-off run, ended by the machine's stop        (about 15:50)
===============================================  ===============

7. Open and not checked
=======================

* The drc check runs its deck on 68 of the die's 338 windows. Two more
  draws (``--seed 2`` and ``--seed 3``, 68 windows each) passed on run 06's
  repaired database routed the new way, which differs from this run's ECO
  database only in the route of the rerouted nets (routed there at 6
  threads, here at 8). How many windows the three draws share was not
  counted.
* The ECO's check reads the router's own rule check around the rerouted nets
  only. Markers between other nets (174 to 185 in the boxes read on run 06)
  are counted and not judged; sign-off judges the whole die.
* The figures of the base flow were not measured again: the databases are
  the same as run 06's, which its record gives.
