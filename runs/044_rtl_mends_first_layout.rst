Run 044: the two RTL mends, first layout
========================================

Commit 21531a8 mends two defects of release 1.3's RTL. The sync tracker compared the silence timer
with ``CH_TIMEOUT`` for equality, so a limit written below the silence already counted was met only
when the 24-bit timer wrapped, 146 ms later at 115 MHz. The comparison is now ``>=``. The self-test
sequencer changed ``bist_busy``, ``bist_done`` and ``bist_fail`` on one edge, and the status byte
takes them through one synchronizer per bit, so a byte could show ``BIST_DONE`` 1 with the new
test's ``BIST_FAIL`` 0 or ``BIST_BUSY`` 1. The results now change three cycles apart (interface
note, section Memory self-test), and ``READY`` three cycles apart from ``BIST_BUSY``. No other count
in the RTL is compared for equality with a limit that the host writes.

The new tests fail on release 1.3's RTL and pass on the mended RTL at 8.695 and 7.5 ns:

- extra bench ``test=timeout_lower`` (``CH_TIMEOUT`` lowered from 240 to 6 units after 27 units of
  silence)::

    BENCH ERROR ... CH_STATE of channel 0 reads 00000006 4 units after CH_TIMEOUT was lowered
      below the silence, expected SEARCH (1)
    BENCH FAIL: 3 errors in timeout_lower

  On the mended RTL channel 0 is in SEARCH at the first poll, 1.5 units after the write at
  8.695 ns and 1.8 units at 7.5 ns, with ``ABORTS`` 1 and ``IRQ_STATUS`` bit 4.
- ``make bist-status``, first error of 21 at both periods::

    edge 573: READY goes 0 with BIST_BUSY moves 001 over this edge and the two before
    edge 5697: BIST_DONE of the status word goes 1 with BIST_BUSY moves 001 and BIST_FAIL moves
      000 over this edge and the two before

The mended sequencer keeps ``bist_done`` low for the test's 5,124 cycles, as the locked netlist
self-test bench requires. An earlier version of the mend lowered ``bist_done`` at the start and
raised it three cycles after the end (5,127 cycles low); the locked bench's RTL run passed it within
its four-cycle tolerance, but the netlist bench counts exactly 5,124, so ``bist_done`` now falls
three cycles into the test instead.

Layout
------

The whole flow ran again from synthesis at 7.5 ns with the release's settings, in 15 min 51 s at
eight threads. The flow's synthesis reported 33,563 cells (34,043 for release 1.3's RTL) and
sign-off counted 33,487. Setup was met in every
mode after routing, hold at +0.056 ns, with one track of global route overflow on one gcell edge
and 0 router markers, as in release 1.3.

``make signoff SIGNOFF_ARGS=--record`` then ran both levels side by side and the own checks in
70 min 57 s::

  SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical
  SIGNOFF OPEN lauderdale_133 (not signed off): 23 passed; open: bench, coverage, mutants,
    gatesim, routing, electrical

Every open item was a listed one (mutants 25 of 30 with one set aside and one proved equivalent,
coverage 100% of 2,577 lines and 99.64% of branches). Every own check passed except the timing
under the kit's later cell views, which missed by 0.006 ns in shift at slow at the ``spi_miso``
port at both levels.

The clock tree
--------------

The layout lost what release 1.3 had gained in power:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 044, 115 / 133 MHz
     - Release 1.3 (run 043)
   * - power in the workload window
     - 34.87 / 38.25 mW
     - 31.28 / 34.02 mW
   * - clock network power
     - 13.05 / 14.94 mW
     - 9.10 / 10.37 mW
   * - IR drop
     - 0.40% / 0.45%
     - 0.36% / 0.40%
   * - core tree buffers (clock structure report)
     - 1,093, of them 613 delay buffers
     - 631, of them 75 delay buffers
   * - clk_core skew between talking registers, slow / fast
     - 0.175 / 0.092 ns
     - 0.193 / 0.096 ns

The tree builder met the skew bound of 0.12 ns on this placement by padding the leaves: levels 11
to 14 of the core tree held 472 buffers of fanout one, and the free registers sat 2.2 levels deeper
than in release 1.3. Release 1.3's tree had stopped at 0.157 ns under the same bound. Two trials
from this run's placement, to the clock tree stage with its estimates, gave:

.. list-table::
   :header-rows: 1

   * - Skew bound
     - Core tree buffers
     - Talking registers, slow
     - Spread, slow
   * - 0.12 ns (this run)
     - 1,093
     - 0.113 ns
     - 0.125 ns
   * - 0.16 ns
     - 501
     - 0.117 ns
     - 0.155 ns
   * - none
     - 488
     - 0.156 ns
     - 0.166 ns

At the estimates the bound of 0.12 ns bought 0.004 ns between talking registers for 592 buffers.
The bound is now 0.16 ns, near the skew of the tree that release 1.3 built under 0.12 ns, and
run 045 lays the chip out again from this run's placement. Run 044's layout and its records stay
outside the repository; its sign-off figures above are from its two reports.
