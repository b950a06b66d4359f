Run 028: bench time of the release 1.1 RTL in the simulator
===========================================================

Sign-off builds the bench in Verilator 5.046 and adds up the CPU time of its twelve runs. Release
1.1 took 244 s in run 026 against the 40 s aim, and release 1.0.1 took 54 s in run 022, each at
another time and load. We timed both releases again in one session, found where the added time
goes, and tried the simulator's options.

Method
------

Release 1.0.1 (commit e5caccf) and the release 1.1 RTL were run back to back, three times, with
``signoff run signoff/lauderdale.toml -j 4 --only bench --out build/signoff_bench`` in each
checkout and no other run of this project's bench. The machine is shared, and its load average (one
minute) was read at the start and end of each run. Sign-off's figure is the sum of the runs' own CPU
seconds (``rtl_simulation_s``), without the build. The wall clock is that of the whole command,
Verilator and the C++ compile included, with four runs side by side.

For the profile we built the bench ourselves with sign-off's own Verilator command line and
compile options (``-O1``), once with ``--prof-cfuncs`` and gprof for call counts, once for
``perf record`` on the CPU clock, and ran ``valgrind --tool=callgrind`` on the ``test=sf7`` run
for instruction counts, which do not depend on the load. Options were tried in the same way, each
in a build folder of its own.

Timing
------

.. list-table::
   :header-rows: 1

   * - Pair
     - Release
     - Load at start and end
     - Sign-off figure
     - Wall clock
     - 1.1 over 1.0.1
   * - 1
     - 1.0.1
     - 1.2, 5.3
     - 52.6 s
     - 35.2 s
     -
   * - 1
     - 1.1
     - 5.3, 10.5
     - 278.1 s
     - 123.7 s
     - 5.3
   * - 2
     - 1.0.1
     - 16.7, 17.8
     - 68.7 s
     - 43.4 s
     -
   * - 2
     - 1.1
     - 17.8, 9.1
     - 303.6 s
     - 130.9 s
     - 4.4
   * - 3
     - 1.0.1
     - 6.8, 9.9
     - 60.1 s
     - 42.7 s
     -
   * - 3
     - 1.1
     - 9.9, 12.8
     - 243.2 s
     - 110.1 s
     - 4.0

Every run passed in every pair (17 of 17 items). Runs of the third pair, in CPU seconds as each
log reports them:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - 1.0.1
     - 1.1
     - Ratio
   * - test=sf7
     - 1.6 ms
     - 1.3
     - 3.1
     - 2.4
   * - test=sf8
     - 2 ms
     - 2.0
     - 7.5
     - 3.7
   * - test=sf9_multi
     - 12 ms
     - 7.0
     - 27.9
     - 4.0
   * - test=iterate
     - 6 ms
     - 3.6
     - 15.1
     - 4.2
   * - test=workload
     - 41 ms
     - 23.1
     - 88.3
     - 3.8
   * - test=resets,seed=1
     - 5 ms
     - 4.1
     - 11.6
     - 2.8
   * - test=reset_sweep,seed=2
     - 12 ms
     - 5.2
     - 34.8
     - 6.7
   * - test=smp_stop
     - 1 ms
     - 1.1
     - 4.4
     - 4.1
   * - test=spi
     - 2 ms
     - 0.9
     - 4.2
     - 4.5
   * - test=bist
     - 1 ms
     - 0.7
     - 3.0
     - 4.5
   * - test=meet
     - 18 ms
     - 10.4
     - 40.0
     - 3.8
   * - test=irq
     - 2 ms
     - 0.8
     - 3.4
     - 4.3
   * - all
     -
     - 60.1
     - 243.2
     - 4.0

A single run moves by up to a factor of two between pairs under this load, so the per-run ratios
are rough. The sum is steadier, at 4.0 to 5.3 times. By instruction count ``test=sf7`` costs 4.78
billion instructions in release 1.0.1 and 16.09 billion in release 1.1, 3.4 times as many.

Where the time goes
-------------------

Both releases make the same number of evaluation passes. In ``test=sf7`` (1.61 ms, 185,326 cycles
of ``clk``, 51,570 of ``smp_clk`` and 3,193 of ``spi_sclk``) the gprof call counts are equal to
the last digit:

.. list-table::
   :header-rows: 1

   * - Evaluation step
     - Calls, both releases
     - Per eval call
   * - ``_eval`` (one for each clock edge of the three clocks)
     - 481,197
     - 1
   * - act triggers computed
     - 2,162,552
     - 4.49
   * - act region executed
     - 1,014,729
     - 2.11
   * - NBA phase entered
     - 1,147,823
     - 2.39
   * - NBA region executed
     - 666,626
     - 1.39

The derived clocks add no pass, since release 1.0.1 already had gated clocks at its twelve SRAMs,
and one gated clock sets the loop's shape as well as 287. What grows is the work in each pass. The
act region of 1.0.1 has 34 triggers and that of 1.1 has 309, of which 95 are row-gate clocks. Every
act pass tests every trigger, and runs every combinational block of the act region, whatever edge
started it. The kit's clock gate model is a latch (``always_latch``) feeding ``GCLK``, so all 287
latches are in the act region and run on each of the 2.11 act passes per edge. Instruction counts
by region (callgrind, ``test=sf7``, sign-off's build):

.. list-table::
   :header-rows: 1

   * - Region
     - 1.0.1
     - 1.1
   * - act triggers
     - 0.88 G (18%)
     - 5.94 G (37%)
   * - act region (logic that feeds a clock)
     - 1.85 G (39%)
     - 5.41 G (34%)
   * - NBA region (registers, logic after them)
     - 1.21 G (25%)
     - 3.86 G (24%)
   * - timing, scheduler and libraries
     - 0.54 G (11%)
     - 0.55 G (3%)
   * - rest of the model
     - 0.30 G (6%)
     - 0.33 G (2%)
   * - total
     - 4.78 G
     - 16.09 G

The top functions of 1.1 are ``_eval_triggers_vec__act__0`` to ``__3`` (10.3%, 10.3%, 8.7% and
3.9%), then the NBA and act parts ``_eval_nba__4`` (3.2%), ``_eval_nba__3`` (2.6%) and
``_eval_act__0`` to ``__8`` (1.8 to 2.3% each). In 1.0.1 the one trigger function takes 15.7%. In
the profiling build, where each block keeps a function of its own, ``perf`` puts 31% of the samples
of 1.1 in the gate latches themselves (3.5% in 1.0.1) and 17% in the act region's dispatch. A test
of the trigger set costs about 400 instructions in 1.0.1 and 2,750 in 1.1, and an eval call about
9,900 against 33,400.

Options tried
-------------

Sign-off builds the bench with a fixed command (``--timing``, ``--x-initial unique``,
``--x-assign unique``, ``--output-groups 4`` and ``--output-split-cfuncs 1000``) and compiles it
with ``OPT_FAST=-O1 OPT_GLOBAL=-O1`` and no object cache. Besides the files, the configuration
passes only defines, include folders, the timescale and cell models to that build, and neither the
bench nor the RTL reads a define. ``signoff validate`` refuses ``[bench]``, ``sim.flags``,
``sim.verilator`` and ``sim.threads`` as unknown settings. The options below were measured in our own builds, so that a change of the
command can be judged:

.. list-table::
   :header-rows: 1

   * - Build of 1.1
     - ``test=sf7`` instructions
     - Change
   * - sign-off's own
     - 16.09 G
     -
   * - C++ ``-O2``
     - 15.99 G
     - -0.6%
   * - C++ ``-O3``
     - 15.75 G
     - -2.1%
   * - Verilator ``-O3``
     - 15.84 G
     - -1.5%
   * - ``--x-assign fast``
     - 16.09 G
     - 0.0%
   * - no output split (``--output-split-cfuncs 0 --output-groups 0``)
     - 15.65 G
     - -2.7%
   * - all three of ``-O3``, ``-O3`` and no split
     - 15.02 G
     - -6.6%

The combined build took 261.7 s of CPU for the twelve runs, against 237.8 s for sign-off's build
run just before it (three runs at a time, load 8 to 13), so its 6.6% is lost in the noise.
``--threads 2`` took 92.6 s of CPU for three runs (sf7, iterate, resets) that took 30.5 to 34.9 s
single-threaded. As a diagnosis only, the gate model was rewritten in a copy of the cell models:
a plain latch (``if (!CLK) statet = GATE | SCE``) saves 12.6% of the instructions and a
negative-edge flop 9.2%, and neither changes how the loop is built. Compile caching cannot move
the figure, since it counts the runs alone.

Result
------

Nothing was changed. No setting that sign-off takes from the project reaches the simulator's
options, and the options that it does not take would save at most 7% of the instructions and
nothing measurable in time. The bench time follows the number of gated clocks, of which release
1.1 has 287 against 12, and 40 s is about a sixth of the time measured here. Release 1.0.1 misses the aim too, at 53 to 69 s here.

Not tried: ``--no-timing`` (the bench waits on delays, and sign-off builds with ``--timing``),
``--clk`` (Verilator 5.046 has no such option), profile-guided compiles (``--prof-pgo``),
hierarchical Verilation, another Verilator version, and sign-off's ``-j``, which is a command-line
choice rather than a setting.
