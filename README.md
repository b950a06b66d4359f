# Lauderdale-CSD

Lauderdale-CSD is a four-channel iterative soft-decision chirp-spread-spectrum demodulator for
LPWAN gateways, in IHP SG13G2 with its own 64-pad ring. It takes channelized complex samples of four
channels at up to 500 kHz on a 32 MHz sample port, finds packets at spreading factors 7 to 9, decodes
them in up to four demapper and soft Hamming decoder passes on its 115 MHz core clock, and leaves the
payloads in a result buffer that the host reads over a 10 MHz SPI port. Twelve SRAM macros hold the
sample windows, the bin metrics of whole packets, the decoder's priors and the results.

![Final layout](doc/images/final.png)

The picture is the final layout of run 026, the first full pass of release 1.1, without its
wiring: the pad ring, the six macro rows facing their logic bands, and the central spine. Cells are
coloured by unit: window engine green, packet finder yellow, packet decoder cyan, register file,
SPI slave and BIST sequencer magenta, sample front end red. The power grid alone is drawn in the
design plan, section Power grid. The stream adds the kit's seal ring and the fill.

## Release 1.1, in progress on the main branch

The main branch is past release 1.0.1. Release 1.1 makes the same chip smaller and cooler: the same
function at the pins, the same cycle budgets, the same 12 SRAMs, 8 demapper lanes and 64 pads, with
fewer cells, gated clocks and a die sized from what is left. Its RTL is frozen at commit 38de10b,
and its first full pass (run 026, made from commit 38de10b with the floorplan and grid of commit
2cf2d27 and 38de10b) went through the whole flow and a whole sign-off run. It is **not signed off**
and not closed: sign-off ends SIGNOFF FAIL, and every miss stands in signoff/pending.

- RTL (run 024): every register bank that loads under an enable takes a gated clock from the kit's
  scan-enabled gate, and the largest arrays were rebuilt (demapper prior store, block decoder
  compare tree, bin-store links, complex multiplier on 12 x 16 arrays over two cycles). Run 023
  measured release 1.0.1 by structure first. The design plan, section Size, gives every unit against
  its 8-lane estimate.
- Outline and floorplan (run 025): the die follows the frozen cells and macros at 56%. The
  TopMetal1 straps stand twice as far apart and their via stacks are narrower, since every
  overflowing gcell lay under one.
- Checks: the prior loop and the demapper pass are measured at the SRAM pins and held equal to the
  chip's counters on the RTL and the final netlist (`make macro-timing`, `make
  macro-timing-netlist`). An extra bench answers mutant survivors.

| Figure | Release 1.0.1 (run 022, commit e5caccf) | Release 1.1 first pass (run 026) |
| --- | --- | --- |
| Cells in synthesis (sign-off's count), registers | 51,986 (51,910), 8,966 | 33,122 (33,046), 8,329, 287 clock gates; target at most 42,000 |
| Cell area, utilization | 1,057,636 um2, 57.9% | 989,140 um2, 60.8% |
| Die, core | 2,898 um square, 2,178.7 x 2,169.7 um | 2,818 um square, 2,098.6 x 2,090.3 um |
| Power, clock network (workload window) | 63.43 mW, 16.46 mW | 36.99 mW (target 50), 15.16 mW (target 10, missed) |
| IR drop on VDD | 0.26% | 0.52% |
| Electromigration, worst grid wire | 31.8% of the limit | 70.5%, over the 70% budget on Metal1 rails (missed) |
| Wire length, vias | 4,101,506 um, 493,610 | 3,257,926 um, 372,357 |
| Global route overflow at detailed routing | 6 tracks on 6 edges | 3 tracks on 3 edges (zero not reached) |
| clk_core skew, insertion delay (slow) | 0.114 ns, 2.21 ns | 0.265 ns, 2.54 ns |
| Worst setup, worst hold | 0.000 ns (lockup latch), +0.098 ns | 0.000 ns, +0.051 ns |
| Register margins: clk_core, SRAM read, SRAM inputs | 1.574, 1.962, 2.573 ns | 0.776, 1.400, 2.037 ns |
| Prior loop, demapper pass | 23 cycles, 63.96 cycles per SF9 symbol | 23 cycles, 63.96 cycles; equal at the SRAM pins on RTL and final netlist |
| Mutants (all, control) | 27 of 30, 14 of 20 | 25 of 30 (missed), 16 of 20 |
| Sign-off verdict | SIGNOFF OPEN (two listed items) | SIGNOFF FAIL: mutants, crossings, clocks (shift port skew), electrical (gated tree fanout), record; routing open |

The failures of run 026 and their causes are in its run record; closing them is the next step,
after the new outline joins the locked limits.

Release 1.0.1 is built from its own commit: check out e5caccf (tag `release-1.0.1` where the tags
were fetched) into a clean folder and run `make signoff` there (run 022 took 75 minutes at eight
layout threads). Release 1.0 is commit 163bf85 (tag `release-1.0`).

## Status of release 1.0.1

The whole chip has been taken to a finished stream with seal ring and fill, and through a whole
sign-off run in every mode at the slow, typical and fast corners. Release 1.0.1 (below) was rebuilt
from a clean clone by `make signoff` (run 022), which reproduced the final layout of run 021 to the
byte. It is **not signed off**: the run ends SIGNOFF OPEN, with two items listed in signoff/pending.

- `routing:top_layer`, listed as a fault of the sign-off command for a chip with pads: the check
  counts ports, and the 40 port pins stand on the bond pads' TopMetal2, as every pad of the kit
  needs. `make final-floorplan` stands in. It reads every wire, via and pin of the 63,664 signal and
  clock nets of the final DEF and finds none above Metal5 but those 40 pins.
- `electrical:capacitance`: the tri-state `spi_miso` pad sees 10.25 pF, the 10 pF board load plus
  its own 0.25 pF pad pin, where its delay tables end at 10 pF. The tables of every tri-state and
  bidirectional pad of the kit end at 10 pF, so no pad choice removes it. The pad meets its 35 ns
  budget with 4.51 ns to spare at the extrapolated load (run 012).

The RTL is frozen at commit af3163f. The outline is fixed with it: a die of 2,898 um square
(8,398,404 um2, within the locked limit of 8,400,000 um2) and a core of 2,178.7 by 2,169.7 um,
derived in the design plan, section Floorplan, and given to the flow as it stands.

| Target | Specification | Measured (run 021, repeated by run 022) | Source |
| --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | setup met in func, shift and bist at every corner (worst 0.000 ns, a lockup latch borrowing) | sign-off slack |
| Setup margin, registers | (not a limit) | worst register-to-register slack at slow: clk_core 1.574 ns, clk_smp 22.20 ns, clk_spi 45.20 ns, clk_scan 16.98 ns | `make final-margins` |
| Setup margin, SRAMs | (not a limit) | SRAM read paths 1.962 ns, SRAM inputs 2.573 ns (clk_core, slow) | `make final-margins` |
| Hold | met at slow and fast, 50 ps uncertainty | worst +0.098 ns (every mode, fast, clk_core registers); SRAM inputs +0.329 ns slow, +0.122 ns fast; the flow's own report equals sign-off's | sign-off slack, ECO rounds |
| Hold under the kit's later cell Liberty | (not a limit) | positive in every mode and corner under revision 0.1.4 too, worst +0.055 ns (shift, fast) | `make revision-timing` |
| Port budgets | sample 2/14 ns, SPI 40/35 ns, status outputs 12 ns, 10 pF | met; the tri-state `spi_miso` pad's 10.25 pF load exceeds its tables (listed) | sign-off sdc, slack, electrical |
| Cells | about 31,000 | 51,986 (8,966 registers) at 8 lanes in the flow's synthesis; sign-off's own count 51,910: over the estimate, listed; table by unit in the design plan, section Size | synthesis, sign-off size |
| Demapper pass | 512/LANES cycles per SF9 symbol (cycles x lanes at most 512) | 63.96 cycles at 8 lanes, 511.7 | bench, test=workload |
| Prior loop | at most 30 cycles | 23 cycles | bench, test=workload |
| Utilization | 56% on a near-square die | 57.9% of the core (cells and macros) | sign-off placement |
| Outline | die area at most 8,400,000 um2, fixed at RTL freeze | 8,398,404 um2 (2,898 um square), core 2,178.7 x 2,169.7 um | sign-off goals |
| Routing | signals on Metal1 to Metal5 | no signal or clock shape above Metal5 but the 40 port pins on the bond pads (listed), 0 router markers; global route ends with 6 tracks over on 6 gcell edges (run 021 record) | sign-off routing, `make final-floorplan`, `make grt` |
| IR drop | 2% at 1.25 x peak (1.6% at the workload) | 0.26% on VDD and 0.25% on VSS at the workload's 63.43 mW | sign-off ir |
| Electromigration | under 70% of the DC limit at 125 C and 1.25 x peak | worst grid wire 31.8%, via 6.6%, pad connection 10.6%, SRAM pin via 4.3% of the limit derated to 125 C; each net's six pads bring in 65.65 mA, the load | `make em-check` |
| DRC, LVS | clean, with seal ring and fill | 0 counted markers, density met; LVS clean | sign-off drc, lvs |
| Scan | six chains, lockup latches, no chain ending on a synchronizer | six chains of 1,494 or 1,495 flops; shift simulation passes on the final netlist | `make final-scan-sim` |
| Memory BIST | all twelve SRAMs | passes, and names each corrupted SRAM, on the final netlist | `make final-bist-sim` |
| Bench | twelve runs, under 40 s | all pass on RTL and on both netlists; 54 s in run 022 (listed) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 14 of 20; the three reset and clock survivors give the RTL's output pin changes (run 018) | sign-off mutants, `make mutant-compare` |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl checks pass; the equivalence checker proves the final netlist equal to the RTL | sign-off equiv and rtl, `make final-equivalence` |
| Crossings | every crossing has a scheme | 18 of 18 items | sign-off crossings |

Sign-off's report lines for the open items and the verdict (run 022):

    PASS  bench        17 of 17 items passed, 37 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    OPEN  electrical   19 of 28 items passed, 123 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    OPEN  routing      5 of 6 items passed, 733 s
            fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2793.000 828.000 um, ...
    PASS  lvs          25 of 25 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 2649 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lauderdale (not signed off): 28 passed; open: routing, electrical; not applicable:
      frozen, rebuilt, levels, faults

The cell count is 1.7 times the specification's estimate. Every unit came out larger than the
architecture estimated, the demapper, block decoder and bin-store manager most. At 8 lanes the chip
still meets the throughput goal, and the outline was sized from the measured area, so the 56%
utilization holds on a 2.9 mm die.

Sign-off's worst setup slack is a lockup latch that borrows, so the register margins above come
from the project's own report of the same extraction. After routing, the hold ECO puts a delay cell
in front of each SRAM input with less than 0.12 ns of hold slack, in rounds, each timed on the
extraction of the one before (100 inputs in two rounds, run 021).

## Release 1.0.1

Release 1.0.1 is commit e5caccf (RTL af3163f, unchanged). From a clean clone of that commit
with an empty build folder, `make signoff` (eight layout threads, the default) took 75 minutes 34 seconds (4,534 s)
and ended with exit status 0 (run 022). Its final DEF and netlist are byte for byte those of run
021, and the table above gives their figures. Release 1.0 stays buildable from its tag
(`release-1.0`).

What changed from release 1.0:

- One standard-cell revision. The views of every step are named once in `flow/views.mk`.
  Synthesis, every layout stage, the ECO, the reports and the equivalence check now read the
  platform's Liberty 0.1.3, which sign-off reads, where synthesis and the equivalence check read the
  kit's 0.1.4 before. `make revision-timing` times the final layout under both revisions in every
  mode and corner; hold is positive under both (runs/timing_by_revision.csv).
- Hand-off views read back. `make handoff` now checks the abstract against the die and the pad
  table, the simulation netlist against the final one, every supply pin of the netlist with
  supplies, the SPEF annotation at each corner, the timing model against flat timing, and the
  constraints against sign-off's slack. `spi_miso` is a three-state output in the timing model,
  with enable and disable arcs (integration notes, section Hand-off views).
- The reset and clock mutant survivors' pin comparison is in the repository (`make
  mutant-compare`, run 018).
- SRAM straps placed from each macro's supply pins as placed: the flipped macros' short `VDD!` pins
  get 48 Via4 cuts instead of 18 (`make strap-vias`, run 019).
- Hold ECO in rounds on its own extraction (run 020). Every SRAM input now meets the 0.12 ns margin
  at both corners (+0.122 ns fast), where A_BIST_DIN[37] ended 6 ps under it in release 1.0.
- Global route overflow taken from one defined report (`make grt`). It ends at 6 tracks on 6 gcell
  edges at the spine's mouths, not removed; the cause and the changes tried are in run 021's record.
- Each core supply pad's own current into the grid, which adds up to the load (integration notes,
  section Supplies). The kit's documents were read for EM figures, supply sequencing, pull resistors
  and ESD; what they state and lack is in the integration notes and the design plan.
- The outline is given to the flow as DIE_AREA and CORE_AREA, so a new netlist cannot move it.
- Comments and documents that said "our" were reworded. The RTL had none, and is unchanged.

Figures that moved from release 1.0 (run 017 to run 022), with runs/signoff.csv renewed where they
moved beyond 2%:

| Figure | Release 1.0 | Release 1.0.1 | Why |
| --- | --- | --- | --- |
| synthesized cells (sign-off's count) | 52,206 (52,130) | 51,986 (51,910) | Liberty 0.1.3 in synthesis |
| cell area, utilization | 1,047,794 um2, 57.7% | 1,057,636 um2, 57.9% | new netlist; 100 ECO cells against 54 |
| worst hold | +0.0786 ns (shift, `smp_data[9]`) | +0.0977 ns (every mode, fast) | new layout; the input path is no longer the worst |
| SRAM input hold, fast | +0.114 ns | +0.122 ns | ECO rounds |
| wire length, vias | 4,237,940 um, 492,571 | 4,101,506 um, 493,610 | new layout |
| excepted endpoints | 938 | 946 | new netlist |
| power in the workload window | 62.75 mW | 63.43 mW | new netlist (within 2%, record kept) |
| IR drop on VDD | 0.28% | 0.26% | new layout |
| register margin clk_core | 1.252 ns | 1.574 ns | new layout |
| clk_core skew (slow) | 0.063 ns | 0.114 ns | new tree |
| VDD! Via4 cuts on SRAM pins | 32,064 | 43,584 | SRAM straps from the pins |
| bench | 44 s | 54 s | machine load |

- Closed: every check of sign-off but two (28 passed, the record check against
  runs/signoff.csv among them), with the outline goal; hold at every corner under both cell
  revisions; the setup margins; electromigration at 125 C; the own checks and the hand-off checks.
- Open in sign-off, listed in signoff/pending: `routing:top_layer` (a fault of the check for a
  chip with pads, which counts the 40 bond-pad port pins; tried again with sign-off 1.6d in run 022)
  and `electrical:capacitance` (the `spi_miso` pad's 10.25 pF against tables that end at 10 pF, a
  fact of the kit).
- Open against the specification's estimates, listed in signoff/pending as the project's own rows:
  the cell count (51,986 against about 31,000) and the bench time (54 s against the 40 s aim).

The run records behind each figure are in runs/ (runs/runs.csv lists them). Release 1.0 is
described in run 017.

## Own checks

Sign-off judges everything it measures. The project's own scripts cover the rest, and
`make signoff` runs them after it on the final netlist and layout:

| Check | Target | Result (run 021, repeated by run 022) |
| --- | --- | --- |
| Scan shift through all six chains, patterns setting every soft-reset bit | `make final-scan-sim` | passes on the final netlist, from an unknown and a random start |
| Memory self-test, clean and with each SRAM corrupted | `make final-bist-sim` | passes, and names each corrupted SRAM |
| No control output unknown after reset (four-state) | `make xcheck` | passes |
| Equivalence of the final netlist with the RTL | `make final-equivalence` | equivalent |
| Electromigration at 125 C and 1.25 times the workload, and each pad's current | `make em-check` | passes: worst grid wire 31.8%, via 6.6%, pad connection 10.6% of the derated limit; pads add up to the load within 0.005% |
| Skew, insertion delay and SRAM clock lead | `make final-clocks` | passes: clk_core skew 0.114 ns, insertion 2.21 ns mean (slow); every SRAM at least 0.29 ns ahead of its read registers |
| Setup margins of registers and SRAMs per clock and mode | `make final-margins` | reported above |
| Timing under both standard-cell revisions, every mode and corner | `make revision-timing` | no negative slack; worst hold +0.098 ns (0.1.3) and +0.055 ns (0.1.4) |
| Utilization, keep-outs, pin sides, orientation, chains, routing layers of every signal shape | `make final-floorplan` | passes: 57.9%, chains of 1,494 or 1,495 flops, nothing above Metal5 but the port pins |
| Via4 arrays on every SRAM supply pin shape | `make strap-vias` | passes: 2,256 shapes, each with its full array |
| Pad order and bond-pad centres against the plan | `make pad-table-check` | passes; the table stands in the integration notes |
| Hand-off views read back | `make handoff` (`make handoff-check`) | passes: abstract, netlists, supplies, SPEF at each corner, timing model within 0.01 ps of flat timing, constraints equal to sign-off's slack |
| Pin comparison of the reset and clock mutant survivors | `make mutant-compare` | no output change differs for six seeds; the control differs in every seed (run 018) |

Each was seen to fail once on a bad input (the verification note, section Own checks on bad inputs).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `lauderdale_chip` (pads) and `lauderdale_core` |
| tb/ | the chip testbench (twelve runs), the four-state check and the netlist benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (samples, configuration, expected records) |
| constraints/ | SDC by mode (func, shift, bist) and the flow's SDC |
| flow/ | the cell and macro views of every step (`views.mk`), floorplan, pad ring, macro, power-grid, scan, hold ECO, report, finish and hand-off scripts, in OpenROAD Tcl and KLayout Python |
| scripts/ | the floorplan and scan target check, the scan chain tracer, the electromigration check, the pad table and the pad survey, the SRAM strap via count, the global route overflow, the hand-off checks and the mutant comparison |
| views/ | behavioural models of the pad cells and the bond pad's views, for sign-off |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | the design plan (doc/plan.rst), the interface specification (doc/interface.rst), the integration notes for board, package and host (doc/integration.rst), the design review and the verification note |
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
constraint checks on the placed DEF, holds the placement to the floorplan and scan targets and the
pad ring to the pad table, counts the Via4 arrays on the SRAM supply pins, and simulates scan shift
and the memory self-test on the placed netlist. It took 10 minutes 15 seconds on a clean clone of the release
commit.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to the final database,
the finished stream with seal ring and fill, the whole sign-off run, the own checks above and the
hand-off views (`make handoff`: GDS, abstract LEF, netlists, SPEF and Liberty at each corner, and
the constraints, each read back, described in the integration notes, section Hand-off views). Its sign-off run
compares the main figures with runs/signoff.csv (the record check).

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (the hold ECO at the
SRAM inputs), `make final`, `make finish-gds`, `make handoff`, `make final-margins`, `make pad-table`,
`make layout-image`, `make bench`, `make xcheck`, `make revision-timing`, `make strap-vias`,
`make handoff-check`, `make mutant-compare`.

Build results go to `build/`, which may be a link to a cache folder.
