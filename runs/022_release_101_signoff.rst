Run 022: release 1.0.1, ``make signoff`` from a clean clone
===========================================================

``make signoff FLOW_THREADS=8`` from a fresh clone of commit e5caccf, with an empty build folder,
on this machine: synthesis, layout to the final database with the SRAM hold ECO in rounds, the
finished stream with seal ring and fill, the whole sign-off run with the record check against
runs/signoff.csv, the project's own checks (now with ``revision-timing`` and ``strap-vias``) and
the hand-off views with their read-back checks. It took 75 minutes 34 seconds (4,534 s). A CI run of the same
commit on another clean clone ran alongside for ten minutes of the sign-off run, after its bench. ``make signoff`` ended
with exit status 0: every own check passed.

The final DEF and the final netlist are byte for byte those of run 021 (equal SHA-256), and so
are the ECO's rounds and the global route overflow (6 tracks on 6 gcell edges).

Sign-off's lines for the open items and the verdict:

::

    PASS  bench        17 of 17 items passed, 37 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    OPEN  electrical   19 of 28 items passed, 123 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    PASS  slack        63 of 63 items passed, 142 s
    OPEN  routing      5 of 6 items passed, 733 s
            fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2793.000 828.000 um, ...
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  power        5 of 5 items passed, 1554 s
    PASS  ir           2 of 2 items passed, 1678 s
    PASS  lvs          25 of 25 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 2649 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lauderdale (not signed off): 28 passed; open: routing, electrical; not applicable:
      frozen, rebuilt, levels, faults

The record check passed against the record renewed from run 021. The ``top_layer`` row was run
again with sign-off 1.6d and still counts the 40 bond-pad port pins. Both open items stay listed
in signoff/pending with these figures, and so do the project's own rows for the cell count and the
bench time (54 s here, against the 40 s aim).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (release 1.0)
     - Run 022 (release 1.0.1)
   * - synthesized cells (sign-off's count)
     - 52,130
     - 51,910
   * - worst setup slack
     - 0.000 ns (lockup latch borrowing)
     - 0.000 ns (lockup latch borrowing)
   * - worst hold slack
     - +0.078604 ns (shift, fast)
     - +0.097676 ns (every mode, fast)
   * - SRAM input hold, fast (ECO report)
     - +0.114 ns
     - +0.122 ns
   * - cell area, utilization
     - 1,047,794 um2, 57.7%
     - 1,057,636 um2, 57.9%
   * - wire length, vias
     - 4,237,940 um, 492,571
     - 4,101,506 um, 493,610
   * - power, IR drop on VDD
     - 62.75 mW, 0.28%
     - 63.43 mW, 0.26%
   * - bench
     - 44 s
     - 54 s

Own checks and views
--------------------

Every own check gave the figures of run 021: the final netlist is equivalent to the RTL, scan
shift and the memory self-test pass from an unknown and a random start, electromigration passes
(each net's six pads bring in 65.65 mA against a load of 65.65 mA), the clocks (least SRAM lead
0.291 ns), the margins (clk_core 1.574 ns), the floorplan, the SRAM strap vias (2,256 shapes) and
the timing under both cell revisions (the same 18 figures as run 021, none negative). ``make
handoff`` wrote every view and read each one back:

::

    HANDOFF CHECK PASS: abstract: SIZE 2898 by 2898 um as the DIEAREA, 44 pins for 44 ports, 40 signal
      pins on TopMetal2 at their bond-pad centres, ...
    HANDOFF CHECK PASS: netlist: 1 modules, 62990 instances with the same cells and connections as 6_final.v
    HANDOFF CHECK PASS: supplies: every supply pin of 222659 instances is on its supply: ...
    HANDOFF CHECK PASS: parasitics: 63664 routed nets; slow_1p08V_125C 40 unannotated drivers, none on a
      routed net; ...
    HANDOFF CHECK PASS: timing model: at 10 pF: slow_1p08V_125C 106 figures within 0.01 ps, ...
    HANDOFF CHECK PASS: constraints: 12 readings without warnings, worst setup and hold slack within
      0.00 ps of sign-off's
    HANDOFF CHECK PASSED: /work/rel101/build/handoff

