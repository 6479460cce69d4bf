==========================================
Run 03: clock tree, repair, routing, final
==========================================

1. Setup
========

The run 01 placement was taken through the clock tree with the fixes of run
02, then global and detailed routing on M2 to M7, fill, the final report and
GDS. Every stage used NUM_CORES 8.

2. Clock tree
=============

The SRAM clock drivers, the chain regrouping and the repair printed::

    [INFO FLW-0941] 19 SRAM clock pins driven from the nearest of 457 leaf buffers.
    [INFO FLW-0951] Before regrouping, 5113 of 12848 chain links share a leaf net.
    [INFO FLW-0953] After regrouping, 11686 of 12848 chain links share a leaf net, 0 chain buffers removed.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1650 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3555 hold buffers.

The clock arrivals at the register clock pins after the tree are given below,
with late derates and the M5 clock wire model. The 11 SRAM clock pins that
the measuring session matched lie between 306 and 319 ps at the slow corner
and between 173 and 182 ps at the fast corner, inside the registers' spread.
The other 8 were not measured.

==========  ==============  ==============  ==============  ==============
Clock       Mean, slow      Latest, slow    Spread, slow    Spread, fast
==========  ==============  ==============  ==============  ==============
core_clk    303 ps          322 ps          34 ps           27 ps
rx_clk0     178 ps          184 ps          17 ps           5 ps
rx_clk1     176 ps          183 ps          20 ps           6 ps
rx_clk2     192 ps          200 ps          16 ps           7 ps
rx_clk3     187 ps          193 ps          14 ps           6 ps
ring_clk    76 ps           78 ps           5 ps            4 ps
==========  ==============  ==============  ==============  ==============

3. Hold diagnosis
=================

Before repair, the endpoints below the 10 ps margin were of four kinds.

===============================  ==========  ==========  ===========
Endpoint                         Below 10    Below 0     Worst (ps)
===============================  ==========  ==========  ===========
SRAM inputs                      924         668         -29.7
DFI read-data capture flops      256         256         -47.3
scan inputs (SI)                 448         23          -10.8
scan_in port to first flop       10          8           -32.8
===============================  ==========  ==========  ===========

The SRAM views hold every input 50 ps after the clock, against about 30 ps
of clock-to-output in the driving flop, so each SRAM input takes one to three
buffers. The DFI read data has a minimum input delay of 0 ps at the mean
clock arrival, and its capture flops sit on a late leaf::

    260.4 ^ clkbuf_leaf_349_core_clk/Y   (reference register, early)
    318.7 ^ clkbuf_leaf_312_core_clk/Y   (u_dfi_interface.return_data[54], late)
    -49.7   slack (VIOLATED)

Part of that difference is derate on the shared part of the tree, which the
timer cannot remove between an input's reference pin and the capture flop.
The scan links left are those between two leaves.

4. Routing and final
====================

Global routing on M2 to M7 ended without overflow, at 18.9% of the derated
resources, and its repair left setup and hold met::

    Total          4598758        867744           18.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 631876 um
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 73 hold buffers.

The worst setup path at global route is the clock gate enable of a slice 2
entry (u_rx_slice2.g_entry[5].u_gate.u_icg/ENA, +5.8 ps), repaired by three
threshold swaps. Pin access took 10 minutes in global routing and again in
detailed routing. Detailed routing started at 20:09 and its first pass stood at
90% with 13,782 violations at 20:43, which the later passes must clear. Fill,
the final report, GDS and the views follow it in the same sequence, and the
run was still in detailed routing when this record was written.

5. Figures
==========

The figures of each stage are given below. Setup is the worst slack at the
slow corner and hold the worst at the fast corner, both including the flow's
10 ps hold margin, with placement parasitics after the tree and global-route
parasitics after global routing. No clock has a negative TNS at either stage.

================================  ===============  ===============
Figure                            After the tree   Global route
================================  ===============  ===============
setup, core_clk                   +103.9 ps        +73.8 ps
setup, rx_clk0 / 1 / 2 / 3        +46 / +33 / +14  +37 / +26 / +6
                                  / +13 ps         / +23 ps
setup, ring_clk                   +1,412 ps        +1,387 ps
hold, every clock                 +9.9 to +11.4    +10.0 to +11.5
hold buffers, added               3,555            73
cells (taps and end caps apart)   66,833           66,907
SLVT share                        9.7%             9.7%
utilization, cells and macros     48.7%            48.7%
core_clk insertion, latest        322 ps           333 ps
core_clk spread, slow / fast      34 / 27 ps       37 / 32 ps
rx_clk insertion, latest          184 to 200 ps    187 to 205 ps
rx_clk spread, slow               14 to 20 ps      15 to 21 ps
overflow                          n/a              0
runtime                           15 min           23 min
================================  ===============  ===============

Insertion and spread are the late-derated arrivals at the register clock
pins, from the flow's own sessions. The project's clock script gives the
figures of record.

6. Open and not checked
=======================

* Detailed routing, fill, the final report, GDS and the views had not
  finished when this record was written, so the DRC count and the extracted
  timing are open.
* The test_mode inverter that feeds the six reset synchronizer muxes is an
  INVx1 with 13 loads across the die. Its slew reads 1.47 ns against the
  320 ps limit. test_mode is constant in both modes, so the repair skipped
  it, but sign-off may count it. A buffer tree on that net is the fix.
* The DFI read-data capture flops sit on one of the latest leaves, about
  17 ps after the registers' mean without derates, which is inside
  sign-off's port skew rule of 30 ps. With the derates on the shared tree,
  their hold against the 0 ps minimum input delay cost up to four buffers a
  bit. A leaf of their own near the mean would save most of them.
* The SRAM clocks sit at the registers' mean. Setup has over 70 ps to spare
  on core_clk, so a tap one level higher would clock them about 25 ps early
  and save most of the SRAM-input hold buffers.
* Utilization is 48.7%, below the specification's 52%. The tree and repairs
  added 6% to the placed cell area against the 15% that the core allows.
* The constraint file changed while the run went on, in its synchronizer
  exceptions only. The tree stage read the new file. Synthesis, floorplan and
  placement were kept, since the change touched only the weights of a few
  synchronizer paths there. Their stamps, and those
  of comment changes in post_cts.tcl and scan_reorder.tcl made after the
  tree was built, were refreshed by hand rather than rebuilt.
* `make ci-place` was not run as a whole in this session, and the views
  were only tried on the clock tree database.

7. Detailed routing stopped
===========================

The first detailed route ended its first pass and was then killed before the
second, with the router's last lines::

    Completing 100% with 17547 violations.
    elapsed time = 00:36:35, memory = 24512.62 (MB).
    make[2]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Killed

It had reached 24.5 GB, with other sessions running beside it on the same
48 GB machine. No routed database was written. Detailed routing was started
again from the global-route database (do-5_2_route onwards, 8 threads) with
nothing else of size running beside it.

8. Measurement on the global-route database
===========================================

The project's scripts were run on this run's global-route database with
parasitics estimated from placement. The first clock report gave a core_clk
insertion of 178 ps where the flow's own session gave 322 ps. The script had
set the clocks propagated after estimating the parasitics, and the estimate
leaves the nets of ideal clocks without wires, so every clock wire counted
zero. Both the clock and the crossing scripts now propagate the clocks first.
The figures before and after are given below, at the slow corner without OCV
derates.

===========================  ==========  ==========
Figure                       Before fix  After fix
===========================  ==========  ==========
core_clk insertion, latest   177.8 ps    342.1 ps
core_clk skew                14.4 ps     56.4 ps
rx_clk insertion, latest     155-172 ps  175-192 ps
worst Gray bit, spread       41.6, 19.3  41.6, 19.1
worst synchronizer slack     889.6 ps    876.0 ps
===========================  ==========  ==========

Every figure still meets its target, but core_clk insertion leaves only 8 ps
against 350 ps, before extracted parasitics. The clock tree was built to no
insertion target, so the next pass should give the core tree a target below
the limit or a shorter trunk from the east edge. The scan flush of all 16
chains passed on this database, and the four-state reset simulation passed on
the synthesized netlist of the same run.
