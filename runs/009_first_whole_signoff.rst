Run 009: first finish stage and first whole sign-off run
========================================================

The flow's finish stage (``make final``) was added, and it took the route of run 008 (same RTL, same
settings, the same database to the bit) to the final DEF, netlist and merged stream, without seal
ring or fill. The whole sign-off run on that layout took 46 minutes. Before it could read the layout
at all, the configuration had to name the pad ring: the kit's pad cells, corners and fillers and the
flow platform's bond pad are not among the views that sign-off loads for the kit, so each is now a
macro with the LEF and GDS that the layout was made with, the kit's Liberty per corner and a
behavioural model in the repository (``views/``).

These checks passed, some failing only on a pending row that nothing failed under any more: bench,
gatesim, equiv, rtl, structure, placement, macros, grid, antenna, lvs, corners, parasitics, slack,
clocks, power, ir, mutants, coverage and goals. Five things failed:

::

    fail unlisted/func: 5366 crossings with no [[crossing]] entry: bist_start (asynchronous) to
      u_core.u_bist_sequencer.u_start_sync.meta (clk_core), rst_n (asynchronous) to
      u_core.u_smp_frontend.phase_q[3] (clk_smp) ...
    fail input_delay/func: smp_chan[0], smp_chan[1], smp_data[0] and 12 more: [3.558, 15.56] ns
      against the pin edge at slow_1p08V_125C (min at most 2, max at least 14)
    fail top_layer: 40 nets above Metal5: bist_done on TopMetal2 at 2793.000 828.000 um ...
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
    fail rule/M2Fil.h: 49 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'

- Crossings had no list yet. Listing them showed a real fault in the netlist: synthesis had merged
  each reset synchronizer's test bypass with rst_n (an a21o of ``stage`` and rst_n), so the raw
  reset reached every register's reset pin in functional mode, and the SPI status synchronizer's
  first stage fed a scan lockup latch.
- The sample, SPI and tester port budgets counted from the mean clock arrival at the registers,
  while the limits hold pad ports to the clock at its pin. The difference is the tree's insertion
  delay, 1.55 to 2.29 ns.
- The routing check counts the 40 port pins on the bond pads' TopMetal2 as nets above Metal5. No
  routed signal wire is above Metal5 (Metal1 0 um, Metal5 999,860 um, TopMetal1 and TopMetal2 0).
- The tri-state ``spi_miso`` pad sees its own 0.25 pF pad pin on top of the 10 pF board load, and
  its delay tables end at 10 pF.
- DRC found only the density rules of the unfilled stream (98 markers); 842 markers where each
  bond pad meets its I/O cell are noted by sign-off and not counted.

The power of the workload window (207 us of the workload run, with the demapper iterating on the
full store) was 63.5 mW, 16.9 mW of it in the clock network. The static drop was 0.269% (3.2 mV),
against the limit of 1.6% at this load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
   * - setup slack, every mode and corner
     - 0.000 ns (a scan lockup latch, by time borrowing)
   * - hold slack, worst
     - +0.060 ns (fast corner)
   * - clock arrival clk_core (slow)
     - 2.29 ns
   * - port skew
     - 0.676 ns
   * - utilization
     - 57.9%
   * - power
     - 63.5 mW
   * - static IR drop
     - 0.269%
   * - router markers, LVS
     - 0, clean
   * - line and branch coverage
     - 98.9%, 97.6%
   * - mutants
     - 26 of 30, 14 of 20

Run 010 carries the fixes for the first two; the routing and capacitance items stay listed with
their reasons, and the fill comes with the finished stream.
