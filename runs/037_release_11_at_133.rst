Run 037: the release 1.1 layout at 7.5 ns
=========================================

The 133 MHz grade must be closed on a new layout, and its RTL changes start from the paths that
fail when release 1.1 is timed at the grade's period. We timed the final layout of release 1.1 as
it stands (run 031, final DEF MD5 f8593fc2..., rebuilt byte for byte in run 036) with the grade's
constraints: clk_core at 7.5 ns, setup uncertainty 0.225 ns, 5% derates, the status outputs at
-4.5 ns against the pin. Nothing in the layout was changed. The sign-off command (version 1.6d)
ran on the release's results folder with its slack group alone, at four cores:

::

  signoff run signoff/lauderdale_133.toml --only slack -j 4 -D results=RELEASE_RESULTS

where ``RELEASE_RESULTS`` is the results folder of the run 036 build. It took 3 min 54 s and
ended::

  FAIL  slack        61 of 63 items passed, 232 s
        fail setup/func/slow_1p08V_125C: -0.38284 ns (at least 0), u_core.u_packet_decoder.u_demapper.tag[5][2]$_DFF_PN0_/Q
          to u_core.u_packet_decoder.u_demapper.group_max[0][9]$_DFF_P_/D; 28 of 18901 endpoints miss, by 4.562 ns in all
        fail setup/bist/slow_1p08V_125C: -0.38284 ns (at least 0), u_core.u_packet_decoder.u_demapper.tag[5][2]$_DFF_PN0_/Q
          to u_core.u_packet_decoder.u_demapper.group_max[0][9]$_DFF_P_/D; 28 of 18901 endpoints miss, by 4.562 ns in all
  figures: period_ns=7.5 setup_slack_ns=-0.38284 hold_slack_ns=0.060229
  SIGNOFF FAIL lauderdale_133 (not signed off): 0 passed; failed: slack; not run: lock, design, bench, coverage,
    mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna,
    power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
    goals, faults, record

Shift and every typical and fast corner meet setup (0.000 ns, the borrowing lockup latch), and
every hold, recovery, removal and pulse width item passes. The bist constraints read the func
constraints whole, so the two modes give the same paths throughout this record.

Margins at both periods
-----------------------

``make final-margins-level`` ran at each level's period on the same DEF (``RESULTS`` set to a
folder of links to that build's final DEF and extractions), and ``make final-paths``
(new in this run) listed every endpoint of func and bist at the slow corner under 5% of the core
period. ``flow/report_paths.tcl`` writes the timer's JSON report of those endpoints, and
``scripts/timing_by_unit.py`` groups them by class and by the units that each path starts and ends
in. The grade's margin report reads::

  func   register    clk_core    -0.383 ns  u_core.u_packet_decoder.u_demapper.group_max[0][9]$_DFF_P_/D
  func   register    clk_spi      5.684 ns  u_core.u_spi_slave.spi_miso$_DFF_NN0_/D
  func   register    clk_smp     22.045 ns  u_core.u_smp_frontend.drop_gray[15]$_DFF_PN0_/D
  func   SRAM read   clk_core     0.307 ns  u_core.u_bin_bank3.rdata[62]$_DFF_P_/D
  func   SRAM input  clk_core     1.883 ns  u_core.u_bin_bank5.u_macro/A_DIN[28]

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 8.695 ns
     - 7.5 ns
   * - setup, func and bist
     - 0.000 ns (lockup latch)
     - -0.383 ns, 28 endpoints, TNS -4.562 ns
   * - clk_core register margin (goal 0.375 ns at 7.5 ns)
     - 0.776 ns
     - -0.383 ns
   * - SRAM read margin (goal 0.375 ns)
     - 1.466 ns
     - 0.307 ns
   * - SRAM input margin
     - 3.042 ns
     - 1.883 ns
   * - clk_spi register margin (crossing bound of one core period)
     - 6.879 ns
     - 5.684 ns
   * - clk_smp register margin
     - 22.045 ns
     - 22.045 ns
   * - shift: register, SRAM read, SRAM input
     - 16.682, 31.832, 33.408 ns
     - the same
   * - endpoints under 5% of the period, func
     - 1 (the latch)
     - 172 (171 and the latch)
   * - worst hold at fast, every mode
     - +0.060 ns
     - +0.060 ns

The register margin loses the 1.195 ns of the period less the 0.036 ns of uncertainty, and the
SRAM read margin lands on the plan's 0.307 ns.

Paths by unit and class
-----------------------

Endpoints of func under the 0.375 ns margin. Every start and end unit below is also the unit that
holds the path's logic. ``runs/037_paths_by_unit.csv`` is the CSV that ``make final-paths`` wrote
with ``scripts/timing_by_unit.py``, with the same rows for bist.

.. list-table::
   :header-rows: 1

   * - Class
     - Start unit
     - End unit
     - Under margin
     - Failing
     - Worst (ns)
     - TNS (ns)
   * - register to register
     - ``u_packet_decoder.u_demapper``
     - the same
     - 17
     - 10
     - -0.383
     - -3.118
   * - register to register
     - ``u_window_engine.u_complex_multiplier``
     - the same
     - 14
     - 5
     - -0.260
     - -0.893
   * - register to register
     - ``u_packet_decoder.u_block_decoder``
     - the same
     - 125
     - 11
     - -0.113
     - -0.483
   * - register to register
     - ``u_packet_finder.u_sync_tracker``
     - the same
     - 3
     - 2
     - -0.064
     - -0.068
   * - register to register
     - ``u_packet_decoder.u_control``
     - the same
     - 1
     - 0
     - 0.230
     - 0
   * - register to register
     - ``u_packet_decoder.u_control``
     - ``u_packet_finder.u_bin_store_manager``
     - 3
     - 0
     - 0.256
     - 0
   * - register to register
     - ``u_packet_finder.u_bin_store_manager``
     - ``u_packet_decoder.u_control``
     - 1
     - 0
     - 0.279
     - 0
   * - register to register
     - ``u_packet_finder.u_bin_store_manager``
     - the same
     - 1
     - 0
     - 0.287
     - 0
   * - SRAM read
     - ``u_bin_bank3``, ``u_sample_bank0``, ``u_bin_bank4``, ``u_prior_mem``
     - the same
     - 1, 2, 2, 1
     - 0
     - 0.307, 0.322, 0.324, 0.374
     - 0
   * - lockup latch
     - ``u_spi_slave``
     - ``scan_lockup_5_3``
     - 1
     - 0
     - 0.000
     - 0

No SRAM input, input port or output port path is under the margin.

The twenty worst paths
----------------------

Start and end are registers of the unit. Cells counts every cell after the launching register, and
logic leaves out buffers and inverters. The main cells are those that take the most delay.

====  ======  ====================================  ============  ================  =============  ===================================================
Rank  Slack   Unit                                  Start         End               Cells (logic)  Main cells: count, ns
====  ======  ====================================  ============  ================  =============  ===================================================
1     -0.383  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][9]   48 (32)        inv_1 x11 1.21, o21ai_1 x7 0.92, a22oi_1 x5 0.90
2     -0.357  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][8]   48 (32)        inv_1 x11 1.21, a22oi_1 x5 0.90, o21ai_1 x7 0.90
3     -0.336  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][10]  48 (32)        inv_1 x11 1.21, a22oi_1 x5 0.90, o21ai_1 x7 0.90
4     -0.326  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][4]   50 (32)        inv_1 x10 1.01, o21ai_1 x7 0.91, a22oi_1 x5 0.90
5     -0.310  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][0]   50 (32)        inv_1 x10 1.01, a22oi_1 x5 0.90, a21oi_1 x6 0.90
6     -0.298  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][5]   50 (32)        inv_1 x10 1.01, a22oi_1 x5 0.90, a21oi_1 x6 0.90
7     -0.287  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][6]   50 (32)        inv_1 x10 1.01, a22oi_1 x5 0.90, a21oi_1 x6 0.90
8     -0.284  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][3]   49 (31)        inv_1 x10 1.01, o21ai_1 x7 0.96, a22oi_1 x5 0.90
9     -0.270  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][2]   49 (31)        inv_1 x10 1.01, o21ai_1 x7 0.96, a22oi_1 x5 0.90
10    -0.266  u_packet_decoder.u_demapper           tag[5][2]     group_max[0][1]   49 (31)        inv_1 x10 1.01, o21ai_1 x7 0.95, a22oi_1 x5 0.90
11    -0.260  u_window_engine.u_complex_multiplier  a_im_q[2]     im_im[26]         40 (31)        buf_1 x5 1.10, o21ai_1 x6 0.87, nand2_1 x6 0.81
12    -0.207  u_window_engine.u_complex_multiplier  a_im_q[2]     im_im[27]         40 (31)        buf_1 x5 1.10, o21ai_1 x6 0.87, nand2_1 x6 0.81
13    -0.172  u_window_engine.u_complex_multiplier  a_im_q[2]     im_im[25]         40 (30)        buf_1 x6 1.24, o21ai_1 x6 0.87, nand2_1 x6 0.81
14    -0.141  u_window_engine.u_complex_multiplier  a_im_q[2]     im_re[27]         37 (34)        a21oi_1 x6 0.85, o21ai_1 x5 0.75, a21o_1 x3 0.67
15    -0.113  u_packet_decoder.u_block_decoder      score[8][1]   best[6][1][3]     40 (36)        nor2b_1 x11 1.36, inv_1 x4 1.01, nor2_1 x6 0.82
16    -0.113  u_window_engine.u_complex_multiplier  a_im_q[2]     im_re[26]         36 (33)        a21oi_1 x5 0.75, o21ai_1 x5 0.75, a21o_1 x3 0.67
17    -0.092  u_packet_decoder.u_block_decoder      score[8][1]   best[6][1][1]     40 (36)        nor2b_1 x11 1.36, inv_1 x4 1.01, nor2_1 x6 0.82
18    -0.086  u_packet_decoder.u_block_decoder      score[8][1]   best[6][1][4]     40 (36)        nor2b_1 x11 1.36, inv_1 x4 1.01, nor2_1 x6 0.82
19    -0.081  u_packet_decoder.u_block_decoder      score[13][0]  best[7][1][0]     40 (33)        a221oi_1 x14 2.21, o21ai_1 x3 1.16, a22oi_1 x3 0.62
20    -0.064  u_packet_finder.u_sync_tracker        sum_chan[1]   data_start[15]    27 (17)        buf_1 x5 1.40, o21ai_1 x5 1.15, inv_1 x4 0.96
====  ======  ====================================  ============  ================  =============  ===================================================

What the RTL must shorten
-------------------------

Each failing path is logic inside one unit, launched 0.38 to 0.55 ns after its clock and run
through 27 to 50 cells. The worst path's launching clock arrives 0.237 ns after the capturing one,
of which reconvergence gives back 0.202 ns, so the tree costs it 0.035 ns and a rebuilt tree does
not close it. To keep 0.375 ns, each path must lose its slack plus 0.375 ns:

- Demapper, 0.76 ns. ``tag[5].index[0]`` selects the half word and its lane order, and in the
  same cycle the three-term lane sum (bin, low offset, word sum) and three levels of ``max2``
  reach ``group_max``. The lane metrics should be registered ahead of the tree's first stage. That adds a
  cycle of latency and no cycle per symbol.
- Complex multiplier, 0.64 ns. The 12 by 16 bit arrays from ``a_re_q`` and ``a_im_q`` to the four
  product registers take the whole cycle, and 14 product bits are under the margin. The arrays
  should be split over two stages. The FFT engine's schedule must take the added cycle.
- Block decoder, 0.49 ns. From ``score`` through the three ``max2`` merges to ``best``. With 125
  endpoints under the margin the whole merge network is near the limit, so a register after the
  second merge is needed rather than a fix of single bits.
- Sync tracker, 0.44 ns. ``sum_chan`` selects the channel's spreading factor, which gives
  ``data_offset``, and ``data_start`` then adds and subtracts 16-bit terms in the same cycle.
  ``sum_start + data_offset`` can be registered in LOAD, where both are already still, so the
  chain keeps its cycle count.

The demapper and block decoder stages each add a cycle to the prior loop (23 of 30 cycles in
run 031). Decode control also sits under the margin without failing: the pass cycle counter into
its clock gate's enable (0.230 ns through 31 NAND and NOR cells) wants that enable formed a cycle
earlier. The slot handoff between decode control and the bin store manager (0.256 to 0.287 ns)
spends 0.8 to 1.4 ns in repair buffers and is left to placement first.

SRAM reads
----------

The SRAM read and input paths are layout matters. Six read bits of four macros are under the
margin. Each has one repair buffer between ``A_DOUT`` and its flop, worth 0.22 to 0.35 ns. Every
macro whose worst bit is on a direct wire keeps at least 0.647 ns. The table gives each macro's
worst read path at 7.5 ns (an own query of the func constraints at slow, with the late launching
and early capturing clock as the path takes them) and the lead of ``make final-clocks`` (midpoint
of early and late, unchanged by the period).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read slack (ns)
     - A_CLK, late
     - Read flop, early
     - A_DOUT delay
     - After A_DOUT
     - Lead, slow
     - Lead, fast
   * - ``u_bin_bank0``
     - 0.487
     - 1.902
     - 2.324
     - 6.885
     - 0.149
     - 0.618
     - 0.252
   * - ``u_bin_bank1``
     - 0.584
     - 1.858
     - 2.363
     - 6.871
     - 0.147
     - 0.679
     - 0.263
   * - ``u_bin_bank2``
     - 0.647
     - 1.894
     - 2.337
     - 6.872
     - 0.005
     - 0.665
     - 0.234
   * - ``u_bin_bank3``
     - 0.307
     - 1.951
     - 2.301
     - 6.870
     - 0.231
     - 0.590
     - 0.216
   * - ``u_bin_bank4``
     - 0.324
     - 1.827
     - 2.351
     - 6.848
     - 0.349
     - 0.750
     - 0.302
   * - ``u_bin_bank5``
     - 0.694
     - 1.891
     - 2.297
     - 6.802
     - 0.000
     - 0.643
     - 0.293
   * - ``u_prior_mem``
     - 0.374
     - 1.842
     - 2.408
     - 6.870
     - 0.332
     - 0.787
     - 0.320
   * - ``u_result_mem``
     - 2.058
     - 1.833
     - 2.370
     - 5.317
     - 0.217
     - 0.752
     - 0.307
   * - ``u_sample_bank0``
     - 0.322
     - 1.852
     - 2.278
     - 6.804
     - 0.310
     - 0.653
     - 0.287
   * - ``u_sample_bank1``
     - 0.714
     - 1.871
     - 2.306
     - 6.810
     - 0.000
     - 0.666
     - 0.273
   * - ``u_sample_bank2``
     - 0.469
     - 1.850
     - 2.324
     - 6.852
     - 0.214
     - 0.668
     - 0.298
   * - ``u_sample_bank3``
     - 0.784
     - 1.809
     - 2.304
     - 6.801
     - 0.000
     - 0.721
     - 0.307

The 512x64 macros give their data 6.80 to 6.89 ns after the clock with the late derate. The least
lead is 0.590 ns at slow and 0.216 ns at fast (``u_bin_bank3``), as in run 031. A short ``A_DOUT``
wire into each read flop wins back up to the 0.231 ns after ``A_DOUT`` of ``u_bin_bank3``, less
what the flop's load adds to the macro's own delay, and the planned 0.1 ns of extra lead gives
the rest of the room.

Hold and status outputs
-----------------------

Hold does not move with the period. ``flow/report_paths.tcl`` at the fast corner in func, with
hold under 0.120 ns, lists the same 315 endpoints at both periods, in reports that are equal byte
for byte. The worst is +0.060 ns (``u_smp_writer.sample_valid`` to ``u_fft_engine.state[1]``), and
no SRAM input is among them.

The status outputs at slow in func, from an own ``report_checks`` to each port:

.. list-table::
   :header-rows: 1

   * - Output
     - clk pin to pad at 7.5 ns
     - Slack at 7.5 ns
     - Slack at 8.695 ns
   * - ``irq``
     - 8.287 ns
     - 3.488 ns
     - 3.452 ns
   * - ``bist_done``
     - 8.615 ns
     - 3.160 ns
     - 3.124 ns
   * - ``bist_fail``
     - 8.684 ns
     - 3.091 ns
     - 3.055 ns

Each meets the 12 ns clock-to-out with at least 3.09 ns of slack.

Other groups
------------

A second sign-off run on the same results, ``--only clocks,sdc,constrained,electrical`` (7 min
56 s), passed clocks (27 of 27, clk_core port skew 0.071 ns), sdc (31 of 31, which holds the
0.225 ns uncertainty and the -4.5 ns status output delay) and constrained (26 of 26). Electrical
failed on the nine capacitance items of ``u_pad_spi_miso/pad`` (10,240 to 10,250 fF against
10,000 fF), release 1.1's known item. signoff/pending lists it for the specification's level only,
so the grade's level needs its own row with the same cause.

Not run
-------

This run timed an existing layout, so none of the other 29 groups ran. In particular the
crossings check, whose bounds follow the core period, and power, IR and electromigration at the
grade's load were not run on this layout. ``make revision-timing`` (the kit's later cell
Liberty) was not run at 7.5 ns. At the typical and fast corners we read only sign-off's worst item
of each check.
