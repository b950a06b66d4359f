# Lauderdale-CSD

Lauderdale-CSD is a four-channel iterative soft-decision chirp-spread-spectrum demodulator for
LPWAN gateways, in IHP SG13G2 with its own 64-pad ring. It takes channelized complex samples of four
channels at up to 500 kHz on a 32 MHz sample port, finds packets at spreading factors 7 to 9, decodes
them in up to four demapper and soft Hamming decoder passes on its 115 MHz core clock, and leaves the
payloads in a result buffer that the host reads over a 10 MHz SPI port. Twelve SRAM macros hold the
sample windows, the bin metrics of whole packets, the decoder's priors and the results.

![Final layout](doc/images/final.png)

The picture is the final layout of run 011: the pad ring, the six macro rows facing their logic
bands, the central spine, and the TopMetal straps of the core grid. The stream adds the kit's seal
ring and the fill.

## Status

The whole chip has been taken to a finished stream with seal ring and fill, and through a whole
sign-off run in every mode at the slow, typical and fast corners. It is **not signed off**: the
run ends SIGNOFF OPEN, with two items listed in signoff/pending.

- `routing:top_layer`: the routing check counts the 40 port pins, which stand on the bond pads'
  TopMetal2 as every pad of the kit needs, as nets above Metal5. This is listed as a fault of the
  sign-off command for a chip with pads. No routed signal wire is above Metal5, which
  `make final-floorplan` checks on the final DEF in its place.
- `electrical:capacitance`: the tri-state `spi_miso` pad sees 10.25 pF, the 10 pF board load plus
  its own 0.25 pF pad pin, where its delay tables end at 10 pF. Every tri-state pad of the kit
  stops at 10 pF.

The RTL is frozen at commit af3163f (the reset synchronizers' bypass on a kit multiplexer, called
for by the first whole run). From there on an RTL change needs a reason from a report, a review or
a failing test. The outline is fixed with it: a die of 2,898 um square and a core of 2,178.7 by
2,169.7 um, derived in the design plan, section Floorplan.

| Target | Specification | Measured (run 011 unless noted) | Source |
| --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | setup met in func, shift and bist at every corner (worst 0.000 ns, a lockup latch borrowing) | sign-off slack |
| Hold | met at slow and fast, 50 ps uncertainty | worst +0.068 ns | sign-off slack |
| Port budgets | sample 2/14 ns, SPI 40/35 ns, status outputs 12 ns, 10 pF | met; the tri-state `spi_miso` pad's 10.25 pF load exceeds its tables (listed) | sign-off sdc, slack, electrical |
| Cells | about 31,000 | 52,206 (8,966 registers) at 8 lanes: over the estimate, listed | synthesis, runs/004 |
| Demapper pass | 512/LANES cycles per SF9 symbol (cycles x lanes at most 512) | 63.96 cycles at 8 lanes, 511.7 | bench, test=workload |
| Prior loop | at most 30 cycles | 23 cycles | bench, test=workload |
| Utilization | 56% on a near-square die | 57.8% of the core (cells and macros) | sign-off placement |
| Outline | fixed at RTL freeze | die 2,898 um square, core 2,178.7 x 2,169.7 um | doc/plan.rst |
| Routing | signals on Metal1 to Metal5 | no signal wire above Metal5, 0 router markers; the 40 port pins on the bond pads' TopMetal2 are listed | sign-off routing, `make final-floorplan` |
| IR drop | 2% at 1.25 x peak (1.6% at the workload) | 0.29% at the workload's 62.7 mW | sign-off ir |
| Electromigration | under 70% of the DC limit at 1.25 x peak | worst grid element 18.4%, worst pad connection 6.2% | `make em-check` |
| DRC, LVS | clean, with seal ring and fill | 0 counted markers, density met; LVS clean | sign-off drc, lvs |
| Scan | six chains, lockup latches, no chain ending on a synchronizer | six chains of 1,494 or 1,495 flops, 7 lockup latches; shift simulation passes on the final netlist | `make final-scan-sim` |
| Memory BIST | all twelve SRAMs | passes, and names each corrupted SRAM, on the final netlist | `make final-bist-sim` |
| Bench | twelve runs, under 40 s | all pass on RTL and on both netlists; 49 to 78 s (listed) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | sign-off mutants |
| Equivalence | final netlist equal to the RTL | sign-off's equiv proved; its rtl check proved all but 86 of 30,184 points of the complex multiplier, which rest on random runs; the equivalence checker proves the final netlist equal to the RTL | sign-off equiv and rtl, `make final-equivalence` |
| Crossings | every crossing has a scheme | 18 of 18 items | sign-off crossings |

Sign-off's report lines for the open items and the verdict:

    OPEN  routing      5 of 6 items passed, 807 s
            fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2793.000 828.000 um, ...
    OPEN  electrical   19 of 28 items passed, 159 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    PASS  drc          3 of 3 items passed, 3193 s
    PASS  lvs          25 of 25 items passed, 2655 s
    SIGNOFF OPEN lauderdale (not signed off): 27 passed; open: routing, electrical; not applicable:
      frozen, rebuilt, levels, faults, record

The cell count is 1.7 times the plan's estimate. Every unit came out larger than the architecture
estimated, the demapper, block decoder and bin-store manager most (runs/004 has the count by unit).
At 8 lanes the chip still meets the throughput goal, and the outline was sized from the measured
area, so the plan's 56% utilization holds on a 2.9 mm die rather than the 2.77 mm first estimate.

## Own checks

Sign-off judges everything it measures. The project's own scripts cover the rest, and
`make signoff` runs them after it on the final netlist and layout:

| Check | Target | Result |
| --- | --- | --- |
| Scan shift through all six chains, patterns setting every soft-reset bit | `make final-scan-sim` | passes on the final netlist, from an unknown and a random start |
| Memory self-test, clean and with each SRAM corrupted | `make final-bist-sim` | passes, and names each corrupted SRAM |
| No control output unknown after reset (four-state) | `make xcheck` | passes |
| Equivalence of the final netlist with the RTL | `make final-equivalence` | equivalent |
| Electromigration at 1.25 times the workload | `make em-check` | passes: worst grid element 18.4%, worst pad connection 6.2% of the limit |
| Skew, insertion delay and SRAM clock lead | `make final-clocks` | passes: clk_core skew 0.066 ns, insertion 2.39 ns (slow); every SRAM at least 0.33 ns ahead of its read registers |
| Utilization, keep-outs, pin sides, orientation, chains, routing layers | `make final-floorplan` | passes: 57.8%, chains of 1,494 or 1,495 flops |

Each was seen to fail once on a bad input (the verification note, section Own checks on bad inputs).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `lauderdale_chip` (pads) and `lauderdale_core` |
| tb/ | the chip testbench (twelve runs), the four-state check and the netlist benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (samples, configuration, expected records) |
| constraints/ | SDC by mode (func, shift, bist) and the flow's SDC |
| flow/ | floorplan, pad ring, macro, power-grid, scan, report, finish and hand-off scripts, in OpenROAD Tcl and KLayout Python |
| scripts/ | the floorplan and scan target check, the scan chain tracer, the electromigration check |
| views/ | behavioural models of the pad cells and the bond pad's views, for sign-off |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | the design plan (doc/plan.rst), the interface specification (doc/interface.rst), the design review and the verification note |
| runs/ | run table, run records and the sign-off record (runs/signoff.csv) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout, Python 3 with NumPy, and the `signoff` sign-off command, which judges every
check of this project and which the project needs as installed. The tools behind each step and
their versions are in tools/README.rst.

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the model's self-tests, checks that the committed cases equal the generator's output,
runs the four-state check and `signoff run --only lock,design,bench,coverage,mutants`,
synthesizes and places the chip, proves the placed netlist equal to the RTL, runs sign-off's early
constraint checks on the placed DEF, holds the placement to the floorplan and scan targets, and
simulates scan shift and the memory self-test on the placed netlist. It takes about 11
minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to the final database,
the finished stream with seal ring and fill, the whole sign-off run, the own checks above and the
hand-off views (`make handoff`: GDS, abstract LEF, netlists, SPEF and Liberty at each corner, and
the constraints). From a clean clone of commit b1200ff it took 63 minutes with six flow threads,
ended SIGNOFF OPEN on the same two items as run 011 with every recorded figure within 2%, and all
its own checks passed.

Other targets: `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make finish-gds`, `make bench`, `make xcheck`.

Build results go to `build/`, which may be a link to a cache folder.
