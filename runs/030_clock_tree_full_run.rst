Run 030: full run with the new clock tree
=========================================

The trees of run 027's trial 9 (buffers only, sg13g2_buf_16 kept out, slew aimed at 0.14 ns) and
the new scan stitch (each synchronizer's first stage followed by its own second stage) went through
the whole flow from the frozen RTL, with the floorplan and grid of run 026, and through a whole
``signoff run`` (50 min 24 s). Sign-off ended::

  SIGNOFF FAIL lauderdale (not signed off): 24 passed; failed: crossings, clocks, electrical;
    open: mutants, routing, record; not applicable: frozen, rebuilt, levels, faults

Crossings, the shift port skew and the gated trees' fanout passed, and failed only because their
pending rows had nothing left to hold (``nothing fails under the pending row ...: remove the row``).
One new item failed::

  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
    (at most 1e+04), u_core.u_prior_mem.u_macro/A_DOUT[22] 69.9 fF (at most 64)

Clock network
-------------

Sign-off's power table, split by ``make clock-structure``:

.. list-table::
   :header-rows: 1

   * - Part
     - Run 026 cells
     - Run 026 mW
     - Run 030 cells
     - Run 030 mW
   * - clk_core ungated tree
     - 718
     - 7.779
     - 616
     - 6.344
   * - clk_smp and clk_spi ungated trees
     - 83
     - 0.200
     - 47
     - 0.118
   * - gates (bank and SRAM)
     - 287
     - 0.658
     - 287
     - 0.562
   * - gated subtrees
     - 6,421
     - 6.527
     - 1,281
     - 2.003
   * - all
     - 7,509
     - 15.163
     - 2,231
     - 9.028

Sign-off's clock power is 9.03 mW (target 10 mW) of 30.67 mW in all. No clock cell drives more than
eight pins. Free clk_core registers sit 11 to 15 buffers below the root and gated ones 9 to 13; 141
gated trees have one level of leaf buffers, 79 two and 52 three or more. At the slow corner clk_core
reaches its registers after 2.47 ns on average with 0.231 ns of skew (run 026: 2.54 ns and 0.265
ns). The free registers alone spread by 0.177 ns, and the latest registers are bin-store link rows
of five to seven registers behind gates at the far ends of their branches.

Grid and electromigration
-------------------------

``make em-check`` passes at 1.25 times the load, with the straps still 134.4 um apart: the worst
Metal1 rail carries 28.0% of the limit at 125 C (40.0% of the 70% budget) and the worst cell pin
43.8% (62.6%), where run 026 read 70.5% and 74.2% beside the spine's clock cells. The static drop
is 0.292% on VDD (3.50 mV).

.. list-table::
   :header-rows: 1

   * - Element
     - Run 026, VDD / VSS
     - Run 030, VDD / VSS
   * - Metal1 rail
     - 70.5% / 61.7%
     - 28.0% / 29.7%
   * - Via
     - 19.7% / 23.1%
     - 12.0% / 12.9%
   * - Pad connection
     - 7.0% / 3.9%
     - 5.7% / 3.2%
   * - Cell pin
     - 74.2% / 64.6%
     - 30.7% / 43.8%

Global route overflow
---------------------

Detailed routing started with 3 tracks of overflow on the same 3 horizontal gcell edges as in run
026, between 907 and 922 um across in band B, beside the VSS TopMetal1 strap at 917 um. That
strap's via stacks take tracks at each rail they cross, and band B west carries the read traffic of
the west bin banks towards the spine. Three changes were tried at global route, each from
synthesis:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow at detailed routing
   * - 1
     - band B 1.15 shares of the free height instead of 1.1, so 342.6 um tall instead of 332.9
       um for its horizontal traffic, and bands A and C 297.9 um
     - 1 track on 1 edge, at (1663, 1958) um where the spine opens into band C, beside the
       VDD strap at 1657 um
   * - 2
     - the TopMetal1 straps moved 33.6 um east, off band B's densest columns
     - 1 track on 1 edge, at (1685, 1994) um in band C's east mouth, under the moved VDD strap
   * - 3
     - attempt 1, with repair keeping every net 15% under its capacitance limit (the fix below)
     - none: one edge over capacity in the stage's early iterations was cleared by its later
       ones

Attempt 3 is kept. Its report is the one that the route stage's hook now writes after its last
incremental route; the router writes no congestion report when nothing is over capacity, which the
hook records as a report without markers.

Prior memory output
-------------------

``A_DOUT[22]`` of the prior memory drove a buffer 350 um away, which repair had placed at the
output's 64 fF limit on estimated wires; routed, the net reached 69.9 fF. Repair now keeps every
net 15% under its limit (``CAP_MARGIN``), which the closing run 031 carries.

Own checks
----------

Every own check passed on this layout: ``make final-floorplan``, ``strap-vias``,
``final-clocks``, ``final-scan-sim`` (six chains of 1,388 and 1,389 flops, 8 lockup latches),
``final-bist-sim``, ``final-margins`` (clk_core 1.120 ns, SRAM read 1.444 ns, SRAM inputs 3.210
ns), ``final-equivalence``, ``macro-timing-netlist``, ``revision-timing`` and ``em-check``.
