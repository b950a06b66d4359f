Verification
============

The chip testbench drives ``lauderdale_chip`` only through its pins, from the design plan and the
interface note, and was written apart from the RTL. Its expected records for the six generated
cases come from the bit-exact reference model, which runs its own chip model on the same port
words. The sign-off command runs the bench in its own simulator on the RTL, and repeats it for the
mutation check.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=sf7``, ``test=sf8``, ``test=sf9_multi``
     - generated cases at each spreading factor, one and four channels, compared word for word
       with the model's records, with the counters that the model predicts; in ``sf9_multi`` also
       an SF9 packet on a channel set to SF code 3 and a preamble count of 1, while another
       channel is disabled with a finished window waiting behind the SF9 transform
   * - ``test=iterate``
     - packets that pass on pass 2 or 3 and a packet that fails its CRC after four passes, with
       its data weaker than its header so that every soft value counts; a single-block packet;
       a clean packet whose data windows are hit by chirps of another transmitter, which passes on
       pass 3 (``collision``); a packet at rate 4/7, and a clean 4/8 packet sent with a wrong CRC, which runs four passes
       and keeps its payload
   * - ``test=workload``
     - all four channels at SF9 and 500 ksps filling the bin store, four passes on the full store
       while the transform serves all four channels; prints the throughput, lane, prior-latency
       and power-window figures
   * - ``test=resets``
     - each reset alone in mid-traffic with an SPI access in the first frame after it, a reset
       that ends between an I and a Q word, a stray word on the second ``smp_clk`` edge after
       ``rst_n``, and ``rst_n`` applied in test mode
   * - ``test=reset_sweep``
     - resets at their minimum length, alone and together, from a seeded random start, with
       their release moved one ``clk`` cycle at a time across SPI requests and sample words; a
       self-test started one cycle later at each step across a ``RESULT_DATA`` read, so that the
       read is refused, cut off after its pop or served
   * - ``test=smp_stop``
     - ``smp_clk`` stopped, the sample reset applied, the clock restarted
   * - ``test=spi``
     - register map, frames cut short or longer than 32 edges, a frame begun during ``rst_n``, the
       READY and REFUSED rules
   * - ``test=bist``
     - self-test by pin and by register during traffic, then a packet received and read
   * - ``test=meet``
     - every full case that the pins reach, the timeout and configuration aborts, overruns, and a
       lock lost because an SF9 transform delays its realign past the data start
   * - ``test=irq``
     - each interrupt bit, write-one-to-clear, masking, sync symbols one bin off

A second bench of the same top (``tb/extra_tb.sv``) runs in the mutation check. It drives random
tag and data on the sample port in every cycle in which ``smp_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=latency``
     - the ``iterate`` case on channel 2, then an SF9 packet at 4/6 with a wrong CRC, each
       followed by the exact ``PRIOR_LATENCY`` of its spreading factor
   * - ``test=interleave``
     - two SF7 packets on channels 0 and 1 whose I words both go out ahead of their Q words
   * - ``test=reset_stopped``
     - an I word on the first ``smp_clk`` edge after ``rst_n`` falls, then ``rst_n`` with
       ``smp_clk`` stopped and ``SMP_DROPS`` and ``IRQ_STATUS`` read before it restarts, each
       reset followed by a packet. ``make mutant-compare`` runs it, and the mutation check does
       not (section Mutation check)
   * - ``test=timeout_lower``
     - a packet locked in DATA on channel 0 with no samples after its third data symbol, and
       ``CH_TIMEOUT`` lowered from 240 to 6 units after 27 units of silence: the packet is
       aborted within 4 units of the write, with ``ABORTS`` 1 and ``IRQ_STATUS`` bit 4

The generated cases other than the workload are streamed at a port word every second ``smp_clk``
cycle, twice the rate that their files give, since their records depend only on the order of the
words. The workload keeps its real rate. The twelve runs took 270 s of CPU time in the sign-off run
of run 031, which shared the machine with other jobs, against an aim of 40 s. Run 028 timed both
releases back to back at 243 s for release 1.1 and 60 s for release 1.0.1. Both make the same
number of evaluation passes per clock edge, but the 287 clock gates of release 1.1 raise the
simulator's clock triggers from 34 to 309 and put every gate's latch into the part of the loop that
runs on each pass. No option that sign-off takes from the project reaches the simulator, and the
options tried in builds of our own saved at most 7% of the instructions. The miss stands in the
list of open items (signoff/pending).

Separate simulations: the four-state check of the RTL (``make xcheck``), the order of the
self-test's results on the RTL at both core periods (``make bist-status``), the scan-shift and
self-test simulations of the placed netlist (``make scan-sim``, ``make bist-sim``), and the decode
counters timed at the SRAM pins (``make macro-timing``, section Decode counters at the SRAM pins).

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs, with the instances of
a module counted as one. The sign-off run of run 031 gave:

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Figure
     - Bar
   * - lines
     - 2,559 of 2,559
     - 100%
     - 90%
   * - branches
     - 1,102 of 1,106
     - 99.64%
     - 90%

Sign-off leaves 17 points out through the exclusions below and does not count 11 points in
constant functions or in code that constants switch off. The figures of the stimulus alone,
without the exclusions, were last taken on the release 1.0.1 RTL (run 021: 2,337 of 2,351 lines
and 1,082 of 1,097 branches) and were not taken again for release 1.1. The sign-off configuration
excludes only code that no input can reach:

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Why no input reaches it
   * - ``bin_store_manager``
     - slot index of 96 or more at the chain ports
     - every slot number comes from the free-slot search over the 96 slots
   * - ``complex_multiplier``
     - saturation of a product
     - the operands come from 12-bit samples, and the dechirp and the halving butterflies keep
       every part below about 2,900
   * - ``block_decoder``
     - margin above 127 or below -128, extrinsic prior above 63 or below -64
     - its inputs stay within 15 of zero and every codeword bit lies in a codeword of weight 4 or
       less, so the margin stays within 60 and the prior within 45 of zero
   * - ``sram_512x64``, ``sram_256x16``
     - a self-test compare that differs
     - the memory model returns what was written, so only a defective macro fails
   * - ``sync_tracker``
     - preamble count below 2
     - the register file raises counts of 0 and 1 to 2 before they reach the tracker

Four branches stay uncovered in run 031. Three can be reached, but only when two events meet
within a few cycles, which no run lines up:

- the slot-freeing walk paused because another channel moves to its next slot in the same
  cycle (``bin_store_manager``);
- a lost window's summary reaching a channel that was disabled meanwhile (``sync_tracker``);
- a data window that arrives before the slot chain of its lock is built, which needs about 700
  cycles of queued slot work (``sync_tracker``).

The fourth, a finished transform whose summary waits because a lost window's summary is still
waiting at the tracker (``fft_engine``), was first listed here as reachable. The reasoning under
Mutation check (mutant 102) shows that no input reaches it: a lost window's summary is taken in the
cycle after it is issued, while the next window needs a whole transform to reach SUMMARY. It is
counted as uncovered, not excluded, since the configuration's exclusions were not changed for it.

Mutation check
--------------

On the release 1.1 RTL, with the extra bench, the check catches 25 of 30 mutants over all modules
(the bar is 26) and 16 of 20 in control logic (the bar is 14) in the mutants check of run 033. Runs
026, 029 and 031 caught 14 of 20 in control logic with the same draw, before ``test=unanswered``
and ``test=slot_reuse`` were added. Run 026 is recorded with 16 of 20, but its sign-off report
gives 14 of 20 with the same six control survivors, so the control figure never fell. Without the
extra bench, the chip bench alone catches 80.0% over all modules and 65.0% in control logic. The
prover set one survivor of each draw aside as equivalent, once the demapper's running maxima and
the block decoder's symbol rows became registers of their own, so that no array is written on
several clocks. The miss over all modules is listed in signoff/pending.

The mutation check of the release 1.0.1 RTL, run with the collision case added to ``test=iterate``
(sign-off's design, bench and mutants checks only), caught 27 of 30 mutants over all modules and
14 of 20 in control logic, against bars of 26 and 14. The twelve runs took 40.2 s in that check.
The sign-off run of run 021 gave the same 27 of 30 (90%) and 14 of 20 (70%), with the same nine
survivors.

The demapper mutant that holds bit 7 of the sum of a lane's bin metric and its low prior sum at 0
is now caught by ``test=iterate``. It subtracts 128 from a bin of lane 1 whenever the bin's metric
plus its bit-0 prior is negative. Such a bin is always beaten by its partner in lane 0, which
differs only in bit 0, so only the bit-0 likelihood can change, and only when this bin is the best
one with bit 0 set. Noise keeps every bin metric high, so no noisy case reached it. The
``collision`` case does: a clean packet whose data windows are hit by chirps of another
transmitter, so that pass 1 fails and the priors of pass 2 outweigh the peaks. There the mutant
moves one bit-0 likelihood of pass 2 from 0 to -3, and the packet that passes its CRC on pass 3
fails after four passes instead. The run compares the record word for word with the model's and
checks the pass and CRC counters. The case adds about 0.2 s to the run.

The five survivors of the release 1.1 draw over all modules:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the check does not catch it
   * - 13
     - ``u_oscillator.conjugate`` is never reset
     - the flag only picks the sign of the sine, which the same reset holds at 0, and flag and
       sine load together at the first gated edge after the reset, so ``w_im`` is equal in every
       cycle
   * - 23
     - ``SCE`` of ``u_demapper.u_ext_gate`` stuck at 0
     - it acts only while ``scan_en`` is high, in a scan shift, and the extrinsic register behind
       the gate is loaded at its enable one cycle before each read. A shift during a decode clocks
       every gated register, so the interface note gives no result that a test could expect
   * - 25
     - ``u_smp_por_sync.stage`` is never reset
     - ``test=reset_stopped`` catches it on the RTL, but the check's own simulation does what the
       mutant does (below)
   * - 26
     - bit 8 of the prior write address stuck at 0
     - no packet writes a prior word above 170. A packet has at most 96 symbols and at least 5 a
       block, so at most 19 blocks, and block b writes words SF b to SF b + SF - 1, at most
       9 x 19 - 1 = 170 at SF9
   * - 27
     - pin A1 of ``u_smp_clock_mux`` inverted
     - in test mode only, the sample domain runs on the falling ``clk`` edge. After ``rst_n`` in
       test mode every channel is disabled and ``irq`` is masked, and the SPI frame logic, which
       only ``rst_n`` resets in test mode, takes a single frame. No word taken at the sample port
       can reach an output before the next ``rst_n``

The control draw's survivors on the release 1.1 RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 91
     - ``group == 0`` stuck at 1 in ``block_start`` of the decode sequencer
     - no output changes. From pass 2 on, the prefetch of the next block's priors restarts in every
       group of a block's first symbol. The prior bank keeps only the last SF words written, and
       the last restart, which reads all SF words in order, comes 64 cycles or more before the
       next block starts (8 lanes), so no pass stalls. The design's assertions ``prefetch_engine_free`` and
       ``prior_words_in_order`` fail on it in the simulator, but the check drops assertions
   * - 92
     - the transform's ``op_en`` is never reset
     - no output changes (section Mutant comparison)
   * - 94
     - bit 3 of the transform's ``wait_count`` increment inverted, in CALC
     - equivalent. The count runs 0, 9, 2, 11, 4, 13, 6, 15, 8, 1, 10 and reaches 10 after the
       same ten steps as 0 to 10, so SUMMARY follows on the same edge and ``mag_calc`` still acts
       in the first cycle only. Only the value left behind differs (3 against 11), and every path
       into DRAIN or CALC clears it first
   * - 102
     - ``!win_valid`` stuck at 1 in ``summary_load``
     - no output changes. It acts only when the transform reaches SUMMARY while a summary waits at
       the tracker, and only a lost window's summary can wait there. That summary is issued when
       the transform frees the channel's older window and goes idle, and the idle tracker takes it
       at once, while the next window needs a whole transform (about 1,070 cycles at SF7) to reach
       SUMMARY. So the uncovered ``fft_engine`` branch named under Coverage cannot be reached
   * - 109
     - ``executing`` inverted in the register file's ``ack_toggle``
     - caught by ``test=unanswered``
   * - 110
     - the clear of the bin-store manager's ``link_valid`` stuck at 0
     - caught by ``test=slot_reuse``

We checked 91, 94 and 102 on copies of the RTL in the simulator with counters added. On mutant
91, ``test=latency`` restarts the prefetch 549 times with no stall inside a pass and passes with
exact records, ``PASS_CYCLES`` and ``PRIOR_LATENCY``. On mutant 94 every one of the 166 windows of
that run spends 11 advancing cycles in CALC. On the RTL, ``test=meet`` issues 5 lost-window
summaries, each taken within one cycle, and the nearest window summary comes 1,500 cycles after one
of them.

Mutant 109 lets the acknowledge follow the request in every cycle but the execute cycle. A
``RESULT_DATA`` read is then acknowledged one cycle after it executes, before the popped word
(0x0000 for an empty buffer) reaches the read data, which still holds the previous read's word.
With ``clk`` running the word arrives long before the SPI side shifts it out. The interface note
says that a read the core has not answered by the 16th rising edge returns 0x0000, so
``test=unanswered`` stops ``clk`` 1 to 10 rising edges after the eighth ``spi_sclk`` edge of a
``RESULT_DATA`` read of the empty buffer, each time after an ``ID`` read, and starts it again after
the frame. Every read must return 0x0000. On the mutant, with ``clk`` stopped after 5 edges, the
read returns the ``ID`` word::

  RESULT_DATA of the empty buffer with clk stopped 5 edges after the request reads c5d1, expected 0000

Mutant 110 lets the hold register of the chain read port keep a slot's link after an allocation has
written that slot's link again. The decoder stops on the slot after the last slot of its last
packet, so the hold matters only when a later packet takes exactly that slot as its first, with
the next slot busy, and is the next packet decoded. ``test=slot_reuse`` builds that case with four
SF7 packets of one byte. Channel 0 locks on slots 0 to 5 and channel 1 on slots 6 to 10, which
stays locked. Channel 0's packet is aborted, and a packet on channel 2 takes slots 0 to 4 and is
decoded, so the decoder stops on slot 5. A packet on channel 0 then takes slots 0 to 4 again and
stays locked, and the packet on channel 3 takes slot 5 and slots 11 to 14. Its record must match
and ``PASS_COUNT`` must be 2. On the mutant, pass 1 reads its second symbol from slot 6::

  channel 3 record word 0 is e801, expected e401
  PASS_COUNT after slots were taken again: register 14 reads 3, expected 2

Both runs pass on the RTL in the simulator and in the check's own Verilator build, where they take
0.3 s and 3.1 s. Neither mutant is in the mutant comparison, since the check now catches both.

Mutant 25 delays the sample domain's reset from the fall of ``rst_n`` to the next ``smp_clk``
edge. With ``smp_clk`` running, that edge clears in the same time step every register that the
delay left set, so nothing persists. ``test=reset_stopped`` in the extra bench therefore stops
``smp_clk`` before ``rst_n`` falls and reads ``SMP_DROPS`` and ``IRQ_STATUS`` before it restarts
the clock, as the interface note, section Resets, allows. Before that it offers an I word on the
first ``smp_clk`` edge after ``rst_n`` falls, and each reset is followed by a packet on the same
channel. On the RTL the run passes, and on the mutant's copy it fails::

  SMP_DROPS after rst_n with smp_clk stopped: register 06 reads 4, expected 0
  IRQ_STATUS after rst_n with smp_clk stopped: register 03 reads 8, expected 0

The mutation check cannot use the run. It simulates in Verilator the netlist that Yosys writes
with a select bit for each mutant, and there the stage's reset is ``rst_n`` ORed with its select
bit. Verilator misses the falling edge of that derived net when no ``smp_clk`` edge comes with it.
With no mutant on (``+signoff_mutant=150``) ``meta`` clears as ``rst_n`` falls and ``stage`` stays
1 until the next ``smp_clk`` edge, which is what mutant 25 does, and the run fails on the design
with the two errors above. The check would then fail as a whole, so the run is not in the extra
bench's list, and ``make mutant-compare`` runs it on the RTL and on the mutant's copy instead. The
same RTL run passes in Verilator, and in the simulator of ``make mutant-compare``.

Before the reset synchronizers' bypass was placed on a kit multiplexer, the draw held a mutant that
tied the bypass select of the FIFO read side's synchronizer low, so that in test mode the read side
left reset two ``clk`` cycles after ``rst_n``. It is no longer drawn. Reproduced by hand, it passes
all twelve runs, because in test mode the first sample reaches the FIFO three edges after ``rst_n``
rises and the read side sees it through its pointer synchronizer two edges later either way.

Mutant comparison
~~~~~~~~~~~~~~~~~

``make mutant-compare`` compares every change of every output pin of the RTL with that of a copy
of the RTL that carries one mutant. The mutants are written as text edits to a copy of ``rtl/``
(``tb/mutant_edits.toml``), and an edit whose text is not found exactly once stops the target.
Each seed runs 24 test-mode sessions with both functional clocks running, each with a ``rst_n``
pulse and one SPI frame clocked by ``clk`` (writes of ``IRQ_ENABLE``, ``CH_CONFIG`` and
``CONTROL``, reads of ``SMP_DROPS``, ``IRQ_STATUS`` and ``ID``). Sample words change between the
rising and the falling ``clk`` edge, and every fourth session runs a self-test. In every second
session ``scan_en`` is then high for 20 to 80 ``clk`` cycles, with ``smp_valid`` held low, so that
every clock gate passes the clock while the loads are idle. Then 8 func-mode sessions follow, with
``rst_n`` across sample traffic, a sample reset and ``SMP_DROPS`` reads. Two packet sessions end
the seed, each with an SF7 packet of 1 to 4 bytes at rate 4/5 or 4/6 on a random channel. In the
first the packet is decoded and its record read, word by word. In the second ``rst_n`` falls 0 to
60 ``clk`` cycles after the oscillator's conjugate flag rises, while the transform dechirps a
downchirp window. The flag is read only to time that reset, and up to it every copy has the same
flag.

The run also records the signals at the mutants' sites: the sample domain's power-on reset, the
sample port registers, the transform's ``op_en``, the SPI command, the oscillator's conjugate flag,
the demapper's extrinsic clock and the prior port's writes. A mutant is reached when its site
differs from the RTL's in some seed. The prior write address can never differ, so mutant 26 is
reached when its copy writes a prior word (``reach = "changes"``). A mutant that no seed reached
fails the target. A control copy with the SPI test clock mux's ``clk`` input inverted must differ
at the pins in every seed. An edit may also name a run of the extra bench (``bench_run``), which
must end ``BENCH PASS`` on the RTL and ``BENCH FAIL`` on the mutant's copy.

The edit file holds the five survivors over all modules, the control draw's surviving transform
read enable, and the control. With six seeds (``MUTANT_THREADS=4``, 5 min 9 s and 4 min 43 s in
two runs with equal figures) no output change of any mutant differed from the RTL's, and the
control differed in 224 to 272 of 1,086 to 1,104 output changes a seed. ``test=reset_stopped``
passed on the RTL and failed on mutant 25's copy. The target ends ``MUTANT COMPARE PASS``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Output changes differing
     - Reached
   * - 13, oscillator ``conjugate`` without reset
     - ``osc_conjugate``
     - 0 in every seed
     - 2 site changes a seed, the flag clearing at the reset in the downchirp window or at the
       next gated edge
   * - 23, ``SCE`` of ``u_demapper.u_ext_gate`` held at 0
     - ``ext_gate_scan``
     - 0 in every seed
     - 1,094 to 1,350 extrinsic clock edges a seed
   * - 25, second stage of ``u_smp_por_sync`` without reset
     - ``smp_por_stage``
     - 0 in every seed
     - 20 site changes a seed; ``test=reset_stopped`` fails on the copy
   * - 26, prior write address bit 8 held at 0
     - ``prior_addr_bit8``
     - 0 in every seed
     - 7 or 14 prior words written a seed, the highest word 13
   * - 27, pin A1 of the sample clock mux inverted
     - ``smp_clock_mux``
     - 0 in every seed
     - 76,497 to 78,657 site changes a seed
   * - 92 (control draw), transform ``op_en`` without reset
     - ``fft_op_en``
     - 0 in every seed
     - 8 to 12 site changes a seed

The comparison covers the RTL only and starts every run from an unknown state. Its sessions never
stop ``smp_clk`` through ``rst_n``, which only ``test=reset_stopped`` does, and never decode a
packet longer than 4 bytes.

Gate-level runs
---------------

Sign-off runs the twelve bench runs on the synthesized and the final netlist, each from three
random start states and from all ones. All of them passed in every whole sign-off run, run 031 the
last (24 of 24 items). The scan-shift and self-test simulations pass on the final netlist of run 031
too (``make final-scan-sim``, ``make final-bist-sim``), and so does the decode counter check at the
SRAM pins (``make macro-timing-netlist``, loops of 21 to 23 cycles).

Decode counters at the SRAM pins
--------------------------------

``PRIOR_LATENCY`` and ``PASS_CYCLES`` come from counters inside the decode sequencer, which a
restructured sequencer could move without changing any record. ``tb/macro_timing_tb.sv`` therefore
times both at the SRAM pins (``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` of the six bin
banks and the prior memory) while two packets with a wrong CRC each run four passes, SF7 at rate
4/8 in two blocks and SF9 at rate 4/6 in three. The loop of a block runs from the cycle of its last
bin read through the cycle of the write of its last prior word (SF b + SF - 1), and a pass from
its first bin read through its last, both ends included. The sequencer starts its counts at the
read request, a register ahead of the bank pins, so they must equal these figures exactly. On
every block the loop must equal the sequencer's
``latency`` of that block's parity and stay within 30 cycles, and on every pass ``pass_cycles``
and ``pass_symbols`` must grow by the pass's figure and symbol count and stay still between
passes. After each packet ``PASS_CYCLES``, ``PASS_SYMBOLS``, ``PASS_COUNT`` and ``PRIOR_LATENCY``,
read over SPI, must match the sums, the passes and the longest loop. The run
fails on a block that is never closed, a pass missing, an access out of order or not clocked, and
after 6 ms of simulated time. ``make macro-timing`` runs it on the RTL,
``make macro-timing-netlist`` on a flat netlist through probes that
``scripts/macro_timing_probes.py`` writes, and ``make macro-timing-moved`` on two RTL copies with
the loop count's start and the pass count's end each moved a cycle late
(``tb/macro_timing_edits.toml``), where it must fail.

.. list-table::
   :header-rows: 1

   * - Figure, RTL and synthesized netlist
     - SF7, 4/8
     - SF9, 4/6
   * - loop of every block
     - 21 cycles
     - 23 cycles
   * - pass
     - 255 cycles, 16 symbols
     - 1,151 cycles, 18 symbols

At 8 lanes a pass ends a cycle before its last symbol's final group, so an SF9 pass of n symbols
takes 64n - 1 cycles. The check takes the order of bin reads and prior writes from the RTL,
because the plan does not give it. It does not cover the full store of the workload, packets of
more than three blocks, or bin reads that meet log-magnitude writes, since no samples arrive
during these decodes. Copies at 16 and 32 lanes passed when run by hand, but the moved-counter
edits move nothing there.

Release 1.2
-----------

Release 1.2 is verified in the patched copy of the sources (``make eco-source``), whose bench
adds ``test=pass_hold`` (tb/pass_hold_tb.sv, from the eco/ bench patch; the locked bench and the
cases stay as they are). The test streams three SF9 packets with a wrong CRC and reads LO and HI
while the decoder runs, across the carry out of bit 15, and checks HI:LO as one sample of the
counter; it reads HI after a core reset, a self-test and ``rst_n``, and after a refused LO read. It
fails on the release 1.1 RTL and passes on the patched RTL (run 034, and ``make eco-test`` in CI).
Sign-off runs it as an extra bench run of the ECO level, with the chip bench, coverage, the
gate-level runs and the mutation check on the patched RTL.

The mutation check draws the same 30 and 20 mutants on the patched RTL as on release 1.1 (the
register file's lines shift by the patch) and leaves the same survivors, 25 of 30 and 16 of 20
(runs 035 and 036), for the causes given above; the ECO level lists the item with release 1.1's
cause. In run 036 ``test=reset_stopped`` failed again on the check's own mutant netlist with no
mutant on, built by sign-off 1.6d.
The holding register itself is in no mutant of the draw.

Release 1.3 carries the holding register in its RTL, and ``test=pass_hold`` is an extra bench run
at both sign-off levels (tb/pass_hold_tb.sv). The patched copy, ``make eco-source`` and ``make
eco-test`` stay with release 1.2's tag, as do the rows below that name them. At 7.5 ns the locked
bench's ``test=meet`` fails on its last case, a realign that the faster transform no longer
makes late (interface note, section Core clock and cycle-counted times); the grade's level lists
that run.

Equivalence of the ECO's final netlist is proved by the project's own check against the patched
RTL (``make final-equivalence`` in the copy). Sign-off's equiv compares it with the resynthesized
patched netlist, whose multipliers are built otherwise than the release's cells that the layout
keeps, and leaves 44 product registers undecided (listed; design plan, section Release 1.2 ECO;
runs 035 and 036).
The scan-shift and self-test simulations run on the ECO's final netlist through all six chains,
chain 5 now 16 flops longer.

Own checks on bad inputs
------------------------

Each check that the project writes was run once on an input made to break it, and failed. The
scan-shift and self-test simulations are covered in the record of the netlist simulations, section
Bad inputs. On the final layout of run 031 the equivalence, scan-shift and self-test checks passed,
and so did the electromigration, clock, margin, floorplan, strap-via, revision-timing and pad table
checks. The read-back of the hand-off views passed its abstract, netlist, supply, parasitics and
timing model checks, and its constraints check passed when it was run again after sign-off's
report of the run existed (integration notes, section Hand-off views).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - four-state check (``make xcheck``)
     - a copy of the RTL whose ``irq`` pad takes an unknown value
     - ``irq x, bist_done 0, bist_fail 0 after reset``, ``XCHECK FAIL``
   * - self-test result order (``make bist-status``)
     - release 1.3's RTL, whose sequencer changes ``bist_done``, ``bist_fail`` and ``BIST_BUSY`` on
       one edge
     - ``BIST STATUS FAIL: 21 errors`` at both periods, the first ``READY goes 0 with BIST_BUSY
       moves 001 over this edge and the two before`` (run 044)
   * - stream merge (``make merge-check``)
     - the merge log of run 045's first stream, merged from a deeper folder whose relative LEF
       paths missed the cells
     - ``MERGE CHECK FAIL: the stream merge placed cells without their LEF``, after the first
       three of its 77 warnings (run 045)
   * - extra bench ``test=timeout_lower``
     - release 1.3's RTL, which compares the silence with ``CH_TIMEOUT`` for equality
     - ``BENCH FAIL: 3 errors in timeout_lower``: ``CH_STATE`` still 6 four units after the write
       (run 044)
   * - clock report (``make final-clocks``)
     - the final DEF with the prior memory's ``A_CLK`` cut from its net
     - ``FLW-0982 no clock arrival at u_core.u_prior_mem.u_macro/A_CLK or its read registers``
   * - floorplan and scan targets (``make final-floorplan``)
     - the final DEF of run 011, where repair had put inverter pairs on six scan paths, before the
       chain tracer followed them
     - ``chain 0 breaks at net u_core.u_packet_decoder.u_block_decoder.score[14][2]``
   * - electromigration (``make em-check``)
     - a copy of the current table with one VDD current raised eightfold, and the real table with
       a limit of 15%
     - ``EM CHECK FAIL: VDD wire at 88.2% of its limit``; a missing folder, an unknown layer or an
       unreadable row stops it with exit 2
   * - finished stream (``make finish-gds``)
     - a stream with two top cells, and a seal ring drawn for another die
     - each stops the script with an error
   * - fill space in the finished stream (``make finish-gds``)
     - run 046's merged stream, with a copy of the finish script that leaves the close fill cells in
       place
     - ``RuntimeError: 25 places of layer 10/22 fill closer than 0.42 um remain``, exit 1; the
       script itself took out 50, 30 and 8 cells of Metal2, Metal3 and Metal4 fill there (run 047)
   * - space beside wide TopMetal2 lines (``make wide-space``)
     - run 046's finished stream, whose two 10 um ring wires ran 3 um apart
     - ``WIDE SPACE FAIL: 2 places where a TopMetal2 line wider than 5.0 um has less than 5.0 um
       of space over more than 50.0 um``, at (1408.80, 346.38) and (1408.80, 2469.72), exit 1
       (run 047)
   * - routing layers (``make final-floorplan``)
     - copies of the final DEF of run 015 with one wire moved to TopMetal1, with a TopVia1 via in a
       signal net, and with the ``irq`` pin moved off its bond pad
     - each fails with ``FAIL N signal or clock shapes above Metal5, such as ...``, naming the
       shape (run 015)
   * - setup margins (``make final-margins``)
     - the final DEF without its slow extraction
     - ``FLW-0951 no slow extraction of 6_final.def: run its stage report first`` (run 015)
   * - timing under both cell revisions (``make revision-timing``)
     - a copy of the report with the hold of shift mode at the fast corner under the kit's revision
       set to -0.010 ns, a copy cut to 9 sessions, and a final DEF without its typical extraction
     - ``1 sessions with negative slack`` and ``expected 18 sessions``, each exit 1; the session
       stops with ``FLW-0981 no typ extraction of ...``
   * - SRAM hold ECO in rounds (``make eco``)
     - the release 1.0 routed database with a round limit of 1, and with 8 ns of setup room asked
       for; a slack file with an unreadable line, an empty one and a missing one
     - ``FLW-0989 SRAM inputs under 0.12 ns of hold after round 1 that are not listed: 4`` and
       ``... not listed: 54``, each naming the inputs with ``FLW-0981``; ``FLW-0989 unreadable line
       in ...``, ``... times no SRAM input``, ``no slack file ...`` (run 020)
   * - decode counters at the SRAM pins (``make macro-timing``)
     - copies of the RTL with the loop count started and the pass count ended a cycle late; one
       with the prior memory's clock gate shut for the write of word 13; one that drops each
       block's closing write; a 0.5 ms time-out
     - ``loop of 21 cycles at the pins, latency[0] reads 20``, ``255 cycles at the pins,
       pass_cycles grew by 256``, ``u_prior_mem had A_MEN high in cycle 54167 without an A_CLK
       edge``, ``SF7: 0 blocks closed by a prior write, expected 8``, ``MACRO TIMING FAIL:
       time-out``, each exit 1
   * - netlist probes (``scripts/macro_timing_probes.py``) and moved-counter verdict
       (``make macro-timing-moved``)
     - a netlist without the flop of ``latency[1][5]``; a probe include with ``latency[0][0]``
       taken from ``latency[1][0]``; an edit list with a copy that changes only a comment
     - ``bits [0, 1, 2, 3, 4, 6, 7], expected 0 to 7``, exit 1; ``loop of 21 cycles at the pins,
       latency[0] reads 20``; ``the testbench passed``, ``MACRO TIMING MOVED COUNTERS FAIL``
   * - mutant comparison (``make mutant-compare``)
     - a mutant edit whose text is not found, one whose text is found twice, and a control whose
       edit changes nothing
     - ``occurs 0 times in clock_reset.sv, not exactly once``, ``occurs 2 times ...`` and
       ``SAME (the control must differ)``, each ending ``MUTANT COMPARE FAIL`` (run 018)
   * - mutant comparison, reach rule and extra bench runs (``make mutant-compare``)
     - one edit file with mutant 25 naming ``test=interleave`` as its bench run, mutant 26
       without ``reach = "changes"``, and a control whose edit changes nothing, for seed 1
     - ``smp_por_stage: test=interleave passes on the mutant, which it must catch``,
       ``prior_addr_bit8: no seed changed prior_write, so no run reached the mutant`` and
       ``the control gave the same output changes``, ending ``MUTANT COMPARE FAIL: 4 errors``
   * - holding register test of the patched bench (``make eco-test``, at release 1.2's tag)
     - the release 1.1 RTL, and a copy of the patched RTL whose holding register is cleared by
       ``rst_n`` instead of the datapath reset
     - ``PASS_CYCLES_HI reads 0001, expected 0000``, ``BENCH FAIL: 3 errors in pass_hold``; the
       copy fails at the first HI read after a core reset (run 034)
   * - ECO patch derivation (``scripts/eco_patch.py``, at release 1.2's tag)
     - the release's own synthesized netlist given as the patched one, which has no holding
       register
     - ``No cell of the patched netlist matches u_core.u_register_file.pass_cycles_hold*``, exit 1
       (run 035)
   * - patched copy against the release's limits, bench and cases (``make eco-source``)
     - a line added to the copy's ``tb/bench_pkg.sv``
     - ``changed in the patched copy: tb/bench_pkg.sv``, exit 1 (run 035)
   * - release comparison (``make eco-compare``)
     - a copy of the ECO's sign-off report with its power raised by 3%
     - ``FAIL power_mw moved by +3.01%``, ``release comparison: FAIL``, exit 1 (run 035)
   * - ECO close-up (``make eco-image``)
     - a first version of the script that matched the holding flops by a wrong name pattern
     - ``ECO picture failed: expected 16 moved multiplexer pins, found 0`` (run 035)
       (run 029)
   * - each level's hand-off constraints (``make handoff-views``)
     - a copy of the repository whose ``constraints/func.sdc`` computes its period as
       ``[expr {$::env(CORE_PERIOD) * 1.0}]``, which the hand-off's substitution does not match
     - ``constraints/lauderdale/func.sdc still takes its period or a file from elsewhere``, exit 2
       (run 042)
   * - SRAM strap vias (``make strap-vias``)
     - the final DEF of release 1.0, and a DEF with the 8 by 6 Via4 arrays deleted
     - ``FAIL 384 faults on 2256 supply pin shapes`` and a fault on all 2,256 shapes, exit 1; a
       missing LEF or a DEF cut short stops it with exit 2 (run 019)
   * - pad currents (``make em-check``)
     - a current table with every row of ``u_pad_south_vdd0``'s feed removed, and one with one feed
       row halved
     - ``EM CHECK FAIL: VDD: u_pad_south_vdd0 brings in no current ...; VDD: its pads bring in
       57.639 mA against a load of 64.996 mA (-11.32%, beyond 0.1%)``, and the balance alone at
       -4.34%, exit 1
   * - global route overflow (``scripts/grt_overflow.py``)
     - a congestion report with an unreadable marker
     - ``OVERFLOW ERROR: unparsed marker in ...``, exit 1
   * - pad table (``make pad-table-check``)
     - a copy of the plan with ``scan_out[0]`` and ``scan_out[1]`` swapped in the north pad order,
       against the placed DEF of the release build
     - ``PAD TABLE FAIL: north side, position 1 (west to east): the DEF has scan_out[0]
       (u_pad_scan_out0), the plan lists scan_out[1]``, exit 1
   * - pad survey (``scripts/pad_survey.py``)
     - a copy of the slow pad Liberty whose ``sg13g2_IOPadTriOut16mA`` pad pin has no
       ``capacitance`` line; a truncated copy; a missing file
     - ``pad_survey: error: ...: sg13g2_IOPadTriOut16mA/pad: no capacitance attribute``, exit 1
       for each (run 012)
   * - electromigration at 125 C (``make em-check``)
     - ``--temperature 160``; a technology LEF that gives the Cont layer a DC limit
     - ``EM CHECK FAIL: VDD wire at 72.0% of its limit at 160 C ...`` (exit 1); ``EM CHECK ERROR:
       Cont has a DC limit but no activation energy or current exponent to derate it`` (exit 2)
       (run 013)
   * - hand-off abstract (``make handoff-check-abstract``)
     - a copy of the abstract with the ``irq`` pin moved 10 um north; a copy with SIZE 2898 by
       2890, VSS as USE POWER and no Metal3 obstruction
     - ``PIN irq has no 70 by 70 um shape on TopMetal2 at its bond pad's centre (2793, 1376)``;
       ``SIZE (2898.0, 2890.0) is not the die's 2898 by 2898 um``, ``supply PIN VSS has USE POWER,
       not GROUND``, ``the obstructions on Metal3 leave part of the bond-pad ring's box ... open``
   * - hand-off netlist (``make handoff-check-netlists``)
     - the simulation netlist of the release build's views; a copy with the output of
       ``clkbuf_leaf_11__005_`` on another net
     - ``9 instances are in the hand-off netlist only, such as ANTENNA_1 (sg13g2_antennanp) ...``;
       ``1 instances differ in cell or connections, such as clkbuf_leaf_11__005_``
   * - hand-off supplies (``make handoff-check-netlists``)
     - a copy of the netlist with supplies with ``iovdd`` of ``u_pad_spi_miso`` open and
       ``VDDARRAY!`` of the prior memory on VSS
     - ``u_pad_spi_miso (sg13g2_IOPadTriOut16mA): supply pin iovdd is open``,
       ``... u_prior_mem.u_macro ...: supply pin VDDARRAY! is on VSS, not VDD``
   * - hand-off parasitics (``make handoff-check-parasitics``)
     - a copy of the slow SPEF without the net ``_001_``
     - ``slow_1p08V_125C: 1 routed nets have no parasitics, such as _001_ (unannotated, driver
       u_core.u_bist_sequencer.bist_done$_DFFE_PN0P_/Q)``
   * - hand-off timing model (``make handoff-check-model``)
     - a copy of the slow model with the setup of ``spi_mosi`` raised by 0.1 ns; the typical
       model of the release build's views
     - ``setup of spi_mosi (rise) to spi_sclk rise is 2.6416 ns in the model and 2.5416 ns on the
       flat layout``; ``the model has no disable spi_cs_n to spi_miso rise (3.6952 ns on the flat
       layout)`` and 19 more faults
   * - three-state arcs of the model (``scripts/handoff_model.py``)
     - an arcs file with a line that the script does not know
     - ``HANDOFF MODEL ERROR: ...spi_miso_slow_1p08V_125C.tsv:14: cannot read 'slew ...'``, exit 1
   * - hand-off constraints (``make handoff-check-constraints``)
     - a copy of ``func.sdc`` with ``spi_mosi`` misspelt; no sign-off report; a copy of the report
       with the shift hold slack at the fast corner raised by 10 ps
     - ``func at slow_1p08V_125C: [WARNING STA-0366] port 'spi_mossi' not found.`` (and for bist,
       which sources it, at every corner) and ``... func.sdc is not the file that sign-off read``;
       ``no sign-off report ...``; ``shift at fast_1p32V_m40C: worst hold slack 0.0786 ns, sign-off
       0.0886 ns``
