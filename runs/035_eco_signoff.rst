Run 035: first whole sign-off of the release 1.2 ECO
===================================================

``make eco-signoff`` ran on the ECO layout of run 034 in the local build (release 1.1 final DEF
and netlist of run 031 unchanged), eight layout threads, with ``--record`` added to the ECO level's
sign-off arguments so that runs/signoff.csv took its figures. It took 72 min 11 s. The sign-off
configuration was signoff/lauderdale_eco.toml as committed before this run, in the patched copy of
the sources, with results given by path.

Sign-off
--------

::

  SIGNOFF FAIL lauderdale_eco (not signed off): 25 passed; failed: mutants, equiv; open: routing,
    electrical; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, goals
     - pass: 27 cells added, 0 removed, 0 resized, 0 moved, 91 nets rerouted (goals 40, 0, 0, 120)
   * - design, size, structure, placement, antenna, grid, parasitics, macros, lvs, drc
     - pass; 0 router markers, 0 DRC markers with seal ring and fill
   * - bench, coverage, gatesim, rtl
     - pass: 17 of 17 (``test=pass_hold`` among the extra runs), 100% of lines and 99.6% of
       branches on the patched RTL; rtl passes against the patched RTL
   * - slack, corners, clocks, sdc, constrained, exceptions, crossings
     - pass: setup 0.000 ns (the borrowing lockup latch), hold +0.060 ns, port skew 0.667 ns
   * - power, ir
     - pass: 30.89 mW, 9.11 mW in the clock network, 0.28% drop
   * - electrical, routing
     - open on the listed ECO rows: ``u_pad_spi_miso/pad`` alone in the nine capacitance items,
       the 40 bond-pad port pins on TopMetal2
   * - mutants
     - fail, unlisted: 25 of 30 (bar 26), control 16 of 20. The draw is release 1.1's mutant for
       mutant (register file lines shifted by the patch), and the survivors are the same, 13, 23,
       25, 26, 27 and 91, 92, 94, 102
   * - equiv
     - error: 44 of 8,357 registers' next states undecided, all products of the complex multiplier
       (``re_im`` and ``im_im``, bits 6 to 27), after the check's full time (30 minutes at
       patience 3)
   * - lock
     - not applicable: the copy has no lock beside it. ``make eco-source`` now checks that the copy's
       limits, bench and test files are the release's byte for byte, which the release level's lock
       check compares
   * - record
     - not applicable: 19 figures written for ``lauderdale_eco``

Own checks in the patched copy
------------------------------

``xcheck``, ``final-equivalence`` (the equivalence checker: equivalent, about 25 minutes with the resynthesis'
stages as hints), ``final-scan-sim`` and ``final-bist-sim`` (pass from an unknown and a random
start), ``em-check``, ``final-clocks``, ``final-margins`` (clk_core register margin 0.776 ns, as in
release 1.1), ``revision-timing``, ``final-floorplan`` and ``strap-vias`` passed. ``handoff`` built
and read back every view but failed its constraints check: sign-off's report lists its inputs by
path inside the project, and the ECO's final DEF lay outside the patched copy, so the report held no
digest for it. ``make eco-compare`` passed: power +0.01%, clock power +0.04%, IR 0.00%, cell area
+0.13%, every EM share and every margin at slow unchanged but shift register 16.682 to 16.675 ns.

What was found and changed
--------------------------

- The new flops were clocked at 2.659 to 2.669 ns at slow, past the latest register of run 031
  (2.567 ns; clk_core skew 0.257 ns grew to 0.359 ns). The gate stood by the read gate, 150 um from
  its flops: its output reached 2.405 ns against the read gate's 2.279 ns, and the buffers added
  0.26 ns. The edit now puts the gate between its buffers. A trial build of the changed edit, from
  the edit to the finished stream in 6 min 47 s, clocked the new flops at 2.51 to 2.52 ns at slow
  on its final layout, within the release's spread; clk_core skew 0.257 ns (latest register
  2.568 ns), setup met and hold 0.060 ns in every mode, no SRAM hold cell needed.
- The resynthesized patched netlist differs from the release's in every unit (the multiplier has
  3,924 cells against 3,820), so its products are built otherwise than the release's cells that
  the ECO keeps. Synthesizing the patched RTL following the release's recorded operator choices
  (230 of 238 operators built as recorded) gave the same netlist byte for byte; the release's run,
  repeated with the recording, gave the release's netlist byte for byte. The item is listed as
  ``lauderdale_eco:equiv:registers`` (a 'tool:' row): the own equivalence check proves the whole
  final netlist equal to the patched RTL, and with the release's synthesis stages as further hints
  it took about 6 minutes; ``make signoff`` now gives it both.
- The mutation item is listed as ``lauderdale_eco:mutants:all`` with release 1.1's cause.
- The hand-off's constraints check: the patched copy's build/flow/lauderdale is now a link to the
  ECO's build, so sign-off reads the ECO's layout by the release's own relative paths. A sign-off
  run of the slack check through the link recorded the ECO's final DEF, and the hand-off's
  constraints check then passed (12 readings without warnings, slack within 0.00 ps).
