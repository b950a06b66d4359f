# Lauderdale-CSD

Lauderdale-CSD is a four-channel iterative soft-decision chirp-spread-spectrum demodulator for
LPWAN gateways, in IHP SG13G2 with its own 64-pad ring. It takes channelized complex samples of four
channels at up to 500 kHz on a 32 MHz sample port, finds packets at spreading factors 7 to 9, decodes
them in up to four demapper and soft Hamming decoder passes on its 115 MHz core clock (133 MHz in the
faster grade), and leaves the
payloads in a result buffer that the host reads over a 10 MHz SPI port. Twelve SRAM macros hold the
sample windows, the bin metrics of whole packets, the decoder's priors and the results.

![Final layout](doc/images/final.png)

The picture is the final layout of run 048 without its wiring, drawn by `make layout-image` from
its final DEF. It shows the pad ring, the six
macro rows facing their logic bands, and the central spine. Cells are coloured by unit: window
engine green, packet finder yellow, packet decoder cyan, register file, SPI slave and BIST sequencer
magenta, sample front end red. The power grid alone is drawn in the design plan, section Power
grid. The stream adds the kit's seal ring and the fill.

## Current layout: release 1.3 with two RTL mends, to the kit's extra rules

Main holds release 1.3's design with two defects of its RTL mended, laid out again with the same
flow and signed off at both levels (runs 044 to 048). A lowered `CH_TIMEOUT` now aborts a locked
packet at once when the silence already counted exceeds it, and the memory self-test's results
cross to the host's clocks in order: `bist_done` changes at least three core cycles apart from
`bist_fail`, `BIST_MAP` and `BIST_BUSY`, and `READY` three apart from `BIST_BUSY`, so that a status
byte or a pin sample that shows `BIST_DONE` carries that test's `BIST_FAIL` and `BIST_BUSY` 0
(interface note, section Memory self-test). Two tests fail on release 1.3's RTL and pass on the
mended RTL at both core periods: the extra bench's `test=timeout_lower` and `make bist-status`.
Nothing changes at the pins otherwise, and the locked bench passes as before.

The layout meets the kit's extra DRC rules, which sign-off runs at both levels, and the kit's
recommended space beside wide TopMetal2 lines (rule TM2.bR), which sign-off's drc does not report
and `make wide-space` measures. The core ring's TopMetal2 wires stand 5 um apart and the pad
straps are at most 28 um wide, since the kit asks for slits in wider top metal (design plan,
section Power grid). The finish stage takes out every fill cell that stands closer to another than
the kit's fill space (50, 30 and 8 cells of Metal2, Metal3 and Metal4 fill in run 048), and stops
if any such pair is left. Run 048 keeps every cell of run 046 and every shape from Metal1 to
TopVia1. Only the top metals' ring and straps and the fill differ.

The new RTL led the clock tree builder to pad the leaves with 613 delay buffers under the skew
bound of 0.12 ns, which cost 4.6 mW of clock power at 133 MHz for 0.004 ns of skew between
talking registers (run 044). The bound is now 0.16 ns, and the SPI registers' shift clock is aimed
0.25 ns ahead of the core registers', since `spi_miso`'s shift output path takes its slack from
that arrival (run 045). `make signoff` in this checkout, on the layout of run 048, took
91 minutes 3 seconds and ended with exit status 0:

    SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN lauderdale_133 (not signed off): 23 passed; open: bench, coverage, mutants,
      gatesim, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The layout is **not signed off** at either level. The open items are release 1.3's, each listed
in signoff/pending with its cause: at both levels the 40 bond-pad port pins (`routing:top_layer`),
the `spi_miso` pad's 10.25 pF and `mutants:all`, and at the grade the locked bench's `test=meet`
with its consequences (bench, gate-level runs, coverage and the mutation check).

| Target | Specification (115 MHz) | Grade (133 MHz) | Run 048 at 115 / 133 MHz | Release 1.3 (run 043) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup, slow corner, 5% OCV, 3% uncertainty | met in func, shift and bist at every corner | the same at 7.5 ns | met at both (63 of 63 items each) | met at both | sign-off slack |
| clk_core register margin | at least 0.435 ns | at least 0.375 ns | 1.855 / 0.696 ns | 1.827 / 0.668 ns | `make final-margins` |
| SRAM read margin | kept | at least 0.375 ns | 2.030 / 0.871 ns | 2.061 / 0.902 ns | `make final-margins` |
| SRAM inputs | kept | | 2.864 / 1.705 ns | 2.491 / 1.332 ns | `make final-margins` |
| Least SRAM clock lead | | at least 0.1 ns above release 1.1 (0.590 ns) at slow | 0.789 ns slow, 0.300 ns fast | 0.894 ns, 0.373 ns | `make final-clocks` |
| Hold | positive at slow and fast; SRAM inputs at least 0.120 ns at fast | the same | worst +0.067 ns (+0.044 ns under the kit's later cell views); every SRAM input at least 0.120 ns after two rounds of 65 cells | +0.066 ns (+0.047 ns); 25 cells | sign-off slack, `make revision-timing`, hold rounds |
| clk_core skew | kept (0.257 ns spread) | about 0.15 ns between registers that talk | 0.177 ns slow, 0.090 ns fast between talking registers (missed at the grade); spread 0.214 ns slow, 0.105 ns fast | 0.193 / 0.096 ns; spread 0.245 / 0.127 ns | `make final-clocks` |
| Port skew | within 3% of the period | | 0.576 ns in shift (1.2 ns allowed) | 0.454 ns | sign-off clocks |
| Clock network power | at most 10 mW | at most 11.6 mW | 9.04 / 10.30 mW | 9.10 / 10.37 mW | sign-off power |
| Power in the workload window | at most 50 mW | | 31.00 / 33.74 mW | 31.28 / 34.02 mW | sign-off power |
| IR drop at the workload | at most 1.6% | at most 1.6% | 0.35% / 0.39% | 0.36% / 0.40% | sign-off ir |
| Electromigration at 1.25 x the grade's load | under 70% | under 70% | cell pin 46.3%, grid wire 32.0%, via 15.5%, pad connection 6.0% of the derated limit | 50.1%, 32.4%, 15.9%, 6.3% | `make em-check` |
| Cell area | | at most about 999,000 um2 at the first placement | 824,090 um2 at the first placement, 888,337 um2 final | 828,181 um2, 892,021 um2 | placement, sign-off placement |
| Utilization | at most 61% after layout (floorplan check) | | 58.5% | 58.6% | `make final-floorplan` |
| Routing | no overflow, 0 router markers, Metal1 to Metal5 | | one track of global route overflow on one gcell edge, 0 router markers; the 40 bond-pad port pins on TopMetal2 (listed) | the same | `make grt`, sign-off routing |
| DRC, LVS | clean, with seal ring and fill | | 0 markers with the kit's extra rules, density met; TM2.bR met; LVS clean (both levels) | clean; extra rules not run | sign-off drc, lvs, `make wide-space` |
| Scan | six chains balanced within one flop | | 1,391 and 1,392 flops, 8 lockup latches; shift passes on the final netlist | 1,390 and 1,391, 7 latches | `make final-scan-sim` |
| Memory BIST | at 115 MHz | at 133 MHz | passes on the final netlist (`bist_done` low 5,124 cycles) and in both levels' gate-level runs | passes | `make final-bist-sim`, sign-off gatesim |
| Equivalence | final netlist equal to the RTL | | equivalent (own check and sign-off's equiv) | equivalent | `make final-equivalence`, sign-off equiv |
| Bench | twelve runs pass | twelve runs at 7.5 ns | 17 of 17 at 115 MHz (258 s of CPU); at 7.5 ns `test=meet` fails on its last case (listed; 303 s) | the same (457 s, 514 s) | sign-off bench |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | | 100% and 99.6%; 25 of 30, 16 of 20 (listed); neither can run at the grade (listed) | 100%, 99.6%; 25 of 30, 16 of 20 | sign-off coverage, mutants |
| Prior loop, demapper pass | at most 30 cycles; 64 cycles per SF9 symbol | | 23 cycles; 63.96 cycles | 23; 63.96 | bench |
| Hand-off views | read back | | pass, with each level's constraints against its own sign-off report | pass | `make handoff-check` |

What the run closes and keeps open, against release 1.3: power, clock power, IR drop,
electromigration, cell area, register and SRAM input margins and the skew between
talking registers all improve. The SRAM read margin (-0.031 ns), the SRAM lead at slow (0.789 ns,
0.199 ns above release 1.1's where the grade asks for 0.1 ns) and the port skew in shift
(0.576 ns against 1.2 ns allowed) give a little back, the last for the SPI registers' earlier
shift clock. Still open:

- At both levels, release 1.1's items with their causes: `routing:top_layer`,
  `electrical:capacitance` and `mutants:all`. At the grade, `test=meet` and its consequences.
- clk_core skew of 0.177 ns at slow between registers that talk, against about 0.15 ns (release
  1.3: 0.193 ns).
- At 115 MHz three release 1.1 figures are still not kept, each within its limit and each closer:
  power 31.00 mW (30.88), IR drop 0.35% (0.28%) and cell area 888,337 um2 (884,770).
- The SRAM clock gates are not built on their read flops' branch.
- Detailed routing started with one track of global route overflow on one gcell edge beside bin
  bank 5, and routed with 0 markers (runs 042 to 048).
- The project's rows: the cell count (33,563 at 7.5 ns against about 31,000) and the bench time.
- The run was made in this checkout, not from a clean clone, and no release was tagged.

## Release 1.3

Release 1.3 is tag `release-1.3`: the sources of commit 85d6937 with the records and documents of
its clean-clone run. It is a new tapeout of the same chip, with the release 1.2 holding register
written into the RTL and one layout closed so that it meets the specification at 115 MHz (sign-off
level `lauderdale`) and a 133 MHz grade (level `lauderdale_133`, 7.5 ns), with the same pins, pads,
function, 12 SRAMs, 8 lanes and die. signoff/common.toml holds the settings that both levels share.
Each level's file holds its locked limits, its modes with the core period (`CORE_PERIOD`) and its
power window, and the grade's names design_133.json, so that its bench, gate-level runs and workload
run at 7.5 ns. Every SDC bound that follows from the core clock is computed from the period.
Synthesis and every layout stage run at 7.5 ns, with setup repaired to a 0.4 ns margin, the SRAM
clock lead aimed at 1.0 ns, the tree's skew bounded and the test clock taps chosen in shift at slow
(the design plan, section Speed grade).

The release 1.1 layout timed at 7.5 ns missed setup by 0.383 ns on 28 endpoints in four units
(run 037). The layout built at 7.5 ns met every margin of both levels with no RTL change (runs 040
to 042). From a clean clone of commit 85d6937 with an empty build folder, `make signoff` took
152 minutes 15 seconds and ended with exit status 0 (run 043). It rebuilt run 042's layout byte for
byte, ran both levels side by side and ended:

    SIGNOFF OPEN lauderdale (not signed off): 25 passed; open: mutants, routing, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN lauderdale_133 (not signed off): 22 passed; open: bench, coverage, mutants,
      gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Release 1.3 is **not signed off** at either level. Every open item stands in signoff/pending with
its figure and cause. The specification's level is open on release 1.1's three items alone. The
grade's further items all stem from the locked bench's `test=meet` at 7.5 ns (below): the
gate-level runs of that test fail as the RTL run does, and coverage and the mutation check cannot
run while one run fails. The clone had no locked limits beside it, so the run's lock check reads
N/A; run beside the lock afterwards, `signoff run --only lock` passed at both levels. The record
check is N/A because the run wrote the record.

| Target | Specification (115 MHz) | Grade (133 MHz) | Release 1.3 at 115 / 133 MHz (run 043) | Release 1.2 (release 1.1's layout, run 036) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup, slow corner, 5% OCV, 3% uncertainty | met in func, shift and bist at every corner | the same at 7.5 ns | met at both (63 of 63 items each) | met at 115 MHz; at 7.5 ns -0.383 ns on 28 endpoints (run 037) | sign-off slack |
| clk_core register margin | at least 0.435 ns | at least 0.375 ns | 1.827 / 0.668 ns | 0.776 / -0.383 ns | `make final-margins` |
| SRAM read margin | kept | at least 0.375 ns | 2.061 / 0.902 ns | 1.466 / 0.307 ns | `make final-margins` |
| SRAM inputs | kept | | 2.491 / 1.332 ns (below release 1.1, as the plan pays the lead from them) | 3.042 / 1.883 ns | `make final-margins` |
| Least SRAM clock lead | | at least 0.1 ns above release 1.1 at slow | 0.894 ns slow, 0.373 ns fast | 0.590 ns slow, 0.216 ns fast | `make final-clocks` |
| Hold | positive at slow and fast; SRAM inputs at least 0.120 ns at fast | the same | worst +0.066 ns (+0.047 ns under the kit's later cell views); every SRAM input at least 0.122 ns after one round of 25 cells | +0.060 ns (+0.038 ns) | sign-off slack, `make revision-timing`, hold rounds |
| clk_core skew | kept (0.257 ns spread) | about 0.15 ns between registers that talk | 0.193 ns slow, 0.096 ns fast between talking registers (missed at the grade); spread 0.245 ns slow, 0.127 ns fast | spread 0.257 ns, 0.103 ns | `make final-clocks` |
| Port skew | within 3% of the period | | 0.454 ns in shift (1.2 ns allowed) | 0.667 ns | sign-off clocks |
| Clock network power | at most 10 mW | at most 11.6 mW | 9.10 / 10.37 mW | 9.10 mW | sign-off power |
| Power in the workload window | at most 50 mW | | 31.28 / 34.02 mW (above release 1.1 at 115 MHz) | 30.88 mW | sign-off power |
| IR drop at the workload | at most 1.6% | at most 1.6% | 0.36% / 0.40% (above release 1.1 at 115 MHz) | 0.28% | sign-off ir |
| Electromigration at 1.25 x the grade's load | under 70% | under 70% | cell pin 50.1%, grid wire 32.4%, via 15.9%, pad connection 6.3% of the derated limit | 41.1%, 26.4%, 11.6%, 5.7% at 115 MHz | `make em-check` |
| Cell area | | at most about 999,000 um2 at the first placement | 828,181 um2 at the first placement, 892,021 um2 final (above release 1.1) | 884,770 um2 final | placement, sign-off placement |
| Utilization | at most 61% after layout (floorplan check) | | 58.6% | 58.4% | `make final-floorplan` |
| Routing | no overflow, 0 router markers, Metal1 to Metal5 | | one track of global route overflow on one gcell edge, 0 router markers; the 40 bond-pad port pins on TopMetal2 (listed) | no overflow, 0 markers | `make grt`, sign-off routing |
| DRC, LVS | clean, with seal ring and fill | | 0 markers, density met; LVS clean (both levels) | clean | sign-off drc, lvs |
| Scan | six chains balanced within one flop | | 1,390 and 1,391 flops, 7 lockup latches; shift passes on the final netlist | 1,388 and 1,389 | `make final-scan-sim` |
| Memory BIST | at 115 MHz | at 133 MHz | passes on the final netlist and in both levels' gate-level runs | passes | `make final-bist-sim`, sign-off gatesim |
| Equivalence | final netlist equal to the RTL | | equivalent (own check and sign-off's equiv) | equivalent at 1.1, 44 registers undecided at the ECO (listed) | `make final-equivalence`, sign-off equiv |
| Bench | twelve runs pass | twelve runs at 7.5 ns | 17 of 17 at 115 MHz (457 s of CPU); at 7.5 ns `test=meet` fails on its last case (listed; 514 s) | 17 of 17 | sign-off bench |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | | 100% and 99.6%; 25 of 30, 16 of 20 (listed); neither can run at the grade (listed) | 100%, 99.6%; 25 of 30, 16 of 20 | sign-off coverage, mutants |
| Prior loop, demapper pass | at most 30 cycles; 64 cycles per SF9 symbol | | 23 cycles; 63.96 cycles | 23; 63.96 | bench |
| Hand-off views | read back | | pass, with each level's constraints against its own sign-off report | pass | `make handoff-check` |

What is closed in release 1.3: the grade's setup and SRAM read budgets (release 1.1's layout timed
at 7.5 ns missed by 0.383 ns), the SRAM lead (0.3 ns more at slow), the clock network at both
clocks, electromigration at the grade's load, and the port skew in shift, which run 041 had let
grow to 1.117 ns: the test clock taps are now chosen in shift at slow (run 042). What stays open:

- At both levels, release 1.1's items with their causes: `routing:top_layer` (the 40 bond-pad
  port pins), `electrical:capacitance` (the `spi_miso` pad's 10.25 pF) and `mutants:all`. Each
  'tool:' row was tried again with sign-off 1.6d in run 043 and failed as before.
- At the grade, `bench:run/test=meet`: the locked bench's last case in that run expects a realign
  to come too late, which it does at 8.695 ns; at 7.5 ns the transform finishes sooner and the
  chip keeps the lock. The chip's outcome follows from its clock, so no design change can meet the
  bench at both periods. The same run fails in the grade's gate-level runs, and coverage and the
  mutation check cannot run at the grade while it fails; the specification's level runs both on
  the same RTL.
- clk_core skew of 0.193 ns at slow between registers that talk, against about 0.15 ns, after a
  skew bound of 0.12 ns (run 038), one of 0.06 ns (run 041) and the tap change (run 042). It costs
  no margin. The worst pairs lie between register banks behind different clock gates, whose
  trees the tree builder balances against each other only coarsely.
- At 115 MHz three release 1.1 figures are not kept, each within its limit: power 31.28 mW
  (30.88), IR drop 0.36% (0.28%) and cell area 892,021 um2 (884,770). The layout is repaired at
  7.5 ns, which upsizes cells and lengthens wires, and synthesis at 7.5 ns builds 921 more cells.
  Power recovery after the tree changed no cell while a shift port path still missed there, and
  under the functional constraints alone it took about 1% off the combinational power, some
  0.03 mW of the 0.40 mW gap (run 042).
- The SRAM clock gates are not built on their read flops' branch; the lead comes from the tree's
  latency, as in release 1.1.
- Detailed routing started with one track of global route overflow on one gcell edge beside bin
  bank 5, and routed with 0 markers (run 042).
- The project's rows: the cell count (34,043 at 7.5 ns against about 31,000) and the bench time.
  Run 039 traced the bench time to the locked bench's variable delays, which make the simulator
  schedule for zero delays, to its continuous assignment of `pins.irq`, and to the 287 gated
  clocks; the first two lie outside the project's files.

How earlier releases are built is in section Earlier releases below.

## Release 1.2

Release 1.2 is commit ae0f2a2 (tag `release-1.2`). It makes `PASS_CYCLES_HI` return the upper half
of the pass cycle counter taken by the last served `PASS_CYCLES_LO` read, so that a host that reads
LO and then HI during a decode gets one sample of the counter. The change was an ECO on the routed
release 1.1 database: the tag holds the RTL and bench patches in eco/, the ECO's scripts and its
sign-off configuration (`lauderdale_eco`), and `make signoff` in a clean clone of the tag rebuilds
release 1.1 byte for byte, applies the ECO and judges both (run 036, 230 minutes 52 seconds). Both
levels ended SIGNOFF OPEN: release 1.1's three listed items, and at the ECO level also
`equiv:registers`, 44 multiplier product registers that sign-off's equivalence check left undecided
against the resynthesized patched RTL, which the own equivalence check proved. Release 1.2 is
**not signed off**. Its figures are release 1.1's within 0.13% (run 036's record).

## Release 1.1

Release 1.1 is commit 3bbe90a (tag `release-1.1`). It makes release 1.0.1's chip smaller and cooler with the same
function at the pins, the same cycle budgets, the same 12 SRAMs, 8 demapper lanes and 64 pads: every
register bank that loads under an enable takes a gated clock, the largest arrays were rebuilt, and
the die follows what is left (RTL frozen at commit 38de10b). From a clean clone of the release
commit with an empty build folder, `make signoff` took 61 minutes 33 seconds and ended with exit
status 0 and SIGNOFF OPEN on three listed items (run 032). Its final DEF and netlist are byte for
byte those of the closing run 031, and every figure of its sign-off report is run 031's but the
bench time (259 s). The chip is **not signed off**: every item that sign-off
leaves open stands in signoff/pending with its figure and cause.

| Target | Specification | Release 1.1 (runs 031 and 032) | Release 1.0.1 (run 022) | Source |
| --- | --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | setup met in func, shift and bist at every corner (worst 0.000 ns, a lockup latch borrowing) | met | sign-off slack |
| Register margin | at least 5% of the period (0.435 ns), clk_core at slow | 0.776 ns; SRAM read 1.466 ns, SRAM inputs 3.042 ns | 1.574 ns; 1.962, 2.573 ns | `make final-margins` |
| Hold | met at slow and fast, 50 ps uncertainty; SRAM inputs at least 0.120 ns fast | worst +0.060 ns; every SRAM input at least 0.120 ns at fast after two ECO rounds (138 cells) | +0.098 ns; +0.122 ns | sign-off slack, ECO rounds |
| Hold under the kit's later cell Liberty | positive | worst +0.038 ns (fast) | +0.055 ns | `make revision-timing` |
| Port budgets and port skew | sample 2/14 ns, SPI 40/35 ns, status 12 ns, 10 pF; skew at port registers within 3% of the period | met, port skew 0.667 ns in shift; the `spi_miso` pad's 10.25 pF exceeds its tables (listed) | met | sign-off sdc, slack, clocks, electrical |
| Power in the workload window | at most 50 mW | 30.88 mW | 63.43 mW | sign-off power |
| Clock network power | at most 10 mW | 9.10 mW, 1,980 tree buffers, no cell over fanout 8 | 16.46 mW, 1,424 buffers | sign-off power, `make clock-structure` |
| clk_core skew and insertion delay, slow | (record) | 0.257 ns, 2.42 ns; leaves driven at a 0.14 ns slew aim and small gated banks at the ends of their branches (plan, section Clocks and resets) | 0.114 ns, 2.21 ns | `make final-clocks` |
| Cells | about 31,000 | 33,122 (8,329 registers, 287 clock gates) in the flow's synthesis; corrected estimate 34,594 (listed) | 51,986 | synthesis, plan section Size |
| Utilization | 56% on a near-square die | 55.8% at the floorplan (synthesized cells and macros, the basis of the die); 58.4% after layout | 57.9% | plan section Floorplan, sign-off placement |
| Outline | die at most 7,942,000 um2 (locked at the 1.1 freeze) | 7,941,124 um2 (2,818 um square), core 2,098.6 x 2,090.3 um | 8,398,404 um2 under its own limit | sign-off goals |
| Routing | Metal1 to Metal5 | no overflow at detailed routing, 0 router markers; nothing above Metal5 but the 40 bond-pad port pins (listed) | 6 tracks of overflow | `make grt`, sign-off routing, `make final-floorplan` |
| IR drop | 2% at 1.25 x peak (1.6% at the workload) | 0.28% on VDD (3.37 mV) at the workload | 0.26% | sign-off ir |
| Electromigration | under 70% of the DC limit at 125 C, 1.25 x peak | worst grid wire 26.4%, via 11.6%, pad connection 5.7%, cell pin 41.1% of the derated limit; pads add up to the load | 31.8%, 6.6%, 10.6% | `make em-check` |
| DRC, LVS | clean, with seal ring and fill | 0 counted markers, density met; LVS clean | clean | sign-off drc, lvs |
| Demapper pass, prior loop | 512/8 cycles per SF9 symbol; at most 30 cycles | 63.96 cycles; 23 cycles, equal at the SRAM pins on RTL and final netlist | 63.96; 23 | bench, `make macro-timing-netlist` |
| Scan | six chains, lockup latches, no synchronizer first stage on another path | six chains of 1,388 or 1,389 flops, 8 lockup latches, every synchronizer pair adjacent; shift simulation passes on the final netlist | 1,494 or 1,495 flops | `make final-scan-sim`, sign-off crossings |
| Memory BIST | all twelve SRAMs | passes, and names each corrupted SRAM, on the final netlist | passes | `make final-bist-sim` |
| Bench | twelve runs, under 40 s | all pass on RTL and both netlists; 270 s (listed; 4.0 times release 1.0.1 in one session, run 028) | 54 s | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 100%, 99.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 14 of 20 (listed) | 27 of 30, 14 of 20 | sign-off mutants, `make mutant-compare` |
| Equivalence | final netlist equal to the RTL | equivalent | equivalent | sign-off equiv, `make final-equivalence` |

What is closed in release 1.1: the clock network (15.16 to 9.10 mW, run 027 found 5,324 leaf
inverters cloned one per register), the gated trees' fanout, the shift port skew, the scan chain past
a synchronizer's first stage, electromigration (the Metal1 rails by the spine's clock cells had
reached 100.7% of the budget in run 026), and the global route overflow (band B 1.15 times as tall,
run 030). What stays open, each in signoff/pending:

- `routing:top_layer`, a fault of the check for a chip with pads: it counts the 40 port pins on the
  bond pads' TopMetal2. `make final-floorplan` stands in and finds no signal or clock shape above
  Metal5 but those pins.
- `electrical:capacitance`: the tri-state `spi_miso` pad sees 10.25 pF, the board's 10 pF and its
  own pin, where every tri-state pad's tables of the kit end at 10 pF. It is the only pin over in
  every item.
- `mutants:all`, 25 of 30 against 26: a new test catches survivor 25 on the RTL, but sign-off's
  simulation of its mutant netlist sees the synchronizer's reset fall only at the next sample clock
  edge, also with no mutant on (run 029); the other survivors change no output pin in `make
  mutant-compare`.
- The project's own rows: the cell count (33,122 against about 31,000) and the bench time.

Sign-off's report lines for the open items and the verdict (run 031). Each of the nine capacitance
items (func, shift and bist at slow, typical and fast) names the one pin `u_pad_spi_miso/pad` at
10.24 to 10.25 pF and no other (report.json):

    OPEN  electrical   19 of 28 items passed, 162 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    OPEN  routing      5 of 6 items passed, 684 s
            fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2713.000 808.000 um, ...
    OPEN  mutants      1 of 2 items passed, 1980 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  clocks       27 of 27 items passed, 434 s
    PASS  crossings    18 of 18 items passed, 190 s
    PASS  power        5 of 5 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2565 s
    SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

## Earlier releases

Each release is built from a clean clone of its tag by `make signoff`: release 1.2 (tag
`release-1.2`, commit ae0f2a2, run 036), release 1.1 (`release-1.1`, 3bbe90a, run 032), release
1.0.1 (`release-1.0.1`, e5caccf, run 022) and release 1.0 (`release-1.0`, 163bf85, run 017). Each
is judged against the locked limits of its own commit, so it is built in a folder with no lock
beside it. Releases 1.0 and 1.0.1 then give their own verdict (SIGNOFF OPEN on two listed items);
beside the current lock their lock check fails on the outline alone, since their 2,898 um die
exceeds the 7,942,000 um2 that the 1.1 freeze locked. Releases 1.1 and 1.2 lack the grade's limits
file, which the current lock also holds. Release 1.3 is built the same way from its tag.

## Own checks

Sign-off judges everything it measures. The project's own scripts cover the rest, and
`make signoff` runs them beside the two sign-off levels on the final netlist and layout, the timing
reports at both core periods. The results below are run 048's:

| Check | Target | Result (run 048) |
| --- | --- | --- |
| Scan shift through all six chains, patterns setting every soft-reset bit | `make final-scan-sim` | passes on the final netlist, from an unknown and a random start |
| Memory self-test, clean and with each SRAM corrupted | `make final-bist-sim` | passes, and names each corrupted SRAM; `bist_done` low for 5,124 cycles |
| Order of the self-test results towards the SPI clock and the pins, at both periods | `make bist-status` | passes on the RTL |
| No control output unknown after reset (four-state) | `make xcheck` | passes |
| Equivalence of the final netlist with the RTL | `make final-equivalence` | equivalent |
| Electromigration at 125 C and 1.25 times the grade's workload, and each pad's current | `make em-check` | passes: worst cell pin 46.3%, grid wire 32.0%, via 15.5%, pad connection 6.0% of the derated limit; the six pads of each net add up to the load within 0.002% |
| Skew, insertion delay and SRAM clock lead | `make final-clocks` | passes: clk_core 0.177 ns between talking registers and 0.214 ns spread, insertion 2.58 ns mean (slow); every SRAM at least 0.300 ns ahead of its read registers |
| Setup margins of registers and SRAMs per clock and mode, at both periods | `make final-margins` | reported above |
| Timing under both standard-cell revisions, every mode and corner, both periods | `make revision-timing` | no negative slack in 36 sessions; worst hold +0.067 ns (0.1.3) and +0.044 ns (0.1.4) |
| Utilization, keep-outs, pin sides, orientation, chains, routing layers of every signal shape | `make final-floorplan` | passes: 58.5%, chains of 1,391 or 1,392 flops, nothing above Metal5 but the port pins |
| Via4 arrays on every SRAM supply pin shape | `make strap-vias` | passes: all 2,256 shapes with their full arrays |
| Space beside wide TopMetal2 lines in the finished stream (the kit's recommended rule TM2.bR, which sign-off's drc does not report) | `make wide-space` | passes: no line wider than 5 um has less than 5 um of space over more than 50 um |
| Every cell's LEF found by the stream merge | `make merge-check` (part of `make final`) | passes |
| Pad order and bond-pad centres against the plan | `make pad-table-check` | passes in CI on the placed DEF; the table stands in the integration notes |
| Hand-off views read back | `make handoff` (`make handoff-check`) | passes: abstract, netlists, supplies, SPEF at each corner, timing model against flat timing, each level's constraints against its sign-off slack |
| Prior loop and demapper pass at the SRAM pins equal to the chip's counters | `make macro-timing`, `make macro-timing-netlist` | passes on the RTL and on the final netlist: loops of 21 to 23 cycles, passes of 255 and 1,151 cycles (run 046's build, after its sign-off) |
| Pin comparison of the mutant survivors, and the extra bench runs that catch them on the RTL | `make mutant-compare` | not run for this layout; release 1.1's comparison (run 029) stands for the same survivors |
| Clock tree cells by part and role, with their power | `make clock-structure` | a report: 1,860 tree buffers, none over fanout 8, 9.04 mW at 115 MHz (run 046's build, after its sign-off) |

Each check was seen to fail once on a bad input (the verification note, section Own checks on bad inputs).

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
| signoff/ | sign-off configuration: the settings that both levels share (common.toml), each level's file with its locked limits (lauderdale, the specification at 115 MHz; lauderdale_133, the 133 MHz grade), and the list of open items |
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
runs the four-state check and the self-test result order check (`make bist-status`),
`signoff run --only lock,design,bench,coverage,mutants` at the
specification's level and `--only lock,design,bench` at the grade's, synthesizes and places the
chip at 7.5 ns, proves the placed netlist equal to the RTL, runs sign-off's early constraint checks
at both levels on the placed DEF, holds the placement to the floorplan and scan targets and the pad
ring to the pad table, counts the Via4 arrays on the SRAM supply pins, and simulates scan shift and
the memory self-test on the placed netlist. On a clean clone of release 1.3's sources (commit
85d6937) it took 39 minutes 18 seconds, 29 minutes of it the mutation check, with the machine
shared for its first ten minutes. That is above the 20-minute aim (40 minutes 9 seconds for commit
a0cd9bc, 35 minutes 47 seconds for release 1.2's commit 588e4ef, which had one level). Run 039
traces the bench's share of that time. On a clean clone of commit 7c351d1, with the RTL mends and
their tests, it passed in 31 minutes 32 seconds at low priority beside a sign-off run.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to the final database,
the finished stream with seal ring and fill, the whole sign-off run at both levels side by side
(`SIGNOFF_CORES` each, six unless told otherwise), the own checks above and the hand-off views
(`make handoff`: GDS, abstract LEF, netlists, SPEF and Liberty at each corner, and each level's
constraints, each read back, described in the integration notes, section Hand-off views). Each level's sign-off run compares its main figures with its rows of runs/signoff.csv (the
record check). The constraints take the core period from `CORE_PERIOD`, which the Makefile sets to
the grade's 7.5 ns for the flow and which each level's modes set for sign-off.

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (the hold ECO at the
SRAM inputs), `make final`, `make finish-gds`, `make handoff`, `make final-margins`, `make final-paths`
(endpoints under 5% of the period by class and unit), `make pad-table`, `make layout-image`,
`make bench` (one level, `CONFIG=signoff/lauderdale_133.toml` for the grade), `make xcheck`,
`make revision-timing`, `make strap-vias`, `make handoff-check`, `make mutant-compare`,
`make bist-status`, `make merge-check` (the stream merge found every cell's LEF), `make wide-space`.

Build results go to `build/`, which may be a link to a cache folder.
