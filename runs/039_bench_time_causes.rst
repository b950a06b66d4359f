Run 039: where the bench time goes
==================================

Sign-off builds the chip testbench in Verilator 5.046 with a fixed command and sums the CPU time of
its twelve runs. With the release 1.3 RTL the runs took 442 s of CPU under load (workload 166.1 s,
meet 76.3, sf9_multi 52.8, reset_sweep 50.6, iterate 27.1, resets 22.9, spi 9.3, sf8 9.0, irq 7.5,
bist 7.3, sf7 6.6, smp_stop 6.4), against a 40 s aim, and the mutation check repeats them many
times, which makes it most of CI. Run 028 measured the same gap and tied it to the 287 gated
clocks. This run looks for the cause inside the simulator's schedule.

Method
------

We took sign-off's own bench binary and command line from a ``--only design,bench`` run, counted
instructions of ``test=sf7`` with ``valgrind --tool=callgrind`` (the load does not move them), and
built diagnostic variants of the same bench in /tmp with one change each. Verilator's statistics
and the generated C++ gave the region of each block. The CPU seconds of the variants are from one
session at a load of 3 to 8.

Causes
------

``test=sf7`` takes 16.14 G instructions (run 028: 16.09 G), in 481,197 evaluations, 2,162,552
trigger evaluations, 1,014,729 act passes and 666,626 NBA passes. The act region has 327 triggers:
287 gated clocks, 10 asynchronous reset edges, 7 chip clocks and clock muxes and 23 from the bench.
Trigger evaluation takes 5.96 G (37%), the act passes 5.52 G, of which 1.41 G are the kit's latch
blocks of the gates, and the NBA region 3.90 G.

- Nine delays in the locked bench are variables that Verilator cannot prove non-zero (in the top
  module, the run package and the host package). Verilator 5.046 then schedules for zero delays
  and puts everything but post blocks into the act region: 48,803 nodes in act against 5,390 in
  NBA, where a bench without such delays gives 12,364 against 44,267. It also keeps 576 shadow
  copies that it would otherwise remove, and 676 of the 772 guards tested on every act pass are
  theirs. Sign-off's ``-Wno-ZERODLY`` hides the warning that says so. Built with
  ``--no-sched-zero-delay`` the run takes 13.62 G (-15.6%), and all twelve runs still pass, so no
  zero delay actually occurs.
- The bench drives ``pins.irq`` by a continuous assignment from the pin. The ``irq`` register is
  clocked by ``clk``, so the assignment runs on every rising edge, and each write to the interface
  raises a trigger of its own: 185,198 extra act passes, one NBA pass and two trigger evaluations
  per ``clk`` cycle. Driving ``pins.irq`` only on the pin's edges gives 14.01 G (-13.2%).
- Each gated clock is a trigger, which costs about 2,560 instructions per trigger evaluation at
  4.49 evaluations per call, and every timed event evaluates the latch and AND of every gate in
  act and again in NBA. With the first two causes removed this floor is still 4.99 G, about all of
  release 1.0.1's 4.78 G.

Run 028's table calls the act region "logic that feeds a clock". With the zero-delay schedule it
holds nearly all of the logic.

.. list-table::
   :header-rows: 1

   * - Build of the same RTL and bench
     - ``test=sf7`` instructions
     - CPU, twelve runs
   * - sign-off's command
     - 16.14 G
     - 333 s
   * - with ``--no-sched-zero-delay``
     - 13.62 G (-15.6%)
     - 263 s
   * - with the nine delays provably non-zero and ``pins.irq`` driven on its edges
     - 11.94 G (-26.0%)
     - 237 s
   * - as above, and a plain latch as the gate model
     - 10.10 G (-37.4%)
     - 165 s

What the project can change
---------------------------

Nothing within the project's files reaches these causes without weakening something:

- The bench files are locked, and the simulator's options are sign-off's.
- A gate model through ``[sim] models`` would save 12.6% alone, but that setting is for delay lines,
  oscillators and the project's own cells, not the kit's clock gate.
- An edge-triggered output in the project's pad view would hide the ``pins.irq`` writes (-13.1%),
  but the view would then no longer pass a change to or from an unknown or high-impedance level,
  and it works round the bench rather than fixing it.
- No RTL form of the gates moves them out of the act region while the schedule is zero-delay, and
  each gated clock stays one trigger whatever the wrapper looks like. Removing the asynchronous
  resets of gated flops, tried as a diagnostic only, broke reset behaviour.

The bench time therefore stays listed (``bench_time`` in signoff/pending) with these causes. The
fixes lie with the owners of the locked bench (delays that Verilator can prove non-zero, and
``pins.irq`` written on its edges) and of the sign-off command (``--no-sched-zero-delay``), and
together they would take about 26% of the instructions. The 287 gates keep the rest above the
40 s aim in this simulator.

Not run: the mutation and coverage checks, since no project file changed.
