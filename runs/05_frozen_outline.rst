============================================
Run 05: frozen outline, through global route
============================================

1. Setup
========

Run 05 is the first pass on the outline fixed at RTL freeze (core 125.712 by
251.37 um, specification section 11.2). It started from synthesis with three
changes found in runs 03 and 04:

* Register arrays are mapped to flops word by word (``flow/synth.tcl``), so
  that the RTL comparison pairs every register.
* The flow leaves ``test_mode`` free, so that its port gets an input buffer
  and the net to the reset synchronizers gets repaired.
* CI places without the timing- and routability-driven passes (this does not
  touch the full flow).

The run was taken through global route beside the detailed route and sign-off
of run 04, with NUM_CORES 8 at lower priority. Detailed routing was not started,
because the two routers together need more memory than the machine has.

2. Results
==========

Synthesis gave 63,555 cells against 61,809 in run 03, because ABC maps the
array read multiplexers differently once the words are separate flops. The
tree and repair steps printed::

    [INFO FLW-0941] 19 SRAM clock pins driven from the nearest of 457 leaf buffers.
    [INFO FLW-0953] After regrouping, 11642 of 12846 chain links share a leaf net, 0 chain buffers removed.
    [INFO RSZ-0046] Found 1474 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3452 hold buffers.

Global routing ended without overflow at 22.6% of the derated resources::

    Total          4286347        967918           22.58%             0 /  0 /  0
    worst slack max 1.48
    tns max 0.00

The figures below compare run 03 with run 05 at global route. Setup is at the
slow corner and hold at the fast corner with the flow's estimated parasitics,
and hold includes the flow's 10 ps margin.

==================================  ==============  ==============
Figure at global route              Run 03          Run 05
==================================  ==============  ==============
core                                129.6 x 259.2   125.712 x 251.37
synthesized cells                   61,809          63,555
setup WNS                           +5.8 ps         +1.5 ps
TNS                                 0               0
hold (with 10 ps margin)            +10.0 ps        +10.0 ps
overflow                            0               0
routing usage                       18.9%           22.6%
utilization (cells, taps, macros)   48.7%           52.3%
max slew violators                  13 pins         none
==================================  ==============  ==============

Utilization is from ``scripts/utilization.tcl`` (10,330 um2 of standard
cells, 149 um2 of taps and 6,062 um2 of macros on 31,600 um2). The slew
figure is ``report_check_types -max_slew`` at the slow corner on the
global-route parasitics, with the sign-off constraints.

3. RTL comparison
=================

``signoff run --only rtl,equiv,size`` on this run's global-route database
paired every register with the RTL. Its only failing item in each check was
the stale pending row::

    FAIL  rtl          7 of 8 items passed, 665 s
            fail pending/*: nothing fails under the pending row vendace_mrl:rtl: remove the row
            note: not a full proof: 32 of 40998 compare points rest on 20000 random cycles (u_frame_check.crc_state[0], ...)

The 32 CRC-state registers are not proved equal but agree over the check's
random runs, as the check's note says.

4. Open and not checked
=======================

* Detailed routing, the final database, GDS and a whole sign-off run of this
  outline are the next work. Setup at global route has 1.5 ps to spare.
* The scan outputs are still stitched without a port buffer, and the power
  grid is the one that missed the drop limit in run 04 (see its record).
* Clock insertion, crossings and the scan flush were not measured on this run.
