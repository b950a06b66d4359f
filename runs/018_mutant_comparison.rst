Run 018: output pins of the reset and clock mutants against the RTL
===================================================================

The mutation check of the release run (run 017) leaves three survivors in the resets and the test
clock muxes. The verification note argued that no test at the pins can see them, and backed that
with a pin comparison that the repository could not repeat. ``make mutant-compare`` now repeats
it from the repository: it builds a copy of ``rtl/`` for each mutant and for a control, runs the
same sessions on every copy and on the unchanged RTL for six seeds, and compares every change of
every output pin. Nothing in the layout was rebuilt.

The mutants
-----------

Each mutant is written in ``tb/mutant_edits.toml`` as text edits to a copy of the RTL, taken from
the change lines of the release run's mutation report. An edit whose text is not found exactly
once stops the target.

.. list-table::
   :header-rows: 1

   * - Name
     - Mutation report
     - Edit
   * - ``smp_por_stage``
     - 24: ``u_smp_por_sync.stage`` is never reset
     - a ``STAGE_RESET`` parameter on the reset synchronizer, 0 only at ``u_smp_por_sync``,
       whose second stage then takes ``meta`` at every clock edge without a reset
   * - ``smp_clock_mux``
     - 27: pin A1 of ``u_smp_clock_mux.u_mux`` inverted
     - ``clk1`` of the sample test clock mux takes ``~clk``
   * - ``fft_op_en``
     - 91: ``u_fft_engine.op_en`` is never reset
     - ``op_en`` moves out of the reset process into its own, with the same next value
   * - ``spi_clock_mux`` (control)
     - not drawn
     - ``clk1`` of the SPI test clock mux takes ``~clk``

The sessions
------------

``tb/mutant_compare_tb.sv`` drives only the pins, with ``clk`` at 115 MHz and ``smp_clk`` at
32 MHz throughout, and reads no output. For each seed it runs 24 test-mode sessions and then 8
func-mode sessions:

- every session begins with ``rst_n`` low for 1 to 1.5 us, and test mode changes only while it
  is low
- a test-mode session takes one SPI frame on ``clk`` from the first edge after ``rst_n`` rises.
  It is a write of ``IRQ_ENABLE``, a channel's ``CH_CONFIG`` or ``CONTROL`` with random data, or
  a read of ``SMP_DROPS``, ``IRQ_STATUS`` or ``ID``. ``spi_mosi`` and the sample words change a
  quarter period after each rising ``clk`` edge, and every fourth session runs a self-test from
  ``bist_start``
- a func-mode session lets ``rst_n`` fall across random sample traffic, enables ``irq`` and all
  four channels at SF7, reads ``SMP_DROPS``, holds ``CONTROL.SMP_RESET`` for 100 to 2,000 ns
  while the words keep coming, reads ``SMP_DROPS`` and ``IRQ_STATUS`` again and reads
  ``SMP_DROPS`` once more after 5 to 20 us of traffic

The pin record holds every time step in which ``scan_out``, ``spi_miso``, ``irq``, ``bist_done``
or ``bist_fail`` changes. A second record holds the signals at the mutants' sites
(``smp_por_n``, the sample port registers, ``op_en`` and the SPI command register). It shows
whether a run reached a mutant at all. A mutant passes when none of its pin changes differs from
the RTL's in any seed and its site differed in at least one seed. The control must differ at the
pins in every seed. A run that ends with an exit status other than 0, without its completion line
or without the end mark of its record fails the target.

Results
-------

The 30 runs and the comparison took 54 s, and 71 s in a second run beside other work on the
machine. Both runs gave the same figures.

::

    mutant           seed  changes   mutant  differ    site  result
    smp_por_stage       1      938      938       0      14  same
    smp_clock_mux       1      938      938       0   77900  same
    fft_op_en           1      938      938       0       8  same
    spi_clock_mux       1      938      938     276      48  differs (control)
    ...
    MUTANT COMPARE PASS: 3 mutants gave the design's output changes for 6 seeds, and the control differed for every seed

.. list-table::
   :header-rows: 1

   * - Seed
     - Output changes of the RTL
     - Differing, ``smp_por_stage`` / ``smp_clock_mux`` / ``fft_op_en``
     - Differing, control
     - Site changes differing, ``smp_por_stage`` / ``smp_clock_mux`` / ``fft_op_en``
   * - 1
     - 938
     - 0 / 0 / 0
     - 276
     - 14 / 77,900 / 8
   * - 2
     - 930
     - 0 / 0 / 0
     - 274
     - 14 / 76,818 / 12
   * - 3
     - 934
     - 0 / 0 / 0
     - 258
     - 14 / 76,969 / 6
   * - 4
     - 934
     - 0 / 0 / 0
     - 272
     - 14 / 76,863 / 8
   * - 5
     - 954
     - 0 / 0 / 0
     - 304
     - 14 / 76,702 / 8
   * - 6
     - 916
     - 0 / 0 / 0
     - 240
     - 14 / 77,341 / 12

Every mutant copy gave the same number of output changes as the RTL, at the same times and with
the same values. The site figures show what each mutant changed inside:

- ``smp_por_stage``: 7 of the 8 func-mode resets in each seed reached the sample domain at the
  next ``smp_clk`` edge instead of at once (two changes each). The first func-mode reset falls
  while test mode still bypasses the synchronizer.
- ``smp_clock_mux``: in test mode the sample port registers took the words on the falling
  ``clk`` edge, and about 77,000 of their changes a seed differed from the RTL's.
- ``fft_op_en``: 3 to 6 resets a seed fell while the transform had a read enabled, and the
  mutant cleared it at the next ``clk`` edge. The other resets met an idle transform.
- ``spi_clock_mux``: the SPI command register differed in all 24 test-mode sessions, and 240 to
  304 output changes a seed differed.

Checks on bad inputs
--------------------

The target was run with altered copies of the edit file (``MUTANT_SEEDS=1``) and with a cut
record. Each run failed with exit status 2 from make:

- a find text that no longer matches (``u_smp_por_synchronizer``): ``error: smp_por_stage edit 3:
  the text starting 'reset_sync u_smp_por_synchronizer (' occurs 0 times in clock_reset.sv, not
  exactly once``
- a find text that matches twice: ``occurs 2 times in clock_reset.sv, not exactly once``
- a control whose edit changes nothing: ``SAME (the control must differ)``, ``MUTANT COMPARE FAIL``
- a mutant copy that does not compile: ``fft_op_en 1 938 - - - DID NOT COMPLETE``, ``simulator
  exit status 1``
- the control's edit entered again as a fifth mutant without the control flag: ``DIFFERS, first:
  spi_miso=1 at 3443.616 ns against spi_miso=1 at 3439.268 ns``, ``276 output changes differ``
- a pin record cut to 500 lines, compared on its own: ``the pin record has no end mark``

Not covered
-----------

- The runs start from an unknown (X) state. No run starts from a random state.
- The sample words are random. They exceed a channel's 500 ksps and do not start each channel
  with an I word, which changes the pairing but not the comparison.
- No run stops ``smp_clk`` through ``rst_n``. The earlier comparison did, but the specification
  does not allow it.
- Only the RTL is compared. No netlist is, and the target is not part of CI.
