Run 019: full Via4 arrays on the flipped SRAMs' VDD! pins
==========================================================

Run 014 found that the six flipped SRAMs (MX, FS in the DEF) reach their 64 short ``VDD!`` pin
shapes with 18 Via4 cuts each, where the unflipped ones get 48. This run moves the Metal5 straps of
those six macros so that every supply pin shape of every SRAM gets the whole via array that its
width allows, and adds a check that counts the cuts on every shape. The floorplan was rebuilt from
the synthesized netlist of the current build and taken through placement. Nothing was routed.

Cause
-----

The SRAM grid was one pdngen macro grid for all twelve macros, with Metal5 straps 4 um wide at a
40 um pitch and an offset of 12 um, VSS first. pdngen counts that offset from the bottom edge of
each instance and takes no account of its orientation. Every macro therefore got its straps at the
same heights over its bottom edge (VSS at 12, 52, 92, 132 and 172 um, VDD at 32, 72, 112 and
152 um), while the pins of a flipped macro are mirrored. In a 512x64 SRAM the 64 short ``VDD!``
shapes run from 0 to 38.825 um in the LEF, and from 152.515 to 191.34 um over the bottom edge once
the macro is flipped. The VDD strap centred at 152 um covers only the lowest 1.485 um of them:

::

    - via4_5_2810_1485_3_6_480_480 + VIARULE via4Array + CUTSIZE 190 190 ... + ROWCOL 3 6  ;
    - via4_5_2810_4000_8_6_480_480 + VIARULE via4Array + CUTSIZE 190 190 ... + ROWCOL 8 6  ;

The first array sits on each of the 384 short shapes of the flipped macros, the second wherever a
strap crosses a shape over its whole width. The ``VDD!`` periphery of a flipped macro still reached
the grid, also through its four full-height ``VDD!`` shapes, so the supply check and sign-off passed.

Fix
---

``flow/pdn.tcl`` now defines one macro grid per SRAM. For each instance it reads the ``VDD!``,
``VDDARRAY!`` and ``VSS!`` shapes on Metal4 from the master's pins and places them with the
instance's transform, then takes the strap offset nearest 12 um at which

- every supply shape lies under the whole width of at least one strap of its own net,
- no strap of a shape's net overlaps it only in part,
- the number of straps is that of the 12 um grid (nine on a 512x64 macro, six on the 256x16), and
- every strap stays 9.5 um or more from the signal pins on the macro's Metal2 pin edge.

Width, pitch and the order of the nets are unchanged. The offset stays 12 um on the six unflipped
macros and becomes 14.515 um on the six flipped ones, whose VDD strap over the short ``VDD!`` shapes
then runs from 152.515 to 156.515 um and meets each of them over its whole 4 um:

::

    [INFO FLW-0967] u_core.u_bin_bank0.u_macro (MX): Metal5 straps from 14.515 um
    [INFO FLW-0967] u_core.u_bin_bank2.u_macro (R0): Metal5 straps from 12.000 um
    [INFO FLW-0967] u_core.u_result_mem.u_macro (R0): Metal5 straps from 12.000 um

On a flipped macro the straps now sit at 14.515 to 174.515 um, and the top VSS strap keeps 14.6 um
from the signal pins, against 9.7 um on an unflipped macro. No other via of the grid changed: the
DEF has the same number of every via, except that the 384 arrays of 3 by 6 cuts became arrays of
8 by 6. The nested-via cleanup in ``flow/post_pdn.tcl`` removed the same two vias as before, and
the supply check passed:

::

    [INFO FLW-0966] 2 grid vias inside larger vias of their own net removed
    [INFO FLW-0965] 12 core supply pads strapped to the ring
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO FLW-0961] all 12 core supply pads joined to the grid

The check
---------

``scripts/sram_strap_vias.py`` reads a DEF with the technology LEF and the SRAMs' LEFs. It places
every supply pin shape of every SRAM, counts the Via4 cuts of its own net inside it, and groups the
shapes by orientation, cell and pin with the least and the most cuts on one shape. Its rule is that
every supply shape lies under at least one Metal5 strap of its own net, and carries for each strap
of its net that overlaps it the full array that the via rule via4Array fits into the shape's width
by the strap's whole width (0.19 um cuts at a 0.48 um pitch). A 2.81 um shape under a 4 um strap
must therefore get 6 by 8, that is 48 cuts. A strap that overlaps a shape in part is held to the
same 48. A cut of the other net inside a shape also fails the check. It exits with 1 on a fault, and
with 2 when it cannot read its inputs or finds no SRAM, no via rule or no Via4 cut. The LEFs are
those of ``VIEW_LEFS`` in ``flow/views.mk``. The full list may be given, and a placed SRAM whose
LEF is missing stops the check.

::

    python3 scripts/sram_strap_vias.py 2_floorplan.def --lef sg13g2_tech.lef \
      --lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef

On the floorplan of release 1.0 it fails (its final DEF gives the same figures):

::

    orientation  cell                             pin        instances  shapes  least  most  required   short
    FS           RM_IHPSG13_1P_512x64_c2_bm_bist  VDD!       6          408     18     192   48 to 192  384
    ...
      u_core.u_bin_bank0.u_macro FS VDD! (1136.930 1239.300) (1139.740 1278.125): 18 cuts, 48 required; VDD straps overlap it by 1.485 um
    FAIL 384 faults on 2256 supply pin shapes

On this run's floorplan and placement it passes:

::

    FS           RM_IHPSG13_1P_512x64_c2_bm_bist  VDD!       6          408     48     192   48 to 192  0
    PASS 2256 supply pin shapes carry their full via arrays

Before and after
----------------

Via4 cuts per supply pin shape. Release 1.0 is its floorplan, this run the rebuilt floorplan. The
total counts every cut on the shapes of that row.

.. list-table::
   :header-rows: 1

   * - Orientation, cell
     - Pin
     - Shapes
     - Cuts per shape, release 1.0
     - Cuts per shape, run 019
     - Total, release 1.0
     - Total, run 019
     - Short, release 1.0
     - Short, run 019
   * - FS, 512x64 (6)
     - ``VDD!``
     - 408
     - 18 to 192
     - 48 to 192
     - 11,520
     - 23,040
     - 384
     - 0
   * - FS, 512x64 (6)
     - ``VDDARRAY!``
     - 384
     - 144
     - 144
     - 55,296
     - 55,296
     - 0
     - 0
   * - FS, 512x64 (6)
     - ``VSS!``
     - 408
     - 240
     - 240
     - 97,920
     - 97,920
     - 0
     - 0
   * - N, 512x64 (5)
     - ``VDD!``
     - 340
     - 48 to 192
     - 48 to 192
     - 19,200
     - 19,200
     - 0
     - 0
   * - N, 512x64 (5)
     - ``VDDARRAY!``
     - 320
     - 144
     - 144
     - 46,080
     - 46,080
     - 0
     - 0
   * - N, 512x64 (5)
     - ``VSS!``
     - 340
     - 240
     - 240
     - 81,600
     - 81,600
     - 0
     - 0
   * - N, 256x16 (1)
     - ``VDD!``
     - 20
     - 48 to 144
     - 48 to 144
     - 1,344
     - 1,344
     - 0
     - 0
   * - N, 256x16 (1)
     - ``VDDARRAY!``
     - 16
     - 96
     - 96
     - 1,536
     - 1,536
     - 0
     - 0
   * - N, 256x16 (1)
     - ``VSS!``
     - 20
     - 144
     - 144
     - 2,880
     - 2,880
     - 0
     - 0

The placement ran on the new floorplan (42 s), and the floorplan and scan check passed on it
(utilization 57.2%, six chains of 1,494 or 1,495 flops). Its timing before the clock tree is that
of a placement (setup WNS 0.000 ns in every mode, hold worst -0.603 ns).

On the routed layout
--------------------

Run 021 routed the new grid (0 router markers, DRC and LVS clean in sign-off) and measured the via
current at the SRAM pins at 125 C and 1.25 times the workload (``make em-check``). The ``VDD!``
pins now take 43,584 Via4 cuts in all, against 32,064 in release 1.0 (384 shapes times 30 more).

.. list-table::
   :header-rows: 1

   * - Pin
     - Vias
     - Cuts
     - Busiest via
     - Per cut
     - Share of the limit at 125 C
   * - ``VDD!``
     - 908
     - 43,584
     - 0.216 mA, 48 cuts, ``u_sample_bank3``
     - 0.0045 mA
     - 1.9%
   * - ``VDDARRAY!``
     - 2,144
     - 102,912
     - 0.195 mA, 48 cuts, ``u_bin_bank3``
     - 0.0041 mA
     - 1.7%
   * - ``VSS!``
     - 3,800
     - 182,400
     - 0.479 mA, 48 cuts, ``u_bin_bank5``
     - 0.0100 mA
     - 4.3%

In release 1.0 the busiest ``VDD!`` via was an 18-cut array on a flipped macro at 2.0%.

What was not checked
--------------------

- This run itself routed nothing. Routing, DRC, LVS, IR and the via current followed in run 021
  (above).
- The 9.5 um clearance to the signal pins is a choice that keeps the unflipped grid as it was. No
  rule of the kit asks for it.
