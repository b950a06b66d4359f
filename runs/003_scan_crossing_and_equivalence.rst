Run 003: a lockup latch across two port clocks, and equivalence
===============================================================

With the RTL at 52,222 cells, the functional mode failed by one path only:

::

    Startpoint: scan_lockup_5_5 (negative level-sensitive latch clocked by clk_smp)
    Endpoint: u_core.u_spi_slave.u_status_sync.meta[2]$_DFF_PN0_ (clocked by clk_spi)
    -0.80   slack (VIOLATED)

Chain 5 had run from a sample-domain tree straight into an SPI-domain tree through a lockup latch.
The scan input of a flop is timed in every mode, and no functional constraint bounds clk_smp against
clk_spi, since no data path joins them. The stitch script now follows each sample or SPI tree with a
stretch of the core tree, so a chain only crosses between clk and one port clock, and those crossings
are bounded already.

The first equivalence run of the placed netlist failed at the scan outputs and at registers whose
SCE pins read the scan_en pad. The checker treats pads as boxes, so the constant ``scan_en: 0`` on
the port never reached the flops behind the pad. The netlist copy for the check now ties the SCE
pins of the swapped flops and the scan_out pads' inputs to one tie-low net, as the RTL has them, and
the check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - func setup WNS / TNS
     - -0.795 / -0.795 ns
     - 0.000 / 0.000 ns
   * - worst clk_core setup slack
     - +0.68 ns
     - +0.72 ns
   * - shift and bist setup WNS
     - 0.000 / -0.795 ns
     - 0.000 / 0.000 ns
   * - lockup latches
     - 7
     - 9
   * - equivalence of the placed netlist
     - not equivalent
     - equivalent (exit 0)
   * - floorplan check
     - not run
     - pass (utilization 57.1 %, chains 1,491 to 1,492)

Left unchecked: the equivalence holds the inserted scan logic off, so the chains themselves rest on the
floorplan check's trace and on the scan shift simulation, which was not run here. Hold, the clock
tree and routing were not run, so the placement overflow (0.0995) is the only congestion figure.
