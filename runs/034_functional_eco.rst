Run 034: functional ECO on the release 1.1 layout
=================================================

Release 1.2 adds a holding register behind ``PASS_CYCLES_HI`` as an ECO on the routed release 1.1
database (run 031, final DEF and netlist unchanged in this build). The RTL and the bench change are
the patches in eco/, applied to a copy of the sources by ``make eco-source``.

The test
--------

``+test=pass_hold`` of the patched bench streams three SF9 packets with a wrong CRC (12 passes,
73,716 pass cycles) and reads LO and HI across the carry out of bit 15, then HI after a core reset,
a self-test and ``rst_n``. In the simulator on the release 1.1 RTL it fails::

   BENCH ERROR 20868375.0 ns [pass_hold]: HI read in pass 11, after a LO read of e8b3 at 59571 cycles: PASS_CYCLES_HI reads 0001, expected 0000
   BENCH FAIL: 3 errors in pass_hold

and on the patched RTL it passes (``make eco-test``, also in CI)::

   21251875.0 ns [pass_hold]: idle count 73716 cycles
   BENCH PASS

A copy whose holding register is cleared by ``rst_n`` instead of the datapath reset fails at the
first HI read after a core reset. The run takes about 80 s in the simulator.

The edit
--------

``scripts/eco_patch.py`` finds the 16 holding flops and their gate in the resynthesized netlist by
name and walks their inputs back until it reaches a net that the frozen netlist already carries,
matched by structure or, failing that, by function over every value of the same register outputs.
Eight cells of the gate's enable had no match and are copied. ``flow/eco_edit.tcl`` then:

- creates the 16 flops as scan flops, the gate and the 8 enable cells, and two clock buffers of the
  read gate's own master, 8 flops each;
- moves the one multiplexer pin of each counter bit 16 to 31 (found through the counter's output
  net in the register file) to the holding flop's output;
- hangs the gate on the read gate's clock net, which then has 6 loads, and its test enable on the
  read gate's scan enable net;
- splices the flops into chain 5, which holds most of the register file, between
  ``aborts[13]`` and ``aborts[7]`` on the same clock tree (no lockup latch, 112 um more wire);
- legalizes the new cells with every other cell locked, refills, and routes the 77 changed nets
  incrementally with the per-layer adjustments of the release's global route.

No cell was left without a load. The router finished with 0 markers.

.. list-table:: Frozen figures of the trial (sign-off frozen check on the edited layout)
   :header-rows: 1

   * - figure
     - trial
     - goal
   * - cells_added
     - 27
     - at most 40
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 91 (77 edited, 14 moved by the router)
     - at most 120

The clock tree item listed the 19 added clock sinks and cells, which the configuration now names
under ``except``. Fill cells are not counted.

Timing
------

The stage reports of the edited layout and of the ECO's final layout both read setup met in the
flow, func, shift and bist modes and a worst hold of 0.060 ns, as in release 1.1. The hold rounds
found no SRAM input under 0.120 ns at either corner in round 0, so they added no cell::

   0     5_route       0      -      0  3.042 0.332       0.120       0.332       0.120       0.332       0.120
   every SRAM input meets 0.12 ns of hold in every mode at every corner after round 0

Not yet run
-----------

The ECO configuration's sign-off run and the own checks on the ECO layout (scan shift, BIST,
equivalence with the resynthesized netlist, clocks, margins, EM, floorplan, revision timing, the
release comparison) and the hand-off read-back were started after this build and had not finished
when the work was landed. ``make signoff`` from a clean clone was not run. Release 1.2 is not
signed off.
