Run 041: the 7.5 ns layout judged at both levels
================================================

Run 040's flow with the fix of commit 6b31120 (a test clock mux is fed only from the ungated core
tree) was run again from the floorplan, in a build folder of our own, through the finished stream
with seal ring and fill. The RTL is release 1.1's with the holding register. The whole sign-off
run then judged the layout at both levels, each with ``--record``, so that runs/signoff.csv now
holds rows for ``lauderdale`` and ``lauderdale_133`` from this layout, and every own check ran on
it. It is not a clean-clone run.

Layout
------

The sample domain's test clock mux now takes its clock from a net of the core tree
(``clknet_6_7__f__005_``, 238 um away; its registers clock 0.124 ns after the core registers'
mean in shift). Global routing had no overflow, detailed routing left 0 router markers, and one hold
round put a delay cell in front of 22 SRAM inputs, after which each had at least 0.120 ns at fast.
The first placement holds 828,181 um2 of cells and the final layout 58.5% of the core.

Sign-off
--------

Both runs took about two hours side by side on a machine shared with a CI run. They ended::

  SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL lauderdale_133 (not signed off): 23 passed; failed: coverage, mutants, gatesim;
    open: bench, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

At the grade, the gate-level runs of ``test=meet`` failed on the synthesized and the final netlist
from every start, on the same case as the RTL run, and coverage and the mutation check stopped
because a run fails::

  ERROR coverage     1 of 2 items passed, 1590 s
          error run: run test=meet of lauderdale_tb does not pass: BENCH FAIL: 4 errors in meet, ...
  ERROR mutants      0 of 1 items passed, 2947 s
          error run: with no mutant on, run test=meet of lauderdale_tb does not pass on the RTL ...

Their rows (``lauderdale_133:gatesim:*/test=meet``, ``coverage:run``, ``mutants:run``) were listed
after this run, with the RTL's coverage and mutants judged in full at the specification's level
(100% of lines, 99.6% of branches; 25 of 30 and 16 of 20 with the same survivors as release 1.1).

Slack passed in every mode at every corner at both levels (63 of 63 items), and so did clocks, sdc,
constrained, exceptions, crossings, equiv, rtl, lvs, grid, antenna, placement and coverage. The
open items at each level are release 1.1's (the 40 bond-pad port pins, the ``spi_miso`` pad's
10.25 pF, the mutation check), and at the grade ``test=meet`` in the bench and in the gate-level
runs, whose last case the faster transform no longer loses (interface note, section Core clock
and cycle-counted times).

Own checks
----------

Every own check passed: ``final-equivalence`` (equivalent), ``final-scan-sim`` and
``final-bist-sim`` on the final netlist, ``final-floorplan`` (58.5%, chains of 1,390 and 1,391
flops), ``strap-vias``, ``final-clocks``, ``final-margins`` and ``revision-timing`` at both periods
(36 sessions, no negative slack; worst hold +0.071 ns under the platform's cell views and +0.043 ns
under the kit's later ones), and ``em-check`` on the grade's current tables. The hand-off views
were not built.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - 115 MHz
     - 133 MHz
     - Goal
     - Release 1.1 at 115 MHz
   * - clk_core register margin
     - 1.743 ns
     - 0.584 ns
     - 0.435 ns, 0.375 ns
     - 0.776 ns
   * - SRAM read margin
     - 2.076 ns
     - 0.917 ns
     - 0.375 ns at 133 MHz
     - 1.466 ns
   * - SRAM input margin
     - 2.627 ns
     - 1.468 ns
     -
     - 3.042 ns
   * - least SRAM clock lead, slow / fast
     - 0.905 / 0.379 ns
     - the same
     - 0.69 ns at slow
     - 0.590 / 0.216 ns
   * - clk_core skew, slow / fast
     - 0.241 / 0.122 ns
     - the same
     - about 0.15 ns
     - 0.257 / 0.103 ns
   * - power in the workload window
     - 31.12 mW
     - 33.86 mW
     - 50 mW
     - 30.88 mW
   * - clock network power
     - 9.07 mW
     - 10.33 mW
     - 10 mW, 11.6 mW
     - 9.10 mW
   * - IR drop at the workload
     - 0.35%
     - 0.39%
     - 1.6%
     - 0.28%
   * - worst electromigration share at 1.25 times the load (cell pin, grid wire)
     -
     - 48.2%, 32.5%
     - 70%
     - 41.1%, 26.4%
   * - port skew in shift
     - 1.117 ns
     - the same
     - 1.2 ns
     - 0.667 ns
   * - cell area, utilization
     - 888,541 um2, 58.5%
     - the same
     - about 999,000 um2 at the first placement; 61%
     - 884,770 um2, 58.4%
   * - bench CPU time, twelve runs
     - 366 s
     - 400 s
     - 40 s
     - 259 s (run 032)

The grade misses one target: clk_core skew of 0.241 ns at slow against about 0.15 ns. At 115 MHz
four figures are worse than release 1.1's, each within its limit: power (+0.8%), IR drop (0.35%
against 0.28%), port skew in shift (1.117 ns against 0.667 ns, of 1.2 ns allowed) and cell area
(+0.4%). The repair at 7.5 ns upsizes cells, and the deeper tree (2.68 ns mean insertion at slow
against 2.42 ns) with the larger SRAM lead moves the port registers' clocks; both are for the
next layout. The tree's
skew bound brought the estimate after the tree from 0.186 to 0.156 ns (run 038), but extraction
adds about 0.07 ns, and a tighter bound of 0.06 ns built the same tree (trial f below). Every
register and SRAM margin is met with room at both periods, so the skew costs no target but its own.

Trial f
-------

From this run's placement, the tree was built again with the skew bounded at 0.06 ns instead of
0.12 ns. It came out the same: 0.172 ns at slow and 0.094 ns at fast on estimated wires, 2,019
buffers, the same lead. The bound is not what sets the skew; the gated trees, which the hook
balances by a negative latency at each gate, and the spread of leaf wires after extraction are
the next places to look.
