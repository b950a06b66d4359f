Run 021: the whole flow on one standard-cell revision
=====================================================

Up to release 1.0, synthesis and the equivalence check read the kit's standard-cell Liberty,
revision 0.1.4, while placement, repair, the ECO, the project's reports and sign-off read the
layout platform's copy, revision 0.1.3. The netlist was mapped on one timing view and closed on
another. The views of every step are now named once, in ``flow/views.mk``, and every step reads
the platform's 0.1.3, which sign-off reads. The frozen outline is given to the flow as it stands
(2,898 um die, core from 359.52, 362.88 to 2,538.48, 2,535.12 um), so the new netlist cannot
move it. The run also takes in the SRAM straps of run 019 and the ECO rounds of run 020. The RTL
is unchanged (af3163f). The layout was built at eight threads and signed off in the working
build; run 022 repeats it from a clean clone.

Synthesis and layout
--------------------

On 0.1.3 synthesis gives 51,986 cells (8,966 registers) where 0.1.4 gave 52,206, with the same
area to 0.002%. Its own estimate misses the clock by 0.05 ns before the tree, against 0.83 ns on
0.1.4. The placed design meets setup in every mode, where release 1.0 read -0.22 ns at the same
point.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run 015)
     - Run 021
   * - synthesis, cells (sign-off's count)
     - 52,206 (52,130)
     - 51,986 (51,910)
   * - placed setup, func
     - -0.222 ns
     - 0.000 ns
   * - global route overflow, last incremental route
     - 5 tracks on 4 gcell edges
     - 6 tracks on 6 gcell edges
   * - routed hold, all modes
     - +0.056 ns
     - +0.082 ns
   * - ECO cells at the SRAM inputs
     - 54, one round
     - 100, two rounds
   * - final hold (flow report and sign-off)
     - +0.0786 ns
     - +0.0977 ns
   * - cell area, utilization
     - 1,047,794 um2, 57.7%
     - 1,057,636 um2, 57.9%
   * - wire length, vias
     - 4,237,940 um, 492,571
     - 4,101,506 um, 493,610
   * - power in the workload window, IR drop on VDD
     - 62.75 mW, 0.28%
     - 63.43 mW, 0.26%

The ECO's first round put a delay cell in front of 99 SRAM inputs, and the second in front of one
more (``flow/eco.mk`` margin 0.12 ns)::

    round layout    under  added   next  setup func/slow   func/fast   shift/slow  shift/fast  bist/slow   bist/fast
    0     5_route      99      -     99  2.573 0.234       0.082       0.234       0.082       0.234       0.082
    1     round_1       1     99      1  2.573 0.329       0.119       0.329       0.119       0.329       0.119
    2     round_2       0      1      0  2.573 0.329       0.122       0.329       0.122       0.329       0.122
    every SRAM input meets 0.12 ns of hold in every mode at every corner after round 2

Both revisions
--------------

``make revision-timing`` times the final DEF in each mode at each corner, one session each, under
both revisions. The figures are in ``runs/timing_by_revision.csv``. Under 0.1.3 they equal
sign-off's at every mode and corner. Under 0.1.4 hold is 31 to 79 ps lower, and every slack stays
positive. The worst is shift at the fast corner, +0.055 ns, from ``smp_valid`` into the sample
front end, where release 1.0 read -0.6 ps at ``smp_data[9]``. The worst setup slack is 0.000 ns
everywhere, a scan lockup latch that borrows. The register margins are those of
``make final-margins``: clk_core 1.574 ns, SRAM read 1.962 ns, SRAM inputs 2.573 ns.

Global route overflow
---------------------

The figure of record is now the overflow of the congestion report that the global route stage
writes after its last incremental route (``scripts/grt_overflow.py`` in ``make grt``). Run 015
had read 5 tracks on 5 edges and run 017 4 tracks on 4, from different lines of the router's log;
by this definition both builds had 5 tracks on 4 edges. Run 021 ends with 6 tracks on 6 edges,
each one track over the adjusted capacity and each with free tracks left, and the detailed route
ends with 0 markers::

    global route overflow: 6 tracks on 6 gcell edges
      horizontal capacity  19 usage  20  (1483.2, 583.2) - (1490.4, 590.4)
      horizontal capacity  17 usage  18  (1749.6, 2001.6) - (1756.8, 2008.8)
      horizontal capacity  19 usage  20  (1749.6, 2023.2) - (1756.8, 2030.4)
      vertical   capacity   5 usage   6  (1519.2, 561.6) - (1526.4, 568.8)
      vertical   capacity  10 usage  11  (1749.6, 1994.4) - (1756.8, 2001.6)
      vertical   capacity   5 usage   6  (1620.0, 2354.4) - (1627.2, 2361.6)

On the congestion map every edge sits where the spine opens into a logic band: three at the
inner corner of the east macro pair R4 and R5 (x = 1,753.76 um, where bin bank 5's north edge
meets the spine at y = 2,002 um), two in the spine's mouth above row R1 (x = 1,483 to 1,526 um,
y = 561 to 590 um) and one below row R6. The release build's edges lay at the same corner of the
R4 and R5 pair and at the R2 and R3 pair's south corner. The nets through them join logic in the
spine beside the macro rows to logic in the band beyond, or run between two bands around the east
macro pairs, which stand on the core's east edge and leave them only the spine. The column of
gcells at x = 1,749.6 um also holds the macro's west edge and the TopMetal1 strap at x = 1,757 um,
whose via stacks down to every Metal1 rail take tracks on Metal2 to Metal5.

Three changes aimed at that cause were tried at global route on the same netlist, each in a
build of its own:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks on edges)
   * - none (this run)
     - 6 on 6
   * - partial placement blockage (30% density) 40 um wide along the spine side of every macro
     - 3 on 3
   * - the same, and the via stacks inside the macro halos removed (rails there serve no cells)
     - 2 on 2
   * - the same, and 40 um of 30% density across each channel mouth
     - 3 on 3

None reached zero. Each moved the edges along the same corners rather than removing them, and the
figures move by as much between placements of the same netlist, so none was kept. Detailed
routing starts with 6 tracks of overflow on 6 edges. Removing them needs room at the channel
mouths, which the frozen floorplan does not give.

Sign-off
--------

The whole sign-off run of the working build passed 27 checks, with the two listed items open
(routing:top_layer, electrical:capacitance). The record check failed on two figures that moved
beyond 2%: excepted endpoints (946 against 938 recorded) and wire length (4.1015e6 against
4.2379e6 um). The record was renewed from the bench, size, placement, routing, slack, exceptions
and sdc checks of the same layout (``signoff run --only ... --record``). Cells, cell area and hold
moved with them and were renewed too. Power (63.43 against 62.75 mW) and timed endpoints stayed
within 2% and keep their recorded values.

The own checks passed on the final layout: equivalence with the RTL, scan shift and memory
self-test on the final netlist, electromigration (each pad's current adds up to the load within
0.005%), clocks (clk_core skew 0.114 ns, least SRAM lead 0.291 ns), margins, floorplan, SRAM strap
vias (2,256 shapes, each with its full array) and revision timing. ``make handoff`` wrote every
view and read each back.
