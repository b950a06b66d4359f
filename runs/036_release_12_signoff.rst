Run 036: release 1.2 from a clean clone
=======================================

Release 1.2 is commit ae0f2a2 (tag ``release-1.2``). It was cloned into a clean folder beside the
locked limits, with an empty build folder and an empty HOME, and ``make signoff`` ran once with
eight layout threads. It took 230 min 52 s and ended with exit status 0. The machine was shared for
part of the run: CI on a clean clone of the same commit for its first 46 minutes, and a probe of
sign-off's equivalence check (below) for 69 minutes while the ECO was judged, so the ECO level's
DRC took 4,841 s against 2,565 s in run 032. The sign-off command was version 1.6d.

Release 1.1, rebuilt
--------------------

The final DEF, the final netlist and the synthesized netlist are byte for byte those of run 031
(MD5 f8593fc2..., 9c732999..., cc5be361...). Sign-off ended::

  SIGNOFF OPEN lauderdale (not signed off): 27 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults

The lock check passed beside the locked limits, the record check 21 of 21. The open items are
release 1.1's listed three, with the same texts: ``u_pad_spi_miso/pad`` alone in the nine
capacitance items, the 40 bond-pad port pins on TopMetal2, and mutants 25 of 30 (control 16 of 20
with the tests added in run 033). Every own check and the hand-off read-back passed. The twelve
bench runs took 430 s while CI shared the machine.

The ECO
-------

``make eco-source eco-final`` applied the patches, resynthesized the patched copy (33,232 cells,
8,345 registers), edited the release 1.1 database and finished it. The edit's log::

  [INFO FLW-0941] 16 multiplexer pins move from the counter to the holding register
  [INFO FLW-0942] 0 cells left without a load removed:
  [INFO FLW-0943] chain 5: 1394 elements, 16 flops added between u_core.u_register_file.aborts\[13\]$_DFF_PN0_
    and u_core.u_register_file.aborts\[7\]$_DFF_PN0_ (112.1 um more wire)

The incremental route left 0 router markers. The SRAM hold rounds found every SRAM input at 0.120 ns
of hold or more at fast in every mode and added nothing (round 0). Sign-off of the ECO level ended::

  SIGNOFF OPEN lauderdale_eco (not signed off): 26 passed; open: mutants, equiv, routing, electrical;
    not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, goals
     - pass: 27 cells added, 0 removed, 0 resized, 0 moved, 92 nets rerouted (goals 40, 0, 0,
       120); ports, pins, pin order, outline, placement, clock tree and TopMetal1 and TopMetal2
       unchanged, the 19 clock tree changes all under ``except``
   * - design, size, structure, placement, antenna, grid, parasitics, macros, lvs, drc
     - pass; 0 DRC markers with seal ring and fill
   * - bench, coverage, gatesim, rtl
     - pass: 17 of 17 with ``test=pass_hold`` (the runs took 468 s while the probe below shared the machine); 100% of lines, 99.6% of branches on the patched RTL
   * - slack, corners, clocks, sdc, constrained, exceptions, crossings
     - pass: setup 0.000 ns (the borrowing lockup latch) and hold +0.060 ns at worst, port skew
       0.667 ns in shift
   * - power, ir
     - pass: 30.89 mW, 9.11 mW in the clock network, 0.28% drop
   * - electrical, routing
     - open on the listed ECO rows, as release 1.1: ``u_pad_spi_miso/pad`` alone, the 40 bond-pad
       port pins
   * - mutants
     - open on the listed ECO row: 25 of 30, control 16 of 20, the same survivors as release 1.1
   * - equiv
     - open on the listed ECO row: 44 of 8,357 registers undecided, the products ``re_im`` and
       ``im_im`` of the complex multiplier, as in run 035
   * - lock
     - not applicable, no lock beside the copy; ``make eco-source`` found the copy's limits, bench
       and test files equal to the release's
   * - record
     - pass, 21 of 21 against the ``lauderdale_eco`` rows of run 035

Own checks in the patched copy, on the ECO's final netlist and layout, all passed:
``xcheck``; ``final-equivalence`` (equivalent); ``final-scan-sim`` from an unknown and a random
start (chain 5 now 1,405 flops with its 5 lockup latches, the other five 1,388); ``final-bist-sim``
(passes and names each corrupted SRAM); ``em-check``; ``final-clocks``; ``final-margins``;
``revision-timing`` (hold +0.060 ns under the platform's cell Liberty, +0.038 ns under the kit's
later one); ``final-floorplan``; ``strap-vias``; ``handoff`` (44,823 instances, 45,495 routed nets,
constraints within 0.00 ps of sign-off's slack). ``make eco-compare`` passed::

  figure                               before          after    change  rule
  power_mw                            30.8835        30.8896    +0.02%  within 2%
  clock_power_mw                       9.1050         9.1110    +0.07%  within 2%
  ir_drop_pct                          0.2807         0.2807    +0.00%  within 2%
  cell_area_um2                   884770.3872    885937.0464    +0.13%  within 2%
  hold_slack_ns                        0.0602         0.0602    +0.00%  listed

Every electromigration share is unchanged, and every margin at slow but clk_spi's register margin
(6.879 to 6.877 ns) and the shift register margin (16.682 to 16.683 ns).

Clock arrivals at slow, from the ECO's final DEF with extracted wires (the final-clocks script's
timing, with the 16 new flops listed by an ad hoc query of that session): clk_core spans 2.310 to
2.568 ns over 7,946 registers (release 1.1: 2.310 to 2.567 ns over 7,930), skew 0.257 ns; the new
flops are clocked at 2.514 to 2.522 ns; the latest register is release 1.1's
``cfg_timeout[43]`` at 2.5676 ns. At fast clk_core skew is 0.103 ns.

The close-up picture of the ECO (README) was drawn by ``make eco-image`` from this run's final DEF:
27 added cells, 16 moved multiplexer pins, 77 nets.

Retries of the 'tool:' rows
---------------------------

Each 'tool:' row of signoff/pending was tried again with sign-off 1.6d:

- ``routing:top_layer`` (both levels): the routing check of this run reports the same 40 port pins
  on the bond pads' TopMetal2; ``make final-floorplan`` finds nothing else above Metal5.
- ``mutants:all`` (both levels): the check's mutant netlist (``mutated.v`` of its CI run on the
  release commit) was built with the extra bench, and ``test=reset_stopped`` run on it with no
  mutant on (``+signoff_mutant=150``). It fails on the design as in run 029::

    BENCH ERROR 426106.2 ns [reset_stopped]: SMP_DROPS after rst_n with smp_clk stopped: register 06 reads 4, expected 0
    BENCH ERROR 429556.2 ns [reset_stopped]: IRQ_STATUS after rst_n with smp_clk stopped: register 03 reads 8, expected 0
    BENCH FAIL: 3 errors in reset_stopped

  so the run still cannot join the extra bench.
- ``lauderdale_eco:equiv:registers``: this run's equiv check left the same 44 registers undecided
  in 2,441 s. A probe configuration, equal to the ECO's but with patience 10 in place of 3, ran the
  equiv check alone on the same layout (``--only equiv``, its own folder): after 4,147 s it left 35
  of the 44 undecided (``im_im[10]`` to ``im_im[14]`` and 30 more). More time settles a few product
  bits and not the rest, so the row stands; the probe configuration was not committed, since the
  release level's configuration sets the patience that the ECO's includes.
