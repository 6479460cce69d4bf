=============================
Vendace-MRL Integration Notes
=============================

1 Block
=======

Vendace-MRL is the memory request layer of one die-to-die link, and the chiplet
carries four instances, one per link and DRAM channel. Each instance is a flat
hard block, ``vendace_mrl``, of about 50,000 cells and 11 SRAM macros in ASAP7,
with an outline twice as tall as wide of about 121 by 243 um. The outline is
fixed at RTL freeze. The PHY slices and transmit adapter abut the west edge, the
channel controller the east edge, and the register ring and scan ports leave
from the south edge.

2 Clocks
========

The block takes six clocks, none of them divided. Their sources and the block's
tree limits are listed below.

============  ==================  =========  =====  ==========  ======  =====
Clock         Source              Frequency  Pin    Insertion   Skew    Duty
============  ==================  =========  =====  ==========  ======  =====
core_clk      chiplet PLL         0.9 GHz    east   350 ps max  80 ps
rx_clk0 to 3  PHY receive slices  0.8 GHz    west   350 ps max  80 ps   45 to 55%
ring_clk      register ring       250 MHz    south  small
============  ==================  =========  =====  ==========  ======  =====

core_clk is shared with the channel controller and the transmit adapter. Their
interface flops must be clocked to arrive at this block's mean core_clk arrival
at its registers, because the core-clock port budgets count from that arrival.
The mean insertion measured in run 03 at global route is 305 ps at SS and
192 ps at FF, and the timing models give the figure of the final layout.
The rx clocks and ring_clk are asynchronous to the core and to each other. In
shift all clocks run at 100 MHz.

3 Resets and start-up
=====================

3.1 Reset ports
---------------

Each domain has an active-low reset port: ``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n3`` and ``ring_rst_n``. A pulse must last at least 64 cycles of the
domain's clock, with the clock running. Assertion reaches the logic two clock
edges after the port falls and release four edges after it rises. The ports may
be asserted and released in any order, and each domain can be reset alone. The
effect of each reset is given in the Vendace-MRL Specification, section 2.4.

3.2 Start-up sequence
---------------------

After power-up, or after any core reset, the block is brought into service as
follows:

1. Assert all resets for at least 64 cycles with the clocks running, then
   release them.
2. The channel controller initializes the DRAM, with a fixed burst length of 8,
   and completes its calibration.
3. The far side sees ``lnk_restart`` at 1, discards its replay buffer, fails its
   outstanding reads, takes 32 command and 64 write-beat credits and sends
   restart frames. ``lnk_restart`` falls once deskew has locked and a good
   restart frame has been checked.
4. Software writes any non-default DRAM timing over the ring and then writes
   ``CTRL`` with TIMING_VALID set.
5. ``lnk_ready`` rises. The far side starts command frames at seq 0, and the
   scheduler issues a precharge-all at least 1,024 cycles after the core reset
   was released, waits tRP and starts serving requests.

The block does not refresh the DRAM during a core reset or before it has
started. A core reset that lasts longer than the DRAM allows without refresh must
be covered by the channel controller.

A slice reset alone needs no software action. Lock returns by itself and the
far side replays the lost frames on ``lnk_nak``. A ring reset alone needs none
either, but the ring master must release it between packets and read back a
register whose access was cut off.

4 Port timing
=============

The port budgets in func are listed below. Core-clock budgets count from the
mean clock arrival at the block's registers and slice budgets from ``rx_clkK``
at the pin. Inputs are driven by BUFx2_ASAP7_75t_R, clock inputs by
BUFx4_ASAP7_75t_R, and each output drives 5 fF.

=======  ===============================================  ==========  ===================================
Edge     Ports                                            Clock       Budget
=======  ===============================================  ==========  ===================================
West     ``rx_dataK``, ``rx_validK``, ``rx_markerK``       rx_clkK     valid 60 to 450 ps after rx_clkK
West     ``rsp_*``, ``lnk_*``                              core_clk    400 ps output delay
East     ``dfi_*`` outputs                                 core_clk    400 ps output delay
East     ``dfi_rddata``, ``dfi_rddata_valid``              core_clk    445 ps input delay
South    ``ring_in_*``, ``ring_out_*``                     ring_clk    2.0 ns input and output delay
South    ``scan_in``, ``scan_out``                         chain's     4.0 ns each way in shift
=======  ===============================================  ==========  ===================================

All outputs are driven from registers and all core-clock inputs are
registered at once. The slice inputs are captured on the falling edge of
``rx_clkK``. ``scan_en``, ``test_mode`` and the reset ports are static in both
modes or asynchronous and carry no budget.

5 Hand-off views
================

The block's Makefile builds the views below from a clean checkout.

=========================  ================================================
View                       Contents
=========================  ================================================
GDS                        layout, with the fakeregfile as a black box
LEF                        abstract with pins, obstructions and M9 supply pins
Liberty, SS and FF         timing models of the block in func
Netlist                    routed netlist with scan chains
SPEF                       extracted parasitics of the routed block
SDC, func and shift        constraints of the two modes
Crossing table             Gray spread and synchronizer slack per crossing
=========================  ================================================

The fakeregfile_128x64 macro has no GDS, so the block's GDS carries it as a
cell reference that the chip must resolve or keep as a black box. Figures that
rest on the typical-only macro views are estimates.

6 Power
=======

The block has one supply pair, VDD and VSS, brought out on M9 over the block.
Its grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps and an M8 and
M9 mesh, and no signal uses M8 or M9. The block assumes that the chip feeds it
from a power-bump array over the block, and not from the edges. The block's
static IR drop is held to 2% per rail (14 mV at 0.7 V) with the bumps as ideal
sources. Drops at chip level, in the bumps and the package add to it, so the
chip's budget must leave the block this share. The macros are counted at 4 mW
per regfile and 3 mW per single-port macro, 41 mW in all, of which 32 mW is in
the ROB column at the south-east.

6.1 Bump array
--------------

The bump pitch is set by the densest region. The block draws about 2.6 W/mm2
on average, but the ROB column draws 32 mW in 16.7 by 134.4 um, about 14 W/mm2
or 46 mA per rail. For a given mesh the drop between feed points grows with the
current density and the square of their spacing, so the column needs a pitch
about 2.3 times finer than the block average would allow (the square root of
14 over 2.6). One pitch is used over the whole block, and it is taken from the
column.

The bumps stand at a pitch of 21.6 um in both directions, equal to the M9 strap
pitch, so that every bump lands on one strap pair. VDD and VSS alternate along
every row and column. Each rail then has a bump every 43.2 um along a row or
column and every 30.5 um on the diagonal, and no point of the ROB column lies
more than about 15 um from a feed point of either rail. The array is summarized
in the table below.

==========================  ========================================
Item                        Value
==========================  ========================================
Bump pitch                  21.6 um in x and y
Array                       6 columns by 12 rows
Bumps per rail              36
Feed point                  centre of the rail's M9 strap
Mean current per bump       about 3.5 mA
==========================  ========================================

A pitch this fine needs fine-pitch micro-bumps or hybrid bonding at chip level,
and the chip must provide it or a denser feed. The IR-drop check of the sign-off
takes one feed point per bump from ``signoff/vendace_mrl_bumps.toml``, which
``scripts/bump_sources.py`` writes from the power-grid script and the core
area. Should the drop over the ROB column exceed 2%, the ROB pairs are split
into two groups before the pitch is reduced.

7 What the neighbours must match
================================

The neighbours must meet the conditions below.

* The channel controller and transmit adapter clock their interface flops to
  arrive at this block's mean core_clk insertion, given with the timing models.
* The PHY delivers each slice's data 60 to 450 ps after its ``rx_clkK`` at the
  pin, keeps the clock's high time within 45 to 55% of the period, and keeps
  the four slices within 2 lane cycles of each other (EB_DEPTH 6).
* The far side of the link keeps the rules of the Vendace-MRL Interface,
  section 4.2, and the PHY those of section 5.
* The ring master keeps one packet on the ring at a time and waits for each
  response.
* Pins are placed as in the LEF. The slice pins are grouped by slice on the
  west edge with slice 0 at the north, and the DFI write-data pins face the
  write buffer at the north-east.

8 Scan
======

The block has 16 scan chains, stitched by the flow: 11 on core_clk, one on each
rx_clkK and one on ring_clk. No chain crosses a clock domain. ``scan_in[i]`` and
``scan_out[i]`` belong to chain i. In shift, ``scan_en`` and ``test_mode`` are
1 and all clocks run at 100 MHz. ``test_mode`` makes the reset synchronizers
pass their ports directly, so the tester controls the resets and must hold them
inactive while shifting. Clock gates pass the clock while ``scan_en`` is 1. The
longest chain is a receive chain of about 920 flops, which sets the shift time
of a load to about 9.2 us. The two asynchronous flops of each
reset synchronizer are the only flops outside the chains.
