# Lauderdale-CSD

Lauderdale-CSD is a four-channel iterative soft-decision chirp-spread-spectrum demodulator for
LPWAN gateways, in IHP SG13G2 with its own 64-pad ring. It takes channelized complex samples of four
channels at up to 500 kHz on a 32 MHz sample port, finds packets at spreading factors 7 to 9, decodes
them in up to four demapper and soft Hamming decoder passes on its 115 MHz core clock, and leaves the
payloads in a result buffer that the host reads over a 10 MHz SPI port. Twelve SRAM macros hold the
sample windows, the bin metrics of whole packets, the decoder's priors and the results.

![Routed chip](doc/images/route.png)

The picture is the routed trial of run 007: the pad ring, the six macro rows facing their logic
bands, the central spine, and the TopMetal straps of the core grid.

## Status

This is the trial netlist: the whole RTL at full size, its testbench, constraints by mode, the
layout flow through placement in CI, and a first trial of the clock tree and routing. The design
is **not signed off**: there is no GDS yet and no whole sign-off run. Open items stand in
signoff/pending. Figures come from the runs recorded in runs/ and from the bench and checks in CI
of the landed commit.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | setup met in every mode: clk_core +0.72 ns placed, +1.27 ns routed (OpenROAD's extraction, not sign-off's) | runs 004, 008 |
| Hold | no violation at slow and fast | worst +0.048 ns routed; -0.66 ns placed, before the tree | run 008, CI |
| Cells | about 31,000 | 52,291 (8,966 registers) at 8 lanes: open | CI synthesis, runs/004 |
| Demapper lanes | 8, 16 or 32, nearest 31,000 cells | 8 | runs/004 |
| Demapper pass | 512/LANES cycles per SF9 symbol (cycles x lanes at most 512) | 63.96 cycles at 8 lanes, 511.7 | bench, test=workload |
| Prior loop | at most 30 cycles | 23 cycles (worst block); assertion on every block | bench, test=workload |
| Utilization | 56% | 57.1% of the core (cells and macros) at placement | CI |
| Die | near-square | 2,898 um square, core 2,178.7 x 2,169.7 um | CI |
| Scan | six chains | six chains of 1,494 or 1,495 flops, shift simulation passes on the placed netlist | CI |
| Memory BIST | all twelve SRAMs | passes on good SRAMs and names each corrupted SRAM, on the placed netlist | CI |
| Bench | twelve runs | all pass; mutation check 26 of 30 and 14 of 20 caught (bars met) | CI |
| Equivalence | placed netlist equal to the RTL | equivalent | CI |
| Routing | Metal1 to Metal5, clean | trial route on Metal2 to Metal5 with no router marker; clk_core skew 0.095 ns | run 008 |
| IR drop | 2% at 1.25 x peak (1.6% at the workload) | not run | open |
| Electromigration | under 70% of the DC limit | not run | open |
| DRC, LVS | clean | not run (no GDS) | open |

The cell count is 1.7 times the plan's estimate. Every unit came out larger than the architecture
estimated, the demapper, block decoder and bin-store manager most (runs/004 has the count by unit).
At 8 lanes the chip still meets the throughput goal, and the outline was sized from the measured
area, so the plan's 56% utilization holds on a 2.9 mm die rather than the 2.77 mm first estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `lauderdale_chip` (pads) and `lauderdale_core` |
| tb/ | the chip testbench (twelve runs), the four-state check and the netlist benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (samples, configuration, expected records) |
| constraints/ | SDC by mode (func, shift, bist) and the flow's SDC |
| flow/ | floorplan, pad ring, macro, power-grid, scan and report hooks, in OpenROAD Tcl |
| scripts/ | the floorplan and scan target check, the scan chain tracer |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | the design plan (doc/plan.rst), the interface specification (doc/interface.rst), the design review and the verification note |
| runs/ | run table and records |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 with NumPy, and the `signoff` sign-off command, which judges every check of
this project and which the project needs as installed. The tools behind each step and their
versions are in tools/README.rst.

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the model's self-tests, checks that the committed cases equal the generator's output,
runs `signoff run --only lock,design,bench,mutants`, synthesizes and places the chip, proves the
placed netlist equal to the RTL, runs sign-off's early constraint checks on the placed DEF, holds
the placement to the floorplan and scan targets, and simulates scan shift and the memory self-test
on the placed netlist. It takes about 13 minutes. Other targets: `make place`, `make cts`,
`make grt`, `make route`, `make bench`, `make xcheck`, `make signoff`.

Build results go to `build/`, which may be a link to a cache folder.
