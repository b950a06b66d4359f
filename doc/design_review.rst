Design review
=============

The plan was reviewed before any design work, in a round that had only the requirements and the
plan, worked concrete cases through it and reported only faults that it could show. A second review, of the same kind, came after the specification was
written. The table keeps every finding, its fix and the test or run that covers it. Bench runs
are named by their plusarg (``test=spi`` is the run ``+test=spi`` of the chip testbench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``spi_miso`` was a push-pull pad. Four chips share the host's SPI bus, so the three
       deselected chips drive MISO against the selected one and a payload read is corrupt.
     - high
     - ``sg13g2_IOPadTriOut16mA``, enabled only while ``spi_cs_n`` is low
     - four-state simulation (``make xcheck``): ``spi_miso`` is Z whenever ``spi_cs_n`` is
       high; the enable path is timed in func (``spi_miso`` output budget)
   * - 2
     - A single max-log datapath decoding nine SF9 codewords, then eight symbol-ordered prior
       writes, took 30 to 31 cycles from a block's last bin word, over the 30-cycle bound.
     - high
     - one prior word per codeword, written as it leaves a decoder that takes a codeword a
       cycle; prior writes go ahead of prefetch reads
     - ``test=workload`` prints ``prior_latency_cycles`` (goal at most 30); an assertion in
       the demapper's control checks every block in every run
   * - 3
     - At 32 lanes a slot's 32 words sat in one single-port bank, so a pass still took 32
       cycles a symbol, and the area step to 32 lanes was under-estimated.
     - medium
     - slots striped over a bank pair in one macro row; estimate corrected
     - ``test=workload`` prints ``pass_cycles_per_symbol`` and ``demap_lanes``; other
       ``LANES`` values as recorded in runs/
   * - 4
     - The core soft reset did not reach the sample side, so samples taken during it landed
       in the first windows after release.
     - medium
     - the core reset also holds the sample front end and both FIFO sides; the sample side
       is released after the core side
     - ``test=resets``
   * - 5
     - The SPI domain's reset was released through a synchronizer on the idle ``spi_sclk``, so
       the first frame after ``rst_n`` lost bits and early status bits were stale.
     - high
     - frame logic reset by ``rst_n`` low or ``spi_cs_n`` high and held after ``rst_n`` until
       ``spi_cs_n`` has been high; status byte moved to byte 1
     - ``test=spi``, ``test=resets``
   * - 6
     - A self-test could start in mid-traffic and overwrite every word that the slot table,
       decode queue and result pointers refer to.
     - medium
     - a self-test holds both soft resets around its use of the SRAMs; result reads return
       not-ready meanwhile
     - ``test=bist``
   * - 7
     - The sample reset was a level through a synchronizer on ``smp_clk``. With the clock
       stopped the core side cleared alone and stale entries were read on release.
     - medium
     - asserted asynchronously in the sample domain, released on ``smp_clk``
     - ``test=smp_stop``
   * - 8
     - Soft-reset bits and the sample reset synchronizer are scan flops, so shifting a 1
       through them cleared thousands of chain bits.
     - medium
     - soft resets blocked in test mode; only ``rst_n`` resets during scan
     - scan-shift simulation of all six chains on the placed netlist (``make scan-sim``), with
       patterns that hold every soft-reset bit at 1
   * - 9
     - Band A's west column and spine held about 80% local density while its east column was
       empty.
     - medium
     - log magnitude and sync tracker moved to band A's east column
     - the floorplan check in CI reports each band column's cell density and fails above 75%;
       the trial netlist peaks at 48% in the spine of bands A and B
   * - 10
     - The multiplier and decoder estimates were low.
     - medium
     - estimates raised; ``LANES`` set from the first synthesis
     - first synthesis's cell count by unit in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The port marks no word as I or Q. A reset that ends between a channel's I and Q words
       paired Q with the next I for good, which mirrors the spectrum, and the channel never
       found a preamble again.
     - high
     - one I/Q phase bit per channel, cleared only by ``rst_n`` and toggled by every word,
       dropped or not; the channelizer starts with I after ``rst_n``
     - ``test=resets`` (a reset released between I and Q)
   * - 12
     - A channel that stopped in mid-packet kept its bin-store slots for good, and once all
       96 were held no channel could lock again.
     - high
     - a locked packet is aborted on a window timeout, on disable and on a configuration
       write; its slots and descriptor are freed and ``ABORTS`` counts it
     - ``test=meet``
   * - 13
     - Power averaged over the sustained run left out nearly all demapper and decoder
       current, since the decode of a full store takes 0.3% of it.
     - medium
     - the workload run marks the window in which the demapper iterates on a full store
       while the transform serves all four channels, and power is taken over that window
     - ``test=workload`` (``demap_window_start_ns``, ``demap_window_end_ns``) and the power
       settings of the sign-off configuration
   * - 14
     - In a two-block packet the next pass's prefetch of a block could read its priors before
       the current pass had rewritten them, so pass 2 repeated pass 1.
     - medium
     - a block's prefetch waits until every prior word of that block from the previous pass
       is written
     - ``test=iterate`` (a two-block packet near threshold, compared with the model)
   * - 15
     - Scan capture between clock domains was timed in no mode, since shift mode held
       ``scan_en`` at 1.
     - medium
     - the shift-mode and flow constraints leave ``scan_en`` free, so capture paths between
       domains are timed on the scan clock, hold included, and the flow repairs their hold
     - shift-mode timing: the trial route meets hold in shift mode (run 007); sign-off's own
       shift-mode figures come with the first whole run
   * - 16
     - The status byte could disagree with what the core did with the same frame, because a
       write reaches the core 1.6 us after the status is sampled.
     - medium
     - each request carries the ``READY`` bit that its frame showed; the core discards it if
       it showed not ready, refuses it if the datapath has gone into reset since, and
       reports a refusal in the next frame's status byte
     - ``test=spi``

Release 1.1
-----------

The release 1.1 job reworked the RTL for area and power, gave the chip a new outline, and closed the
layout on it. Its findings came from the run records, the sign-off reports and failing checks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the clock roots listed, the tree builder left every register-bank gate unbuffered,
       up to 504 registers on one gate output, and delayed the rest of the tree to match: 12 ns
       of insertion delay and setup misses of 7.9 ns.
     - high
     - each gate's tree is built first, and the gate's clock pin gets a negative latency of that
       tree's delay, which the main tree builds as skew
     - run 025; the clock arrivals of every stage report (``make cts``, ``make final-clocks``)
   * - 2
     - The gated trees were built with inverters at their leaves, and the clock stage then
       cloned each leaf inverter once per register: 5,324 single-register inverters, 7,222 tree
       cells, 88 cells over the fanout limit of 8 (worst 46) and 15.16 mW in the clock network.
     - high
     - the trees take buffers only; sg13g2_buf_16 is kept out of them and the slew at the
       registers is aimed at 0.14 ns
     - run 027 (census by part and role, ``make clock-structure``); sign-off electrical and
       power
   * - 3
     - The scan chain ran from the sample reset synchronizer's first stage into a lockup latch,
       since the stitch found first stages only by a D pin fed from another clock tree or a pad,
       and a reset synchronizer's first stage has a constant D.
     - medium
     - first stages are found by the synchronizer wrappers' register name, and each is followed
       on its chain by its own second stage
     - sign-off crossings; ``make final-scan-sim`` through all six chains
   * - 4
     - In shift mode the sample front end's gated registers clocked 1.27 ns after the mean of
       the port registers, over the 1.2 ns allowed, through their gates' trees.
     - medium
     - the same fix as 2: shallower gated trees with the gates' latency built as skew
     - sign-off clocks (port skew in shift)
   * - 5
     - A prior memory read bit was routed to 69.9 fF on an SRAM output that allows 64 fF, since
       repair had buffered it at the limit on estimated wires.
     - medium
     - repair keeps every net 15% under its capacitance limit (``CAP_MARGIN``)
     - sign-off electrical (capacitance in every mode and corner)
   * - 6
     - With the TopMetal1 straps 134.4 um apart, the Metal1 rails beside the spine's clock
       buffers carried 100.7% of the 70% electromigration budget at 1.25 times the load.
     - high
     - fewer and smaller clock buffers (finding 2) lowered the local load; the worst rail now
       carries 28% of the limit at 125 C
     - ``make em-check`` (runs 030 and 031)
   * - 7
     - Every vertical gcell edge that overflowed in the floorplan trials lay under a TopMetal1
       strap, whose via stacks take the tracks of every rail they cross; in band B west the
       strap at 917 um left one track short on three edges.
     - low
     - straps at 134.4 um with two-cut stacks, band B 1.15 times the height of bands A and C;
       the global route then ends with no edge over capacity
     - runs 025 and 030 (``make grt``, congestion report after the stage's last incremental
       route)
   * - 8
     - The bench took 4.0 times as long as release 1.0.1's, since the 287 gate latches run in
       every pass of the simulator's active region.
     - low
     - none in the design; sign-off fixes the simulator's options
     - run 028
   * - 9
     - Five mutants survived the release 1.1 RTL (25 of 30 against 26). Survivor 25, a sample
       reset synchronizer stage without reset, shows only when ``rst_n`` is applied with
       ``smp_clk`` stopped; the others change no output pin.
     - medium
     - ``test=reset_stopped`` catches 25 on the RTL; it stays out of the extra bench because
       sign-off's simulation of the mutant netlist fails it with no mutant on (listed); the
       interface note states what ``rst_n`` does with ``smp_clk`` stopped
     - run 029, ``make mutant-compare``
   * - 10
     - The route stage's overflow check read a congestion report that the router writes only
       when some edge is over capacity, so a route with no overflow stopped the flow.
     - low
     - the stage's hook writes the report of record after one more incremental route, with no
       markers where the router writes none
     - ``make grt`` (run 031)

Release 1.2
-----------

The release 1.2 job changes one register behaviour as an ECO on the routed release 1.1 database
(plan, section Release 1.2 ECO). Rows 1 to 6 are the findings of the job's plan review, each with
the test or run that the review named; rows 7 to 10 came from reading release 1.1's scripts and
run records for the job, and rows 11 to 14 from the ECO's own runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Copying the cone of the read data register from the resynthesized netlist would replace
       the whole read multiplexer (about 480 register bits) with several hundred new cells, since
       gate names differ between the netlists.
     - high
     - only the holding register, its gate and its enable logic are copied, found by register
       name; the 16 multiplexer pins that took the counter's bits 31 to 16 for address 0x11 are
       moved to the holding register's outputs
     - sign-off frozen check and goals (27 cells added, 0 removed, 0 moved; runs 035 and 036);
       equivalence of the ECO's final netlist with the patched RTL (``make final-equivalence`` in
       the patched copy; sign-off's equiv is listed, row 12)
   * - 2
     - A clock gate on a leaf driver of the 1.1 tree would clock the new flops about 0.45 ns
       late, against 0.257 ns of clk_core skew.
     - medium
     - the new gate takes ``u_read_gate``'s clock net, and two buffers of 8 flops each drive its
       flops
     - sign-off clocks and slack on the ECO layout; ``make final-clocks`` and
       ``make final-margins`` in the patched copy
   * - 3
     - The plan's scan figure was wrong (8,345 flops, not 8,347), and balancing the chains would
       put 12 new flops on chains 1 mm west, across band B's strap column.
     - medium
     - the 16 flops go on the register file's own chain (chain 5) in placement order, between
       two flops on the same clock tree, with no lockup latch; that chain grows by 16
     - ``make final-scan-sim`` through all six chains and ``make final-floorplan`` on the ECO
       netlist and layout (runs 035 and 036)
   * - 4
     - Pending and record rows are keyed by level, so the ECO level's pad items would come back
       unlisted and its record and power promise would never be compared with release 1.1.
     - medium
     - the ECO level has its own pending rows where the 1.1 cause holds unchanged, its own record
       rows, and ``make eco-compare`` compares power, clock power, IR, EM, hold, margins and area
       with release 1.1's within 2%
     - the ECO configuration's verdict and ``make eco-compare`` in the clean-clone run
   * - 5
     - ``make signoff`` as planned ran no own check on the ECO layout, so a broken scan stitch or
       stale hand-off views would pass unseen.
     - medium
     - ``make signoff`` runs every own check and the hand-off read-back again in the patched copy,
       on the ECO's final netlist and layout
     - ``make signoff`` from a clean clone
   * - 6
     - The gate's enable as first written left out the datapath reset, so the holding register's
       reset could depend on the reset edge alone.
     - low
     - the enable is the served LO read or the datapath reset
     - ``test=pass_hold`` of the patched bench (HI after core reset, self-test and ``rst_n``)
   * - 7
     - The route stage's hook appeared to set per-layer adjustments that the stage then replaced
       by 0.05 on every layer, so the released route would not have used the plan's capacities.
     - low
     - none needed: release 1.1's global route log prints Metal2 65%, Metal3 50%, Metal4 15% and
       Metal5 15% after the hook; the 0.05 is set at the floorplan stage for the placer's estimate
       only. The plan says so, and the ECO's incremental route uses the same per-layer values
     - run 031's global route log (excerpt in the tools README); run 034
   * - 8
     - The control draw seemed to fall from 16 to 14 of 20 between runs 026 and 029.
     - low
     - none in the design: run 026's own report gives 14 of 20, and the 16 was a copying mistake
       in three run records, now corrected; survivors 109 and 110 were real gaps and got tests,
       91, 94 and 102 change no output pin
     - run 033 (control 16 of 20); ``test=unanswered`` and ``test=slot_reuse`` of the extra bench
   * - 9
     - The integration notes asked for ``smp_clk`` running during ``rst_n`` while the interface
       note's section Resets allowed it stopped, and its table still asked for it running.
     - low
     - both notes and the table now say that ``rst_n`` acts with ``smp_clk`` running or stopped
     - ``test=reset_stopped`` of the extra bench
   * - 10
     - The verification note called an ``fft_engine`` branch reachable that its mutation section
       (survivor 102) argues no input reaches.
     - low
     - the Coverage section now names it as unreachable and counted uncovered
     - run 033 (counters on the RTL in ``test=meet``)
   * - 11
     - With the clock gate placed by the read gate, 150 um from its flops, the new flops were
       clocked at 2.66 to 2.67 ns at slow, 0.10 ns after the latest register of run 031, and
       clk_core skew grew from 0.257 to 0.359 ns.
     - medium
     - the gate stands between its two buffers; the flops are then clocked at 2.51 to 2.52 ns
     - run 035 (``make final-clocks`` in the patched copy); run 036
   * - 12
     - Sign-off's equiv left 44 product registers of the complex multiplier undecided against the
       resynthesized patched netlist: the release's synthesis redraws every unit after any change
       of the text, also when it follows the release's recorded operator choices, so the
       multipliers that the ECO keeps differ from the resynthesized ones.
     - medium
     - listed (``lauderdale_eco:equiv:registers``); the own equivalence check proves the whole
       final netlist equal to the patched RTL, with the release's synthesis stages as further
       hints
     - run 035; ``make final-equivalence`` in the patched copy (run 036)
   * - 13
     - The hand-off's constraints check failed on the ECO: sign-off lists its inputs by path inside
       the project, and the ECO's final DEF lay outside the patched copy.
     - low
     - the patched copy's build/flow/lauderdale links to the ECO's build, so sign-off reads and
       records the ECO's layout by the release's own paths
     - run 035 (a slack run through the link, then the constraints check); run 036
   * - 14
     - Sign-off's lock check has nothing to compare in the patched copy, which has no lock beside
       it.
     - low
     - ``make eco-source`` fails unless the copy's limits, bench and test files are the release's
       byte for byte; the release level's lock check compares those
     - ``make eco-source`` (seen failing on a changed bench file, run 035)

The ECO's make targets, patches and sign-off configuration stay with release 1.2 (tag
``release-1.2``); the rows above name them as they stood there.

Release 1.3
-----------

Release 1.3 is a new tapeout of the same chip with the release 1.2 register change in the RTL,
closed so that one layout meets the specification at 115 MHz and a 133 MHz grade (plan, section
Speed grade). Rows 26 to 33 are the findings of the job's plan review, numbered as there, each with
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The SRAM read budget assumed no clock lead and the macro's delay at low slew. Release 1.1
       already leads each macro's clock and spends 6.968 ns on the read path, so at 7.5 ns it
       keeps 1.466 - 1.195 + 0.036 = 0.307 ns, under the 0.375 ns margin.
     - high
     - the read is budgeted from release 1.1's measured, derated path; the grade needs at least
       0.1 ns more effective lead at slow, paid from the SRAM inputs, with the macro's gate on the
       branch of its read flops, a low ``A_CLK`` slew and one short wire from each ``A_DOUT`` bit
     - the grade's sign-off slack; ``make final-margins`` and ``make final-clocks`` at slow and
       fast (run 048: SRAM read margin 0.871 ns at 7.5 ns, least lead 0.789 ns at slow and 0.300 ns
       at fast; the macros' gates are not yet on their read flops' branch)
   * - 27
     - Modes and the power window in one shared sign-off file cannot pass both levels, because
       included files cannot override each other: at 7.5 ns the specification's SDC check fails
       (uncertainty and status output delay), at 8.695 ns the grade's period fails, and a
       workload at 8.695 ns is 15.9% off the grade's clock.
     - high
     - signoff/common.toml holds the settings of both levels and no limits or modes; each level's
       file holds its locked limits, its modes with the SDC's ``CORE_PERIOD`` and its power
       window
     - both levels' sdc, slack, power and ir checks in ``make signoff`` (run 048: each passed at
       both levels)
   * - 28
     - The bench already has the command's most of twelve runs, so a workload run at 7.5 ns and
       the holding register's test as runs would make 13 or 14 and fail the bench check.
     - high
     - the grade's level names its own design description (design_133.json, ``clk`` at 7.5 ns),
       so its twelve runs and the power workload run at 7.5 ns; the holding register's test is an
       extra bench at both levels
     - the bench check at both levels; CI (run 048: 17 of 17 at 8.695 ns; 16 of 17 at 7.5 ns,
       ``test=meet`` listed)
   * - 29
     - Electromigration checked once would read the specification's current tables, about 16%
       below the grade's.
     - medium
     - ``make em-check`` reads the grade's current tables
     - ``make em-check`` in ``make signoff`` (run 048: passes, worst cell pin 46.3% of the
       derated limit)
   * - 30
     - Utilization after layout of about 61% sits on the floorplan check's bar, and the area
       budget was unstated.
     - medium
     - cell area may grow by at most about 12.9% (to about 999,000 um2), measured at the first
       placement
     - ``make check-floorplan`` and the first placement's cell area (824,090 um2, run 044; 58.5%
       after layout, run 048)
   * - 31
     - The clock network at 133 MHz takes about 10.55 mW with release 1.1's tree, over 10 mW.
     - medium
     - the budget is release 1.1's energy per cycle: at most 10 mW at 115 MHz and 11.6 mW at
       133 MHz
     - sign-off power at both levels (run 048: 9.04 and 10.30 mW)
   * - 32
     - ``CH_TIMEOUT``, the 5,124-cycle self-test and the three ``clk`` cycles ahead of ``rst_n``
       are counted in core cycles, so the host sees them change with the grade.
     - low
     - the interface note gives them in cycles and at both clocks (section Core clock and
       cycle-counted times)
     - the interface note; the bench at both periods
   * - 33
     - The SDC wrote the crossing bounds, the ``rst_n`` bound and the ``spi_cs_n`` bound as
       numbers of the 8.695 ns clock; left so at 7.5 ns, the Gray pointer bits between the core
       and sample domains could skew by more than one core period.
     - medium
     - every SDC number that follows from the core period is computed from ``CORE_PERIOD``
     - the grade's sdc, constrained and crossings checks (run 048: each passed)
