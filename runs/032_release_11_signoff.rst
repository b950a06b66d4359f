Run 032: release 1.1 from a clean clone
=======================================

Release 1.1 is commit 3bbe90a (tag ``release-1.1``). It was cloned into a clean folder beside the
locked limits, with an empty build folder and an empty HOME, and ``make signoff`` ran once with
eight layout threads (the default). It took 61 min 33 s and ended with exit status 0: the flow
reached the finished stream in about 14 minutes, the whole sign-off run took 38 minutes, and the own
checks and the hand-off views the rest. Sign-off ended::

  SIGNOFF OPEN lauderdale (not signed off): 27 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, grid, parasitics
     - pass
   * - bench
     - pass, 17 of 17; the twelve runs took 259 s (270 s in run 031)
   * - equiv, rtl, gatesim, coverage
     - pass; 100% of lines, 99.6% of branches
   * - slack, corners, clocks, constrained, sdc, exceptions, crossings
     - pass; setup 0.000 ns and hold +0.060 ns at worst, port skew 0.667 ns in shift
   * - electrical
     - open, listed: the nine capacitance items each name ``u_pad_spi_miso/pad`` alone
   * - routing
     - open, listed (``top_layer``, the 40 bond-pad port pins); 0 router markers
   * - mutants
     - open, listed: 25 of 30 against 26, control 14 of 20
   * - macros, lvs, drc, power, ir, goals
     - pass; 30.88 mW with 9.10 mW in the clock network, 0.28% drop, die 7,941,124 um2
   * - record
     - pass, 21 of 21 against runs/signoff.csv as renewed from run 031

The final DEF and the final netlist are byte for byte those of the closing run 031, and so is the
synthesized netlist. Every figure of sign-off's report equals run 031's but the bench time. The two
finished streams differ in their bytes but compare equal object by object (KLayout's
``strmcmp``, exit 0 with no difference reported).

Every own check that ``make signoff`` runs after sign-off passed: ``final-equivalence``
(equivalent), ``final-scan-sim`` and ``final-bist-sim`` on the final netlist, ``em-check``,
``final-clocks``, ``final-margins``, ``revision-timing``, ``final-floorplan``, ``strap-vias`` and
``handoff`` with every view read back, the constraints check included.

CI (``.ci/run`` on a clean clone of commit 09d0eb9, the release commit with documents after it)
passed in 39 min 44 s while this run shared the machine, and on a clean clone of commit 7780541,
with this record, in 17 min 42 s.
