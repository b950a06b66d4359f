Run 007: test clock muxes moved up the core tree
================================================

Run 006 missed hold in shift mode at a sample port by 29 ps. In shift mode the sample and SPI
registers take clk through their test clock muxes, which the core tree drives as two of its sinks,
so these registers clocked later than the core registers by the mux and their own tree. After the
tree the means were, at the fast corner on estimated wires:

.. list-table::
   :header-rows: 1

   * - Registers under clk_scan
     - Run 006
     - Run 007
   * - core (8,555)
     - 1.194 ns
     - 1.195 ns
   * - sample (330)
     - 1.695 ns
     - 1.156 ns
   * - SPI (80)
     - 1.505 ns
     - 1.201 ns

The tester port budgets count from the mean arrival, which the core registers set, and the chain
crossings between the trees rest on lockup latches alone. ``flow/post_cts.tcl`` now moves each mux's
test input to the core tree net that leads the core registers' mean by the delay behind the mux,
taking the nearest net where several come within 20 ps, and corrects once for the new wire. The
first attempt put the SPI mux on the leaf net of bin bank 3's clock gate, which cost that SRAM
0.46 ns of its lead at the slow corner (0.29 ns left). Nets into an SRAM's clock gate, and nets with
eight loads already, are now left out, and the muxes landed on two mid-level nets of the core tree,
440 um and 673 um from them:

::

    [INFO FLW-0993] u_core.u_clock_reset.u_smp_clock_mux.u_mux test input moved to clknet_4_1_0__005_, 440 um away; its registers clock -0.008 ns after the core registers' mean
    [INFO FLW-0993] u_core.u_clock_reset.u_spi_clock_mux.u_mux test input moved to clknet_6_3_0__005_, 673 um away; its registers clock 0.050 ns after the core registers' mean

Everything else was as in run 006. Global routing left 3 tracks over the adjusted capacity on 3
gcell edges. The tightest place is in band A at the east end of the west macro column (x 1,123 to
1,152 um, y 734 to 763 um), where the oscillator and the complex multiplier crowd the mouth of the
spine. The router again cleared every signal net and left the same 205 markers on grid vias.

.. list-table::
   :header-rows: 1

   * - Figure (routed, OpenROAD extraction)
     - Run 006
     - Run 007
   * - func setup WNS / worst clk_core slack
     - 0.000 / +1.23 ns
     - 0.000 / +1.27 ns
   * - shift, bist setup WNS
     - 0.000 ns
     - 0.000 ns
   * - flow constraints setup WNS / TNS
     - -1.660 / -2.719 ns
     - 0.000 / 0.000 ns
   * - worst hold func, bist
     - +0.051 ns
     - +0.052 ns
   * - worst hold shift
     - -0.029 ns
     - +0.026 ns
   * - clk_core skew slow / fast
     - 0.093 / 0.063 ns
     - 0.305 / 0.117 ns
   * - clk_core mean insertion delay slow / fast
     - 2.24 / 0.99 ns
     - 2.27 / 1.00 ns
   * - clk_smp skew / mean, slow
     - 0.058 / 1.51 ns
     - 0.068 / 1.52 ns
   * - clk_spi skew / mean, slow
     - 0.007 / 1.49 ns
     - 0.008 / 1.48 ns
   * - SRAM lead over the earliest read register, slow / fast
     - 0.68 to 0.76 / 0.29 to 0.33 ns
     - 0.68 to 0.77 / 0.29 to 0.33 ns
   * - hold buffers, after the tree / at global route
     - 313 / 89
     - 341 / 98
   * - router markers (all on grid vias)
     - 205
     - 205
   * - fill cells
     - 160,622
     - 160,461

The wires to the muxes load their tree nets, so the registers behind clknet_6_3_0__005_ now clock
up to 0.23 ns after the core mean at the slow corner, which is where the core skew rose. Setup and
hold still met in every mode, and the flow constraints now meet too, because the lockup latch that
borrowed into the next SCD sits between two trees that now clock together.

Not checked: as in run 006, sign-off was not run, extraction used the nominal rules at both corners,
the routed netlist was not checked for equivalence, and neither KLayout's decks nor LVS ran. The
scan shift simulation was not repeated on the routed netlist.
