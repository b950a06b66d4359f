Run 048: the layout to the kit's extra and recommended rules, signed off at both levels
=======================================================================================

The layout of run 047 was built again from the floorplan at eight threads, in a folder at the
build folder's depth, with the core ring's TopMetal1 wires (east and west) back at 3 um apart and
its TopMetal2 wires (south and north) at 5 um, the pad straps at most 28 um wide and the finish
stage's fill space check (commits f619fc1 and a03510b), and moved into the build folder. Every one
of the 184,693 cell instances of the merged stream stands where run 046 placed it, and the merged
stream's Metal1 to Metal5 and Via1 to TopVia1 equal run 046's shape for shape (an XOR of each
layer left no area). TopMetal1, TopVia2 and TopMetal2 differ, in the ring and the pad straps. The
hold rounds repeated run 046's (64 SRAM inputs under 0.12 ns, 64 cells, then one), global routing
left the same one track of overflow beside bin bank 5, and detailed routing ended with 0 markers.
The finish stage took out 50, 30 and 8 cells of Metal2, Metal3 and Metal4 fill that stood closer
than 0.42 um to another.

``make signoff SIGNOFF_ARGS=--record`` then ran both levels side by side with the own checks in
91 min 3 s, with the kit's extra DRC rules on at both levels (commit 3d72d14), and ended with exit
status 0, on the sources of commit a03510b, in this checkout and not from a clean clone. Its final
DEF has SHA-1 4b2d0072281c9369d7560c2d3a0c198ba83c5bad.

Sign-off
--------

::

  SIGNOFF OPEN lauderdale (not signed off): 26 passed; open: mutants, routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN lauderdale_133 (not signed off): 23 passed; open: bench, coverage, mutants,
    gatesim, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The drc lines of the report, the same at both levels but for the time (3,717 s at the grade)::

  PASS  drc          3 of 3 items passed, 3723 s
          note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every open item is a listed one, with the same causes as in run 046: the 40 bond-pad port pins
(``routing:top_layer``), the ``spi_miso`` pad's 10.25 pF (``electrical``), ``mutants:all`` (25 of
30 with one proved equivalent and one set aside, 16 of 20 in control), and at the grade the locked
bench's ``test=meet`` with the gate-level runs, coverage and mutation check that it stops. Coverage
at the specification's level counted 100% of lines and 99.64% of branches. The run wrote the
record, whose 19 figures a level equal run 046's, so runs/signoff.csv is unchanged.

Own checks
----------

Every own check passed, each on run 048's final layout and netlist, among them ``make wide-space``
(no TopMetal2 line wider than 5 um with less than 5 um of space over more than 50 um). The clock
report, the margins at both periods and the timing under both standard-cell revisions (36
sessions, none negative, worst hold +0.067 ns and +0.044 ns) gave run 046's figures to the
picosecond, and so did the scan-shift and self-test simulations of the final netlist. The hand-off
views were read back, with the timing model within 0.00 ps of flat timing and each level's
constraints within 0.00 ps of its sign-off slack. The worst output slack of func at slow, on
``scan_out[0]``, is 2.581 ns at 115 MHz and 1.386 ns at 133 MHz (2.578 and 1.383 ns in run 046),
the one timing figure read that moved.

Figures that changed against run 046
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 046
   * - IR drop at the workload, VDD, 115 / 133 MHz
     - 4.17 mV (0.35%) / 4.66 mV (0.39%)
     - 4.12 mV (0.34%) / 4.60 mV (0.38%)
   * - IR drop at the workload, VSS, 115 / 133 MHz
     - 3.77 mV / 4.20 mV
     - 3.66 mV / 4.08 mV
   * - electromigration at 1.25 times the grade's load (cell pin, grid wire, via, pad)
     - 46.3%, 32.0%, 15.5%, 6.0%
     - 46.4%, 32.0%, 15.5%, 6.2%
   * - pads against the load
     - within 0.002%
     - within 0.004%
   * - bench CPU time, twelve runs, 115 / 133 MHz
     - 258 / 303 s
     - 240 / 263 s
   * - drc time at each level
     - 3,723 / 3,717 s with the extra rules
     - without the extra rules

The pad straps of the south and north sides, now 28 um wide against 40 um, raise the drop a little.
The east straps (15 um on TopMetal2 for VDD, 18 um on TopMetal1 for VSS) are narrower than 28 um
because the other net's wires leave them no more room. Power, clock power, the power
breakdown, margins, skew, lead, hold, cell area and utilization are run 046's.
