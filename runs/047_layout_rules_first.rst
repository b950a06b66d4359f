Run 047: the kit's extra and recommended rules, first layout
===========================================================

Run 046's layout was first built again in this checkout from its sources (commit 9e44ce7) at eight
threads; its final DEF had run 046's SHA-1 (3433f57d48ede8f503205a2a535464c6dd29f2b6). The kit's
decks were then run on windows cut from its finished stream, and the project's own measure of the
recommended TopMetal2 rule on the whole stream:

- Metal2, Metal3 and Metal4 fill shapes stood as close as 0.355 um against the 0.42 um of the
  kit's fill space (M2Fil.b, M3Fil.b, M4Fil.b, extra rules).
- The pad straps, up to 40 um wide, broke the kit's 30 um width of top metal without slits
  (Slt.c.TM1, Slt.c.TM2, extra rules).
- The core ring's two 10 um TopMetal2 wires ran 3 um apart over 2,128.56 um on the south and north
  sides, against the 5 um of the recommended rule TM2.bR. The kit's main deck, run with its
  recommended rules on the whole stream, found nothing there; ``make wide-space`` found both
  places.

The finish stage now takes out every fill cell closer than the kit's fill space to another (50,
30 and 8 cells of Metal2, Metal3 and Metal4 fill in run 046's stream; with the removal left out it
stops on 25 remaining places), the pad straps are at most 28 um wide, and the ring's wires stood
5 um apart on both top metals (commit f619fc1). The whole flow ran again from the floorplan at
eight threads in 18 minutes. The kit's decks found no fill space marker in six windows of run 046's
stream filled again by the new finish stage, at the reported places of the fill faults, and no slit
marker in six windows of run 047's stream at the reported places of the slit faults. ``make
wide-space`` passed.

The outer TopMetal1 wire, on which the Metal1 rails end, moved 2 um out, and the placement changed:
149,713 of the 184,693 cell instances of run 046's merged stream stood elsewhere. Setup was met at
detailed routing and after the hold rounds (65 cells in two rounds), worst hold +0.064 ns in the
flow's report, but the clock report gave 0.239 ns of skew between talking registers and 0.269 ns of
spread at slow (run 046: 0.177 and 0.214 ns), and a least SRAM lead of 0.749 ns at slow.

``make signoff SIGNOFF_ARGS=--record`` with the extra rules on (commit 3d72d14) was stopped after
60 minutes. By then the specification's level had passed drc with the extra rules (3 of 3 items,
3,536 s; the longest part of the extra deck took 47 minutes on one core), and every other check
that had ended had passed or was a listed item. Its partial record was not kept. The layout was
dropped for run 048, which keeps the TopMetal1 wires 3 um apart.
