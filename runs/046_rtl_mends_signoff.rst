Run 046: the mended RTL, laid out and signed off at both levels
===============================================================

Run 045's trial with the SPI registers' shift clock aimed 0.25 ns ahead of the core registers'
mean (commit a7517cf) was laid out from run 044's placement at eight threads, in a folder at the
build folder's depth, to the finished stream (20 min 1 s), and moved into the build folder. The
stream merge found every cell's LEF (``make merge-check``). ``make signoff SIGNOFF_ARGS=--record``
then ran both levels side by side with the own checks in 69 min 58 s, and ended with exit status 0, on the sources of commit
a7517cf, in this checkout and not from a clean clone. Its final DEF has SHA-1 3433f57d48ede8f503205a2a535464c6dd29f2b6.

Sign-off
--------

::

  SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN lauderdale_133 (not signed off): 23 passed; open: bench, coverage, mutants,
    gatesim, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every open item is a listed one, with the same causes as in release 1.3: the 40 bond-pad port pins
(``routing:top_layer``), the ``spi_miso`` pad's 10.25 pF (``electrical``), ``mutants:all``
(25 of 30 with one proved equivalent and one set aside, 16 of 20 in control), and at the grade the locked bench's ``test=meet`` with the gate-level runs, coverage and
mutation check that it stops. Coverage at the specification's level counted 100% of 2,577 lines and 99.64% of 1,114 branches. The record
check is not applicable because the run wrote the record.

Own checks
----------

Every own check passed, each on run 046's final layout and netlist:

- four-state check, self-test result order at both periods (``make bist-status``), equivalence of
  the final netlist with the RTL (equivalent)
- scan shift through the six chains (1,391 and 1,392 flops, 8 lockup latches) and the memory
  self-test on the final netlist from an unknown and a random start; each test after the first
  held ``bist_done`` low for 5,124 cycles, and it rose 5,131 cycles after the pin was raised and
  5,495 after the SPI frame's request (5,128 and 5,492 in run 043)
- clock report, margins, and timing under both standard-cell revisions at both periods (36
  sessions, none negative; worst hold +0.067 ns under the platform's views and +0.044 ns under
  the kit's later ones; ``spi_miso`` in shift at slow 0.34 ns)
- floorplan and scan targets (58.5%), the Via4 arrays on all 2,256 SRAM supply pin shapes
- electromigration on the grade's current tables, with the six pads of each net adding up to the
  load within 0.004%
- hand-off: abstract, netlists, supplies, SPEF at each corner (42 unannotated drivers, none on a
  routed net), timing model (106 figures a corner within 0.00 ps of flat timing) and each level's
  constraints (12 readings a level within 0.00 ps of that level's sign-off slack)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - 115 MHz
     - 133 MHz
     - Release 1.3 at 115 / 133 MHz (run 043)
   * - clk_core register margin
     - 1.855 ns
     - 0.696 ns
     - 1.827 / 0.668 ns
   * - SRAM read margin
     - 2.030 ns
     - 0.871 ns
     - 2.061 / 0.902 ns
   * - SRAM input margin
     - 2.864 ns
     - 1.705 ns
     - 2.491 / 1.332 ns
   * - least SRAM clock lead, slow / fast
     - 0.789 / 0.300 ns
     - the same
     - 0.894 / 0.373 ns
   * - clk_core skew between talking registers, slow / fast
     - 0.177 / 0.090 ns
     - the same
     - 0.193 / 0.096 ns
   * - clk_core spread over all registers, slow / fast
     - 0.214 / 0.105 ns
     - the same
     - 0.245 / 0.127 ns
   * - worst hold (sign-off)
     - +0.067 ns
     - +0.067 ns
     - +0.066 ns
   * - port skew in shift
     - 0.576 ns
     - 0.576 ns
     - 0.454 ns
   * - power in the workload window
     - 31.00 mW
     - 33.74 mW
     - 31.28 / 34.02 mW
   * - clock network power
     - 9.04 mW
     - 10.30 mW
     - 9.10 / 10.37 mW
   * - IR drop at the workload
     - 0.34% (4.12 mV)
     - 0.38% (4.60 mV)
     - 0.36% / 0.40%
   * - electromigration at 1.25 times the grade's load (cell pin, grid wire, via, pad)
     -
     - 46.4%, 32.0%, 15.5%, 6.2%
     - 50.1%, 32.4%, 15.9%, 6.3%
   * - cell area at the first placement and final, utilization
     - 824,090 and 888,337 um2, 58.5%
     - the same
     - 828,181 and 892,021 um2, 58.6%
   * - core tree buffers; all clock tree buffers
     - 501; 1,860
     - the same
     - 631; 2,023
   * - hold cells at SRAM inputs
     - 65 in two rounds
     - the same
     - 25 in one round
   * - bench CPU time, twelve runs
     - 240 s
     - 263 s
     - 457 / 514 s

Against release 1.3 the layout has less power and clock power at both clocks, less IR drop at
133 MHz, less cell area, more register margin and SRAM input margin, and less skew between
talking registers, at 0.177 ns still above the grade's 0.15 ns. It gives up 0.031 ns of SRAM
read margin, 0.105 ns of SRAM lead at slow (0.199 ns above release 1.1's 0.590 ns, where the grade
asks for 0.1 ns) and 0.122 ns of port skew in shift, the cost of the SPI registers' earlier shift
clock (0.576 ns against 1.2 ns allowed). Against release 1.1 at 115 MHz: power 31.00 against 30.88 mW (+0.4%), IR drop 0.34% against 0.28% and cell area 888,337 against 884,770 um2 (+0.4%) are still above release 1.1, each within its limit; clock power (9.04 against 9.10 mW) and electromigration are kept.

The global route left one track of overflow on one gcell edge beside bin bank 5, as in runs 042
to 045, and detailed routing ended with 0 markers. The hold rounds needed a second round for one
SRAM input (0.119 ns at fast after the first).
