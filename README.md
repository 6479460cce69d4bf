# Vendace-MRL

Vendace-MRL is the memory request layer of one die-to-die link of a
memory-expansion chiplet. Four PHY receive slices deliver 128-bit words on their
own 0.8 GHz recovered clocks. Per-slice elastic buffers cross them into a
0.9 GHz core (1.0 GHz from release 2.0, the speed grade), which aligns the slices on the frame marker, checks each
1,024-bit frame (CRC-32 and sequence number), queues its seven command slots and
write beat, schedules one DRAM channel of 16 banks on a DFI-style port, and
returns read data to the transmit adapter in request order. Registers are
reached over an 8-bit daisy-chained ring at 250 MHz. The block is one flat
level, `vendace_mrl`, in ASAP7 with 11 SRAM macros, built with
OpenROAD-flow-scripts.

[![Layout of vendace_mrl, release 2.2](doc/layout_small.png)](doc/layout_2_2.png)

The picture shows release 2.3, the grade with its SRAM clocks gated, the RTL mends and deskew's search mend: the final database of run 24 (commit 8674cb1 with the ECO check of d10aeaa, low_power_eco variant), drawn by `scripts/layout_picture.py` at 600 pixels with the 19 SRAM clock gates marked as circles beside their macros' clock pins (`make picture PICTURE_GATES=1`). Full-size pictures: [release 2.3](doc/layout_2_3.png) (run 24), [release 2.2](doc/layout_2_2.png) (run 22), [release 2.1](doc/layout_2_1.png) (run 20), [release 2.0](doc/layout_2_0.png) (run 14), [release 1.2](doc/layout.png) (run 09, with the ECO's cells marked) and [release 1.1](doc/layout_1_1.png) (run 09). Each unit's registers have their own colour (only registers keep their unit's name in the flat netlist, so other cells are grey), and the macros are outlined and labelled. The four receive slices lie along the west edge with deskew (yellow) beside them and frame check (red) to their east, around the light grey oval of frame check's CRC-32 engine (`u_frame_check.u_crc`, about 3,400 XOR2 and XNOR2 cells and no register). The write buffer's two macros stand at the north-east, the request table west of the centre and the reorder buffer's eight register files as four pairs south-east of the centre, with the DFI interface (green) along the east and south edges. From release 2.0, the 304 bank-state registers of `u_scheduler.g_bank` (dark red) form one block beside the scheduler's cluster (blue), where the placement anchored them, instead of a band along the west edge.

**Status.** Six releases have been built from this repository. Release 2.3 is the one handed on; the others are left as they are. Releases 1.1 to 2.1 carry the five RTL faults that release 2.2 mends, and releases 1.1 to 2.2 carry deskew's search fault, which release 2.3 mends.

| Release | What it is | Rebuilt by | Configuration | Verdict |
|---|---|---|---|---|
| 1.1 | the 0.9 GHz block | `make signoff` | `signoff/vendace_mrl.toml`, eco variant | **SIGNOFF PASS** (runs 09 and 12); carries the five faults |
| 1.2 | release 1.1 with the counter clear, an ECO on its routed database | `make signoff` at commit 16cb3b6 | `signoff/vendace_mrl_counter_clear.toml` | **SIGNOFF OPEN**: `equiv` open on a 'tool:' row (runs 09 and 12); carries the five faults |
| 2.0 | release 1.2's function at 1.0 GHz, implemented again from synthesis in release 1.1's outline and pins | `make grade` | `signoff/vendace_mrl_1ghz.toml` | **SIGNOFF PASS** (run 14); carries the five faults |
| 2.1 | release 2.0 with each SRAM clock pin behind a clock gate that its macro's own enables open, a drop-in for releases 1.1 and 2.0 | `make low-power` at commit 63daba1 | `signoff/vendace_mrl_1ghz_low_power.toml` | **SIGNOFF OPEN**: mutants open on a 'tool:' row (run 20); carries the five faults |
| 2.2 | release 2.1 with the five RTL faults mended, laid out anew, the same drop-in | `make low-power` at commit 52059cd | `signoff/vendace_mrl_1ghz_low_power.toml` | **SIGNOFF OPEN**: mutants open on a 'tool:' row (run 22); carries deskew's search fault |
| 2.3 | release 2.2 with deskew's search mended, laid out anew, the same drop-in | `make low-power` | `signoff/vendace_mrl_1ghz_low_power.toml` | **SIGNOFF OPEN**: mutants open on a 'tool:' row (run 24) |

What is open:

- Release 2.3 is not signed off. Its sign-off run (run 24, `runs/24_search_release.rst`) gives SIGNOFF OPEN with one open item, the mutant draw, on a 'tool:' row in `tb/pending`: 25 of 30 mutants caught (the control draw 20 of 20). Two survivors, a read gate's test enable stuck at 1 and a register file's read enable stuck at 1, change only the clock pin of a register file at edges where its read enable is low, so no output changes, but the check's analysis counts the gated clock pin as a change and its equivalence proof stops at its time limit; counted as caught, they would bring the draw to 27 of 30, above its bar of 85%. `make gate-lockstep` stands in for them: all twelve bench runs with each edit on every reorder-buffer register file beside an ungated twin read equal data, and the same check fails with the read gates held shut. Three survivors are release 2.0's equivalent mutants (Vendace-MRL Design Review, section 4). The bench is locked, so the twelve runs gained no test: 4, 9, 13, 14 and 18 are listed misses. Mutant 28, deskew's drain end inverted, which survived release 2.2's draw, is caught by the skew run on release 2.3's RTL.
- Release 2.3 meets every other target in run 24 and its own checks, but not the run-time target as one run: its closing ECO stopped on four false markers of the router's rule check, the check was changed (commit d10aeaa, `make eco-check-test`), and the target was started again in the same build folder, so the stage budget check read the second start alone and failed. Every stage kept within its budget read from the stage log, and a single start from a clean checkout was not run. The weaknesses that are known and not mended are listed in its run record (section 7): hold keeps +5.1 ps at FF; the ECO's rule check now leaves out a marker that a window of 2 um around it does not show again; and sign-off's bench, gate-level simulation and mutant draw do not run the mends' and search runs, which run on the RTL alone (`make mends-bench`), with `equiv` and `rtl` tying the netlists to that RTL.
- Release 2.2 is not signed off: its sign-off run (run 22) gave SIGNOFF OPEN on the same 'tool:' row, with 24 of 30 mutants caught (run 20's five survivors and mutant 28, which the relock run of the testbench copy catches, `make mends-drain-test`; Design Review, section 8, M2). It met every other target (`runs/22_mended_release.rst`).
- Releases 1.1 to 2.2 carry deskew's search fault, on inputs that the specification allows, and are left as they are: after held markers were discarded (for the spread, an overflow or another slice in reset) the search went on over the words left behind them, and at 0.9 GHz LOCK_REFUSED counted at a skew of 2 lane cycles or less, in about 2 to 4% of slips and resets, and a drain could end inside a marker group. Release 2.3 mends it (`patches/deskew_search.patch`, Vendace-MRL Design Review, section 9). The search and search_random runs of the testbench copy fail on release 2.2's RTL at 1.111 ns (`make search-bench-before`) and pass on release 2.3's at 1.111 and 1.0 ns: no refusal in 780 cases at each period, lock again within 37.8 ns of a slip and 86.0 ns of a release. Known gaps: at 0.9 GHz a skew of 5 or 6 lane cycles is refused only about once every two marker periods at some phases, on release 2.2's RTL as on release 2.3's, since the drain after a refusal takes about a marker period; `make refusal-rate` keeps the case and fails (12 and 11 refusals in 20 periods on release 2.3, 15 and 14 on release 2.2; Design Review, section 9, W1). Lock after a slice reset with a marker missing can take one marker period more than on release 2.2 (at most 86.0 ns against 70.8 in search_random's cases).
- Releases 1.1, 1.2, 2.0 and 2.1 carry five RTL faults, each on inputs that the specification allows, and are left as they are: a lowered TREFI stops refresh for up to 65,536 cycles; a slice reset and a core reset a few cycles apart can leave a slice in reset until the next reset; more than 32 reads between their RDA and their data (READ_LATENCY plus the PHY's delay above 60 cycles) hang the block; deskew can refuse lock at no skew, for as long as the clocks keep their rated ratio at certain phases; and clearing REFRESH_EN while a refresh is due can merge an ACT into a REF. Release 2.2 mends all five (`patches/mends_rtl.patch`, Vendace-MRL Design Review, section 8). Each has a run in the testbench copy (`patches/mends_bench.patch`: refresh_lowered, refresh_disable, reset_overlap, read_in_flight and relock), since the testbench files are locked. `make mends-bench` passes all seventeen runs on release 2.2's copy at 1.111 and 1.0 ns with the figures unchanged (3.59 cycles a completion, read data to response in 5 cycles, ingress 12 cycles port to port), and `make mends-bench-before` shows each new run failing without the mends; CI runs both. Known gaps of the mends: a slice reset followed by a core reset a few cycles later costs one overflow before the relock (Specification, section 2.5), skews of 5 to 7 lane cycles were not run against the new refusal rule, and the REFRESH_EN run meets the faulty cycle in 4 of its 48 attempts at each period. A reading of the mended RTL for the same causes elsewhere found one more case, a REF picked in the cycle after a TRFC write, which loads the former tRFC; the Specification now states when a timing write is in force (section 10.4), and no RTL was changed for it (Design Review, section 8, F7).
- No flow step places a synchronizer's two flops side by side. The flow of releases 2.1 to 2.3 bounds each first-to-second path at 150 ps during its repairs, and releases 1.1, 1.2 and 2.0 leave the pair to the placer. The worst first-to-second slack after routing is 912.5 ps against 778 in releases 1.1 and 1.2 (run 09), 764.2 ps against 700 in release 2.0 (run 14), 784.7 ps against 700 in release 2.1 (run 20), 753.8 ps against 700 in release 2.2 (run 22) and 805.8 ps against 700 in release 2.3 (run 24).
- Release 1.2 is not signed off. Its one open item, listed in `tb/pending` with a reason that starts with 'tool:', is a limit of the sign-off command's equivalence check: `equiv` leaves the 32 next states of the CRC state register `u_frame_check.crc_state` undecided between the patched synthesis and the ECO's netlist. The resynthesis maps the CRC's XOR network differently from release 1.1's, and the check's SAT sweep does not decide two unlike XOR trees of 544 inputs. It proves the other 12,842 registers. The project's own `make register-equiv` stands in for the 32: it builds both netlists' cones of those registers back to registers and ports, and proves them equal by BDD (ABC's `collapse`) in about 10 seconds. It failed, as it must, on a copy of the netlist with one XOR2 of the CRC swapped for an XNOR2. Run 12 tried the row again, and so did run 21 with signoff 1.6d (`runs/21_release_1_2_equiv.rst`): `equiv` left the same 32 next states undecided, so the row stays.
- Release 2.1 is not signed off: its sign-off run (run 20) gave SIGNOFF OPEN on the same 'tool:' row, with 25 of 30 mutants caught (survivors 4, 9, 13, 14 and 18). It met every other target (`runs/20_low_power_release.rst`).
- Release 2.0 has no open item. Its equivalence check against its own synthesis proves all 12,874 registers, so it needs no tool row. The weaknesses that are known and not mended are listed in its run record (`runs/14_grade_release.rst`, section 7).

Which command rebuilds which release: `make signoff` rebuilds release 1.1, `make grade` release 2.0 and `make low-power` release 2.3, each from a clean checkout. Release 1.2 is `make signoff` at commit 16cb3b6, which also runs its counter clear ECO on release 1.1's final database, release 2.1 is `make low-power` at commit 63daba1 and release 2.2 is `make low-power` at commit 52059cd. Releases 2.2 and 2.3 need no ECO on another release's database, so the counter clear ECO's scripts (`eco/counter_clear/eco_*.tcl`) stay in the tree outside the build and CI. Its RTL patch stays in use as the base of release 2.3's copy, and CI still runs the function checks of release 1.2's patched copy with `signoff/vendace_mrl_counter_clear.toml`. `scripts/release_inputs.sh` computes the content hash on which each of the 14 flow and ECO stages of releases 1.1 and 2.0 is rebuilt. The hashes, with release 1.2's two, were equal at commits 45ea35b (release 2.0), 63daba1 (release 2.1's run) and 25ca178, and the commits after it up to 16cb3b6 change documents and records alone, so their databases, verdicts and figures of record stand as runs 09, 12 and 14 left them. At commit 7eee003 the Gray pointer comments in both constraint files changed, and the constraint files are inputs of every stage, so all 14 hashes differ from 16cb3b6's and `make signoff` and `make grade` would run both releases again from synthesis. The change is in comments alone; that rerun has not been made.

Release 1.1 stays as it was signed off in run 08, and release 1.2 as it was made in run 09. Run 12 (`runs/12_release_rebuild.rst`) rebuilt both from a fresh clone of commit 638d3eb: both verdicts came out again, and the 32 figures of record of the two releases equal run 09's row for row. Release 1.0 was run 06's database, which was not signed off.

## Releases 2.1 to 2.3: SRAM clocks gated, and the RTL mends

Release 2.3 is release 2.2 with deskew's search mended (Vendace-MRL Design Review, section 9), and release 2.2 is release 2.1 with the five RTL faults mended (section 8), each synthesized and laid out anew by the same flow. Release 2.1 is release 2.0, the 1.0 GHz grade, with every SRAM clock pin behind a clock gate that its macro's own enables open, to bring the power on the random-read workload under 95 mW. Its function, clocks, outline, pins (power pins too) and pin order are release 2.0's, so it drops into the place of release 1.1 or 2.0. Its limits (`signoff/vendace_mrl_1ghz_low_power.limits.toml`) are the grade's with a `power_mw` goal of at most 95 mW, taken at TT over the whole workload run. The plan is `doc/low_power_plan.rst` (Vendace-MRL Release 2.1 Implementation Plan), the gates are specified in the Vendace-MRL Specification, section 8.4, and the integration notes give what changes for the chip (Vendace-MRL Integration Notes, section 10). Releases 2.2 and 2.3 keep release 2.1's function, clocks, outline, pins and limits, and their flow is release 2.1's.

How they are built:

- **RTL.** `patches/low_power.patch` goes on top of release 1.2's patched copy, in `build/low_power/source`; `rtl/` and the counter clear patch are untouched, so releases 1.1, 1.2 and 2.0 keep their inputs. Each SRAM wrapper gates each clock pin through the project's clock-gate wrapper and takes the gate's enable as a port (19 gates: the read and write clocks of the eight reorder-buffer register files, the request table and the two write-buffer macros). Each wrapper asserts at every rising edge that a macro enable implies its gate enable. The reorder buffer's read enables come from head ready bits registered a cycle early, since the 128-to-1 select of ready bits left too little of the cycle for the gate's enable; read data still reaches the response in 5 cycles. The receive slices hold their write pointers in Gray code alone, so each synchronizer samples `write_gray` and no merged register needs a crossing entry. Each gate's test enable is `scan_en`: 0 in `func`, 1 in `shift`, so the macros are clocked every shift cycle as in release 2.0 (Vendace-MRL Specification, section 8.4).
- **Clock hooks.** `flow/pre_cts_low_power.tcl` and `flow/post_cts_low_power.tcl`, read only by the low_power variant, place each gate beside its macro with a BUFx4 after it, hang the gate on the core tree, through a tap buffer of its own so that the registers' branch keeps its load, where the pin's arrival comes nearest the registers' mean, and stop the run if a pin lies more than 40 ps from it (FLW-0998). Three further steps came from run 17's two misses (plan, section 6): each synchronizer's first-to-second data path is bounded at 150 ps in the flow's constraints alone, so that the repairs keep its stages together; a tree buffer that drives only leaf buffers and lies more than 20 um from them moves to their centre, with any dummy load on its net; and a pin left more than 10 ps early by the tap gets a BUFx2 delay buffer where that brings it nearer the mean. `scripts/sram_gate_check.tcl` fails unless each of the 19 pins is driven through buffers by a gate of its own, clocked from core_clk, with an enable from the logic and its test enable from `scan_en`; it fails on release 2.0's database on all 19 pins.
- **RTL mends (release 2.2).** `patches/mends_rtl.patch` goes on top of `patches/low_power.patch` in the same gated copy: the refresh count compared with >= so that a lowered tREFI requests a REF at once; a refresh request held pending, with the ACT class closed, until its REF issues, also across a REFRESH_EN clear; an elastic-buffer side that keeps what it has seen of the other side's level since it entered reset in either role; the DFI in-flight read FIFO at 34 entries, enough for READ_LATENCY 31, a 32-cycle PHY and an RDA every two cycles; and deskew keeping a marker that reaches its head as a drain ends, counting a refusal only once every slice has shown a marker within 12 core cycles. The Specification states the mended rules (sections 2.5, 4.2, 7.1, 10.3 and 10.4). The testbench copy takes `patches/mends_bench.patch`, with the five runs and the core clock's edges at absolute times, so that the relock run can hold 9:8 exactly.
- **Deskew's search mend (release 2.3).** `patches/deskew_search.patch` goes on top of the RTL mends: a search whose 12-cycle window closes without a lock or a refusal discards every head and drains, and a drain ends only when every buffer holds one word or less and no marker has left any buffer for 7 core cycles, so that every search starts between two marker groups (Specification, section 4.2). The testbench copy gains the search run (slips that leave 2 lane cycles of skew, slice resets with a marker left out, and skews of 4 to 7 lane cycles), the search_random run (40 random tolerated lane sets of 12 slips, resets and missing markers each, at exactly 9:8) and the refusal_rate run, and its lane driver can leave out one marker.
- **Grid.** Release 2.0's grid, the M7 pair included: the drop estimate without the pair was within the limit, but keeping it leaves the floorplan stage equal to release 2.0's (plan, section 8).
- **VT.** As release 2.0: no VT swap for leakage, which could gain at most 1.5 mW.

Run 24 (`runs/24_search_release.rst`) is one `make low-power` in a fresh clone of commit 8674cb1 with an empty build folder, the first with deskew's search mend to reach sign-off (run 23, from commit a619bd9, was ended in its detailed route when the machine was replaced). Its closing ECO stopped on four markers that the router's rule check reports only at the edges of its tiles; the check now finds each marker again in a window around it (commit d10aeaa), and the target was started again in the same build folder, where only the ECO and what follows ran again. It ended with SIGNOFF OPEN with the mutant draw alone open on its 'tool:' row, the views, own checks, gate check and comparisons passing, and LOW POWER TARGET FAILED on the stage budget check alone, which reads the second start only and found no end for the stages before the ECO; read from the log, every stage kept within its budget. Release 2.2 is run 22 (`runs/22_mended_release.rst`), one `make low-power` in a fresh clone of commit 7eee003, which ended with LOW POWER TARGET PASSED after 2 h 21 min and the same sign-off verdict. Release 2.1 is run 20 (`runs/20_low_power_release.rst`), one `make low-power` in a fresh clone of commit 63daba1, with the same verdict. Runs 15 to 19 led to it: run 15 was ended by a machine shutdown in its detailed route, run 16 was stopped once its clock tree showed a branch made late by the gates, which the tap buffers cure, run 17 (`runs/17_low_power_clean.rst`) missed core_clk's skew by 0.1 ps and one synchronizer's first-to-second slack by 4.8 ps, and run 19 (`runs/19_low_power_steps.rst`) mended the synchronizer but its buffer move passed by the buffer that made the skew, whose net also fed a dummy load; run 20's hook moves that buffer with its dummy load.

The table gives each target of release 2.3 with the figure measured in run 24 (commit 8674cb1 with the ECO check of d10aeaa, `signoff/vendace_mrl_1ghz_low_power.toml` and the own checks on the low_power_eco database), beside release 2.2's from run 22. Timing figures are at SS with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured, run 24, release 2.3 | Release 2.2, run 22 | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: mutants alone, on its 'tool:' row (25 of 30) | SIGNOFF OPEN: the same row (24 of 30) | `signoff run` |
| Power | at most 95 mW at TT on the workload | 88.5 mW (estimate) | 88.5 mW | `signoff` power |
| SRAM clock gates | each of the 19 macro clock pins behind a gate of its own, test enable from `scan_en` | 19 of 19 | 19 of 19 | `make low-power-gate-check` |
| Drop-in frame | outline, ports, pins (power pins too) and pin order of release 1.1 | `[frozen]`: 0 changes; abstract and database equal to release 1.1's | the same | `signoff` frozen; `make lef-compare`, `make frame-compare` |
| Setup, both modes | slack at least 0 | func +40.6 ps, shift +286.3 ps at SS; +131.5 at TT, +119.5 at FF | func +30.6 ps at SS | `signoff` slack |
| Hold, both modes | slack at least 0, 10 ps uncertainty | +5.1 ps at FF, +14.3 at TT, +24.7 at SS | +5.5 ps at FF | `signoff` slack |
| Gate enables | setup and hold met in both modes | setup at least 190.6 ps at SS, hold at least 144.0 ps at FF | 161.0 and 140.2 ps | `signoff` slack; `make macro-pin-timing` |
| Hold at the SRAM inputs | at least 0 at FF | at least +5.1 ps, with the flow's extraction | +6.2 ps | same |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 297.1 ps and 66.0 ps | 303.2 and 73.4 ps | `scripts/clock_report.tcl` |
| core_clk skew with the SRAM clock pins | at most 80 ps | 66.0 ps: the pins lie within the registers' span, -9.1 to +8.4 ps from their mean | 73.4 ps (-9.3 to +5.0) | same |
| rx_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 178.4 to 196.7 ps, skew 40.7 to 57.0 ps | 176.8 to 199.1 ps, skew 40.5 to 59.8 ps | same |
| SRAM clock pins | slew at most 60 ps (TT) | 42.3 to 44.8 ps | 42.1 to 44.8 ps | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 153.9 ps, spread at most 92.0 ps | worst 137.9, spread 60.8 | `scripts/crossing_report.tcl`, `doc/crossings_low_power.rst` |
| Synchronizer first-to-second slack | at least 70% of the capturing period | at least 805.8 ps against 700 (core), 1,101.1 against 875 (rx), 3,773.2 against 2,800 (ring) | 753.8 ps (core) | same |
| SLVT share | at most 28% of cells | 7.54% | 5.66% | `scripts/vt_share.tcl` |
| Utilization | 52% within 2 points | 52.47% | 52.28% | `scripts/utilization.tcl` |
| Routing, DRC, LVS | M1 to M7; no error beyond a stock block's | 0 violations; `drc` and `lvs` pass | the same | `signoff` routing, drc, lvs |
| Static IR drop | 2% per rail | 0.94% on VDD, 1.05% on VSS (estimate) | 0.94% and 1.05% | `signoff` ir |
| Electrical | slew, capacitance and fanout limits | no violator in either mode at any corner (worst slew 307 ps against 320) | the same | `signoff` electrical |
| Function | locked bench on RTL and both netlists; coverage 90%; mutants 26 of 30 and 14 of 20 | the twelve runs of release 1.2's copy pass on RTL and both netlists; 99.0% lines, 98.0% branches; mutants 25 of 30 (open on a 'tool:' row) and 20 of 20; the mends' and search runs pass on the RTL at both periods (`make mends-bench`) | twelve runs; 24 of 30 | `signoff` bench, gatesim, coverage, mutants; `make mends-bench` |
| Throughput, read latency, ingress | one completion per 4.0 cycles; read data to response at most 6 cycles; ingress at most 8 cycles | 3.59 cycles; 5 cycles; RTL assertion held, 12 cycles port to port | the same | bench |
| Equivalence | final netlist equal to release 2.3's synthesis, and matching its RTL | `equiv`: 12,910 of 12,910 registers and 578 of 578 outputs proved; `rtl` passes | 12,907 registers | `signoff` equiv, rtl |
| Run time | `make low-power` within 3 hours, each stage within its budget | not met as one run: started twice, 3 h 4 min from the first start to the end with 20.1 minutes between the starts; each stage within its budget read from the log (route 67.6 of 72 minutes beside CI), 144.6 minutes of stages; the budget check failed on the second start | 2 h 21 min | `build/low_power/logs/stage_times.txt` |

Release 2.3's hand-off views are in `build/views_low_power`, each read back; `doc/port_table_low_power.rst` and `doc/crossings_low_power.rst` give its port slacks, model arcs and crossings from run 24.

## Release 2.0: the 1.0 GHz grade

Release 2.0 runs core_clk, which the chip shares with the channel controller and the transmit adapter, at 1.0 GHz. The receive slices stay at 0.8 GHz and the ring at 250 MHz. It carries release 1.2's function (the patched copy of the RTL, with the counter clear), and is implemented again from synthesis in a flow variant of its own (1ghz), as a drop-in for release 1.1: the same outline, pins, power pins and pin order. Its limits (`signoff/vendace_mrl_1ghz.limits.toml`) differ from the block's only in core_clk's period (1.0 ns) and setup uncertainty (30 ps) and in the SRAMs' power (4.45 and 3.34 mW); every other limit keeps its absolute figure. The plan is `doc/grade_plan.rst`, and the integration notes give the grade's clock, pins, power feed, DRAM timing set and random-read ceiling (Vendace-MRL Integration Notes, section 9).

How it closes:

- **Constraints.** `scripts/grade_constraints.py` generates the grade's functional SDC from the block's, replacing only core_clk's period and setup uncertainty with the grade's limits; its check mode, which CI runs, fails on any other difference. The shift SDC is the block's.
- **Synthesis.** The patched copy synthesized for 1.0 ns is byte for byte release 1.2's own synthesis (62,415 cells), so the grade closes by implementation and has no RTL patch.
- **Floorplan.** Release 1.1's placement put the bank state along the west edge, about 120 um of wire from the arbitration that reads it. The grade places the design once for wirelength, finds the arbitration's 128 winner registers by query, and holds the 304 bank registers in a box at their centre through the timing-driven placement (`flow/bank_region.tcl`, `flow/bank_release.tcl`).
- **Margins.** The repairs after the tree and at global route keep 40 ps of setup margin, the most that run 06 lost between global route and sign-off.
- **Grid.** A 0.16 um M7 pair halfway between the block's pairs (`flow/pdn_1ghz.tcl`) shortens the SRAMs' sideways current on M6. It was chosen by a static estimate before routing (`make ir-estimate`: 1.53% and 1.71%) and cost 2.77% of M7 at global route. M8, M9 and the bumps are release 1.1's.
- **VT.** SLVT is left where synthesis and the repairs put it for delay; no step swaps VT for leakage. The share is 6.75% of cells.
- **ECO.** The closing ECO is the block's, with the flow's dont-use list set in its sessions (`ECO_DONT_USE`) and setup repaired by sizing and VT alone (`ECO_SETUP_SIZING`).

Run 14 (`runs/14_grade_release.rst`) is one `make grade` in a fresh clone of commit a34ba75 with an empty build folder. It ended with GRADE TARGET PASSED and SIGNOFF PASS after 1 h 54 min, alone on the machine; its final netlist and DEF equal run 11's file for file, and its figures of record equal run 11's. Run 11, the first such run, on commit 638d3eb, failed on an unlisted crossing (the grade's synthesis merged slice 0's Gray pointer bit 3 into the equal binary register) and on the project's frame comparison, which could not read the frame's SRAMs (`runs/11_grade_clean.rst`); both were mended outside the layout.

The table gives each target of the grade with the figure measured on release 2.0 in run 14 (commit a34ba75, `signoff/vendace_mrl_1ghz.toml` and the own checks on the 1ghz_eco database). Timing figures are at SS with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured, run 14, release 2.0 | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |
| Drop-in frame | outline, ports, pins (power pins too) and pin order of release 1.1 | `[frozen]` ports, pins, pin order and outline: 0 changes against release 1.1's frame; the abstract equals release 1.1's in size, every pin, shape and layer; the database equals the frame in die, core, rows, pins and pin order | `signoff` frozen; `make lef-compare`, `make frame-compare` |
| Setup, both modes | slack at least 0 at 1.0 ns (core, 30 ps uncertainty), 1.25 ns (rx), 4 ns (ring), 5% OCV | func +16.2 ps, shift +276.4 ps at SS; func +131.6 ps at TT, +119.3 ps at FF | `signoff` slack |
| Hold, both modes | slack at least 0, 10 ps uncertainty | +5.5 ps at FF, +14.6 ps at TT, +22.9 ps at SS, both modes | `signoff` slack |
| Port budgets | as release 1.1, in the same picoseconds | written as specified; `sdc`, `constrained`, `exceptions` and `clocks` pass | `signoff` |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 303.5 ps and 66.3 ps with OCV (289.0 and 38.2 ps without) | `scripts/clock_report.tcl` |
| rx_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 179.0 to 197.9 ps, skew 41.4 to 56.8 ps with OCV | same |
| SRAM clock pins | slew at most 60 ps (TT) | 42.4 to 44.9 ps | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 132.8 ps, spread at most 59.1 ps | `scripts/crossing_report.tcl`, `doc/crossings_1ghz.rst` |
| Synchronizer first-to-second slack | at least 70% of the capturing period | worst 764.2 ps against 700 (core), 1,105.2 against 875 (rx), 3,767.7 against 2,800 (ring) | same |
| SLVT share | at most 28% of cells | 6.75% (4,602 of 68,139 cells) | `scripts/vt_share.tcl` |
| Utilization | 52% within 2 points | 52.28% (cells, taps and macros over the core) | `scripts/utilization.tcl` |
| Routing | M1 to M7 for signals | 0 violations; `routing` passes | `signoff` routing |
| DRC, LVS | no error beyond a stock block's | `drc` and `lvs` pass (LVS traces pins only: ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Static IR drop | 2% per rail, 4.45 mW a two-port and 3.34 mW a single-port macro | 1.54% on VDD, 1.73% on VSS (estimate) | `signoff` ir |
| Power | reported | 127.3 mW at TT on the workload, 98.3 mW of it macros (estimate) | `signoff` power |
| Electrical | slew, capacitance and fanout limits | no violator in either mode at any corner (worst slew 296 ps against 320) | `signoff` electrical |
| Throughput | one completion per 4.0 cycles on random reads | 3.59 cycles, the 0.9 GHz block's figure: the bench has no gate delays, so it gives no bandwidth gain | bench workload run |
| Read data to response | at most 6 cycles | 5 cycles | bench |
| Size | ceiling 100,000 cells | 62,415 synthesized, 68,139 placed (taps and fill apart) | `signoff` size, placement |
| Scan, reset | flush of all chains; no control output unknown after reset | both pass | `tests/run_scan_flush.sh`, `tests/run_four_state.sh` |
| Function | bench, coverage 90%, mutants 85% and 70% | all runs of the bench pass on RTL and both netlists; 99.0% lines, 97.9% branches; mutants 86.7% (26 of 30) and 100% (20 of 20), release 1.2's draw | `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equal to the grade's synthesis, and matching the RTL | `equiv`: 12,874 of 12,874 registers proved; `rtl` passes, with the 32 CRC state registers on random cycles | `signoff` equiv, rtl |
| Run time | `make grade` within 3 hours on the machine kind of run 09 | 1 h 54 min (14:12:01 to 16:06:24 UTC); every stage within its budget | `build/1ghz/logs/stages.txt` |

The grade's hand-off views are in `build/views_1ghz`, each read back, and `doc/port_table_1ghz.rst` gives its port slacks and model arcs.

## Release 1.2: counter clear

In release 1.1 the twelve event counters (0x20 to 0x2B) are read-only and a write to one returns ERROR. In release 1.2 a ring write of 0 to a counter clears it and returns OK with data 0, whatever `CTRL.TIMING_VALID` holds, and the event of the clearing cycle is not counted. A write of any other value returns ERROR and changes nothing. The Vendace-MRL Interface, sections 7 and 8, gives the rules.

The change is made the way a block already handed to integration is changed:

- The RTL, bench, model and case change is `eco/counter_clear/counter_clear.patch`. make applies it to a copy in `build/counter_clear/source` and synthesizes the copy in the counter_clear flow variant. That netlist is the configuration's synthesis netlist.
- `eco/counter_clear/eco_edit.tcl` edits release 1.1's final database at the gate level: an AND gate at the data input of each of the 384 counter registers, 32 `ack_rdata` registers and the `ack_status` register, and a write decode of 34 cells with 13 buffers on the clears. The 464 cells are placed in free sites beside the registers that they serve, with every start cell locked. Fill gives way only where they land.
- The repairs see every start cell as don't-touch, in both modes at both corners. They found nothing to repair.
- The closing ECO's router routes the 923 changed nets, and 376 more whose kept wires blocked a new cell's pin. The router's check marked one corner-spacing conflict away from its tile edges, and the two nets that it names were routed once more (1,295 nets rerouted in all).
- The configuration holds the ECO to release 1.1's database in `[frozen]` (ports, pins, pin order, outline, clock tree, placement) and to its plan in goals: no cell moved, at most 520 cells added and 1,500 nets rerouted (`eco/counter_clear/plan.rst`).

## Targets and results, releases 1.1 and 1.2 (0.9 GHz)

The table gives each target of the specification with the figure measured on release 1.2 in run 09 (commit 892b7bb, `signoff/vendace_mrl_counter_clear.toml` and the own checks on the ECO's database), and the check that measured it. Release 1.1's figures, measured in the same run, are those of run 08 (`runs/08_clean_checkout.rst`) and differ only where a row says so. Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured, run 09, release 1.2 | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | release 1.2: SIGNOFF OPEN, `equiv` alone open on a tool row; release 1.1: SIGNOFF PASS | `signoff run` |
| ECO bounds | no start cell moved; cells and nets within the plan | 0 cells moved, removed or resized; 464 cells added (at most 520); 1,295 nets rerouted (at most 1,500); ports, pins, pin order, outline, clock tree and placement unchanged against release 1.1's database | `signoff` frozen, goals |
| Setup, both modes | slack at least 0 at 1.111 ns (core), 1.25 ns (rx), 4 ns (ring), 3% uncertainty, 5% OCV | func +24.1 ps, shift +262.1 ps at SS; met at TT and FF; the ECO's paths are not the worst | `signoff` slack |
| Hold, both modes | slack at least 0 at FF, 10 ps uncertainty | +5.3 ps at FF, +23.4 ps at SS, both modes | `signoff` slack |
| Port budgets | slices 60 to 450 ps at the pin; rsp, lnk and DFI out 400 ps; DFI in 445 ps; ring 2.0 ns | written as specified; `sdc`, `constrained`, `exceptions` and `clocks` pass | `signoff` |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 309.4 ps and 73.3 ps with OCV (294.6 and 44.3 ps without) | `scripts/clock_report.tcl` |
| rx_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 180.1 to 201.2 ps, skew 41.0 to 65.5 ps with OCV | same |
| SRAM clock pins | slew at most 60 ps (TT), near the registers' mean | 42.4 to 45.0 ps; skew with the core registers 73.3 ps with OCV | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 130.7 ps, spread 54.8 (117.0 without the credit for the clock buffers that two bits share) ps at SS with OCV | `scripts/crossing_report.tcl`, `doc/crossings.rst` |
| Synchronizer first-to-second slack | at least 70% of the capturing period | worst 912.5 ps against 778 (core), 1,101.4 against 875 (rx), 3,773.5 against 2,800 (ring) | same |
| SLVT share | at most 28% of cells | 6.22% of cells (6.26% in release 1.1) | `scripts/vt_share.tcl` |
| Utilization | 52% within 2 points | 52.41% (cells, taps and macros over the core; 52.27% in release 1.1) | `scripts/utilization.tcl` |
| Outline | twice as tall as wide, fixed at RTL freeze | die 129.6 by 259.2 um (2.000), core 124.2 by 253.8 um; `die_area_um2` goal 33,592 um2, passes | `flow/config.mk`, specification 11.2, `signoff` goals |
| Routing layers | M1 to M7 for signals | M2 to M7; 0 violations, 0 shorts, 0 of 70,849 signal nets open | `signoff` routing |
| DRC, LVS | no error beyond a stock block's | `drc` passes: no error beyond the 17 rules that stock blocks break too, in the windows that the deck ran; `lvs` passes (it traces pins only: ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Static IR drop | 2% per rail with 3 mW a single-port and 4 mW a two-port macro | 1.68% on VDD, 1.80% on VSS (SRAM power from the specification's figures, an estimate) | `signoff` ir |
| Power | reported | 115.1 mW at TT on the workload, 88.6 mW of it macros (estimate) | `signoff` power |
| Electrical | slew, capacitance and fanout limits; a buffer at every port | no slew, capacitance or fanout violator in either mode at any corner (worst slew 289.9 ps against 320); a buffer at every port | `signoff` electrical |
| Throughput | one completion per 4.0 cycles on random reads | 3.59 cycles (6,144 reads) | bench workload run |
| Read data to response | at most 6 cycles | 5 cycles in every run that measures it | bench |
| Ingress | at most 8 cycles (pipeline latency) | RTL assertion held in all twelve runs; 12 cycles port to port | bench ingress_latency run |
| Size | about 50,000 cells planned; ceiling 100,000 | 62,415 in the patched synthesis (63,555 in release 1.1's); 69,340 placed, release 1.1's 68,876 and the ECO's 464 (taps and fill apart) | `signoff` size, placement |
| Scan | 16 chains, none crossing a domain, about 1,000 flops at most | 16 chains, longest 921 flops; flush of all chains passes | `tests/run_scan_flush.sh` |
| Reset, four-state | no control output unknown after reset | passes on the final netlist | `tests/run_four_state.sh` |
| Function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | all twelve runs of the patched bench pass on RTL and on both netlists from four starts; 99.4% lines, 98.3% branches; mutants 86.7% (26 of 30) and 100% (20 of 20) | `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equal to the synthesized one, and matching the RTL | `equiv` open: 12,842 of 12,874 registers proved, the 32 of the CRC state undecided (tool row); `make register-equiv` proves those 32 by BDD; `rtl` passes, with the same 32 on random cycles, not proof | `signoff` equiv, rtl; `scripts/register_equiv.py` |

The mutant check leaves four survivors in its general draw, each an equivalent mutant that changes no state ever read (Vendace-MRL Design Review, section 4): a constant bit in the write-buffer slot of read commands and in the ROB slot stored for writes (fields that nothing reads for that kind of request), the ROB's low-half ready bit also set by the high-half write (already set at every such write, since the DFI interface labels the halves itself and releases a slot only after its high half), and a ROB register-file read enable stuck at 1 (extra reads that no output uses). The control-draw survivor, in the write-data slot line, is now caught by the write_collide run at the longest write latency.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the Gray pointer test, `signoff run --only lock,design,bench,coverage,mutants` on releases 1.1 and 1.2 (release 1.2 on its patched copy), the flow through global placement with its constraint and floorplan checks (the constraint check fails on any unconstrained endpoint, and in shift leaves out only those behind the clock gates, which OpenSTA does not clock while scan_en is high; `make check-flow-test` shows it failing in func with scan_en held high), `signoff run --early` on the placed database, `make ci-grade` for release 2.0, `make ci-low-power` for release 2.3 and `make ci-mends` for the RTL mends' and search runs, with and without the mends, and the drain test |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models and their broken variants (rumur, outside CI) |
| `make synth`, `place`, `cts`, `route`, `final` | Flow stages; each reruns when the content of its inputs changes |
| `make eco` | The closing ECO on the routed database: each mode timed at each corner as sign-off times it, slew, setup, hold and scan-output repairs on sign-off's extraction, only the changed nets rerouted (every other wire held FIXED), the router's rule check around them (a marker on a rerouted net counts when a check in a window of 2 um around it finds it again, since `drt::check_drc` reports false markers at its tiles' edges), and the eco variant's final database and GDS |
| `make eco-check-test` | The ECO's rule check on release 2.3's ECO result, where it must pass, and on a copy with one rerouted net shorted onto its neighbour's wire (`scripts/eco_check_bad.tcl`), where it must stop; outside CI |
| `make views` | Hand-off views into `build/views`: GDS, LEF, Liberty and stand-alone SDC of each mode at SS and FF, netlist and SPEF, each read back by the tool that uses it |
| `make own-checks` | The project's own checks on the final database: clock insertion and skew, crossings, SLVT share, utilization, scan flush and four-state reset |
| `make crossing-table CROSSING_RUN=...` | Writes `doc/crossings.rst` from the final database with sign-off's extraction |
| `make counter-clear-source` | Release 1.2's patched copy in `build/counter_clear/source`, the base of release 2.3's gated copy |
| `make counter-clear-function` | `signoff run signoff/vendace_mrl_counter_clear.toml --only lock,design,bench,coverage,mutants` on the patched copy |
| `make register-equiv EQUIV_GOLD=... EQUIV_GATE=...` | Proves by BDD that named registers (the CRC state by default) have equal next states in two netlists; release 1.2's use of it is part of `make signoff` at commit 16cb3b6 |
| `make port-table PORT_VIEWS=... PORT_RUN=...` | Writes `doc/port_table.rst`, the per-port slack and model arcs of the integration notes, from a run's views |
| `make picture PICTURE_CAPTION=... [PICTURE_START=...] [PICTURE_GATES=1]` | Draws `doc/layout.png` from a final database, marking the cells that are new against the start database, or the SRAM clock gates |
| `make grade` | Release 2.0, the 1.0 GHz grade, from a clean checkout: the patched copy, its synthesis with the generated 1.0 GHz SDC, floorplan with the added M7 pair, placement with the bank state anchored, clock tree, route, the closing ECO, then `signoff run signoff/vendace_mrl_1ghz.toml --record` beside the views (`build/views_1ghz`), own checks, frame and abstract comparison with release 1.1 and the ECO's dont-use check. Stage ends go to `build/1ghz/logs/stages.txt`, and the target fails if anything failed. It never rebuilds release 1.1 |
| `make grade-synth`, `grade-place`, `grade-cts`, `grade-route`, `grade-final`, `grade-eco` | The grade's stages, each rerun when the content of its inputs changes |
| `make ci-grade` | The grade's lock, design and bench, its SDC against the block's (`scripts/grade_constraints.py --check`), `signoff run --early` on its netlist, and the abstract comparison seen to fail on moved pins |
| `make release-1-1-frame FRAME_RUN=...` | Writes release 1.1's pin frame and abstract into `frame/release_1_1/` from a release 1.1 build |
| `make lef-compare`, `frame-compare` | The grade's abstract against release 1.1's, and its final database against release 1.1's frame |
| `make frame-compare-test FRAME_CHECK_ODB=...` | Holds a final database to the frame and to two copies with core_clk and VDD moved by a track, each of which must fail |
| `make ir-estimate IR_ODB=... IR_POWER=...` | A static IR-drop estimate with the bumps as sources, for grids before routing |
| `make low-power` | Release 2.3, the grade with gated SRAM clocks, the RTL mends and deskew's search mend, from a clean checkout: the gated copy (`patches/low_power.patch`, `patches/mends_rtl.patch` and `patches/deskew_search.patch` on release 1.2's patched copy), its synthesis, floorplan, placement, clock tree with the SRAM clock gates hung on it (`flow/pre_cts_low_power.tcl`, `flow/post_cts_low_power.tcl`) and the gate check, route, the closing ECO, then `signoff run signoff/vendace_mrl_1ghz_low_power.toml --record` beside the views (`build/views_low_power`), own checks, gate check, frame and abstract comparison and the ECO's dont-use check. Stage ends go to `build/low_power/logs/stages.txt`, and `scripts/stage_times.py` sets them against their budgets |
| `make low-power-synth`, `-place`, `-cts`, `-route`, `-final`, `-eco` | Release 2.3's stages, each rerun when the content of its inputs changes |
| `make ci-low-power` | Release 2.3's lock, design, bench, coverage and mutants (`make low-power-function`), its SDC check and `signoff run --early` on its netlist, and the stage budget check seen to fail on an over-budget log |
| `make low-power-gate-check [GATE_CHECK_ODB=...]`, `low-power-gate-check-test` | Fails unless each of the 19 SRAM clock pins is driven through buffers by a gate of its own, clocked from core_clk, with an enable from the logic and its test enable from scan_en; the test runs it on release 2.0's clock-tree database, where it must fail |
| `make low-power-assertion-test` | Builds the bench on two edited copies of the gated RTL (a write gate held shut, the ROB head's ready register blind to writes) and requires each assertion to fire |
| `make gate-lockstep` | Runs all twelve bench runs with every ROB register file beside an ungated twin, as designed, with the read gates held open, with ren_in held high, and with the read gates held shut (which must disagree) |
| `make low-power-activity` | Each SRAM clock pin's enabled fraction on the workload and its clock-pin power after gating |
| `make mends-bench`, `mends-bench-before` | All nineteen testbench runs (release 1.2's twelve, the mends' five and the two search runs, `patches/mends_bench.patch`) on release 2.3's gated copy at both core periods, and the mends' five on the same copy without any mend, where each must fail |
| `make search-bench-before` | The two search runs on release 2.2's RTL at 1.111 ns, where each must fail |
| `make mends-drain-test` | The relock and search runs on a copy of the gated RTL with deskew's drain end inverted (release 2.2's surviving mutant 28), where at each core period one of them must fail |
| `make refusal-rate` | The refusal_rate run on release 2.3's and release 2.2's RTL at both core periods; outside CI, and failing at 1.111 ns (Design Review, section 9, W1) |
| `make macro-pin-timing` | Hold at every SRAM's inputs with both clock arrivals, and the setup and hold of each SRAM clock gate's enable, at SS and FF |
| `make signoff` | Rebuilds release 1.1 to GDS from a clean checkout, then runs its sign-off run (`signoff run signoff/vendace_mrl.toml -D variant=eco --record`) beside its own checks and views. Stage times go to `build/logs/stages.txt`, and the target fails if anything failed. At commit 16cb3b6 it also runs release 1.2's ECO on release 1.1's final database, with release 1.2's sign-off run, own checks, `register-equiv` and views |

CI aims at 20 minutes. On a clean checkout of commit eaddff6 with an empty
HOME it passed in 13.8 minutes (827 s) on four cores (NUM_CORES=4), alone on
the machine: the mends' and search runs with and without the mends, the
search runs on release 2.2's RTL, the drain test and release 2.3's function
checks (its mutant draw open on its 'tool:' row, 25 of 30) among the rest.
On commit 8674cb1 it passed in 15.1 minutes (904 s) beside run 24's detailed
route and in 15.5 minutes (928 s) beside run 23's, and on commit 4d6a85d in
13.4 minutes (805 s) beside run 23's clock tree. Earlier figures: 12.7
minutes (762 s) on commit d587124, alone, and 15.0 minutes (899 s) on commit
e905405 beside run 22's placement. Later commits change only documents and
records. The function checks of every release and the
flow through global placement run side by side. CI places without the
timing- and routability-driven passes.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and the only judge of it (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and, for `make model`, rumur. `build/` holds every result and is never
committed.

## Reading of the ingress limit

The 8-cycle limit from the last frame word leaving the elastic buffers to its
first command being eligible is read as a pipeline latency. It holds for every
frame whose first command finds no older command waiting for admission and a
free scheduler entry, like the read limit's "when it is oldest", because
admission takes one command a cycle while a frame can bring seven every 2.25
cycles. An assertion in the RTL checks the internal bound, and the bench prints
the port-to-port figure (`ingress_latency_cycles`, from the last lane word at
the pins to the ACT on the DFI).

## Power feed assumption

Static IR drop is judged with the supplies fed at a power-bump array over the
block, not over every top strap: one bump every 21.6 um on the die's own grid
(6 columns by 12 rows, 72 bumps, 36 a rail), VDD and VSS alternating, each a
16 um pad that feeds its M9 strap along its length. `scripts/bump_sources.py`
writes the feed points into `signoff/vendace_mrl_bumps.toml`. The chip's bump
plan must give at least this density and pad size over the block (Vendace-MRL
Integration Notes, section 6). Run 04 fed each bump at one point on a sparser
grid and dropped 12.2%; runs 06 and 08, with the pads and the denser grid,
drop 1.68% on VDD and 1.80% on VSS.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification, with the floorplan and clocking derived |
| `doc/interface.rst` | Ports, registers, link and DFI timing, and the outcome wherever requests meet on one resource |
| `doc/integration.rst` | Integration notes for the chip, with the hand-off views |
| `doc/crossings.rst` | Per-crossing table of Gray spread and synchronizer slack, generated by `make crossing-table` |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each, release 1.2's counter clear, release 2.2's RTL mends and release 2.3's search mend among them |
| `eco/counter_clear/plan.rst` | Release 1.2's change, its gate-level edit and the bounds of its ECO |
| `doc/port_table.rst` | Per-port slack and model arcs of release 1.2's views, generated by `make port-table` and included in the integration notes |
| `doc/models.rst` | The Murphi models, what they cover and found |
| `doc/port_table_1ghz.rst`, `doc/crossings_1ghz.rst` | Release 2.0's per-port table and crossing table from run 14, generated by `make port-table` and `make crossing-table` |
| `doc/grade_plan.rst` | Release 2.0's implementation plan: constraints, floorplan change, VT, grid and IR budget, closure and stage budgets |
| `doc/low_power_plan.rst` | Release 2.1's implementation plan, whose flow releases 2.2 and 2.3 keep: where the power goes, gates and enables, test enable, tap rule and enable budget, clock tree and hold, crossing sources, grid and IR, stage budgets |
| `doc/port_table_low_power.rst`, `doc/crossings_low_power.rst` | Release 2.3's per-port table and crossing table from its release run (run 24), generated by `make port-table` and `make crossing-table` |
| `frame/release_1_1/` | Release 1.1's pin frame (DEF) and abstract (LEF), generated by `make release-1-1-frame` from run 09's database |
| `runs/index.rst` | The table of flow runs and a record of each that decided something |
