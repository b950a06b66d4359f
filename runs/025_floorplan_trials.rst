Run 025: outline and floorplan trials for release 1.1
======================================================

The release 1.1 RTL (run 024) synthesizes to 33,245 cells. The outline script, run without a given
outline, derives a core of 2,091 um a side at 56% utilization (cells 769,886 um2 with flops at
their scan twins' size, macros 1,679,254 um2) and a 2,818 um die. Release 1.0.1's global route
ended with 6 tracks of overflow on 6 gcell edges at the spine's mouths beside the east macro pairs
(run 021). Each trial below ran from that netlist through global routing on the new outline, and is
judged by the congestion report after the stage's last incremental route (``make grt``).

Clock tree first
----------------

The first trials showed setup misses of 7.9 ns and a clk_core insertion delay of 12 to 14 ns. With
its list of root nets, the tree builder had left every register-bank clock gate unbuffered, up to
504 registers on one gate output with an 18 ns slew, and then delayed the rest of the tree to match.
The clock tree hook now builds each gate's own tree first and sets a negative latency of that tree's
delay on the gate's clock pin, which the main tree builds as skew. After the fix the tree's
insertion delay is 2.7 ns and its skew at the registers 0.25 ns at the slow corner::

  clock     corner  flops      min     mean      max     skew
  clk_core  slow    7930    2.573    2.743    2.827    0.254

The overflow figures of the trials before the fix are left out below, since their tree was wrong.

Trials
------

.. list-table::
   :header-rows: 1

   * - Macro columns
     - Bands A, B, C
     - TopMetal1 pitch
     - Overflow (tracks on edges)
   * - 60 um channel at the east edge
     - equal
     - 67.2 um
     - 20 on 21
   * - 80 um channel at the east edge
     - equal
     - 67.2 um
     - 28 on 22
   * - 60 um channel at the east edge
     - 1, 1, 1.23
     - 67.2 um
     - 20 on 22
   * - 60 um channel, placement density 0.65
     - equal
     - 67.2 um
     - 39 on 38
   * - flush, as release 1.0.1
     - equal
     - 67.2 um
     - 6 on 8
   * - flush
     - 1, 1, 1.23
     - 67.2 um
     - 20 on 30
   * - flush, bin banks 4 and 5 in the west column
     - equal
     - 67.2 um
     - 12 on 14
   * - flush
     - equal
     - 100.8 um
     - 6 on 7
   * - flush
     - equal
     - 134.4 um
     - 5 on 4
   * - flush
     - 1, 1.2, 1
     - 134.4 um
     - 9 on 8
   * - flush
     - 1, 1.1, 1
     - 134.4 um
     - 4 on 4

Two placement densities below the stock 0.55 (0.45 and 0.40) raised the overflow many times over
before the tree fix, because spread logic lengthens the nets that cross the bands' mouths.

Diagnosis
---------

Channels between the macros and the core's edges took their width from the spine, and the traffic
between the bands runs through the spine, so every channel raised the overflow. Moving two bin
banks to the west column cleared the east mouths and filled the west ones. Every vertical edge that
overflowed in the trials at a 67.2 um pitch lay under a TopMetal1 strap (at 379.52 + 33.6 k um),
for example::

  vertical   capacity   5 usage   6  (1519.2, 1886.4) - (1526.4, 1893.6)
  vertical   capacity   5 usage   6  (1620.0, 1893.6) - (1627.2, 1900.8)

The straps reach the Metal1 rails through a via stack at every rail, which leaves a gcell under a
strap 5 to 7 vertical tracks where others have 17. Doubling the pitch halves the number of such
columns. The static drop of release 1.0.1 was 0.26% against the budget of 1.6%, so the grid can
afford it. Band B, faced by four bin banks whose read buses leave its east end for the bin store,
gets a tenth more height than bands A and C.

The chosen floorplan, flush columns with shares 1, 1.1 and 1 and TopMetal1 at 134.4 um, still left 4
tracks on 4 edges in its trial: three under the strap at 917 um in band B's west half and one at
the mouth of band C beside bin bank 5. The next trial kept it.

A last trial made each via stack from Metal1 to TopMetal1 two cuts wide instead of the strap's full
width, which frees most of the tracks under a strap: 2 tracks on 2 edges, both at the corner of
bin bank 5 where the spine opens into band C. That grid went into the first full pass (run 026),
whose own netlist, after a recoding of two arrays that kept their function, began detailed routing
with 3 tracks on 3 edges in band B west of the spine. Zero overflow was not reached.
