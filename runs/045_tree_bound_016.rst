Run 045: the tree at a skew bound of 0.16 ns
============================================

Run 044's placement was laid out again from the clock tree stage with the skew bound at 0.16 ns
(commit 9134051), at eight threads in a folder of its own, and moved into the build folder for
sign-off. Synthesis and placement are run 044's, byte for byte.

The tree
--------

The core tree took 501 buffers (1,093 in run 044), and the clock structure report counts 1,860
tree buffers in all (2,507 in run 044, 2,023 in release 1.3), none over fanout 8. Sign-off's power
check passed at both levels. Summed over its instance table, the power in the workload window
came to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 045, 115 / 133 MHz
     - Run 044
     - Release 1.3 (run 043)
   * - power in the workload window
     - 30.97 / 33.71 mW
     - 34.87 / 38.25 mW
     - 31.28 / 34.02 mW
   * - clock network (clock structure report)
     - 9.06 / 10.32 mW
     - 13.05 / 14.94 mW
     - 9.10 / 10.37 mW

The own clock report on the routed layout gave 0.162 ns between talking registers at slow and
0.085 ns at fast, a spread of 0.207 and 0.105 ns, and a least SRAM lead of 0.773 ns at slow and
0.300 ns at fast. The margins at 8.695 / 7.5 ns were 1.708 / 0.549 ns between registers,
2.015 / 0.856 ns for SRAM reads and 2.893 / 1.734 ns into the SRAMs.

The stream
----------

The first sign-off attempt failed LVS at both levels on its first item::

  fail gds/cells: 202232 cells differ between the GDS and the database: ANTENNA_1
    (sg13g2_antennanp) is not at (2127.12, 1449.63) in the GDS, ...

The stage folder had been built one level deeper than the build folder. The stream merge finds
the cells' LEF through paths relative to the objects folder, which the flow writes when it makes
that folder, and from the deeper folder they pointed under /var. KLayout warned 77 times ("Macro
not found in LEF file ... creating dummy macro") and placed every cell at its DEF location without
its size, so every cell in a flipped row stood one row height too low. The merge was run again in
the build folder (0 warnings, the flipped cells at their rows), the finished stream rebuilt, and
the finish stage now fails on any such warning (``make merge-check``, commit 580501c). Run on the
merge log of the bad stream, it stops with::

  Warning: Macro not found in LEF file: sg13g2_antennanp - creating dummy macro ...
  MERGE CHECK FAIL: the stream merge placed cells without their LEF

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` was started again on the mended stream and stopped after
55 minutes, once the own checks had ended: the grade's level had finished every check but drc,
and the specification's level every check but drc and mutants (whose RTL and benches are run
044's). Every finished check passed or was open on a listed item, LVS included. The own checks all
passed except the timing under the kit's later cell views, which missed in shift at slow at both
levels::

  lauderdale      kit      shift slow               -0.044    0.201

The path is ``spi_miso`` in shift: the flop launches on the falling edge of the 40 ns scan clock
and the pin's output delay is 10 ns, so about 8.8 ns remain for the clock's arrival, the flop and
the pad's 4.66 ns. The flow's repair cannot move the clock arrival, and had left the path at
0.000 ns under the platform's cell views. The clock tree hook aims the SPI registers' shift clock
at the core registers' mean, and this layout's tap had them 0.086 ns after it (3.56 ns at the
flop); release 1.3's tap had them 0.223 ns ahead (3.45 ns), with 0.11 ns of slack.

A trial with the SPI registers aimed 0.25 ns ahead of the core mean, from the same placement at
eight threads, took a tap 937 um from the SPI mux, 0.223 ns ahead. It left ``spi_miso`` 0.34 ns of
slack in shift, no negative slack in any of the 36 sessions of the timing under both cell
revisions (worst hold +0.044 ns under the kit's views), 0.177 ns between talking registers at slow
and the same single track of global route overflow. The hook now aims so (commit a7517cf), and
run 046 is that trial's layout.
