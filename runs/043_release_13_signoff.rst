Run 043: release 1.3 from a clean clone
=======================================

Commit 85d6937 was cloned into a clean folder, with an empty build folder and an empty HOME, and
``make signoff SIGNOFF_ARGS=--record`` ran once with eight layout threads and six cores for each
sign-off level. It took 152 min 15 s (9,135 s) and ended with exit status 0. The two levels ran
side by side while the own checks ran. The sign-off command was version 1.6d.

The clone had no locked limits beside it, so the whole run's lock check reads N/A at both levels.
With the lock copied beside the clone afterwards, ``signoff run --only lock`` passed at both levels
(3 of 3 items each) and ``signoff lock`` passed.

The layout is run 042's, byte for byte: the final DEF has the same SHA-1 (5b461af3...), so every
figure of run 042's own reports holds for this run too. The release commit adds this record,
run 042's, the documents and runs/signoff.csv, which this run wrote, to 85d6937. Its RTL,
constraints, flow, tools and sign-off configuration are 85d6937's.

Sign-off
--------

::

  SIGNOFF OPEN lauderdale (not signed off): 25 passed; open: mutants, routing, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN lauderdale_133 (not signed off): 22 passed; open: bench, coverage, mutants,
    gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open item is on the list of open items with its cause. At the specification's level they
are release 1.1's three. At the grade they are those three and ``test=meet`` with its consequences,
whose rows were first listed after run 041 and are now judged by a whole run. The record check is
not applicable because the run wrote the record (19 figures a level).

Lines of the reports for the open items::

  OPEN  routing      5 of 6 items passed, 1693 s
          fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2713.000 808.000 um, ...
  OPEN  electrical   19 of 28 items passed, 723 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
          (at most 1e+04)
  OPEN  mutants      1 of 2 items passed, 7247 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  OPEN  bench        16 of 17 items passed, 1691 s                       (lauderdale_133)
          fail run/test=meet: BENCH FAIL: 4 errors in meet, after: BENCH ERROR 18322312.5 ns
          [meet]: PACKET_LOSSES after a realign that came too late reads 0, expected 1
  OPEN  gatesim      22 of 24 items passed, 4643 s                       (lauderdale_133)
          fail synth/test=meet: fails from seed1, seed2, seed3, ones: ...
          fail final/test=meet: fails from seed1, seed2, seed3, ones: ...

The 'tool:' rows (``routing:top_layer`` at both levels and ``mutants:all``) failed again as before
with this version. Coverage and the mutation check stop at the grade because ``test=meet`` fails;
at the specification's level coverage counted 100% of lines and 99.6% of branches, and mutants
caught 25 of 30 and the control 16 of 20.

Own checks
----------

Every own check and the hand-off read-back passed:

- four-state check, equivalence of the final netlist (equivalent), scan shift through the six
  chains (1,390 and 1,391 flops, 7 lockup latches) and the memory self-test on the final netlist,
  each from an unknown and a random start
- clock report (below), margins and revision timing at both periods (36 sessions; worst hold
  +0.066 ns under the platform's cell views and +0.047 ns under the kit's later ones)
- floorplan and scan targets (58.6%), the Via4 arrays on all 2,256 SRAM supply pin shapes
- electromigration on the grade's current tables, with the six pads of each net adding up to the
  load within 0.004%
- hand-off: abstract, netlists, supplies, SPEF at each corner (41 unannotated drivers, none on a
  routed net), timing model (106 figures a corner within 0.00 ps of flat timing), and each level's
  constraints (12 readings a level, within 0.00 ps of that level's sign-off slack)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - 115 MHz
     - 133 MHz
     - Release 1.1 at 115 MHz (run 031)
   * - clk_core register margin
     - 1.827 ns
     - 0.668 ns
     - 0.776 ns
   * - SRAM read margin
     - 2.061 ns
     - 0.902 ns
     - 1.466 ns
   * - SRAM input margin
     - 2.491 ns
     - 1.332 ns
     - 3.042 ns
   * - least SRAM clock lead, slow / fast
     - 0.894 / 0.373 ns
     - the same
     - 0.590 / 0.216 ns
   * - clk_core skew between registers that talk, slow / fast
     - 0.193 / 0.096 ns
     - the same
     - not measured
   * - clk_core spread over all registers, slow / fast
     - 0.245 / 0.127 ns
     - the same
     - 0.257 / 0.103 ns
   * - worst hold (sign-off)
     - +0.066 ns
     - +0.066 ns
     - +0.060 ns
   * - port skew in shift
     - 0.454 ns
     - the same
     - 0.667 ns
   * - power in the workload window
     - 31.28 mW
     - 34.02 mW
     - 30.88 mW
   * - clock network power
     - 9.10 mW
     - 10.37 mW
     - 9.10 mW
   * - IR drop at the workload
     - 0.36% (4.31 mV)
     - 0.40% (4.78 mV)
     - 0.28%
   * - electromigration at 1.25 times the grade's load (cell pin, grid wire, via, pad)
     -
     - 50.1%, 32.4%, 15.9%, 6.3%
     - 41.1%, 26.4%, 11.6%, 5.7%
   * - cell area, utilization
     - 892,021 um2, 58.6%
     - the same
     - 884,770 um2, 58.4%
   * - hold cells at SRAM inputs
     - 25
     - the same
     - 138
   * - bench CPU time, twelve runs
     - 457 s
     - 514 s
     - 259 s (run 032)

At 115 MHz three release 1.1 figures are not kept, each within its limit: power (+1.3%), IR drop
(0.36% against 0.28%) and cell area (+0.8%). The layout is repaired at 7.5 ns, which upsizes cells
and lengthens wires (3.38 against 3.23 m), and run 042's power recovery changed no cell. The port
skew in shift is now better than release 1.1's. The grade's skew target of about 0.15 ns is
missed, at 0.193 ns between talking registers (run 042).
