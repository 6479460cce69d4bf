==============================================
Vendace-MRL Release 2.1 Implementation Plan
==============================================

1 Release
=========

Release 2.1 is release 2.0, the 1.0 GHz grade, with every SRAM clock pin
behind a clock gate that its macro's own enables open. Its function, clocks,
outline, pins (power pins too) and pin order are release 2.0's, so it drops
into the place of releases 1.1 and 2.0. Its limits are the grade's with one
goal added: at most 95 mW on the random-read workload at TT, taken over the
whole run, against 127.3 mW for release 2.0 (run 14).

The sources are release 1.2's patched copy with patches/low_power.patch on
top, built in build/low_power/source. The flow variant is low_power, with the
closing ECO's result in low_power_eco, and ``make low-power`` runs it from an
empty build folder. Releases 1.1, 1.2 and 2.0 read none of its files.

2 Where the power goes
======================

Release 2.0 draws 127.3 mW on the workload (run 14). The 11 SRAMs take 98.3
mW of it: 45.6 mW is the specification's fixed figure per macro, and about 51
mW is the clock pins, since each macro's Liberty gives every edge at a clock
pin 1.345 pJ whether the macro is enabled or not. That is 2.69 mW a pin at
1.0 GHz on 19 pins. The rest is sequential 13.2 mW, clock tree 9.1 mW and
combinational 6.7 mW, with 1.5 mW of leakage in the total.

The enabled fraction of each clock pin on the workload was counted on the
gated RTL by ``make low-power-activity`` (a counting copy of the wrappers,
the locked bench's workload run at 1.0 ns, 24,414 core cycles).

=========================================  ===========================  ========  ==============
Macros                                     Gate enable                  Fraction  Pin power (mW)
=========================================  ===========================  ========  ==============
reorder buffer, 8 read clocks              head half ready (read)       0.252     8 x 0.68
reorder buffer, 8 write clocks             ROB write of that half       0.252     8 x 0.68
request table                              tag read or admission write  0.503     1.35
write buffer, 2 macros                     DFI read or frame write      0.000     0
=========================================  ===========================  ========  ==============

The 19 pins fall from 51.1 mW to 12.2 mW, a cut of 38.9 mW, so the estimate
is 127.3 - 38.9 = 88.4 mW, plus the 19 gates and the ROB's two new registers
(under 0.5 mW), against the goal of 95 mW. The margin of about 6 mW covers
the estimate's error. Sequential and clock-tree power are read again in the
first run's report, where registers that load every cycle while idle are the
candidates for further cuts. VT swaps for leakage are not planned, since
leakage is 1.5 mW in all.

3 Gates and enables
===================

Each SRAM wrapper instantiates ``clock_gate`` (ICGx1) for each clock pin and
takes the gate's enable as a port of its own. The enables are the macro's own
pin enables, so the gated macro makes exactly the accesses of the ungated
one. Each wrapper asserts, at every rising edge of the ungated clock, that an
enable at a macro pin implies its gate's enable. In this design every gate
enable is the very net of its macro enable, so the assertion holds by
construction. It is there for any later change that separates the two, and
it is seen to fire on a copy with one write gate held shut (``make
low-power-assertion-test``). The locked bench runs with it on the RTL, and
gate-level simulation of both netlists checks the data that the gated
macros return.

=====================  ========  ===============================================
Wrapper                Gates     Enable and its source
=====================  ========  ===============================================
sram_rob_bank (8)      2 each    read_low or read_high, from the head's
                                 registered ready bits; write_low or write_high,
                                 from the ROB write port's registered valid and
                                 half
sram_request_table     1         tag_read_valid or admission write_valid
sram_write_buffer (2)  1 each    DFI read_valid or frame-check write_valid
=====================  ========  ===============================================

The reorder buffer's read enables passed a 128-to-1 select of ready bits,
which left under 100 ps of slack in release 2.0. Release 2.1 keeps the head
slot's two ready bits in registers of their own (head_low_ready and
head_high_ready), set from the next head and the write of the same cycle, so
the select runs a cycle early into a flop. The read enables are then an AND
of registered bits and the tag-valid compare. The drain, the response timing
(5 cycles from DFI read data to the port, limit 6) and the throughput are
unchanged. An assertion holds each register equal to the ready bit that it
copies after reset.

4 Test enable
=============

Every gate's test enable is on ``scan_en``, as for the elastic-buffer gates.

==========  ==========  ===================================================
Mode        scan_en     SRAM clock
==========  ==========  ===================================================
func        0           gated by the macro's enables
shift       1           free-running, as in release 2.0
capture     0           gated by the macro's enables, as in func
==========  ==========  ===================================================

In shift the macros are clocked every cycle, exactly as in release 2.0, so the
shift timing and the tester's view of the macro pins are unchanged. The
macros are not on the chains, and their contents after shift are undefined
in both releases. In capture a macro clocks only where its enable, now set by
scan data, is high, which is what a pattern generator that models the gate
expects. Both modes are timed at sign-off. In func the enable is checked at
the gate (setup at SS, hold at FF). In shift ``scan_en`` is held by case
analysis and the clock passes the gate, which sign-off times through the
gate. The flow's own timer passes no edge through an ICG whose SE is held at
1, so the closing ECO reads the sequential libraries without the condition on
the gate's clock arc, as it does for the elastic-buffer gates.

5 Tap rule and enable budget
============================

Release 2.0 drives each SRAM clock pin with a BUFx4 from the net above the
last two buffers before the nearest leaf's flops, which puts the pins within
about 15 ps of the registers' mean arrival. Run 14 leaves 13.7 ps of core_clk
skew margin (66.3 ps against 80 ps) and +5.5 ps of hold at FF at a macro's
write address, so a gate put in series at that tap would break both.

The tap rule is therefore: each macro clock pin stays at the registers' mean
arrival as the own clock report measures it. The gate and a BUFx4 beside the
macro take the place of the last three tree buffers. After the tree is built,
flow/post_cts_low_power.tcl hangs each gate on the net above those three
buffers, measures the delay from the gate's clock pin to the macro pin, and
moves the gate to the level of that leaf's chain whose arrival plus this
delay comes closest to the mean. The hook logs each pin's distance from the
mean (FLW-0996).

The gate's clock pin then arrives one tree level earlier than in release 2.0,
about three buffer delays ahead of the registers, so its enable is due early.
The ICGx1 enable setup at SS is 55 to 86 ps over the slews of the tree, and
the two clock paths part below the tree's fourth level, so the 5% OCV derates
apply to about 150 ps of late launch clock and 180 ps of early capture clock.

=============================================  ==========
Term at SS                                     ps
=============================================  ==========
core_clk period                                1000
setup uncertainty                              -30
gate clock ahead of the registers' mean        -90 to -115
OCV on the parted clock paths                  about -15
ICGx1 enable setup                             -55 to -86
budget from a register at the mean arrival     about 750 to 800
=============================================  ==========

Every enable in section 3 is a short cone of registered bits but one:
the request table's enable ORs admission's ``fire`` into the ROB's tag read
(an 8-bit compare and subtract of the fetch, head and tail registers), and
``fire`` itself reads that tag read, the ROB's allocation compare and the
scheduler's room. The ROB's read enables drive 4 macro enables, 4 gates and
the response registers' enables, so their nets are buffered. On the clock
tree database of the first trial (estimated parasitics, SS with OCV), the
slack at the gates' enables was at least +113 ps on the ROB read gates,
+167.8 ps on the request table's gate and over +300 ps on the write gates.
The worst core_clk endpoint there (+42.9 ps) was an elastic-buffer gate, as
in release 2.0, so no enable needed further pipelining. Should the request
table's gate miss at sign-off, its enable becomes a registered superset
(the held admission command or a pending tag fetch). Hold at the gate gains
the same 90 to 115 ps, because the enable's register is clocked after the
gate.

6 Clock tree and hold
=====================

The gates are off the core tree while the tree is built
(flow/pre_cts_low_power.tcl) and hang on it afterwards, as release 2.0's
BUFx4 drivers did, so the tree itself is built as in release 2.0. Each gate and
its BUFx4 are put at the macro's clock pin and legalized out of the macro's
pin-side blockage before the tap is measured, since the dont-use list bars
every ICG from the repairs and an ICGx1 cannot drive the 25 fF pin within the
60 ps slew limit. The hook stops the run if any pin lies more than 40 ps, half
the skew limit, from the registers' mean. The own clock report counts the
SRAM pins in skew and slew as before.

A gate does not load the tree's own net. Each net that the tap rule picks
gets a tap buffer, a copy of the tree buffer that drives the net, placed on
it and fed from the same net, and the gates hang on the tap buffer's output.
In run 16 the gates hung on the tree's nets themselves: the eight gates of
lanes 0 and 1, up to 25 um from the level-3 buffer that fed them, made the
branch below it, which clocks the DFI interface's registers on the east edge,
38 ps later than the rest (26 ps more wire and 12 ps more in the next
buffer). On the same placement the tap buffers took core_clk's skew at the
clock tree, with parasitics estimated from placement, from 137.9 to 112.2 ps
and its insertion from 401.5 to 371.5 ps (SS with OCV; release 2.0's clock
tree: 120.6 and 378.5 ps, and 66.3 and 303.5 ps once routed).

Run 17 routed with the tap buffers and missed two own checks by a few
picoseconds (its record, section 5). Run 19 tried two more steps in the
hook and was not taken (its record, section 5). The hook now holds three
steps against those misses:

- Synchronizer bound. The specification wants 70% of the period from a
  synchronizer's first stage to its second (700 ps at 1.0 GHz), which the
  SDC's setup check does not ask for. In run 17 slice 0's write pointer
  synchronizer kept 695.2 ps, its stages apart behind an INVx1. The hook
  bounds each first-to-second data path at 150 ps with set_max_delay
  -ignore_clock_latency in the flow's constraints alone, so that the
  repairs size it; in run 19 the same synchronizer kept 791.4 ps. Sign-off
  reads the SDC without the bound, which relaxes nothing.
- Buffers above the leaves. In run 17 one tree buffer,
  clkbuf_6_31__f_core_clk, 28 um west of its seven leaves across the
  reorder buffer's macros, drove a routed net of 105 um whose 39 ps made
  its 140 registers the latest of the tree by 13 ps, and core_clk's skew
  read 80.1 ps with OCV. Each tree buffer that drives only leaf buffers and
  lies more than 20 um from their centre moves to that centre, so that the
  long wire feeds one buffer pin. Run 19's first form of the rule moved five
  buffers but not that one, whose net also feeds a dummy load that the tree
  builder put beside it (skew 80.8 ps). A dummy load, a cell whose outputs
  drive nothing, no longer holds a buffer back: it moves with the buffer and
  keeps its place beside it.
- Delay buffer for an early pin. The levels of a chain stand about one tree
  buffer, some 30 ps, apart, so the tap rule can leave a pin well before the
  registers' mean: in run 19 the write buffer's low-half pin stood 30.7 ps
  early and set the skew with the SRAM pins at 87.6 ps. A pin more than
  10 ps early gets a BUFx2 between its gate and its BUFx4, which stays only
  where it brings the pin nearer the mean.

Run 20 routed with the three steps (its record, section 5). The hook moved
nine buffers, clkbuf_6_31__f_core_clk among them with its dummy load, and
gave four pins a delay buffer. Routed and extracted, core_clk's skew read
69.9 ps with OCV, with the SRAM clock pins inside the registers' span
(-9.1 to +18.8 ps from their mean), and slice 0's write pointer
synchronizer kept 794.2 ps.

Hold at the macros' input pins is read at FF after the tree and after the
ECO, with the macro clock pins against the registers that feed them. A macro
pin later than the mean by the tap error loses that much hold, which the
flow's 10 ps hold margin and the ECO's repairs cover.

A flow check (scripts/sram_gate_check.tcl, ``make low-power-gate-check``)
fails unless each of the 19 macro clock pins is driven through buffers alone
by a gate of its own, whose clock comes from core_clk through buffers alone
whose enable is driven by logic and whose test enable comes from scan_en. It
runs at the end of the clock-tree
stage and on the final database, and ``make low-power-gate-check-test`` shows
it failing on release 2.0's clock-tree database.

7 Crossing sources
==================

In release 2.0's synthesis, slice 0's Gray pointer bit 3 was merged into the
equal binary register, and the grade's configuration named that register as
a crossing source. Release 2.1's rx_slice holds the write pointer in Gray
code alone and derives the binary index from it, so no equal register is left
to merge. Each synchronizer samples a register named write_gray, and the
configuration has no entry for a merged register. The index logic on the
write side gains a 4-bit Gray-to-binary conversion, on rx_clk at 1.25 ns.

8 Power grid and IR drop
========================

The M8 and M9 straps and the bumps stay. The grade's added 0.16 um M7 pair
stays as well: with the drop estimate of the grade's plan (1.53% and 1.71%
with the pair at 127.8 mW, 1.86% and 2.00% without it) scaled to about 90 mW,
the grid without the pair would read about 1.3% and 1.4%, within the 2%
limit, but the pair costs 6 of 169 M7 tracks in each 10.8 um and release 2.0
routed with it at no overflow. Keeping it leaves the floorplan stage's inputs
equal to release 2.0's, so the placement starts from a known grid.

9 Stage budgets
===============

``make low-power`` runs from a clean checkout and an empty build folder,
alone on the machine. The budgets are run 14's stage times with margin, and
scripts/stage_times.py sets the logged ends against them.

==================================================  =======
Stage                                               Minutes
==================================================  =======
gated copy, SDC, synthesis                          8
floorplan                                           8
placement                                           15
clock tree, gates, repair and gate check            12
global and detailed route                           72
final report and GDS                                8
closing ECO                                         30
sign-off run, beside views and own checks           25
==================================================  =======

The gated copy's synthesis takes about 6 minutes, against 2.2 for release
2.0's, almost all of it in ABC's delay mapping (245 s), so its budget is 8.
Floorplan and placement share run 14's 20 minutes as 8 and 15: the floorplan
stage ends before the first global placement, which the placement stage
holds (run 15 logged 4.3 minutes for the floorplan and 22.7 for the
placement, with CI beside it). The route's first budget of 60 minutes was
run 14's 54.2 with margin; alone on the machine, run 17's route took 56.6
minutes and run 19's 64.4 (detailed route 48.5 and 53.7, as the router's
iterations fell out), so the route's budget is 72. The total is 178
minutes, against the limit of 180.
