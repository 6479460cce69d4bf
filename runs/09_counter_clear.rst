==================================================================
Run 09: release 1.2, the counter clear ECO, from one make signoff
==================================================================

1. Setup
========

Run 09 is one ``make signoff`` invocation, started at 01:37:47 UTC in a
fresh clone of commit 892b7bb with an empty build folder, at the thread
counts that the flow and the ECO pin (8). It rebuilt release 1.1 from
synthesis to its closing ECO, and ran release 1.1's sign-off run, own checks
and views beside the counter clear ECO on release 1.1's final database.
Release 1.2's sign-off run, own checks, BDD proof and views followed the
ECO. The patched copy's synthesis and function checks ran beside the base
flow. It ended at 04:24:52 with exit status 0, after 2 h 47 min.
CI ran on a clean checkout of the same commit with an empty HOME, beside the
run's global and detailed route, and passed in 634 s.

The base flow's inputs are those of run 08 (commit 5558ea9). The stage
stamps now name their inputs from the project's root, which changes no
stage's inputs.

2. Development on run 08's database
===================================

The ECO was written and tried on run 08's final database, the release 1.1
database, before this run. Four results of those trials decided the scripts.

* The first edit drove each counter's 32 AND gates from one OR5x1. Sign-off's
  electrical check failed on all 384 gate inputs (worst 398.3 ps against
  320 ps at SS), since the repairs see no wire on the nets that they make and
  left them alone. Each clear, and clear_any, now has a BUFx6f at the middle
  of its registers, and the check passes (worst slew of the block 289.9 ps,
  on a release 1.1 net).
* The router's check around the 1,299 rerouted nets reported 21 markers on
  them. Sign-off's routing check reported one, a corner-spacing conflict on
  M2 between ``_001348_`` (rerouted) and ``_058416_`` (a kept wire). The
  other 20, and all 266 between other nets, lay within 52 nm of a line of the
  checker's tiles (7 gcells, 3.99 um), and the one that sign-off reported lay
  66 nm from one. The ECO's check now counts markers within 60 nm of a tile
  line apart, and routes the nets of every other marker once more. The two
  nets were routed again in 67 s, and the check then found none.
* ``equiv`` left the 32 next states of ``u_frame_check.crc_state``
  undecided, and proved the other 12,842 registers. The patched synthesis
  maps the CRC's XOR tree differently from release 1.1's (4,418 XOR and XNOR
  cells against 4,430), and the check's SAT sweep, at up to 50,000
  conflicts, does not decide two unlike XOR trees over 544 inputs. A fraig
  of the same miter at a million conflicts had not ended after 10 minutes,
  and a BDD collapse decided it in 7 s. The item stands in
  ``signoff/pending`` as a tool row, and ``make register-equiv`` proves the
  32 next states by BDD.
* A ``[frozen]`` exception for the fill cells that give way matched no
  change: ``placement`` does not count fill. It was removed.

3. The ECO
==========

The plan (``eco/counter_clear/plan.rst``) and the run are compared below.

===============================  ======  ======
Item                             Plan    Run 09
===============================  ======  ======
cells added                      464     464
start cells moved or resized     0       0
changed nets                     923     923
nets in the first route          n/a     1,299
nets routed again                n/a     2
nets rerouted, by sign-off       1,500   1,295
                                 at most
new fill cells beside them       n/a     1,020
===============================  ======  ======

The first route took the 923 changed nets and 376 more whose kept wires on
M1, V1 or M2 lay over a new cell. The router's check then marked one
corner-spacing conflict away from its tile edges, as in the trials::

    Changed nets: 923, new, resized or moved cells: 464
    Nets to route: 1299, kept nets in the windows: 6141, cells left out: 158416
    ECO check marker: Corner Spacing on _001348_ _058416_, bbox = (12.8480, 3.9060) - (12.8650, 3.9240) on Layer M2
    ECO check: 1 markers on rerouted nets, 20 at tile edges, 266 between other nets, 70 s
    Nets to route: 2, kept nets in the windows: 236, cells left out: 175672
    ECO check: 1300 rerouted nets in 1 boxes
    ECO check: 0 markers on rerouted nets, 20 at tile edges, 266 between other nets, 72 s

Sign-off counts 1,295 rerouted nets against release 1.1's database, since
the route of some of the 1,300 came out as it was. Both repair sessions
found no slew, capacitance, fanout, setup or hold miss, and added no cell.
The slack before the ECO is release 1.1's, and the slack after it was read on
the ECO's own extraction, one corner a session. It did not move, because no
path through the new cells is among the worst.

=======  ========  =================  =================
Mode     Corner    Setup before and   Hold before and
                   after (ps)         after (ps)
=======  ========  =================  =================
func     slow      +24.13, +24.13     +23.41, +23.41
func     fast      +116.30, +116.30   +5.35, +5.35
shift    slow      +262.06, +262.06   +23.41, +23.41
shift    fast      +415.11, +415.11   +5.35, +5.35
=======  ========  =================  =================

4. Verdicts
===========

The two sign-off runs gave::

    SIGNOFF PASS vendace_mrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vendace_mrl_counter_clear (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's figures, written to ``runs/signoff.csv`` again, equal run 08's,
and its final netlist, DEF and database are the same files as run 08's.
Release 1.2's ``[frozen]`` items all pass (ports, pins, pin order, outline,
clock tree and placement unchanged), with cells_added 464, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 1,295, within the goals.
Its one open item is ``equiv``, with the other 12,842 registers proved::

    error registers: 32 of 12874 registers' next states are undecided: u_frame_check.crc_state[0], ...

Its figures that differ from release 1.1's are listed below. Every slack of
each mode and corner, the IR drop (1.68% on VDD, 1.80% on VSS) and the bench
figures are the same.

=======================  ==============  ==============
Figure                   Release 1.1     Release 1.2
=======================  ==============  ==============
synthesized cells        63,555          62,415
placed cells             68,876          69,340
cell area (um2)          10,266.8        10,308.4
utilization, sign-off    52.27%          52.41%
wire length (um)         514,972         516,476
vias                     757,930         762,353
power at TT (mW)         115.12          115.13
coverage, lines          99.3%           99.4%
coverage, branches       97.9%           98.3%
drc stock markers        74,167          74,178
=======================  ==============  ==============

The patched synthesis has fewer cells, since its flat mapping of the whole
netlist came out differently (the CRC alone has 12 fewer XOR and XNOR cells).
The mutant draw of the patched RTL has the four survivors of release 1.1,
which section 4 of the Vendace-MRL Design Review argues equivalent.

5. Own checks and views
=======================

Both releases' own checks passed (``OWN CHECKS PASSED``). Release 1.2's
scan flush and four-state check gave release 1.1's results. Its clock report
differs from release 1.1's by at most 0.4 ps (ring_clk, whose registers the
new cells sit beside) and its crossing table by at most 0.7 ps (the register
handshake and its held fields), every figure within its limit as before. Its
SLVT share is 6.22% (6.26%) and its utilization 52.41% with taps (52.27%). ``make register-equiv`` proved the CRC state's 32 next states equal
between the patched synthesis and the ECO's netlist::

    cones: gold 5153 nodes, gate 5212 nodes, 555 cut points, 9 s to read and trace
    REGISTER EQUIV PASS: 32 of 32 next states equal (u_frame_check.crc_state[*]), 10 s

Both releases' views were written and read back, release 1.2's in
``build/views_counter_clear`` from sign-off's extraction of the ECO's
database. Every port slack came out as the writing session timed it, in both
modes at both corners. ``doc/port_table.rst`` was generated from release 1.2's
views (``make port-table``), and its port slacks differ from release 1.1's by
at most 0.9 ps, its model arcs by at most 1.4 ps. ``doc/crossings.rst`` was
written again from release 1.2's database with sign-off's extraction, and
``doc/layout.png`` drawn from it with the ECO's cells marked.

6. Stage times
==============

The stage times come from ``build/logs/stages.txt`` and the flow's logs.

==================================================  ==============  =======
Stage                                               Ended (UTC)     Minutes
==================================================  ==============  =======
start, fresh clone, empty build folder              01:37:47
synthesis, and the patched synthesis beside it      01:40           3
patched copy's function checks, beside the flow     01:45           5
floorplan and placement                             01:54           14
clock tree and repair                               02:00           6
global route and repair                             02:08           8
detailed route and fill                             03:04           56
final report and GDS                                03:10           6
closing ECO, release 1.1's final database           03:37:54        28
release 1.1 views and own checks, beside the ECO    03:55           17
release 1.1 sign-off run, beside the ECO            03:57           19
counter clear ECO                                   04:06:58        29
release 1.2 views, own checks, BDD proof            04:21:29        15
release 1.2 sign-off run                            04:24:52        18
==================================================  ==============  =======

The ECO's own steps took 10 s for the edit, 5 and 4 minutes for the two
repair sessions, 8 for the first route, 1 for the check, 1 for the route of
the two marked nets, 1 for the final check, 6 for the final report and
extraction, 2 for the slack sessions and a few seconds for the GDS.

On this machine run 08 took 2 h 42 min, and the same ``make signoff`` took
4 h 45 min on a slower machine of the same kind, 1.76 times as long. At that
ratio run 09 would take about 4 h 54 min there. The ECO and release 1.2's
sign-off run follow release 1.1's final database one after the other (47
minutes here), since the ECO outlasts release 1.1's sign-off run. Only the
release 1.1 figures of this estimate were measured on the slower machine.

7. Open and not checked
=======================

* Release 1.2 is not signed off: ``equiv`` leaves the CRC state's 32 next
  states undecided, a limit of the command's SAT-based proof listed as a tool
  row. The project's BDD proof covers those 32 registers only, with
  registers as cut points matched by name. Clocks, resets and scan mode are
  not compared by it; ``equiv`` compared those and passed them.
* The ECO's check counts markers within 60 nm of a line of the checker's
  tiles as false. The 60 nm rests on one database, on which sign-off's
  routing check reported the one marker at 66 nm and none of the 286 within
  52 nm. Sign-off's routing check judged the whole die and passed.
* ``signoff run --release`` was not run on release 1.2, since an item is
  open.
* The drc check ran its deck on a draw of windows, as in run 08, and not on
  the whole die.
* The patched bench's READS_DONE prediction rests on fixed latencies, which
  hold in zero-delay RTL and gate simulation; gatesim passed on both
  netlists from four starts.
* The bench's clears of a counter that meets a core reset, or that the core
  takes just after one, meet counters that the reset has already cleared,
  and check the handshake rather than the clear (Vendace-MRL Design Review,
  C11). Counters 0x21 to 0x28 are cleared beside nonzero neighbours only in
  the crc_replay run.
* Power and IR drop rest on the SRAMs' typical-only views and the
  specification's SRAM power figures, and are estimates.
