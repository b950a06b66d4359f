Run 020: hold ECO in rounds, each timed on its own extraction
===============================================================

The hold ECO of run 015 timed the SRAM inputs once, on the extraction of ``5_route.def``, and put
a delay cell in front of each input under 0.12 ns. Its own result was never timed again. The ECO
now takes rounds: each round's DEF is extracted as the stage reports extract a routed DEF, every
SRAM input is timed on it in func, shift and bist at the slow and fast corners, and the inputs
still under the margin get a cell in the next round. This run took the routed database of release
1.0 (RTL af3163f) through the new stage at four layout threads.

What the single round left
--------------------------

Timed with the ECO's own script, the final DEF of release 1.0 has four SRAM inputs under 0.12 ns at
the fast corner, not one as run 015 recorded: ``u_bin_bank0.u_macro/A_BIST_DIN[37]`` at 0.1142 ns,
and ``u_bin_bank2.u_macro/A_ADDR[4]``, ``A_ADDR[2]`` and ``A_ADDR[8]`` at 0.1190, 0.1191 and
0.1200 ns. The first round of this run placed the same 54 cells at the same places as the release
and left the same four inputs (0.1146, 0.1190, 0.1191 and 0.1200 ns).

``A_BIST_DIN[37]`` did not miss because its new net came out long. Its cell moved 10 um in
legalization (the one moved 45.6 um drives ``u_bin_bank1.u_macro/A_ADDR[2]``). The cell delays the
data by 87 ps at the fast corner, but its sharper edge raises the SRAM's hold time by 52 ps, since
the macro's hold table grows as the data slew falls. Shift mode, fast corner:

::

    before the ECO   slew 0.0870 at A_BIST_DIN[37]   0.3505  library hold time   0.0793  slack
    one cell         slew 0.0244 at A_BIST_DIN[37]   0.4023  library hold time   0.1146  slack
    two cells        slew 0.0284 at A_BIST_DIN[37]   0.3988  library hold time   0.1975  slack

The three inputs of ``u_bin_bank2`` were over the margin before the ECO (0.1203, 0.1202 and
0.1215 ns) and lost 1.2 to 1.5 ps in the first round. After the first round's routing the clock
reaches the macro's ``A_CLK`` 1.1 ps later (0.7769 ns before, 0.7780 ns after), and the data
arrives as before.

Rounds
------

The round limit and the margin stand in ``flow/eco.mk`` (3 rounds, 0.12 ns, 1 ns of setup room for
a cell). ``make eco`` printed:

::

    FLW-0980 0     5_route      54      -     54  2.600 0.056       0.079       0.056       0.079       0.056       0.079
    round 1 router DRC markers: 0
    FLW-0980 1     round_1       4     54      4  2.600 0.146       0.115       0.146       0.115       0.146       0.115
    round 2 router DRC markers: 0
    FLW-0980 2     round_2       1      4      1  2.600 0.163       0.120       0.163       0.120       0.163       0.120
    round 3 router DRC markers: 0
    FLW-0980 3     round_3       0      1      0  2.600 0.163       0.121       0.163       0.121       0.163       0.121
    FLW-0982 every SRAM input meets 0.12 ns of hold in every mode at every corner after round 3

Worst hold slack over the SRAM inputs of each round's result, on the extraction of that result,
in ns:

.. list-table::
   :header-rows: 1

   * - Round
     - Inputs under 0.12 ns
     - Cells added
     - func slow
     - func fast
     - shift slow
     - shift fast
     - bist slow
     - bist fast
   * - 0 (routed)
     - 54
     - \-
     - 0.0558
     - 0.0793
     - 0.0558
     - 0.0793
     - 0.0558
     - 0.0793
   * - 1
     - 4
     - 54
     - 0.1458
     - 0.1146
     - 0.1458
     - 0.1146
     - 0.1458
     - 0.1146
   * - 2
     - 1
     - 4
     - 0.1634
     - 0.1196
     - 0.1634
     - 0.1196
     - 0.1634
     - 0.1196
   * - 3 (final)
     - 0
     - 1
     - 0.1634
     - 0.1208
     - 0.1634
     - 0.1208
     - 0.1634
     - 0.1208

The input under the margin after round 2 was ``u_bin_bank2.u_macro/A_ADDR[5]`` (0.1217, 0.1203,
0.1196 ns by round), pushed down by the second-round cells of its neighbours. It got its cell in
round 3 and ends at 0.1928 ns. ``A_BIST_DIN[37]`` ends at 0.1975 ns with two cells in front of it,
and the worst SRAM input of the final layout is ``u_bin_bank0.u_macro/A_ADDR[2]`` at 0.1208 ns
(fast). The worst setup slack at an SRAM input stayed 2.600 ns in every round. The stage added 59
cells in all, and the router left no marker in any round. It took 4 minutes at four threads.

The stage report of the final round's DEF reads setup 0.000 ns in func, shift and bist and worst
hold 0.117 ns in func and bist and 0.079 ns in shift. Neither hold figure is an SRAM input: the
first is the lockup latch ``scan_lockup_5_6`` (D, on clk_spi), which also heads its clock's hold
list in the release's final report, the second the tester port ``smp_data[9]`` of run 015.

Failing cases
-------------

With one round, the stage of release 1.0, the stage now fails and names the inputs:

::

    FLW-0981 u_core.u_bin_bank0.u_macro/A_BIST_DIN[37]: hold 0.1146 ns (func, fast), 5.443 ps under
      0.12 ns, not listed, because round 1 was the last allowed, and one delay cell stands in front
      of it (hold by round 0.0558, 0.1146)
    FLW-0981 u_core.u_bin_bank2.u_macro/A_ADDR[8]: hold 0.1200 ns (shift, fast), 0.003 ps under
      0.12 ns, not listed, because round 1 was the last allowed, and no delay cell stands in front
      of it (hold by round 0.1215, 0.1200)
    FLW-0989 SRAM inputs under 0.12 ns of hold after round 1 that are not listed: 4

With 8 ns of setup room asked for, more than any of the 54 inputs has in func mode, no cell is
placed and the stage fails on all 54 with their setup slack as the reason (``its 7.850 ns of setup
slack is under the 8 ns that a delay cell needs``). A slack file with an unreadable line, an empty
one and a missing one each stopped the round's script with an error. A failed stage leaves no
``6_1_fill.odb``.

Not checked
-----------

- The finish stage and sign-off were not run on the new result. The layout of run 019, with its
  moved SRAM straps, will route differently and needs its own ECO run.
- Round 3 was the last allowed and was needed. A layout that needs a fourth round fails the stage.
- Hold under the kit's Liberty 0.1.4 was not timed.
- The ECO ran at four layout threads where the release ran at eight. Round 1 placed the same cells
  at the same places, but its routing was compared only through its timing.
