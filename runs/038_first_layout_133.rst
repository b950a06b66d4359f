Run 038: first layout at the 133 MHz grade
==========================================

The release 1.3 RTL (release 1.1's with the ``PASS_CYCLES_HI`` holding register) was synthesized
and laid out with every stage at 7.5 ns, on release 1.1's die, pad ring, macro rows and grid. We
judged the clock tree and the global route in trials from one synthesis, each from the stage that
its change touched, and took the last of them on to detailed routing.

Synthesis
---------

Synthesis at 7.5 ns gave 34,043 cells, 8,345 of them registers (33,122 and 8,329 at 8.695 ns in
release 1.1). Its layout estimate missed the clock by 0.73 ns with ideal clocks and by 0.02 ns with
trees. Its own path report is pessimistic (longer wires, less repair), and its worst paths were the
log magnitude's window sum (-1.79 ns), the complex multiplier's products (-1.65 ns) and the block
decoder's prior words (-1.65 ns)::

  Note: [FLOW-040] 34043 cells, 8345 of them registers, area 3255466.6; the clock of 7.50 ns is
    missed by 0.73 ns, at clk_core, by an estimate of the layout

After placement and the repair of the clock tree stage, none of these paths was under the grade's
0.375 ns margin.

Placement and area
------------------

The first placement holds 828,181 um2 of cells (the grade's budget is about 999,000 um2, release
1.1's final layout 884,770 um2), at 57.2% utilization of the core, with six chains of 1,390 and
1,391 flops. After the clock tree and its repair at a 0.4 ns setup margin, 877,535 um2.

Clock tree trials
-----------------

Each trial built the tree on the same placement; figures are the project's clock report on
estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core skew slow / fast
     - Mean insertion, slow
     - Least SRAM lead slow / fast
     - Tree buffers
   * - base
     - release 1.1's settings (lead aimed at 0.8 ns)
     - 0.186 / 0.207 ns
     - 2.56 ns
     - 0.676 / 0.250 ns
     - 1,907
   * - a
     - skew bounded at 0.12 ns
     - 0.134 / 0.182 ns
     - 2.82 ns
     - 0.729 / 0.303 ns
     - 1,984
   * - b
     - a, and the lead aimed at 1.0 ns
     - 0.157 / 0.146 ns
     - 2.85 ns
     - 0.880 / 0.347 ns
     - 2,016
   * - c
     - b, and setup repaired to a 0.4 ns margin
     - 0.156 / 0.148 ns
     - 2.85 ns
     - 0.884 / 0.347 ns
     -
   * - d
     - c, with the spine mouths kept free (below), from the floorplan
     - 0.171 / 0.095 ns
     - 2.97 ns
     - 0.913 / 0.359 ns
     - 2,019

Release 1.1 built 0.590 ns of lead at slow at its least macro (bin bank 3) and 0.216 ns at fast,
with 1,980 tree buffers. Trial a lost 0.68 ns in shift mode at ``spi_miso``, whose falling-edge
register in the SPI domain reached the tree's new depth; trials b and c kept it at -0.10 ns on
estimated wires, and trial d at +0.10 ns on the global routes.

Global route
------------

The base run and trial c overflowed at the same place: three vertical gcell edges at (1663 to
1678, 1951 to 1966) um, where the spine opens into band C beside bin bank 5's top corner and its
pin escapes, under the VDD strap at 1657 um::

  global route overflow: 3 tracks on 3 gcell edges
    vertical   capacity  17 usage  18  (1663.2, 1951.2) - (1670.4, 1958.4)
    vertical   capacity   7 usage   8  (1670.4, 1951.2) - (1677.6, 1958.4)

Release 1.1 met the same corner in run 030. Trial d keeps cells out of a 40 by 20 um box, a soft
blockage for global placement, at every corner where the spine opens into a band beside a macro's
pin edge (``SPINE_MOUTH`` in the flow settings), and its global route had no overflow.

On the global routes of trial d, in func mode at slow, no clk_core endpoint was under 0.45 ns of
slack. The worst in every mode was the lockup latch ``scan_lockup_5_4``, which borrows, and
``spi_miso`` in shift mode at +0.10 ns.

Not run here: detailed routing and sign-off of these trials; trial d went on to detailed routing
(see the run table).
