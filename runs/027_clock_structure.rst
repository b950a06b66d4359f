Run 027: clock tree structure and power
=======================================

Run 026 had 7,222 clock tree cells against 1,424 in release 1.0.1, 15.16 mW in the clock network
against the specification's 10 mW, and 88 tree cells over the fanout limit of 8. We counted the
trees of run 026 by part and role before changing anything, found the cause, and then built trees
at the clock stage from the placement of the current flow until one met the power target with the
skew of run 026 or better.

Census of run 026
-----------------

``make clock-structure`` walks each tree from its root (the clk pad, and the two test clock muxes
for the sample and SPI clocks) and writes every tree cell with its level, the tree it serves (a
root's clock, or the clock gate above it) and the fanout that it drives. With sign-off's instance
power table of run 026 the parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Role
     - Cells
     - mW
   * - clk_core ungated tree
     - fanout
     - 640
     - 7.149
   * - clk_core ungated tree
     - delay (one load)
     - 78
     - 0.630
   * - clk_smp and clk_spi ungated trees
     - all
     - 83
     - 0.200
   * - bank gates
     - gate
     - 275
     - 0.630
   * - SRAM gates
     - gate
     - 12
     - 0.028
   * - gated subtrees
     - fanout
     - 841
     - 4.183
   * - gated subtrees
     - one load
     - 5,580
     - 2.344
   * - all
     -
     - 7,509
     - 15.163

The main tree did not cause the count. 5,324 of the single-load cells were sg13g2_inv_8, each
driving one register behind a gate, and 88 of their drivers had up to 46 of them. The clock tree
hook builds the gated trees in the flow's clock stage before that stage's own steps, and the first
of those steps clones every inverter that drives registers, one copy per register, so that the main
tree is not built across an inverted clock. The gated trees had been built with inverters at their
leaves, so every leaf inverter became eight. Free registers sat 14 to 16 cells below the root and
gated ones 9 to 15.

Trials at the clock stage
-------------------------

Each trial rebuilt the clock stage from the same placement. Power is the typical-corner estimate of
``make clock-power`` on placement wires, with the workload activity of run 026's sign-off; on run
026's final layout that estimate reads 15.9 mW where sign-off read 15.16 mW, so it runs about 5%
high. Skew and insertion delay are those of ``make cts`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree cells
     - Estimate (mW)
     - clk_core skew, mean insertion (ns)
   * - run 026
     - as built
     - 7,222
     - 15.9
     - 0.265, 2.54 (final layout)
   * - 1
     - gated trees from buffers only
     - 1,960
     - 13.10
     - 0.121, 2.50
   * - 2
     - 1, and gated trees without sg13g2_buf_16
     - 2,292
     - 13.18
     - 0.143, 2.71
   * - 3
     - 2, and the slew at the registers aimed at 0.14 ns (library pace 0.084 ns)
     - 1,797
     - 10.85
     - 0.178, 2.26
   * - 4
     - 3, with the gated trees built from sg13g2_buf_2 and sg13g2_buf_4 and set back to those sizes
       after the main tree
     - 2,598
     - 9.54
     - 1.024, 2.50
   * - 5
     - one call for the roots and all gate outputs, no gate latencies, 0.14 ns
     - 1,840
     - 10.43
     - 1.009, 2.86
   * - 6
     - 5 without the slew aim
     - 1,986
     - 11.31
     - 1.041, 3.38
   * - 7
     - gated trees first, no gate latencies, the tree builder balancing
     - 2,601
     - 12.59
     - 0.316, 2.65
   * - 8
     - 7, with the gated trees' sizes set back
     - 2,601
     - 9.33
     - 1.113, 2.66
   * - 9
     - 3, with sg13g2_buf_16 kept out of every tree until the trees stand
     - 1,944
     - 9.72
     - 0.177, 2.68
   * - 10
     - 9, and sg13g2_buf_8 kept out too
     - 2,157
     - 8.01
     - 0.195, 3.78

Trial 1 is the cause removed: the gated trees took only buffers and the count fell by 5,262. The
power fell less, because the main tree's build resized the cells behind the gates as well, to the
largest buffer (1,252 sg13g2_buf_16 in trial 1, whatever sizes the gated trees had been built with).
The gated subtrees then drew 3.3 mW, two thirds of it the buffers' internal power. Trials 4 and 8 set
the gated trees back to the sizes they were built and measured with, which left the gated registers
0.5 to 1 ns apart from the free ones: the main tree balances them by that resizing. Trials 5 to 7
gave up the gates' own latencies and let the tree builder balance everything; skew rose to 0.3 to
1.0 ns. Two further trials built the main tree with the sinks' insertion delays ignored; the SRAMs
then lost their lead (-0.29 ns) and the stage's clock report stopped them.

Trial 9 is kept: sg13g2_buf_16 is kept out of both tree builds and the slew at the registers is
aimed at 0.14 ns, so that leaves drive eight registers from sg13g2_buf_2 and sg13g2_buf_4. The
estimate falls to 9.72 mW (9.3 mW at sign-off's scale), skew is 0.177 ns at slow and 0.122 ns at
fast, no cell drives more than eight pins, and setup after the clock stage is met in func and bist,
as in run 026. Trial 10 saves another 1.7 mW but adds 1.1 ns of insertion delay, which the SPI and
sample ports pay (setup -1.95 ns in shift).

What was not checked here
-------------------------

These are clock-stage figures on estimated wires. The power, skew, port skew and slew of record
come from the full run that follows, with sign-off's parasitics and activity.
