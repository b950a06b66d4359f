Run 001: flow bring-up on a stand-in core
=========================================

The floorplan, pad ring, power grid and scan scripts were brought up before the RTL existed, on a
stand-in core kept outside the repository. It had the twelve SRAMs under their real instance names,
the two test clock muxes under the real hierarchy and 36,895 cells of datapath, and it went through
synthesis, floorplan and placement.

Three faults stopped the first attempts:

- The constraint check stopped the synthesis step on a warning about an old command name in
  ``flow.sdc`` and on one that came from reading the SDC on top of itself. The SDC now uses
  ``set_sense``, and the check deletes the clocks before it reads the SDC again.
- ``FLW-0910 no pad for scan_in[0] on the south side``: synthesis had removed the scan input pads,
  which drive nothing until the chains are stitched. Every pad in ``lauderdale_chip`` is now kept.
- ``FLW-0960 core supply pads not joined to the grid ... (2 of 12 joined)``: the ring's own pad
  connection reached only the east and west pad rails, and no Vss pad at all. The ring now has VDD
  outside, and ``flow/pad_straps.tcl`` draws one strap from each core supply pad to its ring, on
  TopMetal2 to the Vdd pad's landing and on the vss rail for a Vss pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - After the fixes
   * - stage reached
     - synthesis check, then floorplan
     - detailed placement
   * - core supply pads joined
     - 2 of 12
     - 12 of 12
   * - scan chains
     - none
     - 262 to 263 flops each, 5 lockup latches
   * - setup WNS / TNS (flow constraints)
     - not timed
     - -0.510 / -7.078 ns
   * - utilization
     - not placed
     - 57.8 %

The stand-in's timing says nothing about the design and was not pursued. Global routing was not run.
