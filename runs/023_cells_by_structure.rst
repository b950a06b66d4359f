Run 023: cells of release 1.0.1 by structure
============================================

Release 1.0.1's synthesis gives 51,986 cells (8,966 registers) against the specification's
estimate of about 31,000. Run 004 split the count by unit only. This run splits each unit of the
plan's size table by the structure that the cells build and by the register group that they
serve, so that the restructuring for release 1.1 can aim at the largest ones. The table is
``runs/023_cells_by_structure.csv``, written by ``scripts/cells_by_structure.py`` (``make
cells-by-structure`` on any synthesis folder). The RTL and the netlist are those of release 1.0.1
(af3163f, run 021).

Method
------

Every flop, SRAM, clock gate and pad is counted where it stands. Registers are named after their
RTL signal from the register record, and a flop that synthesis gave an enable multiplexer is
counted as an enable flop. Each logic cell is followed forward to the flops, SRAM pins, clock gate
pins and pads that it reaches first, and shared evenly between them. Logic that ends on reset
or clock pins is counted as reset or clock nets. The logic of one register group is then split
between adders and comparators, multipliers, multiplexers and other gates, in proportion to rough
gate costs of the word-level operators that Yosys finds in the same cone of the RTL within the same
unit. Logic that a unit builds for a register of another unit is listed as "feeds" that unit.

The script fails unless every unit adds up to its count in the synthesis report and the units
add up to the netlist's total. It was seen to fail on a copy of the netlist with one demapper
cell removed::

  cells_by_structure: counts do not add up:
    demapper (8 lanes): 9980 cells in the netlist, 9980.0 in rows, 9981 reported
    netlist holds 51985 cells, the report 51986

and on a netlist cut off inside an instance.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plain flops
     - Enable flops
     - Adders and comparators
     - Multipliers
     - Multiplexers
     - Other
   * - demapper (8 lanes)
     - 9,981
     - 329
     - 1,562
     - 3,351
     - 0
     - 4,685
     - 54
   * - block decoder
     - 8,812
     - 609
     - 603
     - 3,450
     - 0
     - 4,111
     - 39
   * - bin-store manager and bin store
     - 7,786
     - 117
     - 1,404
     - 206
     - 0
     - 5,963
     - 96
   * - complex multiplier
     - 5,297
     - 0
     - 216
     - 647
     - 4,127
     - 307
     - 0
   * - FFT engine
     - 4,842
     - 9
     - 782
     - 1,096
     - 0
     - 2,721
     - 234
   * - sync tracker
     - 3,177
     - 69
     - 490
     - 905
     - 0
     - 1,493
     - 220
   * - SPI slave, register file and result buffer
     - 2,462
     - 115
     - 443
     - 713
     - 0
     - 945
     - 246
   * - SRAM wrappers
     - 1,959
     - 947
     - 12
     - 693
     - 0
     - 46
     - 261
   * - BIST sequencer
     - 193
     - 5
     - 32
     - 51
     - 0
     - 82
     - 23
   * - sample writer
     - 1,599
     - 12
     - 340
     - 239
     - 0
     - 990
     - 18
   * - oscillator
     - 1,473
     - 0
     - 53
     - 587
     - 0
     - 308
     - 525
   * - sample front end and FIFO
     - 1,351
     - 50
     - 280
     - 66
     - 0
     - 885
     - 70
   * - log magnitude
     - 1,184
     - 0
     - 160
     - 577
     - 0
     - 435
     - 12
   * - decode control
     - 889
     - 25
     - 174
     - 360
     - 0
     - 263
     - 67
   * - packet checker
     - 606
     - 8
     - 107
     - 163
     - 0
     - 284
     - 44
   * - clocks and resets
     - 32
     - 13
     - 0
     - 0
     - 0
     - 2
     - 17
   * - pads and glue
     - 343
     - 0
     - 0
     - 0
     - 0
     - 21
     - 322
   * - total
     - 51,986
     - 2,308
     - 6,658
     - 13,104
     - 4,127
     - 23,541
     - 2,248

"Other" holds the 12 SRAM macros, 12 clock gates and 64 pads. Multiplexers are the largest
structure, 45% of the chip, and most of them write or read register arrays. The largest groups
are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Register group
     - Cells
     - Of them
   * - demapper
     - prior banks ``bank[2][8][9]``, 7-bit
     - 3,747
     - 1,008 enable flops, 1,850 multiplexers of the rotated write, 889 of its column arithmetic
   * - block decoder
     - compare trees ``best[8][2]``, 11-bit
     - 3,434
     - 176 flops, 1,615 comparators (72 of 11 bits), 1,643 multiplexers
   * - bin-store manager
     - slot table ``next_slot``, 96 x 7-bit
     - 3,407
     - 672 enable flops and 1,738 write multiplexers and decode in the group, and 997 cells of
       96-to-1 reads that feed decode control's link register (614) and the chain engine (383)
   * - block decoder
     - symbol rows ``buffer[8][9]``, 7-bit
     - 1,749
     - 504 enable flops and 1,245 multiplexers
   * - block decoder
     - scores ``score[16]``, 11-bit
     - 1,349
     - 176 flops, 489 adders, 672 multiplexers
   * - demapper
     - tree stage 2 and running maxima ``running[9][2]``, 11-bit
     - 1,231
     - 198 enable flops, 315 comparators, 695 multiplexers
   * - demapper
     - ``ext_row``, 63-bit
     - 1,207
     - 1,026 adders and comparators (nine 13-bit subtractions and compares)
   * - complex multiplier
     - partial products ``re_low``, ``im_low``, ``re_high``, ``im_high``
     - 4,591
     - 4,127 multipliers (16x9 and 16x8, two each)
   * - demapper
     - symbol priors ``row_request[9]``, 7-bit
     - 1,102
     - 994 multiplexers of the 8-to-1 bank row read
   * - oscillator
     - table lookup ``sine_f``, ``sine_rest``
     - 1,037
     - 524 cells of the 256 x 15-bit sine table and its folding

The prior banks, the slot table and the decoder's symbol rows and compare trees make about 12,300
cells, close to a quarter of the chip. Every enable flop carries an enable multiplexer, which the table counts with
the multiplexers of its group (6,658 enable flops).

Not measured
------------

- Logic shared by several register groups is split evenly between them and not by its real use.
- Within a group the split between structures follows rough gate costs of the word-level
  operators, not a trace of each gate. Synthesis can merge or restructure those operators, so
  the split into adders, multipliers and multiplexers is an estimate. The per-group totals and
  the register counts are exact.
- Buffers and inverters go with the logic that they sit in. The layout's clock trees, repair
  and hold cells and scan lockup latches are not in the synthesized netlist.
- A register group is one RTL name, so the fields of a packed array or struct stay together.
- Rows of fewer than 10 cells are merged by structure as "smaller groups".
