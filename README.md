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

The picture shows the final GDS of run 04 (`scripts/layout_picture.py`): the write buffer's two macros stacked at the north-east, the request table in the centre and the reorder buffer's eight register files as four pairs at the south-east, with the receive slices along the west edge and the DFI registers along the east.

**Status: not signed off.** Run 04 (`runs/04_route_final.rst`) routed the run 03 database with no violation and made the first GDS and the first whole `signoff run`: SIGNOFF FAIL, with 24 checks passed (DRC, LVS, routing, crossings, clocks, power, gate-level simulation and the rest), failed `ir` (12.2% drop against 2%), `slack` (one scan-input hold endpoint at -9.0 ps) and `electrical` (the test_mode net's slew and 11 unbuffered scan outputs), and open `rtl` (register arrays unpaired). Each miss stands in `signoff/pending` with its figure and fix. The synthesis, test_mode and scan-output fixes are in the flow, and the RTL comparison passes on the run 05 global-route netlist. The hold, slew and scan-output misses have an ECO stage on the routed database (`make eco`), which was started on run 04 but whose incremental route had not finished at this writing, so its result is not signed off. The power grid has been made denser, which met the drop limit in a trial on the run 04 database (1.58%), and no routed run has it yet. The RTL is frozen, and the outline is fixed at 52% (core 125.712 by 251.37 um, specification section 11.2). Run 05 on that outline reached global route with setup and hold met and 52.3% utilization; it has not been routed yet.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Timing figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Setup, both modes, SS | slack at least 0 at 1.111 ns (core), 1.25 ns (rx), 4 ns (ring), 3% uncertainty, 5% OCV | func +20.5 ps, shift +269.6 ps; met at TT and FF too | run 04, `signoff` slack, extracted |
| Hold, both modes, FF | slack at least 0, 10 ps uncertainty | -9.0 ps on one endpoint (scan_in[2] to a synchronizer's scan input), -1.8 ps at SS (miss) | same |
| Port budgets | slices 60 to 450 ps at the pin; rsp, lnk and DFI out 400 ps; DFI in 445 ps; ring 2.0 ns | written as specified; `sdc`, `constrained`, `exceptions` and `clocks` pass | run 04, `signoff` |
| core_clk insertion and skew | at most 350 ps and 80 ps | 278.8 ps and 30.7 ps at SS, 171.8 ps and 28.1 ps at FF (no OCV) | `scripts/clock_report.tcl`, run 04 final |
| rx_clk insertion and skew | at most 350 ps and 80 ps | 168.9 to 188.5 ps, skew 15.9 to 17.4 ps at SS | same |
| SRAM clock pins | slew at most 60 ps (TT), near the registers' mean | 42.6 to 43.3 ps; 0.5 to 9.9 ps after the mean at SS | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 42.2 ps, spread 30.2 ps | `scripts/crossing_report.tcl`, run 04 final (`runs/04_crossings.rst`) |
| Synchronizer first-to-second slack | at least 70% of the capturing period | worst 877 ps against 778 (core), 1,099 against 875 (rx), 3,766 against 2,800 (ring) | same |
| SLVT share | at most 28% of cells | 9.7% | `scripts/vt_share.tcl`, run 04 final |
| Utilization | 52% | 48.7% on the run 03 core (miss); 52.3% on the frozen outline at global route | `scripts/utilization.tcl`, run 04 final and run 05 |
| Outline | twice as tall as wide, fixed at RTL freeze | core 125.712 by 251.37 um (2.000), from run 05 on | `flow/config.mk`, specification 11.2 |
| Routing layers | M1 to M7 for signals | M2 to M7; 0 router violations; `routing` passes | run 04 |
| DRC, LVS | no error beyond a stock block's | `drc` and `lvs` pass (LVS traces pins only: ASAP7 has no LVS deck) | run 04, `signoff` |
| Static IR drop | 2% per rail with 3 mW a single-port and 4 mW a two-port macro | 12.2% VDD, 10.3% VSS (miss); 1.58% and 1.35% with the denser grid and 16 um pads now in the flow | run 04, `signoff` ir, and a trial on the run 04 database |
| Power | reported | 115.0 mW at TT on the workload, 88.6 mW of it macros | run 04, `signoff` power |
| Throughput | one completion per 4.0 cycles on random reads | 3.59 cycles (6,144 reads) | bench workload run |
| Read data to response | at most 6 cycles | 5 cycles in every run that measures it | bench |
| Ingress | at most 8 cycles (pipeline latency) | RTL assertion held in all twelve runs; 12 cycles port to port | bench ingress_latency run |
| Size | about 50,000 cells planned; ceiling 100,000 | 61,809 synthesized (run 03 and 04), 66,907 after repair and tree; 63,555 synthesized in run 05 | runs 03 to 05 |
| Scan | 16 chains, none crossing a domain, about 1,000 flops at most | 16 chains, longest 921 flops; flush of all chains passes | `tests/run_scan_flush.sh`, run 04 final |
| Reset, four-state | no control output unknown after reset | passes on the final netlist | `tests/run_four_state.sh`, run 04 final |
| Function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | all twelve runs pass on RTL and both netlists; 99.3% lines, 97.9% branches; mutants 86.7% and 95% | run 04, `signoff` |
| Equivalence | final netlist equal to the synthesized one, and matching the RTL | `equiv` passes; `rtl` open on run 04 (unpaired arrays), passes on the run 05 global-route netlist | runs 04 and 05 |

The mutant check leaves four survivors in its general draw, each an equivalent mutant that changes no state ever read (Vendace-MRL Design Review, section 4): a constant bit in the write-buffer slot of read commands and in the ROB slot stored for writes (fields that nothing reads for that kind of request), the ROB's low-half ready bit also set by the high-half write (already set at every such write, since the DFI interface labels the halves itself and releases a slot only after its high half), and a ROB register-file read enable stuck at 1 (extra reads that no output uses). The control-draw survivor, in the write-data slot line, is now caught by the write_collide run at the longest write latency.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the Gray pointer test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models and their broken variants (rumur, outside CI) |
| `make synth`, `place`, `cts`, `route`, `final` | Flow stages; each reruns when the content of its inputs changes |
| `make eco` | The closing ECO on the routed database: hold, slew and scan-output repairs judged on sign-off's extraction, incremental routing, and the eco variant's final database and GDS |
| `make views` | Hand-off views into `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | Rebuilds the level to GDS from a clean checkout, runs `signoff run signoff/vendace_mrl.toml` and the project's own checks (`make own-checks`) |

CI aims at 20 minutes. On a clean checkout with an empty HOME it took 20.4
minutes (1,222 s) with a detailed route running beside it: the function checks
take about 10 minutes and the flow through global placement about 20, side by
side, on 8 cores. CI places without the timing- and routability-driven
passes.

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
block, not over every top strap: one bump every 21.6 um, VDD and VSS
alternating, each a 16 um pad that feeds its own M9 strap along its length (66
bumps on the frozen outline). `scripts/bump_sources.py` writes the feed points
into `signoff/vendace_mrl_bumps.toml`. The chip's bump plan must give at least
this density and pad size over the block. Run 04 fed each bump at one point
and missed the 2% limit (12.2%). The grid was then made denser, which met the
limit in a trial on the run 04 database (1.58%), and it is the flow's grid
from the next routed run on (`runs/04_route_final.rst`, section 5).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification, with the floorplan and clocking derived |
| `doc/interface.rst` | Ports, registers, link and DFI timing, and the outcome wherever requests meet on one resource |
| `doc/integration.rst` | Integration notes for the chip |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/models.rst` | The Murphi models, what they cover and found |
| `runs/index.rst` | The table of flow runs and a record of each that decided something |
