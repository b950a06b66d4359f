Run 029: tests for the mutation check's survivors on the release 1.1 RTL
=========================================================================

Run 026 left the mutation check at 25 of 30 over all modules against a bar of 26. The RTL is
frozen and the chip testbench is locked, so new tests could go only into the extra bench, and
every survivor that no pin-level test can reach had to be shown harmless by ``make
mutant-compare``. Nothing in the layout was rebuilt. Sign-off ran its mutants check alone, before
and after the changes (``signoff run --only mutants``, 4 jobs, 2,540 s and 2,373 s). Both runs
ended the same way::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  note: survivor 13 (all): rtl/oscillator.sv:88: u_core.u_window_engine.u_oscillator.conjugate is never reset
  note: survivor 25 (all): rtl/reset_sync.sv:13: u_core.u_clock_reset.u_smp_por_sync.stage is never reset

The survivors
-------------

The mutation report names the exact change of each survivor. Four of them change no output pin
that a test written from the interface note could check:

- 13 leaves the oscillator's conjugate flag without reset. The flag only picks the sign of a sine
  that the same reset holds at 0, so the mutant is equivalent, but the prover did not finish.
- 23 ties ``SCE`` of the demapper's extrinsic clock gate low. It acts only while ``scan_en`` is
  high, and the register behind the gate is loaded at its enable one cycle before each read. A
  shift during a decode opens every gate, and no expected result exists for it.
- 26 holds bit 8 of the prior write address at 0. A packet has at most 96 symbols and at least 5
  a block, so its highest prior word is 9 x 19 - 1 = 170 at SF9.
- 27 inverts the ``clk`` input of the sample test clock mux, which test mode alone selects, and
  no word taken in test mode reaches a pin before the next ``rst_n``.

Survivor 25 leaves the second stage of the sample domain's power-on reset synchronizer without
reset, so the sample front end enters reset at the first ``smp_clk`` edge after ``rst_n`` falls
instead of at once. With ``smp_clk`` running, that edge clears everything in the same time step,
and a word offered on it is lost as in the design. With ``smp_clk`` stopped through the reset, the
front end keeps its drop count until the clock restarts, so the first frames after ``rst_n`` read
``SMP_DROPS`` and a drop event from before the reset.

The new run ``test=reset_stopped`` in ``tb/extra_runs_pkg.sv`` offers an I word on the first
``smp_clk`` edge after ``rst_n`` falls, then applies ``rst_n`` with ``smp_clk`` stopped and reads
``SMP_DROPS`` and ``IRQ_STATUS`` before restarting it. Each reset is followed by a packet on the
channel of the offered word. The interface note, section Resets, now states that ``rst_n`` acts
at once in every domain, also with ``smp_clk`` stopped. The run takes about 3 s. On the RTL it
passes, and on the copy with mutant 25's edit it fails::

  BENCH ERROR 426106.2 ns [reset_stopped]: SMP_DROPS after rst_n with smp_clk stopped: register 06 reads 4, expected 0
  BENCH ERROR 429556.2 ns [reset_stopped]: IRQ_STATUS after rst_n with smp_clk stopped: register 03 reads 8, expected 0

The check's simulation
----------------------

Built against the netlist that the mutation check simulates (its ``mutated.v``, with
``+signoff_mutant=150``, no mutant on), the same run fails on the design with the same errors. A
probe on the two synchronizer stages showed why::

  PROBE 429456250 rst_n=0 meta=0 stage=1 por=1 smpclk=0
  PROBE 437562500 rst_n=1 meta=1 stage=0 por=0 smpclk=1

The check writes the stage's reset as ``rst_n`` ORed with the mutant's select bit, and Verilator
misses the falling edge of that derived net until the next ``smp_clk`` edge, while ``meta``, reset
by ``rst_n`` itself, clears at once. The check's design then behaves as mutant 25 does, so no run
can tell the two apart there. The run would fail the check with no mutant on, so it was not added
to the extra bench's list. ``make mutant-compare`` runs it on the RTL and on the mutant's copy,
and the pending row for the check starts with 'tool:'.

Mutant comparison
-----------------

``tb/mutant_compare_tb.sv`` now raises ``scan_en`` for 20 to 80 ``clk`` cycles in every second
test-mode session, with the port quiet, and ends each seed with two packet sessions: an SF7
packet decoded and its record read, and an SF7 packet with ``rst_n`` timed 0 to 60 cycles after
the oscillator's conjugate flag rises. The site record gained the conjugate flag, the demapper's
extrinsic clock and the prior port's writes, and ``scripts/mutant_compare.py`` gained two rules:
a mutant whose site can never differ is reached when its own copy changes the site (mutant 26,
``reach = "changes"``), and an edit may name an extra bench run that must pass on the RTL and fail
on its copy (mutant 25, ``bench_run``). ``make mutant-compare`` took 5 min 9 s at four threads,
and 4 min 43 s in a second run with the same figures::

  osc_conjugate       1     1090     1090       0       2  same
  ext_gate_scan       1     1090     1090       0    1094  same
  smp_por_stage       1     1090     1090       0      20  same
  prior_addr_bit8     1     1090     1090       0       8  same
  spi_clock_mux       1     1090     1090     256      72  differs (control)
  smp_por_stage: test=reset_stopped gives BENCH PASS on the RTL and BENCH FAIL on the mutant
  highest prior word written in the reference runs: 13
  MUTANT COMPARE PASS: 6 mutants gave the design's output changes for 6 seeds, the control
    differed for every seed, and 1 extra bench run passed on the RTL and failed on its mutant

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 029
   * - mutants caught over all modules (bar 26)
     - 25 of 30
     - 25 of 30
   * - control mutants caught (bar 14)
     - 14 of 20 (first copied as 16 of 20; corrected from run 026's sign-off report)
     - 14 of 20
   * - survivors over all modules
     - 13, 23, 25, 26, 27
     - 13, 23, 25, 26, 27
   * - survivors reached by ``make mutant-compare``
     - 25, 27, 92
     - 13, 23, 25, 26, 27, 92
   * - ``make mutant-compare``
     - FAIL, 3 mutants not reached
     - PASS, mutant 25 caught by ``test=reset_stopped``

What failed or was not checked
------------------------------

- The mutation check stays below its bar. Survivor 25 is caught only outside it, and the other
  four change no output pin.
- The control draw's 14 of 20 meets its bar without margin. Run 026 was recorded here with 16 of 20,
  a copying mistake (its sign-off report gives 14 of 20; run 033), and the control survivors 91, 94, 102, 109 and 110 were not analysed.
- The bad inputs of the comparison's new rules were run once, for seed 1: mutant 25 naming
  ``test=interleave`` as its bench run, mutant 26 without its reach rule, and a control whose edit
  changes nothing. The target failed with ``MUTANT COMPARE FAIL: 4 errors``.
- The locked bench files and cases are unchanged; ``signoff lock`` passes in the closing run 031.
- The comparison decodes packets of 1 to 4 bytes only, and covers the RTL only.
