Run 040: first full layout at the 133 MHz grade
===============================================

Trial d of run 038 (commits 0f5405e and 09fbfad: setup repaired to a 0.4 ns margin, the SRAM lead
aimed at 1.0 ns, the tree's skew bounded at 0.12 ns, the spine mouths kept free) went on from its
global route, which had no overflow, through detailed routing, the SRAM hold rounds and the finish
stage. The RTL is release 1.1's with the holding register, unchanged by any retiming.

Layout
------

Detailed routing left 0 router markers. The hold rounds put a delay cell in front of 23 SRAM inputs
in one round, after which every SRAM input had at least 0.121 ns of hold at fast. The final layout
holds 885,962 um2 of cells at 58.5% utilization (floorplan check bar 61%), with 2,019 clock tree
buffers and six chains of 1,390 and 1,391 flops.

Timing on the final extraction, ``make final-margins`` at both periods (slow corner, func; bist is
the same)::

  lauderdale     func   register    clk_core     1.798 ns  u_core.u_packet_decoder.u_demapper.group_max[0][8]$_DFF_P_/D
  lauderdale     func   SRAM read   clk_core     2.086 ns  u_core.u_bin_bank4.rdata[19]$_DFF_P_/D
  lauderdale     func   SRAM input  clk_core     2.639 ns  u_core.u_result_mem.u_macro/A_MEN
  lauderdale_133 func   register    clk_core     0.639 ns  u_core.u_packet_decoder.u_demapper.group_max[0][8]$_DFF_P_/D
  lauderdale_133 func   SRAM read   clk_core     0.927 ns  u_core.u_bin_bank4.rdata[19]$_DFF_P_/D
  lauderdale_133 func   SRAM input  clk_core     1.480 ns  u_core.u_result_mem.u_macro/A_MEN

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.1 at 7.5 ns (run 037)
     - Run 040 at 7.5 ns
     - Run 040 at 8.695 ns
     - Goal
   * - clk_core register margin
     - -0.383 ns
     - 0.639 ns
     - 1.798 ns
     - 0.375 ns (grade), 0.435 ns (specification)
   * - SRAM read margin
     - 0.307 ns
     - 0.927 ns
     - 2.086 ns
     - 0.375 ns
   * - SRAM input margin
     - 1.883 ns
     - 1.480 ns
     - 2.639 ns
     -
   * - least SRAM clock lead, slow / fast
     - 0.590 / 0.216 ns
     - 0.906 / 0.379 ns
     - the same
     - at least 0.69 ns at slow
   * - clk_core skew, slow / fast
     - 0.257 / 0.103 ns
     - 0.229 / 0.118 ns
     - the same
     - about 0.15 ns

The paths of run 037's list (demapper, block decoder, complex multiplier, sync tracker) all met the
grade's margin after the repair at 7.5 ns, so no RTL change was taken. A retimed variant of the log
magnitude, the block decoder and the demapper was synthesized beside this run: it brought the
synthesis estimate from 0.73 to 0.11 ns short of 7.5 ns and the prior loop from 23 to 25 cycles,
and the layout did not need it.

Sign-off
--------

Sign-off ran on this layout's results folder at both levels, the grade whole and the
specification's level with its timing, electrical, placement, routing and crossing groups, until
the fix below made both runs moot; DRC, LVS, power, IR, gate-level simulation and mutants did not
finish. Slack passed in every mode at every corner at both levels (63 of 63 items), and clocks, sdc,
constrained, exceptions, crossings, grid, antenna, placement and size passed. Electrical failed
only on the ``spi_miso`` pad's 10.25 pF in each item, and routing only on the 40 bond-pad port
pins, both with release 1.1's causes. One check failed on a fault of the layout::

  FAIL  equiv        5 of 6 items passed, 336 s
        fail clocks: 318 of 8345 registers' clocks and edges differ from the synthesised netlist:
          u_core.u_clock_reset.u_smp_por_sync.meta, u_core.u_clock_reset.u_smp_por_sync.stage, ...

The 318 registers are the sample domain. The clock tree hook moves each test clock mux's test input
up the core tree to the net whose arrival matches the core registers, and here it chose a net of a
bin store gate's tree (``clknet_0_u_core_u_packet_finder_u_bin_store__0004_``). In shift that gate
is open, so the scan shift simulation passed, but in capture the sample domain would have been
clocked through another bank's gate. The project's own equivalence check failed the same way
(NOT-EQUIVALENT, with the mux's test input as the suspect). The hook now walks up from each
candidate net through buffers and inverters and drops any net behind a clock gate (commit 6b31120).
Run 041 is the layout with that fix.

Own checks on this layout: ``final-floorplan``, ``strap-vias``, ``final-scan-sim`` and
``final-bist-sim`` passed; ``final-equivalence`` failed as above.
