=============================
Vendace-MRL Integration Notes
=============================

1 Block
=======

``vendace_mrl`` is the memory request layer of one die-to-die link, a flat hard
block in ASAP7 with 11 SRAM macros. The chiplet places four of them, one per
link and DRAM channel. The PHY slices and the transmit adapter abut the west
edge, the channel controller the east edge, and the register ring and the scan
ports leave from the south edge.

Release 1.2 is the hand-off. It is release 1.1 with the event counters
cleared by a ring write of 0 (Vendace-MRL Interface, section 7.2), made as an
ECO on release 1.1's final database: 464 cells were added beside the
counters and the register access logic, no cell of release 1.1 moved, and
ports, pins, outline and clock tree are unchanged. Run 09, one ``make
signoff`` from a clean checkout, rebuilt release 1.1, ran the ECO, and wrote
and read back both releases' views. Release 1.1 gave SIGNOFF PASS, and release
1.2 gave SIGNOFF OPEN, whose one open item is a limit of the sign-off command's
equivalence check that the project's own BDD proof stands in for (see the
README). The views of release 1.2 are in ``build/views_counter_clear``. Release
2.0 is the same block with core_clk at 1.0 GHz, and section 9 gives its notes.

The figures in these notes were first measured on run 06, the eco variant of
release 1.1. Runs 08 and 09 measured the same figures wherever they were
compared, and the ECO of release 1.2 left them unchanged: the worst slack of
each mode and corner, the IR drop, the power, the scan chains and the views'
read-back. It moved the clock report by at most 0.4 ps and the crossing
table by at most 0.7 ps, near the register ring's registers. Release 1.2's utilization is
52.41% with tap cells (51.93% without). The per-port table of section 3.2 is
generated from release 1.2's views in run 09. The other tables keep run 06's
name where their figures were not measured again.

1.1 Outline
-----------

The outline was fixed at RTL freeze and is derived in the Vendace-MRL
Specification, section 11.2. Its figures on run 06 are listed below.

==========================  ==================================================
Item                        Run 06, eco variant
==========================  ==================================================
Die, the LEF's SIZE         129.6 by 259.2 um
Core                        124.2 by 253.8 um
Margin, every side          2.7 um
Rows                        940 rows of 2,300 sites
Utilization                 52.27% with tap cells (51.80% without), target 52%
==========================  ==================================================

2 Hand-off views
================

``make views`` writes the views below into ``build/views`` from the closing
ECO's final database, with sign-off's own extraction of that database. Each
view is then read once by the tool that uses it, and the target fails on an
error or on a figure that differs from the block's. ASAP7 has one set of
extraction rules, so the two SPEF files are equal.

===============================  ===================================================  =========
File                             Contents                                             Read with
===============================  ===================================================  =========
``vendace_mrl.gds``              layout, cells merged, SRAMs as empty cells           KLayout
``vendace_mrl.lef``              abstract with pins, obstructions and M9 supply pins  OpenROAD
``vendace_mrl_MODE_CORNER.lib``  timing model of func or shift at SS or FF            OpenROAD
``vendace_mrl.v``                final netlist with the scan chains                   OpenROAD
``vendace_mrl_CORNER.spef``      extracted parasitics at SS or FF                     OpenROAD
``vendace_mrl_MODE_CORNER.sdc``  constraints of func or shift as applied at SS or FF  OpenROAD
===============================  ===================================================  =========

The kit ships no layout for any of the three SRAM masters
(``fakeregfile_128x64``, ``fakeram7_64x256`` and ``fakeram_256x64``), so the
GDS holds each as an empty cell at its placements, and the chip must put in the
layout of the real macro. The per-crossing table of Gray spread and synchronizer
slack is the Vendace-MRL Crossing Table, which ``make crossing-table`` writes
from the same database with sign-off's extraction. It holds run 06.

2.1 Abstract
------------

The abstract's SIZE is the die, read from the database. Signal pins stand on the
layer and at the place where the flow put them. Every routing layer from M1 to
M8 is obstructed over the whole block, because the block routes signals on M2 to
M7 and its grid fills M8. M9 carries only the supply pins, the straps of the
top grid, so that the bumps can land on them anywhere along a strap.

2.2 Timing models
-----------------

Each model is written in an OpenROAD session of its own, from the block's
extracted parasitics and its constraints view of that mode and corner. It holds
setup and hold arcs at the inputs, clock-to-output arcs at the outputs, on the
port's own clock, and the clock insertion of each clock port. The constraints'
driving cells are left out, so that no arc counts a driver that the chip
replaces with its own. OpenROAD sets the derates aside while it writes a model,
so the arcs carry no OCV, and the chip's own derates apply to them. A port whose
paths start or end at an SRAM pin would rest on the SRAMs' typical-only views
and is marked as an estimate in the model. In run 06 no port's paths do, since
every port is registered.

2.3 Constraints
---------------

Each constraints view is the mode's SDC as sign-off applies it to the routed
block, written back by OpenROAD and read without the sign-off helper. Port
budgets that count from the registers' mean clock arrival carry that arrival as
a number, taken at the register nearest the mean, late for max and early for
min delays. Each file therefore holds for its own corner, and its header lists
the arrivals that it added. Times are in ps and capacitances in fF.

2.4 Read-back on run 06
-----------------------

The views were written from the final database of run 06, the eco variant, and
read back by ``make views``. The results are listed below.

======================  ==========================================================================
View                    Read-back, run 06, eco variant
======================  ==========================================================================
GDS                     Top cell ``vendace_mrl`` alone, its extent equal to the die, 129.6 by
                        259.2 um. The only empty cells are the three SRAM masters, with 8, 2
                        and 1 placements.
LEF                     SIZE equal to the die. 1,410 signal pins as placed, 813 west, 543 east
                        and 54 south, 1,356 on M4 and 54 on M5. 11 VDD and 12 VSS straps on
                        M9, with all 396 bump feed points of each rail on them. Obstructions
                        on M1 to M8.
SDC, SPEF, netlist      Read on the netlist with the SPEF of its corner, every one of the 1,410
                        port slacks came out as the writing session timed it, within 0.002 ps,
                        in both modes at both corners. Worst setup and hold equal sign-off's:
                        in func +24.13 and +23.41 ps at SS, +116.30 and +5.35 ps at FF, in
                        shift +262.06 and +23.41 ps at SS, +415.11 and +5.35 ps at FF.
Liberty                 Read with the LEF into a wrapper, each model has 1,610 setup arcs
                        (1,616 in shift), 1,604 hold arcs and 1,188 clock-to-output arcs, at
                        least one on every output. At FF each clock's largest clock-to-output
                        lies below SS's (core_clk 275.2 against 498.1 ps). No port is marked
                        as an estimate.
======================  ==========================================================================

3 Ports
=======

3.1 Budgets
-----------

The ports and their budgets are listed below by edge. Core-clock budgets count
from the mean core_clk arrival at the block's registers, and slice budgets from
``rx_clkK`` at the pin. In the constraints, inputs are driven by
BUFx2_ASAP7_75t_R, clock inputs by BUFx4_ASAP7_75t_R, and each output drives
5 fF. Signal pins are on M4 on the west and east edges and on M5 on the south
edge.

=======  =================================================  ====  ==========  ===============================
Edge     Ports                                              Pins  Clock       Budget
=======  =================================================  ====  ==========  ===============================
West     ``rx_clkK``, ``rx_rst_nK``, ``rx_dataK``,          528   rx_clkK     data valid 60 to 450 ps after
         ``rx_validK``, ``rx_markerK``                                        rx_clkK at the pin
West     ``rsp_*``                                          268   core_clk    400 ps output delay
West     ``lnk_*``                                          17    core_clk    400 ps output delay
East     ``core_clk``, ``core_rst_n``                       2
East     ``dfi_*`` outputs                                  284   core_clk    400 ps output delay
East     ``dfi_rddata``, ``dfi_rddata_valid``               257   core_clk    445 ps input delay
South    ``ring_*``                                         20    ring_clk    2.0 ns input and output delay
South    ``scan_in``, ``scan_out``                          32    chain's     4.0 ns each way in shift
South    ``scan_en``, ``test_mode``                         2     static
=======  =================================================  ====  ==========  ===============================

Every output is driven from a register, and every clocked input is registered
at once. The slice inputs are captured on the falling edge of ``rx_clkK``. The
reset ports are asynchronous, and ``scan_en`` and ``test_mode`` are static in
each mode, so they carry no budget.

3.2 What the views give
-----------------------

The table below is generated from the hand-off views of the release run by
``make port-table``. It gives, for each group of ports in func (the scan ports
in shift), the least slack that sign-off's constraints leave at the port and
the arcs of the timing model. Every group meets its budget in both modes.

.. include:: port_table.rst

4 Clocks
========

The block takes six clocks, none of them divided or generated inside. The
arrival of each at the block's registers is listed below, from the project's
clock report on run 06, the eco variant, with sign-off's extraction. The latest
arrival is the late arrival of the last register and the earliest the early
arrival of the first, both with 5% OCV. The mean is taken without derates and
is the arrival that the port budgets count from. SRAM clock pins are not
counted.

===========  =========  ==========================  ==========================
Clock        Registers  SS latest, mean, earliest   FF latest, mean, earliest
===========  =========  ==========================  ==========================
core_clk     9,107      309.4, 267.2, 229.1 ps      187.5, 156.0, 132.6 ps
rx_clk0      923        180.1, 166.4, 139.0 ps      100.3, 91.7, 78.2 ps
rx_clk1      923        197.7, 173.8, 140.5 ps      109.3, 96.7, 78.4 ps
rx_clk2      923        201.2, 168.1, 135.7 ps      113.9, 93.7, 76.8 ps
rx_clk3      923        184.4, 168.4, 141.6 ps      105.3, 93.2, 78.9 ps
ring_clk     75         70.9, 65.4, 53.8 ps         42.2, 38.1, 30.7 ps
===========  =========  ==========================  ==========================

With OCV, and with credit for the late and early difference of the trunk
buffer that every register shares (7.0 ps at SS, 3.6 ps at FF), the core_clk
skew over the registers and the 19 SRAM clock pins was 73.3 ps at SS and
51.3 ps at FF. The rx clocks' skew
was 41.0 to 65.5 ps at SS and 22.1 to 37.0 ps at FF. Without OCV, the core_clk
skew was 44.3 ps at SS and 34.8 ps at FF. The SRAM clock pins arrived between
8.4 ps before and 19.1 ps after the registers' mean at SS.

The limit is 350 ps of insertion and 80 ps of skew for core_clk and each
rx_clkK, and run 06 is within both at SS and FF. core_clk is shared with the channel controller and the transmit
adapter, whose interface flops must be clocked at this block's mean core_clk
arrival, since the port budgets count from it. The timing models carry each
clock's insertion, and the constraints views the mean arrival that they used.
The rx clocks and ring_clk are asynchronous to the core and to each other, and
the PHY must keep the high time of each ``rx_clkK`` between 45% and 55% of its
period. In shift all six clocks run at 100 MHz.

5 Resets and start-up
=====================

5.1 Reset of each domain
------------------------

Each domain has an active-low asynchronous reset port. A pulse must last at
least 64 cycles of the domain's clock, with the clock running. Assertion
reaches the logic on the second clock edge after the port falls and release on
the fourth edge after it rises. The ports may be asserted and released in any
order, and each domain can be reset alone, with the effects below (Vendace-MRL
Specification, section 2.4). No port accepts a transfer while the logic behind
it is in reset.

================  ==========  ==================================================  ==========================================
Port              Clock       Reset alone                                         Action outside the block
================  ==========  ==================================================  ==========================================
``core_rst_n``    core_clk    Core, registers and link state are cleared, and     The far side restarts the link on
                              ``lnk_restart`` rises in the first reset cycle.     ``lnk_restart``, and the channel
                                                                                  controller covers refresh.
``rx_rst_nK``     rx_clkK     Slice K's buffer is emptied, deskew loses lock      The far side replays from
                              and the frame in progress is dropped.               ``lnk_ack_seq`` + 1 on the ``lnk_nak``
                                                                                  that follows lock.
``ring_rst_n``    ring_clk    The ring node alone is reset, and a packet in       The ring master releases it between
                              progress is dropped.                                packets, starts no packet before the
                                                                                  fourth ring cycle after the release,
                                                                                  and reads back a register whose
                                                                                  access was cut off.
================  ==========  ==================================================  ==========================================

5.2 Link restart
----------------

``lnk_restart`` is a level. It rises in the first cycle of a core reset and falls
in the cycle after a restart frame with a good CRC has been checked, once deskew
has locked again. While it is 1, the far side must discard its replay buffer,
fail its outstanding reads, take 32 command and 64 write-beat credits and send
restart frames. The far side must see every change of ``lnk_restart`` within 64
core cycles, the shortest ``core_rst_n`` pulse, and must see ``lnk_ack_seq``,
``lnk_nak``, the credit pulses and ``lnk_restart`` in the order in which the
block drives them. Otherwise a restart frame sent for one restart can end the
next, because a restart frame carries no number. The full rules are in the
Vendace-MRL Interface, section 4.2.

5.3 Start-up
------------

After power-up, or after any core reset, the block is brought into service in
the order below.

1. All resets are asserted for at least 64 cycles with the clocks running, then
   released.
2. The channel controller initializes the DRAM with a burst length of 8 and
   completes its calibration.
3. The far side restarts the link as in section 5.2, and ``lnk_restart`` falls.
4. Software writes any non-default DRAM timing over the ring and then writes
   ``CTRL`` with TIMING_VALID set.
5. ``lnk_ready`` rises, and the far side starts command frames at sequence
   number 0. The scheduler issues a precharge-all at least 1,024 cycles after
   the core reset was released, waits tRP and starts serving requests.

The block does not refresh the DRAM during a core reset or before it has
started, so a longer core reset must be covered by the channel controller.

6 Power
=======

6.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails, M5 and
M6 straps, and M7, M8 and M9 straps at a pitch of 10.8 um, with the supply pins
on the M9 straps. The chip must feed it from a bump array over the block, not
from its edges. The IR-drop result assumes the array below, which
``scripts/bump_sources.py`` derives from the grid and the die and which
sign-off's IR check takes as its sources.

==============================  ================================================
Item                            Value
==============================  ================================================
Bump pitch                      21.6 um in x and y, two M9 strap pitches
Array                           6 columns by 12 rows over the die, 72 bumps
Bumps per rail                  36 VDD and 36 VSS, alternating along every row
                                and column
Bump                            16 um pad on its own rail's M9 strap, fed at 11
                                points 1.6 um apart
Feed points per rail            396
==============================  ================================================

A pitch this fine needs fine-pitch micro-bumps or hybrid bonding. The block's
static drop is held to 2% per rail (14 mV at 0.7 V) with the bumps as ideal
sources. Drops in the chip's grid, the bumps and the package come on top, so
the chip's budget must leave the block this share. On run 06, the abstract's
read-back found all 396 feed points of each rail on its M9 straps.

6.2 Power and drop
------------------

Run 06, the eco variant, drew 115.1 mW at TT on the testbench's sustained
workload, as sign-off's power check reports it. Of that, 88.6 mW is in the
SRAM macros, 8.4 mW in the clock tree and 1.5 mW is leakage. The SRAM share
rests on their typical-only views and is an estimate. The IR check takes 4 mW
per register file and 3 mW per single-port macro beside Liberty.

The static drop that sign-off's IR check found on run 06, the eco variant, is
listed below. The limit is 2% on each rail.

======  ==================  =============================================
Rail    Drop                Worst point
======  ==================  =============================================
VDD     1.68%, 11.8 mV      reorder buffer, lane 0 high macro
VSS     1.80%, 12.6 mV      reorder buffer, lane 2 high macro
======  ==================  =============================================

7 Scan
======

The block has 16 scan chains, stitched by the flow after placement. No chain
crosses a clock domain, and ``scan_in[i]`` and ``scan_out[i]`` belong to chain
i. The chains of run 06, the eco variant, are listed below.

=========  ==========  ============================
Chains     Clock       Flops a chain, run 06
=========  ==========  ============================
0          core_clk    845
1 to 10    core_clk    825 to 827
11 to 14   rx_clk0 to  921
           rx_clk3
15         ring_clk    73
=========  ==========  ============================

In shift, ``scan_en`` and ``test_mode`` are 1 and all six clocks run at
100 MHz, with the tester's 4.0 ns budget each way at the scan ports.
``scan_en`` shifts every scan flop and opens every clock gate. ``test_mode``
passes each reset port around its synchronizer, so the tester controls the
resets and must hold them inactive while it shifts. Both are 0 in func. The
longest chain sets the shift of one load to 921 cycles, 9.21 us. The two
asynchronous flops of each reset synchronizer are the only flops outside the
chains. A flush of all 16 chains passed on the run 06 eco database, and the
four-state simulation of its netlist found no control output unknown in the 400
cycles after reset.

8 Estimates and open items
==========================

The figures below are estimates, and the items after them are open or were not
checked on the hand-off database.

* Every timing figure of a path that starts or ends at an SRAM rests on the
  SRAMs' typical-only views, which the constraints derate by 10% instead of
  5%. No port's path does.
* The SRAMs' power, and so the block's 115.1 mW and the drop of section 6.2,
  rest on the same views.
* The DRC deck ran on 68 of the die's 338 windows in run 08's sign-off, so
  the rest of the layout has not been checked by it.
* LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and no device was extracted.
* The port timing table of section 3.2 was read on run 06's views. Run 08's
  views gave the same worst slacks, arc counts and clock-to-output figures,
  and the per-port figures were not compared.

9 Release 2.0, the 1.0 GHz grade
================================

Release 2.0 is release 1.2's function implemented again with core_clk at
1.0 GHz, in release 1.1's outline and with its pins, supply pins and pin order,
so that it takes the same place on the chip. Its limits are those of the
0.9 GHz block in the same absolute figures, apart from core_clk's period and
the SRAMs' power. The notes of sections 1 to 8 apply to the grade except where
this section says otherwise, but their measured figures are release 1.1's. The
grade's own figures come from its release run, run 14, one ``make grade`` from
a clean checkout (Vendace-MRL Runs, run 14).

9.1 Clocks
----------

The grade's clocks are listed below. Only core_clk changes. The rx clocks are
set by the PHY and ring_clk by the ring, so both keep their frequencies.

==================  =========  =======  =================  ================
Clock               Frequency  Period   Setup uncertainty  Hold uncertainty
==================  =========  =======  =================  ================
core_clk            1.0 GHz    1.0 ns   30 ps              10 ps
rx_clk0 to rx_clk3  0.8 GHz    1.25 ns  37.5 ps            10 ps
ring_clk            250 MHz    4.0 ns   120 ps             10 ps
All six, in shift   100 MHz    10 ns    300 ps             10 ps
==================  =========  =======  =================  ================

core_clk is shared with the channel controller and the transmit adapter, so
their interface flops run at 1.0 GHz too and are clocked at this block's mean
core_clk arrival, as in section 4. The limits of 350 ps of insertion and 80 ps
of skew are unchanged.

The port budgets of section 3.1 hold for the grade in the same picoseconds.
They are the neighbours' share of each path, so the 111 ps by which the core
period shrinks is taken inside the block. The table below gives, for the
core_clk ports, the rest of the period that is left to the block. The slice inputs keep their window of 60 to 450 ps after
``rx_clkK`` at the pin and the ring its 2.0 ns each way, since their clocks
are unchanged.

======================================  =============  ===============  ===============
Ports                                   Budget         Block, 0.9 GHz   Block, 1.0 GHz
======================================  =============  ===============  ===============
``rsp_*``, ``lnk_*``                    400 ps output  711 ps           600 ps
``dfi_*`` outputs                       400 ps output  711 ps           600 ps
``dfi_rddata``, ``dfi_rddata_valid``    445 ps input   666 ps           555 ps
======================================  =============  ===============  ===============

9.2 Outline and pins
--------------------

The grade's abstract keeps release 1.1's outline and pins, as listed below.

==================  ============================================================
Item                Release 2.0
==================  ============================================================
Die, the LEF's      129.6 by 259.2 um, as release 1.1
SIZE
Signal pins         release 1.1's 1,410 pins, on the same layers, at the same
                    places and in the same order (section 2.4)
Supply pins         release 1.1's M9 straps, 11 VDD and 12 VSS
==================  ============================================================

The grade's LEF is checked against release 1.1's by
``scripts/lef_compare.py``. The frozen item of the grade's sign-off starts from
release 1.1's pin frame, committed as a generated file in
``frame/release_1_1/``, and not from a rebuild of release 1.1.

9.3 Power feed and IR drop
--------------------------

The grade is fed as release 1.1 is, from the bump array of section 6.1 on the
same M9 straps, and sign-off's IR check takes that array
(``signoff/vendace_mrl_bumps.toml``) as its sources. The limit is 2% of 0.7 V,
14 mV, on each rail. The grade's drop rests on the conditions below.

=================================  =============================================
Item                               Assumption
=================================  =============================================
Sources                            the 72 bumps of section 6.1 alone, 21.6 um
                                   pitch, 6 columns by 12 rows, VDD and VSS
                                   alternating, 16 um pads
Corner                             TT
Activity                           the testbench's sustained workload
Two-port SRAM                      4.45 mW each ``fakeregfile_128x64``
Single-port SRAM                   3.34 mW each ``fakeram7_64x256`` and
                                   ``fakeram_256x64``
=================================  =============================================

The SRAM figures are the 4 and 3 mW of the 0.9 GHz block scaled with the clock
and rounded up. Scaled the same way from release 1.1's 115.1 mW, the grade is
estimated at about 128 mW, which brings the VSS drop to about 2.00%. A change
made to meet the limit is therefore made in the grid below M9 or in the power,
never in the M9 straps or the bumps, which the chip sees. As in section 6.2,
the SRAM power rests on their typical-only views and is an estimate.

The grade's power and drop, as sign-off reports them, are listed below.

======  ============================  ============================  ============================
Run     Power at TT                   VDD drop                      VSS drop
======  ============================  ============================  ============================
Run 14  127.3 mW                      1.54% (10.8 mV)               1.73% (12.1 mV)
======  ============================  ============================  ============================

Both rails are worst at the reorder buffer's high-half SRAM of lane 2, as in
release 1.1. The drop was estimated before routing at 1.53% on VDD and 1.71%
on VSS (Vendace-MRL Release 2.0 Implementation Plan, section 7). The M7 pair
that the grade adds between the block's pairs lies inside the block and
changes neither the supply pins nor the bumps that the chip must give.

9.4 DRAM timing set
-------------------

The DRAM timing set is counted in core cycles (Vendace-MRL Specification,
section 10.2), and the grade's registers reset to the defaults of the 0.9 GHz
block. Left as they are, every spacing would be 10% shorter in time at 1.0 GHz
than the DRAM was given at 0.9 GHz. The firmware must therefore program the
set below at step 4 of section 5.3, before it sets ``CTRL.TIMING_VALID``. Each
figure is the default's time at 0.9 GHz (1.111 ns a cycle) rounded up to whole
1.0 ns cycles, so the DRAM sees no spacing shorter than before. tREFI is the
longest interval between refreshes and is rounded down instead, which here
makes no difference, because 7,020 cycles are exactly 7,800 ns. Every value
lies within the register map's legal range, and tRTW + WL (18) is at least
RL + 2 (16), so the write of ``CTRL.TIMING_VALID`` is accepted. The read and
write latencies must also match the DRAM's mode registers and the PHY at
1.0 GHz, which can call for larger figures.

.. generated by scripts/grade_timing_set.py from the RTL's reset values
   (TIMING_DEFAULT), which equal the Vendace-MRL Specification, section 10.2

================  =============  =================  ========  =================
Parameter         Register       Cycles at 0.9 GHz  ns        Cycles at 1.0 GHz
================  =============  =================  ========  =================
tRCD              TRCD           12                 13.33     14
tRP               TRP            12                 13.33     14
tRAS              TRAS           29                 32.22     33
tRC               TRC            42                 46.67     47
tFAW              TFAW           12                 13.33     14
read latency RL   READ_LATENCY   12                 13.33     14
write latency WL  WRITE_LATENCY  10                 11.11     12
tWR               TWR            14                 15.56     16
tRTP              TRTP           6                  6.67      7
tCCD_S            TCCD_S         2                  2.22      3
tCCD_L            TCCD_L         6                  6.67      7
tRRD_S            TRRD_S         3                  3.33      4
tRRD_L            TRRD_L         5                  5.56      6
tWTR_S            TWTR_S         3                  3.33      4
tWTR_L            TWTR_L         7                  7.78      8
tRTW              TRTW           5                  5.56      6
tRFC              TRFC           312                346.67    347
tREFI             TREFI          7,020              7,800.00  7,800
================  =============  =================  ========  =================

9.5 Random-read ceiling
-----------------------

The raw ceiling for random reads is derived as in the Vendace-MRL
Specification, section 7.5. Each read takes an ACT and an RDA, and ACTs go to
alternating bank groups. The spacings below each bound the cycles per read, and
the largest of them binds.

.. generated by scripts/grade_timing_set.py

===================================  ======================  ======================
Spacing                              Cycles a read, 0.9 GHz  Cycles a read, 1.0 GHz
===================================  ======================  ======================
tRRD_S, ACTs to alternating groups   3                       4
tRRD_L, every second ACT             2.50                    3
tFAW, four ACTs                      3                       3.50
tCCD_S, RDAs to alternating groups   2                       3
tCCD_L, every second RDA             3                       3.50
command port, an ACT and an RDA      2                       2
data bus, a burst of two DFI cycles  2                       2
bank cycle over 16 banks             2.63                    2.94
===================================  ======================  ======================

The ceiling that each set implies is listed below.

.. generated by scripts/grade_timing_set.py

===========================  ====================  =============
Random-read ceiling          0.9 GHz block         1.0 GHz grade
===========================  ====================  =============
Binding spacing              tRRD_S, tFAW, tCCD_L  tRRD_S
Cycles per completion        3                     4
Completions per core cycle   0.333                 0.250
Completions per microsecond  300                   250
===========================  ====================  =============

At 0.9 GHz tRRD_S, tFAW and tCCD_L each allow exactly one read per 3 cycles.
With the set of 1.0 GHz, tRRD_S alone binds, because its 3.33 ns take 4 cycles,
and tFAW, tCCD_S and tCCD_L stay below it. The raw ceiling falls from 300 to
250 completions per microsecond, so against the same DRAM the grade gains no
random-read bandwidth over the 0.9 GHz block.

9.6 Testbench figures
---------------------

The testbench is cycle-accurate and has no gate delays, so at 1.0 ns it gives
the cycle figures of the 0.9 GHz block, listed below. Both are measured with
the default timing set in core cycles, not with the set of section 9.4.

=======================================  =================  =======================
Figure                                   Limit              0.9 GHz block and grade
=======================================  =================  =======================
Random reads, cycles per completion      at most 4          3.59
DFI read data to response word, oldest   at most 6 cycles   5 cycles
=======================================  =================  =======================

The throughput goal is held in core cycles, which is what the testbench
measures. A rate per microsecond computed from it would give the DRAM 10% less
time on every spacing than at 0.9 GHz and would overstate the grade. At 1.0 ns,
3.59 cycles a completion would even be faster than the raw ceiling of section
9.5 allows. Neither these notes nor the README therefore state a bandwidth of
the grade from the testbench.

9.7 Clock arrival and hand-off views
------------------------------------

The grade's clock arrivals at its registers, from the project's clock report
on run 14's final database, are listed below (SS, 5% OCV). The chip balances
the neighbours' interface flops to the mean core_clk arrival, as in section 4.

==========  =========  ======================  =====================  ==============
Clock       Registers  Mean, without OCV (ps)  Latest, with OCV (ps)  Skew, with OCV
==========  =========  ======================  =====================  ==============
core_clk    9,107      266.6                   303.5                  66.3 ps
rx_clk0     923        164.8                   179.0                  41.4 ps
rx_clk1     923        164.2                   180.9                  44.2 ps
rx_clk2     923        168.2                   181.4                  42.1 ps
rx_clk3     923        172.8                   197.9                  56.8 ps
==========  =========  ======================  =====================  ==============

The grade's views are written by ``make grade`` into ``build/views_1ghz``:
GDS, LEF, netlist, SPEF at SS and FF, and the constraints and Liberty model
of each mode at SS and FF, each written in a session of its own and read back
by the tool that uses it. The table below is generated from them. It gives,
as in section 3.2, the least slack at each group of ports and the model's
arcs. The core_clk ports keep their budgets at the shorter period.

.. include:: port_table_1ghz.rst

The grade's crossing table, generated by ``make crossing-table`` from run 14's
final database with sign-off's extraction and the grade's constraints, is
``doc/crossings_1ghz.rst``. Every synchronizer keeps at least 700 ps, 70% of
the 1.0 ns period, from its first stage to its second.

10 Releases 2.1 to 2.3, SRAM clocks gated
=========================================

Release 2.1 is release 2.0, the 1.0 GHz grade, with each SRAM clock pin
behind a clock gate that its macro's own enables open (Vendace-MRL
Specification, section 8.4). Release 2.2 is release 2.1 with five RTL faults
mended, each on inputs that the specification allows: the reset handshake of
section 5.1 in every order (Vendace-MRL Specification, section 2.5), relock
at the rated clock ratio (section 4.2), reads at the longest READ_LATENCY and
PHY delay (sections 7.1 and 10.3), and a lowered tREFI or a REFRESH_EN clear
with a refresh due (sections 10.3 and 10.4). Release 2.3 is release 2.2
with deskew's search mended, so that a skew of 2 lane cycles or less is never
refused after a slip, a slice reset or a missing marker (section 4.2).
Releases 1.1 to 2.1 carry the five faults, and releases 1.1 to 2.2 the
search fault. Each release takes the place of release 1.1 or 2.0 on the chip
without any change there, and what follows holds for all three unless a
release is named.

After a slice reset with a marker missing, release 2.3 can take one marker
period more than release 2.2 to raise ``lnk_ready`` again (at most 86.0 ns
after the release at 0.9 GHz, against 70.8 ns, in the testbench copy's
search_random run).

10.1 Clocks, pins and outline
-----------------------------

The clocks, their periods, the port budgets, the outline, the pins (power
pins too) and the pin order are release 2.0's, and so release 1.1's. The
sign-off run holds the database to release 1.1's frame (``[frozen]`` ports,
pins, pin order and outline), and ``make lef-compare`` and ``make
frame-compare`` hold its abstract and database to release 1.1's. The SRAM
clock pins stay near the core registers' mean arrival, and the chip balances
the neighbours' interface flops to that mean as in section 9.7; the
arrivals are listed in section 10.4.

10.2 Power and IR drop
----------------------

Releases 2.1 to 2.3 are fed exactly as release 2.0 (section 9.3), from the same bumps
on the same M9 straps, with the same grid below them. Their power on the
workload and the drop that this feed gives are listed in section 10.4.

10.3 Test
---------

Every SRAM clock gate takes its test enable from ``scan_en``. In shift the
macros are therefore clocked every cycle, as in release 2.0, and the chains,
their ports and the shift timing are unchanged. In capture (``scan_en`` low)
a macro is clocked only where its enable, set by the scanned state, is high,
so a pattern generator must model the 19 gates as it models the 24
elastic-buffer gates. The macros are on no chain and their contents after a
test are undefined in all three releases.

10.4 Power, drop, clock arrival and hand-off views
--------------------------------------------------

The power on the workload and the drop that the feed of section 9.3 gives,
as sign-off reports them, beside release 2.0's:

=======================  ============  ============  ============
Run                      Power at TT   VDD drop      VSS drop
=======================  ============  ============  ============
Run 14, release 2.0      127.3 mW      1.54%         1.73%
Run 20, release 2.1      88.2 mW       0.94%         1.08%
Run 22, release 2.2      88.5 mW       0.94%         1.05%
Run 24, release 2.3      88.5 mW       0.94%         1.05%
=======================  ============  ============  ============

Four blocks of release 2.3 on the chiplet, one a link, draw 354.0 mW on
this workload in place of 509.2. The SRAMs' power rests on their typical-only views and is
an estimate, as in section 9.3.

Release 2.3's clock arrivals at its registers, from the project's clock
report on run 24's final database (SS, 5% OCV):

==========  =========  ======================  =====================  ==============
Clock       Registers  Mean, without OCV (ps)  Latest, with OCV (ps)  Skew, with OCV
==========  =========  ======================  =====================  ==============
core_clk    9,136      262.8                   297.1                  66.0 ps
rx_clk0     920        161.7                   178.4                  43.3 ps
rx_clk1     920        162.1                   180.5                  44.7 ps
rx_clk2     920        166.5                   180.3                  40.7 ps
rx_clk3     920        170.1                   196.7                  57.0 ps
==========  =========  ======================  =====================  ==============

The mean core_clk arrival is 3.8 ps earlier than release 2.0's (266.6 ps),
2.6 ps earlier than release 2.2's (265.4 ps, run 22) and 17.3 ps earlier
than release 2.1's (280.1 ps); the latest register's is 6.4 ps earlier than
release 2.0's with OCV (303.5 ps), within the insertion limit of 350 ps.
The skew is 66.0 ps with OCV, with the SRAM clock pins inside the
registers' span (-9.1 to +8.4 ps from their mean). A chip whose tree was
balanced to release 2.0 or 2.2 sees release 2.3's registers about 3 to 4 ps
earlier, and one balanced to release 2.1 sees them about 17 ps earlier:
the port budgets are those of the Liberty models and the port table below,
which carry the new arrivals, and the chip's timing is read again with
them.

Release 2.3's views are written by ``make low-power`` into
``build/views_low_power``: GDS, LEF, netlist, SPEF at SS and FF, and the
constraints and Liberty model of each mode at SS and FF, each written in a
session of its own and read back by the tool that uses it. The table below
is generated from them.

.. include:: port_table_low_power.rst

Release 2.3's crossing table, generated by ``make crossing-table`` from
run 24's final database with sign-off's extraction and release
2.3's constraints, is ``doc/crossings_low_power.rst``. Every synchronizer keeps at least 700 ps, 70% of the 1.0 ns period, from its first stage to its second.
