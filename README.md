# Lauderdale-CSD

Lauderdale-CSD is a four-channel iterative soft-decision chirp-spread-spectrum demodulator for
LPWAN gateways, in IHP SG13G2 with its own 64-pad ring. It takes channelized complex samples of four
channels at up to 500 kHz on a 32 MHz sample port, finds packets at spreading factors 7 to 9, decodes
them in up to four demapper and soft Hamming decoder passes on its 115 MHz core clock, and leaves the
payloads in a result buffer that the host reads over a 10 MHz SPI port. Twelve SRAM macros hold the
sample windows, the bin metrics of whole packets, the decoder's priors and the results.

![Placed chip](doc/images/placement.png)

The picture is the placed chip of run 004 (pads, macro rows, core ring and straps).

## Status

This is the trial netlist: the whole RTL at full size, its testbench, constraints by mode and the
layout flow through placement. The design is **not signed off**: the clock tree, routing, GDS and a
whole sign-off run have not been done yet. Figures below come from commit-level runs recorded in
runs/ and from the bench in CI.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | placed setup slack 0 in every mode, clk_core +0.72 ns, estimated wires, no clock tree | run 004 |
| Hold | no violation at slow and fast | -0.605 ns into SRAM inputs before the clock tree, not repaired yet | run 004 |
| Cells | about 31,000 | 52,222 (8,951 registers) at 8 lanes: open, see below | run 004 |
| Demapper lanes | 8, 16 or 32, nearest 31,000 cells | 8 | runs/004 |
| Demapper pass | 512/LANES cycles per SF9 symbol (goal: cycles x lanes at most 512) | 63.96 cycles at 8 lanes, 511.7 | bench, test=workload |
| Prior loop | at most 30 cycles | 23 cycles (worst block); assertion on every block | bench, test=workload |
| Utilization | 56% | 57.1% of the core (cells and macros) | run 004 |
| Die | near-square | 2,898 um square, core 2,178.7 x 2,169.7 um | run 004 |
| Scan | six chains | six chains of 1,491 to 1,495 flops, shift simulation passes | runs/scan_bist_sims.rst |
| Memory BIST | all twelve SRAMs | passes on good SRAMs, names each corrupted SRAM, on the placed netlist | runs/scan_bist_sims.rst |
| Equivalence | placed netlist equal to the RTL | equivalent | CI |
| IR drop | 2% at 1.25 x peak (1.6% at the workload) | not run | open |
| Electromigration | under 70% of the DC limit | not run | open |
| DRC, LVS, antennas | clean | not run | open |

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
| doc/ | the design plan, the interface specification, the design review |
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
on the placed netlist. Other targets: `make place`, `make bench`, `make xcheck`, `make signoff`.

Build results go to `build/`, which may be a link to a cache folder.
