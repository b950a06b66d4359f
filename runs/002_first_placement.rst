Run 002: first placement of the RTL
===================================

The whole RTL (commit 32e14b5) synthesized to 54,104 cells, 9,156 of them registers, against the
planned 31,000. The outline script sized the core from the measured area, so the core came out
2,172 um square instead of 2,050, with bands of 340.6 um between the macro rows. The flow met setup
under its own constraints, but the functional mode failed:

::

    IO_BOND_u_pad_spi_miso/pad (bondpad_70x70)    8.70   12.15   -3.45 (VIOLATED)
    u_core.u_clock_reset.frame_blocked$_SDFFE_PP0P_/D  8.35    8.55   -0.21 (VIOLATED)
    u_core.u_prior_mem.test_addr[2]$_DFF_PN0_/RESET_B  8.40    9.07   -0.67 (VIOLATED)

All three started at ``rst_n`` under its bound of one core period. The bond pad's pin has no Liberty
view and became an endpoint of that unbounded ``-from`` exception, and synthesis had folded the
reset synchronizers' test bypass so that ``rst_n`` reaches every reset tree combinationally, which is
the asynchronous assertion. Both bounds in ``func.sdc`` now end at the clocks (``rst_n`` at two core
periods, since the pin stays low for 1 us, and ``bist_start`` at one), which keeps them off the bond
pads.

.. list-table::
   :header-rows: 1

   * - Figure (func mode, slow corner, estimated wires)
     - Before
     - After
   * - setup WNS
     - -3.452 ns
     - 0.000 ns (clk_core +0.74 ns)
   * - setup TNS
     - -9.263 ns
     - 0.000 ns
   * - worst hold (fast corner, before the clock tree)
     - -0.598 ns
     - -0.598 ns

Hold is not repaired before the clock tree; its worst ends are SRAM data inputs, whose hold
requirement at the fast corner is about 0.9 ns. The sign-off early check failed only on the input
drivers, which no port entry of the sign-off configuration names yet.
