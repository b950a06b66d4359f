Run 031: closing run of release 1.1
====================================

The frozen RTL (commit 38de10b) went through the whole flow with every change of runs 027 to 030:
the gated clock trees from buffers without sg13g2_buf_16 and with the slew aimed at 0.14 ns, the
synchronizer pairs on the scan chains, band B at 1.15 shares, repair 15% under every capacitance
limit, and the route stage's own congestion report. ``make finish-gds`` took about 16 minutes at
eight threads. The whole sign-off run, with ``--record`` so that runs/signoff.csv took this run's
figures, took 42 min 52 s and ended::

  SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 (first pass)
     - Run 031
   * - global route overflow at detailed routing
     - 3 tracks on 3 edges
     - none
   * - router markers
     - 0
     - 0
   * - hold ECO
     - 86 + 3 cells in two rounds
     - 130 + 8 cells in two rounds; every SRAM input at least 0.120 ns at fast
   * - clock tree buffers
     - 7,222
     - 1,980, none over fanout 8
   * - clk_core skew and mean insertion delay, slow
     - 0.265 ns, 2.54 ns
     - 0.257 ns, 2.42 ns
   * - least SRAM clock lead (fast)
     - 0.267 ns
     - 0.216 ns
   * - register margins at slow: clk_core, SRAM read, SRAM inputs
     - 0.776, 1.400, 2.037 ns
     - 0.776, 1.466, 3.042 ns
   * - power in the workload window, clock network
     - 36.99 mW, 15.16 mW
     - 30.88 mW, 9.10 mW
   * - static drop on VDD
     - 0.52% (6.29 mV)
     - 0.28% (3.37 mV)
   * - electromigration, worst grid wire and cell pin (share of the limit at 125 C)
     - 70.5%, 74.2%
     - 26.4%, 41.1%
   * - cell area, utilization (sign-off)
     - 989,140 um2, 60.8%
     - 884,770 um2, 58.4%
   * - wire length, vias
     - 3,257,926 um, 372,357
     - 3,225,645 um, 348,587
   * - worst hold, port skew in shift
     - +0.0509 ns, 1.27 ns
     - +0.0602 ns, 0.667 ns
   * - bench time, coverage
     - 244 s, 100% / 99.5%
     - 270 s, 100% / 99.6%
   * - mutants (all, control)
     - 25 of 30, 14 of 20 (first copied as 16 of 20; corrected from run 026's sign-off report)
     - 25 of 30, 14 of 20

Sign-off items
--------------

Three checks stay open, each under its row in signoff/pending. ``electrical``: each of the nine
capacitance items names the one pin ``u_pad_spi_miso/pad`` at 10,240 to 10,250 fF against 10,000 fF
and no other pin (report.json); run 030's second pin, the prior memory's ``A_DOUT[22]``, is gone.
``routing``: ``top_layer`` counts the 40 port pins on the bond pads. ``mutants``: 25 of 30 against
26, with the control at its bar (run 029). Crossings (18 of 18), clocks (27 of 27, port skew in shift
0.667 ns) and the fanout items pass, so their rows were removed. The record check wrote the run's
19 main figures to runs/signoff.csv, which moved from release 1.0.1's as intended (synthesized
cells 51,910 to 33,046, power 62.75 to 30.88 mW, cell, core and die area, wire length, hold, timed
and excepted endpoints), each against the figures above.

Own checks
----------

Every own check passed on this layout: ``make final-floorplan``, ``strap-vias``,
``final-clocks``, ``final-scan-sim`` (six chains of 1,388 and 1,389 flops, 8 lockup latches),
``final-bist-sim``, ``final-margins``, ``final-equivalence``, ``macro-timing-netlist`` (loops of 21
to 23 cycles and passes equal to the counters at the SRAM pins), ``revision-timing`` (worst hold
+0.060 ns under the platform's cell Liberty and +0.038 ns under the kit's later one),
``em-check`` and ``make handoff`` with every view read back.

What was not checked
--------------------

The kit's extra DRC rules were not run, and the 842 markers inside the pad cells' black boxes are
not counted, as in every earlier run. The activity for power comes from the RTL bench without cell
delays, so glitch power is left out.
