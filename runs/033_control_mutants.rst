Run 033: the control draw's survivors on the release 1.1 RTL
==============================================================

Runs 029 and 031 caught 14 of 20 control mutants, exactly the bar, and run 026 is recorded with
16 of 20 for the same RTL and draw. The sign-off report of run 026 shows 14 of 20 with the same six
survivors (91, 92, 94, 102, 109 and 110), so the figure never fell and the 16 was a slip in the
record. No bench change and no time-out lies behind the survivors either: in the mutants folder of
run 031 every survivor's last run ends ``BENCH PASS`` in 11 to 14 s, well inside its limit. Survivor
92 is already covered by the mutant comparison (run 029). The RTL and the chip bench are unchanged.

The survivors
-------------

The mutation report gives each change. We built each as an edit to a copy of ``rtl/`` in our own
folder and ran the extra bench in the simulator on it, with counters added to the copies of 91 and
94 and to a copy of the RTL for 102.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Cause
     - Test
   * - 91
     - ``rtl/decode_control.sv:118``, ``group == 6'd0`` stuck at 1 in ``block_start``
     - changes no output pin: the prefetch of the next block's priors restarts in every group of
       a block's first symbol, and the last restart still reads all SF words in order long before
       the next block
     - none
   * - 94
     - ``rtl/fft_engine.sv:761``, bit 3 of ``wait_count + 4'd1`` inverted in CALC
     - equivalent: the count runs 0, 9, 2, 11, 4, 13, 6, 15, 8, 1, 10, so CALC lasts the same 11
       cycles, and the value left behind is cleared before it is read
     - none
   * - 102
     - ``rtl/fft_engine.sv:669``, ``!win_valid`` stuck at 1 in ``summary_load``
     - changes no output pin: it needs a lost window's summary still waiting when the next window
       reaches SUMMARY, a whole transform after that summary was issued to an idle tracker
     - none
   * - 109
     - ``rtl/register_file.sv:197``, ``executing`` inverted in ``executing && !do_pop``
       (``ack_toggle``)
     - gap in the tests: a ``RESULT_DATA`` read is acknowledged before its word is loaded, which
       shows only when the core cannot finish the read before the 16th edge
     - ``test=unanswered``
   * - 110
     - ``rtl/bin_store_manager.sv:189``, ``link_write && (engine_slot == ...)`` stuck at 0
       (``link_valid``)
     - gap in the tests: the chain port's hold keeps a stale link of the slot that the decoder
       stopped on, which shows only when the next decoded packet starts on that slot with the slot
       after it busy
     - ``test=slot_reuse``

The counters gave, for ``test=latency`` on mutant 91::

  PROBE91 prefetch restarts in groups after the first 549, stalls inside a pass 0

with ``BENCH PASS`` and the exact records, ``PASS_CYCLES`` and ``PRIOR_LATENCY``. The design's
assertions ``prefetch_engine_free`` and ``prior_words_in_order`` fail on that copy, but the
mutation check drops assertions. For the same run on mutant 94 and for ``test=meet`` of the chip
bench on the RTL::

  PROBE94 windows through CALC 166, CALC not 11 advancing cycles 0, mag_calc cycles 166
  PROBE102 lost summaries 5, longest wait of a lost summary 1 cycles, summaries 1176, fewest cycles
    from a lost summary to a window summary 1500, SUMMARY with win_valid high 0

The verification note (section Mutation check) gives the reasoning for each.

The new runs
------------

``test=unanswered`` follows the interface note's rule that a read the core has not answered by the
16th rising edge returns 0x0000. It reads ``ID``, then reads ``RESULT_DATA`` of the empty buffer
with ``clk`` stopped 1 to 10 rising edges after the eighth ``spi_sclk`` edge, and every such read
must return 0x0000. The top stops ``clk`` after the number of edges that the run sets. On mutant
109 it fails at 5 edges with the ``ID`` word::

  BENCH ERROR 36625.0 ns [unanswered]: RESULT_DATA of the empty buffer with clk stopped 5 edges after the request reads c5d1, expected 0000

``test=slot_reuse`` sends four SF7 packets of one byte with locks, an abort and two decodes, so
that the packet on channel 3 starts on slot 5, where the decoder stopped after the packet on
channel 2, and goes on at slot 11 past a packet that stays locked. Its record and ``PASS_COUNT``
must be exact. On mutant 110 pass 1 reads the wrong slot::

  BENCH ERROR 958325.0 ns [slot_reuse]: channel 3 record word 0 is X001, expected e401
  BENCH ERROR 965225.0 ns [slot_reuse]: PASS_COUNT after slots were taken again: register 14 reads 5, expected 2

Both runs pass on the RTL in the simulator, and so do ``test=latency``, ``test=interleave`` and
``test=reset_stopped`` with the changed top. Both were added to the extra bench's list in the
sign-off configuration.

Sign-off
--------

``signoff run signoff/lauderdale.toml --only lock,design,bench,mutants --out
/var/cache/lauderdale/h_mut/so -j 4`` took 2,348 s. Lock, design and bench passed (the twelve chip
bench runs took 282 s). The mutants check caught both mutants in its Verilator build::

  109,control,caught,extra_tb.test=unanswered
  110,control,caught,extra_tb.test=slot_reuse
  BENCH ERROR 960275.0 ns [slot_reuse]: channel 3 record word 0 is e801, expected e401

and ended::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

There the new runs took 0.3 s and 3.1 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - Run 033
   * - mutants caught over all modules (bar 26)
     - 25 of 30
     - 25 of 30
   * - control mutants caught (bar 14)
     - 14 of 20
     - 16 of 20
   * - control survivors
     - 91, 92, 94, 102, 109, 110
     - 91, 92, 94, 102
   * - extra bench runs in the check
     - 2 (17.6 s in run 031)
     - 4 (17.8 s)

The simulator ran the extra bench as the extra-bench step of ``make mutant-compare`` does, on
each copy's ``rtl/`` with ``+test=unanswered`` or ``+test=slot_reuse``. Sign-off ran as::

  signoff run signoff/lauderdale.toml --only lock,design,bench,mutants --out /var/cache/lauderdale/h_mut/so -j 4

What failed or was not checked
------------------------------

- The draw over all modules stays at 25 of 30, below its bar. Its survivors are those of run 029.
- Survivors 91, 94 and 102 rest on reasoning and on counters in one or two runs, not on a proof.
  No edit for them went into the mutant comparison, whose sessions reach none of them.
- ``test=unanswered`` stops ``clk`` during an SPI frame, which the interface note does not forbid.
  The chip bench stops ``clk`` too (``test=meet``).
- Gate-level runs, coverage and ``make mutant-compare`` were not run.
