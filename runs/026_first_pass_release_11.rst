Run 026: first full pass of release 1.1
=========================================

The frozen release 1.1 RTL (commit 38de10b, runs 024 and 025) went through the whole flow on the new
outline: synthesis, scan swap and stitching, the new floorplan and grid, placement, the clock tree
through the 287 clock gates, routing, the hold ECO in rounds, fill, the seal ring and the stream.
``make finish-gds`` took about 15 minutes at eight threads and the whole ``signoff run`` 38 min 38 s.
Sign-off ended::

  SIGNOFF FAIL lauderdale (not signed off): 24 passed; failed: mutants, crossings, clocks,
    electrical, record; open: routing; not applicable: frozen, rebuilt, levels, faults

Against release 1.0.1
---------------------

Release 1.0.1 figures come from runs 021 and 022, which share their final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 022)
     - Release 1.1 first pass (run 026)
   * - cells in the flow's synthesis (sign-off's count)
     - 51,986 (51,910)
     - 33,122 (33,046)
   * - registers, clock gates
     - 8,966, 12
     - 8,329, 287
   * - cells by unit
     - plan, section Size
     - plan, section Size (run 024)
   * - cell area
     - 1,057,636 um2
     - 989,140 um2
   * - die, core
     - 2,898 um square, 2,178.7 x 2,169.7 um
     - 2,818 um square, 2,098.6 x 2,090.3 um
   * - utilization (sign-off)
     - 57.9%
     - 60.8%
   * - power in the workload window, clock network
     - 63.43 mW, 16.46 mW
     - 36.99 mW, 15.16 mW
   * - static drop on VDD
     - 0.26%
     - 0.52% (6.29 mV)
   * - wire length, vias
     - 4,101,506 um, 493,610
     - 3,257,926 um, 372,357
   * - global route overflow
     - 6 tracks on 6 edges
     - 3 tracks on 3 edges
   * - clk_core skew and mean insertion delay at the slow corner
     - 0.114 ns, 2.21 ns
     - 0.265 ns, 2.54 ns
   * - worst setup, worst hold (sign-off)
     - 0.000 ns, +0.0977 ns
     - 0.000 ns, +0.0509 ns (every mode, fast)
   * - register margins at slow: clk_core, SRAM read, SRAM inputs
     - 1.574, 1.962, 2.573 ns
     - 0.776, 1.400, 2.037 ns
   * - hold ECO
     - 100 cells in two rounds
     - 89 cells in two rounds, every SRAM input at 0.120 ns or more (fast)
   * - scan chains
     - six of 1,494 or 1,495 flops
     - six of 1,388 or 1,389 flops
   * - electromigration at 1.25 times the load, worst grid wire
     - 31.8% of the limit
     - 70.5% of the limit (100.7% of the 70% budget, fails)

Power by unit, from sign-off's instance table (``scripts/power_by_unit.py``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1
     - Release 1.1
   * - clock tree buffers
     - 16.43
     - 14.51
   * - SRAM wrappers (macros, collars, read registers)
     - 7.00
     - 6.96
   * - demapper
     - 9.00
     - 2.46
   * - bin-store manager and bin store
     - 7.46
     - 1.81
   * - block decoder
     - 4.93
     - 2.32
   * - FFT engine
     - 4.38
     - 2.32
   * - complex multiplier
     - 2.37
     - 2.07
   * - sync tracker
     - 2.61
     - 0.43
   * - SPI slave, register file, result buffer
     - 2.33
     - 0.46
   * - all other units, pads and layout buffers
     - 6.92
     - 3.65
   * - total
     - 63.43
     - 36.99

The gates took the registers' own clock power from 40.2 to 16.2 mW (sign-off's sequential power).
The power target of 50 mW is met. The clock network's 10 mW is not: the tree grew from 1,424 to
7,220 buffers, because each of the 275 register-bank gates has a tree of its own and the main tree
delays its free branches to match the gated ones.

What failed
-----------

- Mutants: 25 of 30 caught against 26 (control 14 of 20, met; first copied here as 16 of 20, corrected from the run's own sign-off report). The prover now reads the design
  and set one survivor aside as equivalent. The verification note lists the survivors.
- Crossings: the stitched chain passes from the sample reset synchronizer's first stage to a
  lockup latch::

    fail reset/u_core.u_clock_reset.u_fifo_reset_sync.stage: ... stage 1 of 2
      (u_core.u_clock_reset.u_smp_reset_sync.meta) must feed one flip-flop of its own clock and
      nothing else, and feeds scan_lockup_2_2, u_core.u_clock_reset.u_smp_reset_sync.stage

- Clocks: port skew in shift at the slow corner, 1.27 ns against 1.2 ns, at the sample front end's
  gated held-word registers (3.95 ns against a mean of 2.68 ns).
- Electrical: 88 clock buffers over the fanout limit of 8, worst 46, all in the gated trees, which
  the clock tree hook builds without sink clustering. The ``spi_miso`` pad load stays listed.
- Record: eight figures moved, as intended, from release 1.0.1's record.
- Own checks: ``make em-check`` fails on the Metal1 rails (above). ``make mutant-compare`` fails,
  since no seed reaches three of the survivors.

Passed: bench, gatesim, coverage, equivalence (sign-off's and ``make final-equivalence``), rtl,
structure, placement, macros, grid, antenna, IR, power, slack in every mode at every corner,
corners, parasitics, constraints, DRC and LVS (25 of 25). The own checks ``make final-scan-sim``,
``make final-bist-sim``, ``make final-floorplan``, ``make final-clocks``, ``make final-margins``,
``make strap-vias`` (2,256 SRAM supply pin shapes with their full via arrays) and ``make
macro-timing-netlist`` (loop and pass equal at the SRAM pins of the final netlist) pass. ``make
revision-timing`` and ``make handoff`` were not run on this layout.

The global route began detailed routing with 3 tracks of overflow, all horizontal, in band B west
of the spine, and the router ended with 0 markers.
