# Vendace-MRL

Vendace-MRL is the memory request layer of one die-to-die link of a
memory-expansion chiplet. Four PHY receive slices deliver 128-bit words on their
own 0.8 GHz recovered clocks. Per-slice elastic buffers cross them into a
0.9 GHz core, which aligns the slices on the frame marker, checks each
1,024-bit frame (CRC-32 and sequence number), queues its seven command slots and
write beat, schedules one DRAM channel of 16 banks on a DFI-style port, and
returns read data to the transmit adapter in request order. Registers are
reached over an 8-bit daisy-chained ring at 250 MHz. The block is one flat
level, `vendace_mrl`, in ASAP7 with 11 SRAM macros, built with
OpenROAD-flow-scripts.

![Layout of vendace_mrl](doc/layout.png)

The picture shows the final GDS of run 08 (commit 5558ea9), the eco variant, which is signed off (`scripts/layout_picture.py`): the write buffer's two macros stacked at the north-east, the request table in the centre and the reorder buffer's eight register files as four pairs at the south-east, with the receive slices along the west edge and the DFI registers along the east.

**Status: signed off.** Run 08 (`runs/08_clean_checkout.rst`) is one `make signoff`, started in a fresh clone of commit 5558ea9 with an empty build folder. In 2 h 42 min it rebuilt the block from synthesis on the fixed die of 129.6 by 259.2 um, routed it with no violation, closed its last hold and slew misses with the ECO stage on sign-off's extraction, and ran the whole `signoff run -D variant=eco --record` on the ECO's database, which gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable). The project's own checks and the hand-off views, built beside it, passed, and `signoff/pending` is empty. The figures below come from that run, and `runs/signoff.csv` holds its recorded figures. `signoff run --release` on the same database, with the release bars, gave **SIGNOFF PASS** as well (29 checks passed, `record` among them). Release 1.1 is the hand-off of this database; release 1.0 was run 06's, which was not signed off.

Run 06 gave SIGNOFF FAIL on the same flow with an ECO route that held its neighbours as special wires: six corner-spacing conflicts on M3 in `routing` and one M3.S.6 marker in `drc`, all on nets that the ECO rerouted. The ECO's route now holds every other wire as FIXED regular wire and checks the rerouted nets with the router's rule check; both checks pass on run 08. Run 07, the first `make signoff` from a clean clone (commit 1c3a808), reproduced run 06's databases to the ECO and was ended by a machine stop during its sign-off run.

## Targets and results

The table gives each target of the specification with the figure measured on run 08 and the check that measured it. Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured, run 08 | Check |
|---|---|---|---|
| Setup, both modes | slack at least 0 at 1.111 ns (core), 1.25 ns (rx), 4 ns (ring), 3% uncertainty, 5% OCV | func +24.1 ps, shift +262.1 ps at SS; met at TT and FF | `signoff` slack |
| Hold, both modes | slack at least 0 at FF, 10 ps uncertainty | +5.3 ps at FF, +23.4 ps at SS, both modes | `signoff` slack |
| Port budgets | slices 60 to 450 ps at the pin; rsp, lnk and DFI out 400 ps; DFI in 445 ps; ring 2.0 ns | written as specified; `sdc`, `constrained`, `exceptions` and `clocks` pass | `signoff` |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 309.4 ps and 73.3 ps with OCV (294.6 and 44.3 ps without) | `scripts/clock_report.tcl` |
| rx_clk insertion and skew | at most 350 ps and 80 ps at SS with OCV | 180.1 to 201.2 ps, skew 41.0 to 65.5 ps with OCV | same |
| SRAM clock pins | slew at most 60 ps (TT), near the registers' mean | 42.4 to 45.0 ps; skew with the core registers 73.3 ps with OCV | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 130.7 ps, spread 54.8 (117.0 without the credit for the clock buffers that two bits share) ps at SS with OCV | `scripts/crossing_report.tcl`, `doc/crossings.rst` |
| Synchronizer first-to-second slack | at least 70% of the capturing period | worst 912.5 ps against 778 (core), 1,101.4 against 875 (rx), 3,773.4 against 2,800 (ring) | same |
| SLVT share | at most 28% of cells | 6.26% of cells | `scripts/vt_share.tcl` |
| Utilization | 52% within 2 points | 52.27% (cells, taps and macros over the core) | `scripts/utilization.tcl` |
| Outline | twice as tall as wide, fixed at RTL freeze | die 129.6 by 259.2 um (2.000), core 124.2 by 253.8 um; `die_area_um2` goal 33,592 um2, passes | `flow/config.mk`, specification 11.2, `signoff` goals |
| Routing layers | M1 to M7 for signals | M2 to M7; 0 violations, 0 shorts, 0 of 70,385 signal nets open | `signoff` routing |
| DRC, LVS | no error beyond a stock block's | `drc` passes: no error beyond the 17 rules that stock blocks break too, in the 68 of 338 windows that the deck ran; `lvs` passes (it traces pins only: ASAP7 has no LVS deck) | `signoff` drc, lvs |
| Static IR drop | 2% per rail with 3 mW a single-port and 4 mW a two-port macro | 1.68% on VDD, 1.80% on VSS (SRAM power from the specification's figures, an estimate) | `signoff` ir |
| Power | reported | 115.1 mW at TT on the workload, 88.6 mW of it macros (estimate) | `signoff` power |
| Electrical | slew, capacitance and fanout limits; a buffer at every port | no slew, capacitance or fanout violator in either mode at any corner; a buffer at every port | `signoff` electrical |
| Throughput | one completion per 4.0 cycles on random reads | 3.59 cycles (6,144 reads) | bench workload run |
| Read data to response | at most 6 cycles | 5 cycles in every run that measures it | bench |
| Ingress | at most 8 cycles (pipeline latency) | RTL assertion held in all twelve runs; 12 cycles port to port | bench ingress_latency run |
| Size | about 50,000 cells planned; ceiling 100,000 | 63,566 synthesized, 68,876 placed after the tree and repairs (taps and fill apart) | `signoff` size |
| Scan | 16 chains, none crossing a domain, about 1,000 flops at most | 16 chains, longest 921 flops; flush of all chains passes | `tests/run_scan_flush.sh` |
| Reset, four-state | no control output unknown after reset | passes on the final netlist | `tests/run_four_state.sh` |
| Function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | all twelve runs pass on RTL and on both netlists from four starts; 99.3% lines, 97.9% branches; mutants 86.7% (26 of 30) and 100% (20 of 20) | `signoff` bench, gatesim, coverage, mutants |
| Equivalence | final netlist equal to the synthesized one, and matching the RTL | `equiv` and `rtl` pass; 32 CRC-state registers of 40,998 compare points rest on random cycles, not proof | `signoff` equiv, rtl |

The mutant check leaves four survivors in its general draw, each an equivalent mutant that changes no state ever read (Vendace-MRL Design Review, section 4): a constant bit in the write-buffer slot of read commands and in the ROB slot stored for writes (fields that nothing reads for that kind of request), the ROB's low-half ready bit also set by the high-half write (already set at every such write, since the DFI interface labels the halves itself and releases a slot only after its high half), and a ROB register-file read enable stuck at 1 (extra reads that no output uses). The control-draw survivor, in the write-data slot line, is now caught by the write_collide run at the longest write latency.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the Gray pointer test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models and their broken variants (rumur, outside CI) |
| `make synth`, `place`, `cts`, `route`, `final` | Flow stages; each reruns when the content of its inputs changes |
| `make eco` | The closing ECO on the routed database: each mode timed at each corner as sign-off times it, slew, setup, hold and scan-output repairs on sign-off's extraction, only the changed nets rerouted (every other wire held FIXED), the router's rule check around them, and the eco variant's final database and GDS |
| `make views` | Hand-off views into `build/views`: GDS, LEF, Liberty and stand-alone SDC of each mode at SS and FF, netlist and SPEF, each read back by the tool that uses it |
| `make own-checks` | The project's own checks on the final database: clock insertion and skew, crossings, SLVT share, utilization, scan flush and four-state reset |
| `make crossing-table CROSSING_RUN=...` | Writes `doc/crossings.rst` from the final database with sign-off's extraction |
| `make signoff` | Rebuilds the level to GDS from a clean checkout, then runs `signoff run signoff/vendace_mrl.toml -D variant=eco --record` and, beside it, the project's own checks (`make own-checks`) and the hand-off views (`make views`); it fails if any of the three fails |

CI aims at 20 minutes. On a clean checkout of commit 3a008c9 with an empty HOME it
took 15.4 minutes (924 s), with run 08's release sign-off run beside it
(10.9 minutes on commit ba4b57a beside run 08's synthesis and placement): the function checks and the flow through global
placement run side by side. CI places without the timing- and
routability-driven passes.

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
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/models.rst` | The Murphi models, what they cover and found |
| `runs/index.rst` | The table of flow runs and a record of each that decided something |
