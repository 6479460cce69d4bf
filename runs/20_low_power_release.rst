==============================================================
Run 20: release 2.1 from one make low-power, every target met
==============================================================

1. Setup
========

Run 20 is one ``make low-power`` started at 19:05:20 UTC in a fresh clone of
commit 63daba1 with an empty build folder, at the thread counts that the flow
and the ECO pin (8), on the machine kind of run 14 (15 cores). Its clock
hook carries three steps that run 17's lacked (Vendace-MRL Release 2.1
Implementation Plan, section 6): the flow-only bound on each synchronizer's
first-to-second path, the move of far leaf-driving tree buffers that looks
past dummy loads, and a delay buffer for an early SRAM clock pin. The
route's budget is 72 minutes (plan, section 9). The run had the machine to
itself apart from three short probes of two threads each, all reading its
databases: the project's clock report on its clock-tree database (19:27 to
19:30) and the clock and crossing reports on its flow's final database
(20:41 to 20:48, beside the start of the closing ECO). It ended at 21:30:48
with LOW POWER TARGET PASSED, after 2 h 25 min. CI started after it.

2. Verdict
==========

The sign-off run gave::

    SIGNOFF OPEN vendace_mrl_1ghz_low_power (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the mutant draw on its 'tool:' row in ``tb/pending``
(Vendace-MRL Design Review, section 7, M1), tried again in this run with
signoff 1.6d: 25 of 30 caught against 26, the same five survivors (4, 9, 13,
14 and 18), and the control draw at 20 of 20. The run wrote release 2.1's
16 figures to its clone's ``runs/signoff.csv`` under
``vendace_mrl_1ghz_low_power``. ``equiv`` proved the final netlist equal to
release 2.1's own synthesis in full (578 of 578 outputs, 12,883 of 12,883
registers' next states, 12,864 clocks and resets, 1,773 of 1,773 macro
inputs). ``rtl``, ``gatesim`` and ``bench`` passed, so the locked bench
passes on the gated RTL and on both netlists, with every wrapper's assertion
held in all twelve runs. ``[frozen]`` held the release to release 1.1's frame
with 0 changes in ports, pins, pin order and outline. ``power`` read 88.20 mW
against the goal of 95 mW.

The target's own part passed as a whole: the views were written and read
back, the own checks, the gate check, the frame and abstract comparisons and
the dont-use check of the ECO's cells passed (``extras``: own checks 0,
gates 0, frame 0, ECO cells 0, views 0, abstract 0), and the stage times
passed (section 6).

3. Worst paths
==============

The worst setup and hold path of each clock in each mode and corner, from
sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), with 5% OCV. In shift every clock runs at 10 ns, so only its
hold and the bounded crossings bind; its hold paths are those of func. The
group ``path delay`` holds the crossings bounded by set_max_delay.

=====  ======  ===========  ==========  ================================================================
Mode   Corner  Clock        Slack (ps)  Worst path
=====  ======  ===========  ==========  ================================================================
func   SS      core_clk     +52.3       ``g_bank[4].u_bank.act_timer[2]`` to ``u_scheduler.act_wins_both[3]``
func   SS      rx_clk0..3   +71.3 to    ``capture_valid`` (falling edge) to an entry's clock-gate enable
                            +116.7      (rising edge); rx_clk1 worst
func   SS      ring_clk     +1,425.0    ``ring_in_valid`` (port, 2.0 ns budget) to ``u_ring_node.req_wdata[21]``
func   SS      path delay   +284.2      ``u_rx_slice3.g_entry[1].entry[128]`` to ``u_deskew.word_data[460]``
func   TT      core_clk     +307.6      ``u_scheduler.column_open`` to ``g_bank[5].u_bank.act_timer[2]``
func   TT      rx_clk0..3   +131.3 to   ``rx_validK`` and ``rx_markerK`` at the port to their capture flops
                            +133.0
func   FF      core_clk     +400.3      ``u_dfi_interface.read_line[0]`` to the port ``dfi_rddata_en``
func   FF      rx_clk0..3   +118.9 to   ``rx_validK`` and ``rx_markerK`` at the port to their capture flops
                            +120.4
shift  SS      all          +284.2      the bounded crossing of func; the chains keep +396.2 (rx_clk0,
                                        ``scan_in[11]``) and more
=====  ======  ===========  ==========  ================================================================

====  ======  ===========  ==========  ================================================================
Mode  Corner  Clock        Hold (ps)   Worst path
====  ======  ===========  ==========  ================================================================
both  FF      core_clk     +3.1        ``u_dfi_interface.rob_write_data[63]`` to the write data of lane 0's
                                       high-half SRAM
both  FF      rx_clk0..3   +7.9 to     within a slice; rx_clk3 worst, an entry to its reset retiming flop
                           +10.5
both  FF      ring_clk     +8.4        ``u_sync_core_to_ring.stage1[0]`` to ``q[0]`` on the scan input
both  TT      core_clk     +11.7       ``u_sync_ring_to_core.stage1[1]`` to ``q[1]`` on the scan input
both  SS      core_clk     +22.5       the same path
====  ======  ===========  ==========  ================================================================

The SRAM clock gates' enables are timed by sign-off with the rest and are not
among the worst paths of core_clk. ``make macro-pin-timing`` read them one
corner a session on the ECO's database and the flow's extraction of it:

==========================================  ================  ================
SRAM clock gate enables                     Setup at SS       Hold at FF
==========================================  ================  ================
reorder buffer read gates (8)               +154.8 to +530.2  +153.9 to +242.1
reorder buffer write gates (8)              +368.7 to +531.8  +153.5 to +214.2
request table                               +202.3            +161.5
write buffer (2)                            +473.9, +450.6    +176.2, +188.6
==========================================  ================  ================

Causes:

* core_clk at SS. The bank timers feed the arbitration's ``act_wins_both``,
  the class that bound release 1.1 and run 17; 5.3 ps better than run 17.
* rx clocks at SS. As in release 2.0: the capture flop takes the falling
  edge and its clock gate's enable the next rising edge, half a cycle less
  the duty-cycle allowance.
* Hold at FF. The SRAMs' data and address pins need about 50 ps of hold.
  The macro pins stand within 19 ps of the registers' mean (section 5). The
  ECO's 25 hold buffers and 2 buffers in shift (func needed none) left every
  SRAM input at +3.1 ps or more with the flow's extraction, and sign-off's
  extraction gives the same +3.1 ps, against run 17's +5.1 ps. The ECO
  repaired to +5.0 ps on sign-off's extraction of the routed database before
  its 88 nets were routed again, which took 1.9 ps.
* Gate enables. The lowest, lane 3's low-half read gate at +154.8 ps, is the
  registered head ready bit through the read select's buffers (run 17:
  +170.5 ps on lane 3's low-half read gate). Every enable keeps over 150 ps
  at SS, so none needed a further register.

4. VT, power and IR drop
========================

As in release 2.0, SLVT stays where synthesis and the repairs put it: 3,437
of 69,065 cells (4.98%, limit 28%), with 20,333 LVT (29.44%) and 45,295 RVT
(65.58%) (``scripts/vt_share.tcl``).

Sign-off's power check read 88.20 mW at TT on the whole workload run,
against 127.3 mW in run 14:

==========================  =========  =========  =========
Group (mW)                  Run 14     Run 17     Run 20
==========================  =========  =========  =========
macros                      98.3       59.4       59.4
sequential                  13.2       13.2       13.2
clock tree                  9.1        9.0        9.0
combinational               6.7        6.7        6.7
total                       127.3      88.2       88.2
of it leakage               1.5        1.5        1.5
==========================  =========  =========  =========

Each macro's clock-pin activity on the workload, from its internal power in
sign-off's ``power/instances.tsv`` over 2.69 mW a free-running pin, is run
17's:

============================================  ==========  ==========  ==============
Macro                                         Pins        Activity    Internal
============================================  ==========  ==========  ==============
reorder buffer, 8 register files              rclk, wclk  0.254       1.367 mW each
request table                                 clk         0.508       1.366 mW
write buffer, 2 macros                        clk         0.000       0
============================================  ==========  ==========  ==============

Sign-off's IR check read 0.94% (6.56 mV) on VDD, at lane 2's high-half
reorder-buffer SRAM, and 1.08% (7.59 mV) on VSS, at a tap buffer beside lane
3's gates (``sram_clock_tap_2``), against 1.54% and 1.73% in run 14. Power
and drop rest on the SRAMs' typical-only views and are estimates.

5. Own checks, comparisons and views
====================================

The own checks ran in the target on the ECO's database with the flow's
extraction of it (the sign-off run's extraction was being written beside
them).

==========================================  ==========================================
Check                                       Run 20 (run 17)
==========================================  ==========================================
core_clk insertion and skew, SS with OCV    320.3 ps and 69.9 ps, limits 350 and 80:
                                            pass (317.4 and 80.1: FAIL); 305.1 and
                                            39.7 ps without OCV
core_clk skew with the SRAM clock pins      69.9 ps with OCV at SS (82.2: FAIL); 51.5
                                            at FF
rx_clk0 to rx_clk3, SS with OCV             179.5 to 183.2 ps, skew 40.3 to 44.5 ps
SRAM clock pins                             slew 42.4 to 44.9 ps at TT; -9.1 to +18.8
                                            ps from the registers' mean at SS (-21.0 to
                                            +19.6)
Gray pointer bits, SS with OCV              worst 145.7 ps, spread at most 63.3 ps
synchronizer first to second stage          worst 784.7 ps (slice 0's write reset
                                            level) against 700; slice 0's write
                                            pointer 794.2 (695.2: FAIL); at least
                                            1,091.5 (rx) and 3,770.0 (ring)
SLVT share                                  4.98%, limit 28%
utilization                                 52.25% with taps, 52% within 2 points
scan flush                                  16 chains, every bit out as shifted in
four-state reset                            no control output unknown
gate check                                  19 SRAM clock pins, each behind a gate of
                                            its own, at the clock tree and on the
                                            final database
frame, abstract, ECO cells                  frame and abstract equal release 1.1's;
                                            no dont-use cell in the ECO's netlist
views                                       GDS, LEF, Liberty of both modes at SS and
                                            FF, SDC, SPEF and netlist, each read back
==========================================  ==========================================

The clock hook at the tree stage (``4_1_cts.log``):

* FLW-0986: 6 synchronizers bounded at 150 ps from the first stage to the
  second.
* FLW-0984 and FLW-0985: 9 buffers that drive only leaf buffers moved to
  their leaves' centre, from 20.4 to 71.0 um, with 4 dummy loads beside
  them. ``clkbuf_6_31__f_core_clk``, run 17's late branch, moved 31.4 um
  with its dummy load.
* FLW-0983: 4 of 4 SRAM clock pins more than 10 ps early kept a BUFx2
  delay buffer.
* FLW-0996 and FLW-0997: 1 of 19 gates moved by the tap rule, on 6 tap
  buffers; the pins stood -11.8 to +19.3 ps from the registers' mean of
  302.9 ps, with parasitics estimated from placement.

The skew. The registers' arrivals without OCV span 265.3 to 305.1 ps, 39.7
ps against run 17's 49.5, and the SRAM clock pins lie inside that span, so
they add nothing to the skew. With parasitics estimated from placement the
clock report on the tree stage's database read 95.8 ps of skew and 355.8 ps
of insertion with OCV; routed and extracted, 69.9 and 320.3. The estimate
sees the clock wires as longer and slower than the router makes them, as in
runs 16 and 17.

The synchronizer. With the flow-only bound each synchronizer's stages stand
close: slice 0's write pointer keeps 794.2 ps, 99.0 ps more than in run
17, and every synchronizer at least 784.7 ps.

The port table (``doc/port_table_low_power.rst``, ``make port-table``) and
the crossing table (``doc/crossings_low_power.rst``, ``make
crossing-table``, on sign-off's extraction) come from this run's views and
database, and so does the layout picture (``doc/layout_2_1.png``,
``doc/layout_small.png``).

6. Stage times
==============

``scripts/stage_times.py`` on the run's stage log, with the budgets of the
Vendace-MRL Release 2.1 Implementation Plan, section 9:

=====================================  =======  =======  =======
Stage                                  Budget   Run 20   Run 17
=====================================  =======  =======  =======
synthesis                              8        2.5      2.4
floorplan                              8        2.0      1.8
placement                              15       11.1     10.2
clock tree                             12       6.2      5.2
route                                  72       66.6     56.6
final report and GDS                   8        6.4      5.2
closing ECO                            30       28.7     21.1
views and own checks                   25       16.6     13.8
sign-off run, beside them              25       21.9     18.8
total                                  180      145.5    121.3
=====================================  =======  =======  =======

STAGE TIMES PASS. The route took 66.6 minutes: global route 9.3 and
detailed route 52.4, with 20,930 violations after the router's first
iteration (16.6 minutes). Against run 17's 60-minute budget it would have
been over by 6.6 minutes; the budget of 72 was set after run 19's route of
64.4 minutes, before this run started. The closing ECO took 28.7 of its 30
minutes: its first minutes ran beside the two probes of section 1, and its
rerouting of 88 nets took 277 s.

7. Weaknesses
=============

- The closing ECO came within 1.3 minutes of its budget, and the route
  within 5.4 minutes of its raised budget; a slower machine of the same
  kind could miss either.
- Hold at the SRAM inputs at FF keeps +3.1 ps, the least margin of the
  run, 2 ps less than run 17's.
- The own checks read the flow's extraction of the ECO's database, as in
  run 17, and not sign-off's; sign-off's own timing on its extraction
  passed with the figures of section 3.
- Three short probes of two threads ran beside the run (section 1).
- The tree buffers that moved (FLW-0984) were chosen by distance alone; the
  rule does not know which nets the router will detour, and the effect was
  judged only on this routed database.
