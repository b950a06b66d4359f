Run 024: area and power recovery in the RTL for release 1.1
=============================================================

Release 1.0.1 synthesized to 51,986 cells against the estimate of about 31,000 at 8 lanes. Run 023
found the cause by structure: 6,658 of its 8,966 registers were flops with an enable, each with a
multiplexer in front because the kit has no flop with an enable pin, and four arrays held about
12,300 cells. The same registers drew most of the power. Sign-off's power check of release 1.0.1
(the layout of run 021, rebuilt here) gives 63.43 mW in the workload window, of which 40.2 mW is
sequential and 16.5 mW the clock network, with the only clock gates at the SRAMs.

Changes
-------

Every unit's register banks that load under an enable now take a gated clock from the ``clock_gate``
wrapper (the kit's ``sg13g2_slgcp_1``), with the load enable as the gate's enable and ``scan_en`` as
its test enable, so that every gated register still shifts. 275 gates were added to the 12 at the
SRAMs. Where a bank kept sub-enables inside its gate, they remain as multiplexers. Beside the gates,
the largest structures were rebuilt:

- Demapper. The two parity banks of priors with their 16-to-1 row multiplexer became one bank
  that the prefetched words shift into, copied to a block bank when a block starts, and read through
  an 8-to-1 row multiplexer. The word sums are kept incrementally, since consecutive groups differ in
  one Gray bit. The lane sums and the first compare stage share a cycle, and the compares are 9 bits
  wide, since slots of one group differ only in their metric and lane priors. The extrinsic value of
  bits below SF lies within 15 of zero, so its saturation is gone (the coverage exclusion that said
  so went with it).
- Block decoder. One compare tree of 50 compares replaces the two of 72 and the CR1 permutation
  multiplexer. Scores are 10 bits wide and built from half sums. The write address and flags are
  formed at the write from registers that hold until the block's last write, which a new assertion
  checks.
- Bin-store manager. Allocation scans upward, so every chain runs upward and each link is stored as
  the number of slots it skips (538 flops for 672). The decoder, the channel advance and the free
  walk share one read port. Packets get exactly the slots they got before. An allocation now takes
  up to 97 cycles, where it took up to 192.
- Complex multiplier. The arrays are 12 by 16 bits. Dechirp products take one cycle, and 16-bit
  butterfly differences take two cycles on the same arrays, in the half of the pair pass's cycles
  that left the multiplier idle. No read, write-back or pass length moved.
- Sync tracker. Lock, window and realign outputs come straight from the calculation registers, and
  the frequency offset is rebuilt from its stored byte.
- The counters of the register file test saturation by the increment's carry.

Verilator starts every variable at zero with ``rst_n`` already low, so an asynchronous reset edge
never comes at time zero, and a closed gate would then keep a register off its nonzero reset
value. Every core-domain and sample-domain gate therefore also opens while its reset is asserted.

Figures
-------

Each change was followed by synthesis and the sign-off bench. The bench passed every time, with 64
cycles per SF9 symbol (63.958) and a 23-cycle prior loop. Counts by unit, in the flow's synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0.1
     - Release 1.1 RTL
     - Main changes and their measured saving
   * - demapper
     - 9,981
     - 4,418
     - prior bank and gates -5,088, incremental word sums -323, narrow compares -136
   * - block decoder
     - 8,812
     - 5,621
     - row gates and one compare tree -2,891, half-sum scores and narrow write -309
   * - bin-store manager and bin store
     - 7,786
     - 4,491
     - row gates and one read port -2,771, entry gates -392, link gaps -122, shared address -50
   * - complex multiplier
     - 5,297
     - 3,892
     - 12 x 16 arrays over two cycles -1,513 (the FFT's Y-point multiplexer +37)
   * - FFT engine
     - 4,842
     - 3,324
     - 14 gates -1,529
   * - sync tracker
     - 3,177
     - 2,166
     - 26 gates -945, direct outputs -31, offset from its byte -49
   * - register file, SPI slave, result buffer
     - 2,462
     - 1,851
     - gates -479, -82, -47; carry-out saturation -19
   * - sample writer
     - 1,599
     - 994
     - per-channel gates -615
   * - sample front end and FIFO
     - 1,351
     - 745
     - entry gates -488, held-word gates -103
   * - decode control, packet checker
     - 1,495
     - 1,194
     - gates -124 and -197
   * - log magnitude, oscillator
     - 2,657
     - 2,178
     - gates
   * - whole chip
     - 51,986
     - 33,245
     - 8,966 to 8,354 registers, 12 to 287 clock gates

The unit counts move by up to 50 cells between syntheses of the same RTL, because the whole chip is
built at once. The target of 42,000 cells is met with 8,755 to spare. ``runs/024_cells_by_structure.csv``
holds the structure table of the new RTL, made by ``make cells-by-structure``.

Checks on the new RTL
---------------------

- Sign-off bench: 17 of 17 items, every run passing. The runs took 90 to 226 s in all on a loaded
  machine, against 48 to 61 s for release 1.0.1 on the same machine. The gated clocks slow the
  simulator: the workload run alone went from 18 to 24 s.
- Coverage: 100% of lines, 99.5% of branches (12 of 12 items).
- Four-state check after reset (``make xcheck``) passes.
- Decode counters at the SRAM pins (``make macro-timing``): loops of 21 and 23 cycles and passes of
  255 and 1,151 cycles, equal to the sequencer's counters on every block.
- Equivalence of a placed netlist with the RTL: proved.
- Mutants: 23 of 30 and 13 of 20 caught, under the bars of 26 and 14. The survivors are listed in
  the verification note, with the extra bench that answers them.

What was tried and not kept: per-prior gates in the demapper (72 gates, 77 cells fewer, but the
workload run took twice as long in the simulator); removing two registers in the oscillator and
multiplier that survived the mutation check, since a survivor gets a better test and the design is
not changed for it.
