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

The picture shows run 03 at global route (`scripts/layout_picture.py` on its DEF): the four receive slices on the west edge, the write buffer's two macros stacked at the north-east, the request table in the centre and the reorder buffer's eight register files as four pairs at the south-east, under the M8 and M9 mesh.

**Status: not signed off.** Run 03 (`runs/03_full_flow.rst`) met setup and hold at global route with no overflow. Its first detailed route was killed after its first pass (17,547 violations left, 24.5 GB), and the second attempt was still running when this was written, so no final database, GDS or DRC count exists yet and the whole `signoff run` has not been made. Every check that could not run stands in `signoff/pending`. On the run 03 global-route database, signoff's size, structure, crossings, placement, macros, grid and gate-level simulation checks pass. The testbench, coverage and mutant checks pass, and `signoff run --early` on the run 03 placement passes. The RTL is frozen at this revision: later changes go through an ECO. The measured utilization is below 52%, and the outline that gives 52% is proposed in the specification, section 11.2, for the next pass.

## Targets and results

The table gives each target of the specification with the figure measured and
the run that gave it. Timing figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV unless stated. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Setup, functional mode, SS | slack at least 0 at 1.111 ns (core), 1.25 ns (rx), 4 ns (ring), 3% uncertainty | worst +5.8 ps (rx_clk2 clock gate enable); core_clk +73.8 ps; TNS 0 | run 03, global route, estimated parasitics |
| Hold, FF | slack at least 0, 10 ps uncertainty | +10.0 ps (the flow's 10 ps margin kept) | run 03, global route |
| Port budgets | slices 60 to 450 ps at the pin; rsp, lnk and DFI out 400 ps; DFI in 445 ps; ring 2.0 ns | written as specified; `sdc` passes | `signoff run --early`, run 03 placement |
| core_clk insertion and skew | at most 350 ps and 80 ps | 342 ps and 56 ps at SS, 230 ps and 55 ps at FF (no OCV) | `scripts/clock_report.tcl`, run 03 global route |
| rx_clk insertion and skew | at most 350 ps and 80 ps | 176 to 192 ps, skew 18 to 20 ps at SS | same |
| SRAM clock pins | slew at most 60 ps (TT), near the registers' mean | 42 to 45 ps; 0 to 21 ps after the mean at SS | same |
| Gray pointer bits | each under 500 ps, spread within 100 ps | worst 41.6 ps, spread 19.1 ps | `scripts/crossing_report.tcl`, run 03 global route (`runs/03_crossings.rst`) |
| Synchronizer first-to-second slack | at least 70% of the capturing period | worst 876 ps against 778 (core), 1,098 against 875 (rx), 3,763 against 2,800 (ring) | same |
| SLVT share | at most 28% of cells | 9.7% | `scripts/vt_share.tcl`, run 03 global route |
| Utilization | 52% | 48.7% (miss; 52% outline proposed) | `scripts/utilization.tcl`, run 03 global route |
| Outline | twice as tall as wide | core 129.6 by 259.2 um (2.000) | same |
| Routing layers | M1 to M7 for signals | M2 to M7; global route overflow 0 | run 03 |
| Static IR drop | 2% per rail with 3 mW a single-port and 4 mW a two-port macro | not yet measured | `signoff` ir, not run |
| Throughput | one completion per 4.0 cycles on random reads | 3.59 cycles (6,144 reads) | bench workload run |
| Read data to response | at most 6 cycles | 5 cycles in every run that measures it | bench |
| Ingress | at most 8 cycles (pipeline latency) | RTL assertion held in all twelve runs; 12 cycles port to port | bench ingress_latency run |
| Size | about 50,000 cells planned; ceiling 100,000 | 61,809 synthesized at EB_DEPTH 6; 66,907 after repair and tree | run 03 |
| Scan | 16 chains, none crossing a domain, about 1,000 flops at most | 16 chains, longest 921 flops; flush of all chains passes | `tests/run_scan_flush.sh`, run 03 global route |
| Reset, four-state | no control output unknown after reset | passes on the synthesized netlist | `tests/run_four_state.sh`, run 03 synthesis |
| Function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | all twelve runs pass; coverage passes; mutants pass | `signoff run --only bench,coverage,mutants` |
| DRC, LVS, antenna, power | no error beyond a stock block's | not yet run | `signoff`, pending |

The mutant check leaves four survivors in its general draw and one in control logic that no test at the ports can reach: a constant bit in the write-buffer slot field of read commands and in the ROB slot stored for writes (fields that nothing reads for that kind of request), a ROB register-file read enable stuck at 1 (extra reads that no output uses), and the ROB's low-half ready bit also set by the high-half write (the DFI always returns the low half first). The control survivor is in the write-data slot pipeline at a write latency no run uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the Gray pointer test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models and their broken variants (rumur, outside CI) |
| `make synth`, `place`, `cts`, `route`, `final` | Flow stages; each reruns when the content of its inputs changes |
| `make views` | Hand-off views into `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | Rebuilds the level to GDS from a clean checkout, runs `signoff run signoff/vendace_mrl.toml` and the project's own checks (`make own-checks`) |

CI aims at 20 minutes and takes longer: the function checks take about
10 minutes and the flow through global placement about 30, side by side, on
8 cores.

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
block, not over every top strap: one bump every 21.6 um on alternate M9 straps
of VDD and VSS (72 bumps), as `scripts/bump_sources.py` writes them into
`signoff/vendace_mrl_bumps.toml`. The chip's bump plan must give at least this
density over the block.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification, with the floorplan and clocking derived |
| `doc/interface.rst` | Ports, registers, link and DFI timing, and the outcome wherever requests meet on one resource |
| `doc/integration.rst` | Integration notes for the chip |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/models.rst` | The Murphi models, what they cover and found |
| `runs/index.rst` | The table of flow runs and a record of each that decided something |
