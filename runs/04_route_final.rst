======================================================
Run 04: detailed route, GDS and the first sign-off run
======================================================

1. Setup
========

Run 04 took the global-route database of run 03 through detailed routing,
fill, the final report and GDS, with nothing else of size running beside the
router. Its flow inputs are those of run 03 (129.6 by 259.2 um core, EB_DEPTH
6, 61,809 synthesized cells). The whole ``signoff run`` and the project's own
checks were then run on the final database, from the revision that made it.
Every stage used NUM_CORES 8.

2. Detailed routing
===================

Detailed routing on M2 to M7 took 2 h 17 min and peaked at 27.7 GB. It ended
clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:43:04, elapsed time = 02:17:15, memory = 24041.74 (MB), peak = 27655.84 (MB)

The violations after each pass of the router are given below. Pin access took
a further 7.5 minutes before the first pass.

=====  ==========  ===========
Pass   Violations  Time (min)
=====  ==========  ===========
0      25,223      47
1      3,992       46
2      2,604       26
3      88          12
4      6           1
5      6           0.2
6      0           5
=====  ==========  ===========

The routed block has 505,016 um of signal wire (most on M3, 200,328 um) and
774,276 vias. The first pass's violations were mostly end-of-line keep-outs,
shorts and spacing on M2 and M3, where the cell pins are reached.

3. Sign-off run
===============

The whole run ended::

    SIGNOFF FAIL vendace_mrl (not signed off): 24 passed; failed: ir, slack, electrical; open: rtl;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings (11 entries, both modes), placement, macros,
grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. DRC found no error beyond the stock markers of the kit's
cells (36,650), and LVS traced every pin to its net (ASAP7 has no LVS deck, so
no device was extracted). The run wrote its figures to ``runs/signoff.csv``
with ``--record``.

The worst slack of each mode and corner is given below, on sign-off's
extraction with 5% OCV and the specification's uncertainty.

=======  ========  ==========  ==========
Mode     Corner    Setup (ps)  Hold (ps)
=======  ========  ==========  ==========
func     SS        +20.5       -1.8
func     TT        +125.3      -4.8
func     FF        +115.8      -9.0
shift    SS        +269.6      -1.8
shift    TT        +388.4      -4.8
shift    FF        +415.9      -9.0
=======  ========  ==========  ==========

The misses are listed below with their cause and fix.

==========  ===================================================  =====================================
Check       Miss                                                 Fix
==========  ===================================================  =====================================
slack       hold, one endpoint in 26,954: scan_in[2] to          ECO stage (``make eco``): hold repair
            u_sync_ring_to_core.stage1[1]/SI, repaired by the    on sign-off's extraction, 5 ps margin
            flow on estimated wires
electrical  slew 1.125 ns at SS on the test_mode inverter net    flow leaves test_mode free; the ECO
            (13 loads, limit 320 ps), 15 pins up to 4 ps over    stage runs repair_design
electrical  11 scan_out ports without a buffer: a tied port      scan_stitch.tcl adds the buffer; the
            gets none from the placer                            ECO stage adds it on run 04
ir          12.2% on VDD, 10.3% on VSS against 2%                section 5
rtl         474 RTL and 340 netlist registers unpaired           flow/synth.tcl (run 05)
==========  ===================================================  =====================================

Power on the workload was 115.0 mW at TT, of which 88.6 mW is the macros'
(3 or 4 mW each, as the specification takes them), 8.4 mW the clock tree and
1.5 mW leakage.

4. Own checks
=============

``make own-checks`` on the final database, with the flow's extracted
parasitics and no OCV derate, gave the figures below. The clock report,
crossing report, SLVT share, scan flush of all 16 chains and the four-state
reset simulation of the final netlist passed. Utilization failed.

========================================  ==============================
Figure                                    Run 04 final
========================================  ==============================
core_clk insertion, latest, SS            278.8 ps
core_clk skew, SS / FF                    30.7 / 28.1 ps
rx_clk insertion, latest, SS              168.9 to 188.5 ps
rx_clk skew, SS                           15.9 to 17.4 ps
SRAM clock pins, SS, after the mean       0.5 to 9.9 ps, slew 42.6 to 43.3 ps (TT)
Gray pointer bits, worst and spread       42.2 ps, 30.2 ps (slice 1)
synchronizer slack, least                 877 of 778 ps (core), 1,099 of 875 (rx), 3,766 of 2,800 (ring)
SLVT share                                9.7%
utilization                               48.7% (miss)
========================================  ==============================

The per-crossing table is in ``runs/04_crossings.rst``. Insertion came out
63 ps lower than the estimate at global route (342 ps). The likely cause is
the platform's estimated clock-wire resistance, which is higher than that of
the M5 to M7 wires that the tree was routed on. This was not traced further.

5. IR drop
==========

Sign-off feeds each rail at the bump points of ``signoff/vendace_mrl_bumps.toml``
(21.6 um pitch, 36 a rail on this die). The drop was::

    fail drop/VDD: 12.231 % (at most 2), 85.6 mV at u_reorder_buffer.g_lane[0].u_low.u_macro (103.51, 21.84)
    fail drop/VSS: 10.256 % (at most 2), 71.8 mV at u_reorder_buffer.g_lane[0].u_low.u_macro (103.51, 21.456)

Over all cell and macro pins of VDD the median drop was 21 mV (3.0%), the
90th percentile 50 mV and the worst 86 mV, at the ROB column and the DFI
registers in the south-east. The drop is spread over the whole block, so the
grid as a whole is too weak for 115 mW on this area (3.2 W/mm2), and the ROB
column adds to it.

Each bump was then modelled as a 16 um pad on its own M9 strap (eleven feed
points 1.6 um apart along the strap) in a trial configuration. The drop fell
to 5.0% on VDD and 4.5% on VSS, now worst at the lane 1 register files. The
pad model is closer to a bump than one point, but even so the grid misses the
limit by more than twice. Two trial grids were then built on a copy of the
final database and judged with the same pads, as given below.

==============================================  ===========  ===========
Grid                                            VDD drop     VSS drop
==============================================  ===========  ===========
run 04 grid, one point a bump                   12.2%        10.3%
run 04 grid, 16 um pads                         5.0%         4.5%
M7 to M9 at 10.8 um pitch, 16 um pads           2.01%        2.03%
and M5, M6 at 2.7 um pitch                      1.58%        1.35%
==============================================  ===========  ===========

6. Open and not checked
=======================

* The ECO stage (``flow/eco.tcl``) was started on this database for the hold,
  slew and scan-output misses. Its state at the time of writing is given in
  section 7. It has not been signed off.
* The second trial grid and the pad model are now the flow's
  (``flow/pdn.tcl``, ``scripts/bump_sources.py``), from run 06 on. The trial
  grids were judged for drop only, on the run 04 placement and wires, and
  were not routed, so their cost in routing tracks on M5 and M6 is not known
  yet.
* Sign-off's clocks check passed on all 40 items, but insertion against the
  350 ps limit is measured only by the project's clock script, without OCV.

7. ECO stage
============

The ECO stage read this run's final database with sign-off's SS and FF
extraction and the flow's constraints on the built tree. Before the repairs it
timed setup at +20.5 ps, as sign-off did, and hold at +2.6 ps, where sign-off
read -1.8 ps at SS and -9.0 ps at FF on the scan_in[2] path. That difference
was not traced, so it is not known whether the 5 ps hold margin covers that
endpoint. The repairs printed::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.

Legalization moved only the new and resized cells (at most 1.7 um). The
incremental detailed route then took every pass over the whole die: 495
violations after the first pass, 376 after the second, and the third was still
running when this record was written. The ECO's final database, GDS and sign-off
run are therefore the next work, and the misses of section 3 stand in
``signoff/pending`` with run 04's figures. The next ECO round should repair hold
with a larger margin on the scan inputs. Why its detailed route revisits the
whole die, for a few dozen added cells, is not known yet.

