Lauderdale-CSD design plan
==========================

Lauderdale-CSD is a four-channel chirp-spread-spectrum demodulator for LPWAN gateways, built flat
in IHP SG13G2 with its pad ring at 115 MHz. A 16-channel gateway carries four of them. This plan
is the specification of the chip's function, down to every bit that the reference model and the
testbench check, together with its floorplan, clocking and power grid. What is seen at the pins
and registers is in doc/interface.rst.

Data flow
---------

Samples arrive on the west port, are paired into complex samples and cross into the core clock
through an asynchronous FIFO. The sample writer fills one window of 2^SF samples per channel in
that channel's sample bank. A full window is dechirped and transformed by the shared FFT engine in
place, and reduced to a 4-bit log magnitude per bin. The sync tracker reads each window's peak.
Once a packet is locked, the log magnitudes of its data symbols go to the bin store. A complete
packet is queued for the demapper and block decoder, which iterate up to four passes and write
the payload to the result buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - sample front end
     - ``smp_frontend``, ``smp_fifo``
     - clk_smp, clk_core
     - pairs I and Q words per channel, drops words in reset, writes the 8-entry FIFO
   * - sample writer
     - ``smp_writer``
     - clk_core
     - fills each channel's window, moves the window grid on command, hands full windows on
   * - oscillator
     - ``oscillator``
     - clk_core
     - chirp reference and FFT twiddles from one sine table
   * - FFT engine
     - ``fft_engine``
     - clk_core
     - dechirp pass, radix-2 passes and log-magnitude pass, in place in the sample bank
   * - complex multiplier
     - ``complex_multiplier``
     - clk_core
     - 16 x 16-bit complex multiply in three pipeline stages
   * - log magnitude
     - ``log_magnitude``
     - clk_core
     - magnitude, peak, mean, 4-bit log magnitude, peak test
   * - sync tracker
     - ``sync_tracker``
     - clk_core
     - preamble, sync word and downchirp detection, timing and frequency offset, per channel
   * - bin-store manager
     - ``bin_store_manager``, ``bin_store``
     - clk_core
     - slot allocation and chaining, decode queue, bank arbitration
   * - demapper
     - ``demapper``
     - clk_core
     - LANES lanes, compare trees, extrinsic bit likelihoods
   * - block decoder
     - ``block_decoder``
     - clk_core
     - deinterleave, soft Hamming decode, extrinsic priors
   * - packet checker
     - ``packet_checker``
     - clk_core
     - hard decisions, dewhitening, CRC, records
   * - SPI and registers
     - ``spi_slave``, ``register_file``, ``result_buffer``
     - clk_spi, clk_core
     - frames, register map, result ring, interrupt
   * - memory BIST
     - ``bist_sequencer``, collars in the SRAM wrappers
     - clk_core
     - March C- on all twelve SRAMs
   * - clocks, resets, test
     - ``clock_reset``
     - all
     - reset synchronizers, test clock muxes, soft resets

Size
~~~~

The specification estimates about 31,000 cells at the smallest accepted lane count. The
architecture's estimates by unit add up to 33,300 at 16 lanes, and the demapper's 350 cells a lane
bring them to 30,464 at the 8 lanes that the chip uses (run 004 records the choice). Release 1.0.1
came out at 51,986 cells (8,966 registers). Run 023 split that count by structure: 45% of it was
multiplexers, most of them in front of flops with an enable, because the kit has no flop with one,
and four arrays (the decoder's prior banks, the slot links, the block decoder's symbol rows and
compare trees) held about 12,300 cells.

The RTL of release 1.1 was frozen at commit 38de10b. It gates the clock of every register bank that loads under an enable, which
removes those multiplexers, and restructures the largest arrays (section Clocks and resets, and run
024). Synthesis gives 33,245 cells, 8,354 of them registers and 287 clock gates. The table gives
both counts by unit against the estimates, all at 8 lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0.1 (run 021)
     - Release 1.1 RTL (run 024)
     - Estimate at 8 lanes
     - Estimate, corrected
   * - demapper (8 lanes)
     - 9,981
     - 4,418
     - 2,800
     - 4,400
   * - block decoder
     - 8,812
     - 5,621
     - 5,500
     - 5,500
   * - bin-store manager and bin store
     - 7,786
     - 4,491
     - 2,400
     - 4,500
   * - complex multiplier
     - 5,297
     - 3,892
     - 4,000
     - 4,000
   * - FFT engine
     - 4,842
     - 3,324
     - 3,000
     - 3,000
   * - sync tracker
     - 3,177
     - 2,166
     - 2,600
     - 2,600
   * - SPI slave, register file and result buffer
     - 2,462
     - 1,851
     - 1,800
     - 1,800
   * - SRAM wrappers (clock gates, BIST collars, read registers)
     - 1,959
     - 1,933
     - 2,000
     - 2,000
   * - BIST sequencer
     - 193
     - 172
     - 200
     - 200
   * - sample writer
     - 1,599
     - 994
     - 900
     - 900
   * - oscillator
     - 1,473
     - 1,167
     - 1,800
     - 1,800
   * - sample front end and FIFO
     - 1,351
     - 745
     - 1,200
     - 1,200
   * - log magnitude
     - 1,184
     - 1,011
     - 1,000
     - 1,000
   * - decode control
     - 889
     - 759
     - 500
     - 760
   * - packet checker
     - 606
     - 435
     - 600
     - 600
   * - clocks and resets
     - 32
     - 32
     - 100
     - 100
   * - pads and glue
     - 343
     - 234
     - 64
     - 234
   * - total
     - 51,986
     - 33,245
     - 30,464
     - 34,594

Four units stay more than 1.3 times above their estimate. Their corrected estimates follow what
the function needs, by structure (run 024, ``make cells-by-structure``):

- Demapper. The priors of the next block arrive while the current block still has up to seven
  rows to read, so the unit holds two blocks of priors whatever the lane count: 945 bits in
  flops. The running maxima keep 18 compare-and-hold registers with their compares. The 350 cells
  a lane apply to the lanes alone.
- Bin-store manager and bin store. The slot links of 96 slots (538 bits, each row behind its own
  clock gate), the one 96-way read port that the decoder, the channel advance and the free walk
  share, and the slot-free bits make up most of it. A ring allocator would be far smaller, but it
  can refuse a packet while enough slots are free, which the interface forbids.
- Decode control. The architecture gives it no estimate of its own. It holds the pass sequencer,
  the prefetch of the next block's priors and the pass and loop counters.
- Pads and glue. About 170 buffers and inverters at the core's boundary come with the 64 pads.

The layout adds clock trees, repair and hold cells, scan lockup latches and the pad ring to these
counts.

Packet format
-------------

A channel carries complex baseband samples at one sample per chip. For a spreading factor SF the
symbol has N = 2^SF chips. A packet is, in order:

- a preamble of 6 to 16 upchirps (symbol value 0);
- two sync symbols, whose values are 8 times the high and then the low nibble of the sync word;
- 2.25 downchirps;
- the data symbols.

The header is implicit: spreading factor, coding rate 4/(4+CR) and payload length L come from
the channel's registers.

Chirps
~~~~~~

The reference upchirp is u[n] = exp(j 2 pi (n^2 / (2N) - n / 2)) for n = 0 to N-1. A symbol of
value s is u[(n + s) mod N], and a downchirp is the complex conjugate of u[n]. Dechirping a
symbol s against the conjugate of u gives a tone exp(j 2 pi s n / N), whose FFT peaks at bin s.

Coding
~~~~~~

1. The payload of L bytes is followed by a CRC-16 (polynomial 0x1021, initial value 0x0000, bits
   taken most significant first, no final inversion), high byte first.
2. The L + 2 bytes are whitened: byte i is XORed with w_i, the low eight bits of a 9-bit
   register r that starts at 0x1FF. After each byte r is shifted eight times, each time as
   r = (r >> 1) | ((r[0] XOR r[5]) << 8).
3. Each byte gives two nibbles, low nibble first. Nibble k lies in codeword r = k mod SF of
   block b = k div SF. The last block is filled with zero nibbles. A packet has
   B = ceil(2 (L + 2) / SF) blocks and B (4 + CR) symbols, at most 96.
4. A nibble d3 d2 d1 d0 becomes the codeword c = (d0, d1, d2, d3, p0, ...) of 4 + CR bits, bit
   j = 0 first. With ^ for XOR: CR = 4 gives p0 = d0^d1^d2, p1 = d1^d2^d3, p2 = d0^d1^d3,
   p3 = d0^d2^d3; CR = 3 the first three of these; CR = 2 the first two; CR = 1 the single
   parity p0 = d0^d1^d2^d3.
5. Block b holds symbols j = 0 to 3 + CR. Bit (r + j) mod SF of symbol j's value v_j is bit j
   of codeword r.
6. The symbol sent is s_j with gray(s_j) = v_j, where gray(x) = x ^ (x >> 1).

Window transform
----------------

Every number in this section is exact: the model and the RTL agree bit for bit.

Sine table
~~~~~~~~~~

Angles are counted in 1/1024 of a turn. Q(i) = round(32767 sin(pi i / 512)) for i = 0 to 256,
rounding half away from zero. For a phase p in 0 to 1023 with quadrant q = p div 256 and
offset f = p mod 256: sin(p) is Q(f), Q(256 - f), -Q(f), -Q(256 - f) for q = 0 to 3, and
cos(p) = sin((p + 256) mod 1024).

Complex multiply
~~~~~~~~~~~~~~~~

``cmul(a, w)`` multiplies a 16-bit complex value a by a 16-bit complex w (Q1.15). Each part is
(a_re w_re - a_im w_im + 2^14) >>> 15 and (a_re w_im + a_im w_re + 2^14) >>> 15, each
saturated to 16 bits. ``>>>`` is the arithmetic shift (floor).

Dechirp pass
~~~~~~~~~~~~

Samples are the 12-bit words sign-extended to 16 bits. Sample n of the window is multiplied by
the reference r[n] = (cos P[n], -sin P[n]) in up mode and (cos P0[n], sin P0[n]) in down mode,
with

- P0[n] = (512 n^2 / N - 512 n) mod 1024,
- P[n] = (P0[n] + 1024 c n / N) mod 1024, where c is the channel's frequency offset in bins
  (signed, abs(c) < N/4).

Up mode serves every window but the downchirp window, which the tracker marks for down mode.

FFT
~~~

The transform is a radix-2 decimation-in-frequency FFT of N points, in place, with natural
input order and bit-reversed output order. Stage s = 0 to SF-1 has half-span h = N / 2^(s+1)
and pairs the points i and i + h for i with bit (SF-1-s) of i clear. With t = i mod h and the
twiddle W = (cos(1024 t / (2h)), -sin(1024 t / (2h))):

- a' = (a + b) >>> 1, each part;
- b' = cmul((a - b) >>> 1, W), with the subtraction and shift done in 17 bits.

For h = 1 the twiddle is 1 and b' = (a - b) >>> 1. Bin k of the result lies at position
bitrev_SF(k).

Log magnitude
~~~~~~~~~~~~~

- mag(k) = max(abs(re), abs(im)) + (min(abs(re), abs(im)) >> 1), 17 bits.
- lc(m) = 0 for m < 2, else 2 msb(m) + bit (msb(m) - 1) of m, where msb is the position of
  the leading one.
- The peak is the bin with the largest magnitude, the lowest bin on a tie. pc = lc(peak).
- metric(k) = max(0, 15 - (pc - lc(mag(k)))), 4 bits.
- The window has a peak when 4 mag(peak) >= T (S >> SF), with S the sum of all N
  magnitudes and T the channel's threshold.

A bin word w holds bins 16w to 16w + 15, bin 16w + i in bits 4i + 3 to 4i. A window gives N/16
bin words.

Sync tracker
------------

The tracker keeps one state machine per channel and reads the summary of each window: channel,
mode, start (the channel's sample count at the window's first sample, 16 bits), peak bin and the
peak test. Bins are compared modulo N, and "near" means within one bin.

.. list-table::
   :header-rows: 1

   * - State
     - On a window
   * - IDLE
     - channel disabled; goes to SEARCH when enabled
   * - SEARCH
     - counts windows with a peak, each near the one before; at the preamble count it takes the
       last peak as ``up`` and goes to PREAMBLE. A window without a peak, or not near, restarts
       the count (at 1 if it has a peak)
   * - PREAMBLE
     - stays while the peak is near ``up``; else, if peak - ``up`` is near 8 x the sync word's high
       nibble, goes to SYNC, else to SEARCH
   * - SYNC
     - if peak - ``up`` is near 8 x the low nibble, goes to DOWN, else to SEARCH. A window is
       transformed in down mode when its transform starts while its channel is in DOWN
   * - DOWN
     - takes the window's peak as ``down``, computes the offsets and the start of data, reserves
       slots and goes to ALIGN (or to SEARCH when the packet is lost)
   * - ALIGN
     - ignores windows until the one whose start is the data start, which is DATA's first
   * - DATA
     - stores the window's bins in the packet's next slot when its start is the data start plus
       N times the symbol index; after the last symbol queues the packet and goes to SEARCH
       with the offset cleared

Offsets. With sum = (``up`` + ``down``) mod N and c1 = sum >> 1, the frequency offset c is c1 if
c1 < N/4, else c1 - N/2. The lag is d = (``up`` - c) mod N and e = d if d < N/2, else d - N. The
data start is the down window's start + 9N/4 - e, modulo 2^16. The tracker sends it to the sample
writer, which keeps its grid until the data start, starts a new window exactly there and drops the
window that it was filling.

A window at a lag within about N/16 of N/2 holds two symbols in nearly equal parts, and the
sync word may then be missed. The tests keep clear of that case.

Further rules:

- Only SEARCH reads the peak test. PREAMBLE, SYNC and DOWN use the peak bin whether or not the
  window passed it. A window that sends PREAMBLE, SYNC or DOWN back to SEARCH starts SEARCH's
  count afresh, at 1 if it has a peak.
- A window transformed in down mode never counts as an upchirp, and DOWN takes only such a
  window.
- A channel's sample count starts at 0 with its first sample after a datapath reset or after the
  channel is enabled, and wraps at 16 bits. Windows start at 0, N, 2N and so on until a realign,
  and leaving DATA does not move the grid.
- The frequency offset applies from the first transform that starts after the lock. It is
  cleared when DATA ends or the packet is lost or aborted.
- The 2.25 downchirps are two whole downchirps and the first N/4 samples of a third. The data
  start lies 0.75N to 1.75N samples after the end of the down window, so the realign must reach
  the sample writer within 0.75N samples of that window's end. The transform's load keeps it
  well inside that bound at every rate that the specification allows.
- A lost packet (over 96 symbols, no slots or descriptor, realign missed) returns the channel to
  SEARCH with its count at 0. A DATA window whose start is off the data grid is not stored.
- A lost window (overrun) aborts a locked packet and counts in ``ABORTS``. From PREAMBLE, SYNC or
  DOWN it returns the channel to SEARCH without a count. The same holds for the timeout, which
  runs from the channel's last window while the channel is past SEARCH, and for a configuration
  write.
- The sync word's high nibble must not be 0, since sync symbol 0 would then look like the
  preamble.
- An all-zero window passes the peak test (both sides are 0), so a silent channel can leave
  SEARCH. It returns there when real symbols arrive. Real channels carry noise, so this is
  harmless, and the model does the same.
- Packets are decoded in the order in which their last bin word is stored.

Decoding
--------

The demapper and decoder run one packet at a time, in queue order, for at most four passes. A
pass demaps every block of the packet in order. Pass 1 uses zero priors.

Demapper
~~~~~~~~

For symbol j of a block, bin k has metric m_k (4 bits). The priors pi_i (7-bit signed) of the
symbol's SF bits come from the decoder's last pass. With g = gray(k):

- M_k = m_k + sum over i with bit i of g set of pi_i;
- L_i = max over k with g_i = 1 of M_k - max over k with g_i = 0 of M_k;
- the extrinsic value is e_i = L_i - pi_i, saturated to -64 .. 63.

Block decoder
~~~~~~~~~~~~~

For codeword r of block b, input x_j = e of bit (r + j) mod SF of symbol j, for j = 0 to 3 + CR.

- For each of the 16 codewords c, score(c) = sum over j with c_j = 1 of x_j.
- A_j = max over c with c_j = 1 of score - max over c with c_j = 0 of score.
- The extrinsic prior is E_j = A_j - x_j, saturated to -64 .. 63, and becomes pi of bit
  (r + j) mod SF of symbol j in the next pass.
- The hard decision of data bit d_i (i = 0 to 3) is 1 when A_i > 0.

Prior memory word SF b + r holds E_j in bits 7j + 6 to 7j. The block's words are read before
the block is demapped again, and each is rewritten as its codeword leaves the decoder. The
prior loop, from a block's last bin-word read to the write of its last prior word, takes at
most 30 cycles; an assertion checks every block.

Packet checker
~~~~~~~~~~~~~~

Each pass rebuilds the L + 2 bytes from the hard decisions, dewhitens them and checks the CRC.
The packet stops after a pass whose CRC matches, or after pass 4. Its record (doc/interface.rst)
gives the passes run and the last pass's bytes.

Further rules:

- A pass starts once the previous pass's CRC is known. The cycles between passes count in no
  pass. Priors are written in the final pass too.
- Prior word bits above the last codeword bit are written as 0.
- At 32 lanes a bin read returns words w (bits 63 to 0) and w + 1 (bits 127 to 64) of the slot,
  with w even. At 8 lanes a word is read every second cycle, and the prior loop is timed from
  the block's last read request.
- ``PASS_CYCLES`` saturates and ``PASS_SYMBOLS`` wraps.

Throughput
~~~~~~~~~~

A pass reads LANES/16 bin words a cycle, with no bubble between symbols or between the blocks of
a pass of two or more blocks, so an SF9 symbol takes 512/LANES cycles. The pass cycles are
counted from a pass's first bin-word read to its last, inclusive, and summed in
``PASS_CYCLES``; ``PASS_SYMBOLS`` sums the symbols.

The latency bounds in the interface note (section Result records) add up the worst case, SF9 on
all four channels at 500 ksps, with 8 lanes at 115 MHz:

- A Q word reaches the sample writer within 16 cycles: one ``smp_clk`` cycle into the FIFO, the
  pointer synchronizer and the pop.
- An SF9 window holds the FFT engine for 5,740 cycles without stalls. The dechirp and in-word
  passes take 512 cycles each, the eight pair passes 4,096, three drains 36, the peak test 11,
  the tracker's decision 16 and the log pass 512, with 32 cycles of bin-word output and 13 of
  hand-over between the steps. Each sample
  written to the banks meanwhile (one in 57.5 cycles) and each bin word that waits for a demapper
  read costs at most one cycle, so a window takes at most 5,880 cycles, of which 5,310 bring it to
  the tracker's decision.
- A full window waits for at most one window of each other channel, because the engine serves
  the channels in turn and a channel's own previous window has left it (otherwise the new window
  is an overrun). Four SF9 windows take 23,520 cycles, 20% of an SF9 symbol at 500 ksps.
- Window to ``CH_STATE``: 16 + 3 x 5,880 + 5,310 = 22,966 cycles, given as 23,000.
- A pass reads for S x 2^SF / LANES cycles and ends at most 40 cycles later (the first block's
  prior prefetch, the last block's prior loop and the CRC), so a packet of S symbols decodes
  within passes x (S x 2^SF / LANES + 40) cycles, 24,736 for 96 SF9 symbols in four passes.
- Packet to record: 16 + 3 x 5,880 + 5,880 until the last window's bin words are stored, 10 to
  the decoder, then the decode: 48,282 cycles with the decoder free, given as 48,300. Packets
  queued ahead add their decodes. Each holds its slots until it is decoded, so the queue never
  holds more than 96 symbols in 8 packets, which decode within 4 x 96 x 64 + 8 x 160 = 25,856
  cycles. Any record is therefore visible within 49,402 cycles, given as 49,500.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Macro
     - Use
   * - 0 to 3
     - ``u_sample_bank0`` to ``3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel c's windows: words 0 to 255 and 256 to 511 are the two halves, point 2m of a
       window in bits 63 to 32 of word m and point 2m + 1 in bits 31 to 0, each I in the upper
       and Q in the lower 16 bits
   * - 4 to 9
     - ``u_bin_bank0`` to ``5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 96 slots of 32 bin words: slot s lies in banks 2p and 2p + 1 with p = s div 32, its
       word w at address 16 (s mod 32) + (w >> 1) of bank 2p + (w & 1)
   * - 10
     - ``u_prior_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - priors of the packet being decoded, one word per codeword
   * - 11
     - ``u_result_mem``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - the result ring

Each macro sits in a wrapper (``sram_512x64``, ``sram_256x16``) with its clock gate, its BIST
collar and a register on every read-data bit. A read issued in cycle t is in that register
in cycle t + 2. ``A_DLY`` is tied high.

Unit interfaces
---------------

All of ``lauderdale_core`` but the sample front end and the SPI shifter runs on clk_core. The
signals between units are listed by boundary. ``valid``/``ready`` pairs transfer in a cycle where
both are high.

Sample FIFO to sample writer: ``fifo_empty``, ``fifo_pop``, ``fifo_data[25:0]`` = {channel[1:0],
I[11:0], Q[11:0]}; the head entry is shown while ``fifo_empty`` is low and ``fifo_pop`` removes it.

FFT engine to packet finder (``sync_tracker`` and ``bin_store_manager``):

- summary, before the window's bin words: ``win_valid``, ``win_ready``, ``win_chan[1:0]``,
  ``win_mode``, ``win_start[15:0]``, ``win_peak_bin[8:0]``, ``win_peak_ok``, ``win_lost`` (the
  window was dropped by an overrun; the other fields but the channel are then invalid and no bin
  words follow);
- bin words: ``bin_valid``, ``bin_ready``, ``bin_word[4:0]``, ``bin_data[63:0]``, ``bin_last``, in any
  order of ``bin_word``.

Packet finder to FFT engine and sample writer: ``trk_down[3:0]`` (the channel's next window in
down mode, read when its transform starts), ``trk_cfo[3:0][9:0]``, ``realign_valid``,
``realign_chan[1:0]``, ``realign_start[15:0]`` and back ``realign_miss[3:0]`` when the start had
already passed.

Packet finder to decoder:

- queue: ``pkt_valid``, ``pkt_ready``, ``pkt_id[2:0]``, ``pkt_chan[1:0]``, ``pkt_sf[1:0]``, ``pkt_cr[1:0]``,
  ``pkt_length[7:0]``, ``pkt_symbols[6:0]``, ``pkt_first_slot[6:0]``, ``pkt_cfo[9:0]``;
- slot chain: ``link_slot[6:0]`` gives ``link_next[6:0]`` in the same cycle;
- bin reads: ``bs_rd_valid``, ``bs_rd_slot[6:0]``, ``bs_rd_word[4:0]``; ``bs_rd_data[64 x LANES/16 - 1:0]``
  (at least 64 bits) with ``bs_rd_data_valid`` exactly four cycles later, with priority over writes;
- release: ``pkt_done``, ``pkt_done_id[2:0]`` frees the packet's slots and descriptor.

Decoder to result buffer: ``res_free[8:0]``, ``res_wr_en``, ``res_wr_offset[7:0]`` (from the write
pointer), ``res_wr_data[15:0]``, ``res_commit`` with ``res_commit_len[7:0]``.

Configuration, from ``register_file``, constant while a channel is disabled: ``cfg_enable[3:0]``,
``cfg_sf[3:0][1:0]``, ``cfg_cr[3:0][1:0]``, ``cfg_length[3:0][7:0]``, ``cfg_preamble[3:0][3:0]``,
``cfg_sync[3:0][7:0]``, ``cfg_threshold[3:0][7:0]``, ``cfg_timeout[3:0][15:0]``, ``cfg_write[3:0]``
(a pulse when the channel's configuration is written). Events to the register file are one-cycle
pulses; measurements are values.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk_core
     - ``clk``
     - 8.695 ns, 7.5 ns in the 133 MHz grade
     - everything but the two below
   * - clk_smp
     - ``smp_clk``
     - 31.25 ns
     - sample front end and the FIFO's write side
   * - clk_spi
     - ``spi_sclk``
     - 100 ns
     - SPI frame shifter
   * - clk_scan
     - ``clk``
     - 40 ns
     - every register in test mode

The three clocks are asynchronous to each other. In test mode the sample and SPI domains are
switched to ``clk`` by clock muxes. Crossings:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - sample words to core
     - FIFO of 8 entries, Gray pointers through two-flop synchronizers, data qualified by the
       synchronized pointer
   * - SPI requests and write data to core
     - toggle request through a synchronizer, data held until acknowledged
   * - core read data to SPI
     - held stable and qualified by the synchronized acknowledge, within the dummy byte
   * - core status to the status byte
     - two-flop synchronizers on clk_spi, one per bit; bits that are read together change at least
       three core cycles apart (``BIST_DONE`` against ``BIST_BUSY`` and ``BIST_FAIL``, ``READY``
       against ``BIST_BUSY``)
   * - ``SMP_DROPS`` count to core
     - Gray count through two-flop synchronizers
   * - ``rst_n``
     - a reset synchronizer per domain, asynchronous assertion, synchronous release
   * - ``bist_start``
     - two-flop synchronizer on clk_core
   * - soft resets to the sample domain
     - asserted asynchronously, released through a two-flop synchronizer on clk_smp

The chip is timed flat, so flat timing across a hierarchy does not arise.

Clock gates
~~~~~~~~~~~

Every register bank that loads under an enable takes its clock from a gate of its own, the kit's
scan-enabled gating cell behind the ``clock_gate`` wrapper. The gate's enable is the load enable
that it replaces, and its test enable is ``scan_en``, so every gated register still shifts in scan
mode and takes the capture clock as its enable allows. Release 1.1 has 287 gates: one at each SRAM
and 275 on register banks, from the rows of the demapper's prior bank and each running maximum to
the configuration registers of each channel. Gates of the core and sample domains also open while
their domain's reset is asserted, so that a register with a nonzero reset value takes it on the
first clock of reset in simulators that see no reset edge at time zero.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its root: the ``clk`` pad for clk_core and the outputs of the two
test clock muxes for clk_smp and clk_spi. Every gate is placed by the placer among the registers of
its bank, and its own tree is built first, from buffers only, with at most eight pins on any net,
which is the kit's fanout limit for clocks too. A bank of eight registers or fewer hangs on the
gate itself, and larger ones get one or two levels of leaf buffers (140 gates one level, 81 two,
52 three or more in run 031). The gate's clock pin then gets a negative latency equal to the
delay of its own tree, and the main tree builds that latency as skew, so that gated and free
registers clock together. The SRAM clock pins get a latency of -0.8 ns in the same way, which
clocks each macro ahead of its read registers (at least 0.216 ns at the fast corner in run 031).

The main tree's build resizes the cells behind the gates too and takes them to the largest buffer
it may use, so the largest, sg13g2_buf_16, is kept out of every tree, and the slew at the registers
is aimed at 0.14 ns rather than the library's pace of 0.084 ns. Leaves then drive eight
registers from sg13g2_buf_2 and sg13g2_buf_4, and sign-off reads a clock slew of 86 ps at the
typical corner against its limit of 150 ps (run 030). The gated trees must not contain inverters: the
flow's clock stage clones every inverter that drives registers before the main tree is built, one
copy per register (run 027).

.. list-table::
   :header-rows: 1

   * - Clock (run 031)
     - Sinks
     - Tree buffers, ungated and behind gates
     - Insertion delay at slow, mean
     - Skew at slow
   * - clk_core
     - 2,282 free and 5,650 gated registers, 260 gates, 12 SRAMs
     - 622 and 1,223
     - 2.42 ns
     - 0.257 ns
   * - clk_smp
     - 65 free and 257 gated registers, 12 gates
     - 47 and 61
     - 2.11 ns
     - 0.066 ns
   * - clk_spi
     - 41 free and 42 gated registers, 3 gates
     - 17 and 10
     - 1.40 ns
     - 0.082 ns

Skew on clk_core is wider than release 1.0.1's 0.114 ns. In run 030 the free registers alone
spread by 0.177 ns, since the leaves are driven at the slower slew, and the latest registers were
bin-store link rows of five to seven registers whose gates sit at the far ends of their branches.
Setup and hold are met with it in every mode. The clock network draws 9.10 mW in the workload
window (run 031) against 15.16 mW in run 026 (runs 027 and 030 give the split by part).

The gates' setup and hold checks are timed in every mode like any register's.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
   * - ``smp_data``, ``smp_chan``, ``smp_valid``
     - func, bist
     - input delay 2 ns minimum, 14 ns maximum from the rising edge of ``smp_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - func, bist
     - input delay 40 ns maximum from the falling edge of ``spi_sclk``
   * - ``spi_miso``
     - func, bist
     - output delay 35 ns against the rising edge of ``spi_sclk``, launched on the falling edge,
       which leaves the chip 15 ns from the falling edge
   * - ``irq``, ``bist_done``, ``bist_fail``
     - func, bist
     - clock-to-out within 12 ns of ``clk`` at its pin, an output delay of 8.695 - 12 = -3.305 ns
   * - all ports
     - shift
     - 10 ns in and out, a quarter of the 40 ns period

Every output drives 10 pF. Setup uncertainty is 3% of each period (0.261, 0.938, 3.0 and 1.2 ns),
hold uncertainty 50 ps. Timing is signed off at the slow corner (1.08 V, 125 C, maximum RC) and
the fast corner (1.32 V, -40 C, minimum RC) with 5% OCV. The constraints bound every crossing
between the asynchronous clocks by one core period (``set_max_delay -ignore_clock_latency`` with
no hold check), and ``rst_n`` by two. The flow's own constraints leave ``test_mode`` and ``scan_en``
free, so capture paths between the domains are timed on the scan clock too. In them the functional
clocks stop at the scan lockup latches, which pass data only while ``scan_en`` shifts on the scan
clock.

Synthesis, every layout stage, the ECO, the stage reports, the equivalence check and the hand-off
views read the standard-cell Liberty revision that ``flow/views.mk`` names, the flow platform's
0.1.3, which sign-off reads too. The flow's slack therefore equals sign-off's on the same
extraction. The SRAMs' hold times (about 0.9 ns at the slow corner) make their inputs the closest
hold paths. After routing, the hold ECO works in rounds. Each round's DEF is extracted, every SRAM
input is timed on it in func, shift and bist at the slow and fast corners, and each input still
under the margin gets a delay cell in the next round. The margin (0.12 ns) and the limit of three
rounds stand in ``flow/eco.mk``, and the stage fails when an input is still under the margin after
the last round. In run 031, 130 SRAM inputs were under the margin after routing, the worst at
0.054 ns at the fast corner. The first round put a cell in front of each of them and left 8 under
the margin, and the second put a cell in front of those 8, 138 cells in all. Every SRAM input then
ends at 0.120 ns or more at the fast corner and 0.332 ns or more at the slow corner in every mode,
with 3.042 ns of setup left at the SRAM inputs (``eco/rounds.rpt`` of the run).

The margin also leaves room for the kit's own revision, 0.1.4, which reads hold worse.
``make revision-timing`` times the final layout in each mode at each corner under both
revisions, and fails on a negative slack. Its figures of run 021 stand in
``runs/timing_by_revision.csv``. Hold is positive in every mode and corner under both. Under 0.1.4
it is 31 to 79 ps lower, and its worst is +0.055 ns in shift mode at the fast corner, from
``smp_valid`` into the sample front end. The worst setup slack is 0.000 ns under both, at a scan
lockup latch that borrows.

Floorplan
---------

The die and core are square and the outline follows the synthesized area. For release 1.1 the
outline was derived again from the frozen RTL (section Size). With flops counted at the size of
their scan twins, the cells take 0.770 mm2 and the twelve macros 1.679 mm2, so 56% utilization
gives a core of 2,091 um a side. The pad ring takes 140 um of seal ring and bond pad, 180 um of pad
and about 40 um for the core ring on each side. The margins of 359.52 um across and 362.88 um
upward put the core corner on the 0.48 um site grid and the 3.78 um row grid, which gives a 2,818
um die (7,941,124 um2) and a core of 2,098.6 by 2,090.3 um on the row grid. The pad ring's own minimum is 1,935 um
a side (two 180 um corners and sixteen 80 um pads with a 1 um filler between them, inside the 140
um of bond pad and seal ring), which the floorplan script checks. The outline is given to the flow
as DIE_AREA and CORE_AREA. Release 1.0.1 had a 2,898 um die for 0.96 mm2 of cells.

Six macro rows of 191.34 um stand south to north, each with one macro flush with the west core
edge and one flush with the east edge. The central spine between them is 530 um wide. The three
logic bands share what the rows leave of the height in the shares 1, 1.15 and 1, so band B, which
the four bin banks of R3 and R4 face and whose east end carries their read buses to the bin store,
is 342.6 um tall and bands A and C are 297.9 um. R2 and R3, and R4 and R5, stand back to back 2 um
apart, because each macro's own Metal2 and NWell reach its edge and two abutting macros would break
the kit's spacing rules (NWell 1.8 um).

Release 1.0.1's global route overflowed at the spine's mouths beside the east macro pairs. The
trials of run 025 found that every overflowing gcell edge of the new outline lay under a TopMetal1
strap, whose via stacks down to the Metal1 rails take more than half of the Metal2 to Metal5 tracks
of each gcell they cross. The TopMetal1 straps therefore stand 134.4 um apart, twice release
1.0.1's pitch, which the drop budget allows (section Power grid). Channels between the macros and
the core's west or east edge, a taller band C, and two bin banks moved to the west column were
tried as well and routed worse, because they narrowed the spine or moved the crossing traffic to
the other side. Run 025 gives the figures. With the clock trees of run 027, band B at 1.1 shares
still left one track short on three edges beside the VSS strap at 917 um, where the west bin banks'
traffic crosses it; at 1.15 shares the global route ends with no edge over capacity (run 030).

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - East
     - Pins
   * - R1 (south edge)
     - sample bank 0
     - sample bank 1
     - up, into band A
   * - R2
     - sample bank 2
     - sample bank 3
     - down, into band A
   * - R3
     - bin bank 0
     - bin bank 1
     - up, into band B
   * - R4
     - bin bank 2
     - bin bank 3
     - down, into band B
   * - R5
     - bin bank 4
     - bin bank 5
     - up, into band C
   * - R6 (north edge)
     - prior memory
     - result buffer, at the spine end
     - down, into band C

Macros are never rotated, because their supply pins run upright on Metal4 under horizontal Metal5
straps. Each has a 10 um halo. Signals cross a macro row only through the spine. The placer, not a
fence, puts each unit. In the final layout of run 026 the window engine fills the spine of rows R1
to R3 and band A around it, with the sample front end west of it in band A. The packet finder fills
band B west of the spine and the spine of rows R3 and R4, and the register file, SPI slave and
BIST sequencer sit in band B east of the spine, nearest the east pads. The packet decoder fills
band C and the spine of rows R4 to R6 (the README's picture colours them).

The pads follow the architecture's pinout. The core supply pads of the north and south sides sit
in the west half of their sides, since the west side has no core supply:

- south, west to east: ``scan_in[0]``, VDD, VSS, ``scan_in[1]``, VDD, VSS, ``rst_n``, ``clk`` (under
  the spine), ``test_mode``, ``scan_en``, IOVSS, IOVDD, ``scan_in[2]`` to ``scan_in[5]``;
- north, west to east: ``scan_out[0]``, VDD, VSS, ``scan_out[1]``, VDD, VSS, ``scan_out[2]``, then
  IOVDD, IOVSS and ``scan_out[3]`` to ``scan_out[5]`` alternating;
- east, south to north: IOVSS, IOVDD, ``bist_start``, ``bist_done``, VDD, VSS, ``bist_fail``,
  ``irq``, IOVDD, IOVSS, VDD, VSS, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``;
- west, south to north: ``smp_data[0]`` to ``[5]``, ``smp_chan[0]``, ``smp_clk``, ``smp_chan[1]``,
  ``smp_valid``, ``smp_data[6]`` to ``[11]``.

Signals route on Metal2 to Metal5. Scan flops replace every flop after the floorplan, and six chains
of 1,388 or 1,389 flops are stitched by location after global placement, with a lockup latch where a
chain changes clock tree and no chain ending on a synchronizer's first stage.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 (10 um wide, 5 um off the core) joins the six VDD and six
VSS pads, each through a strap of its own, since the flow's pad connection reached only two of them.
The ring's two TopMetal2 wires (south and north) stand 5 um apart, the kit's recommended space
beside a TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR), its TopMetal1
wires (east and west) 3 um, and each pad strap is at most 28 um wide, since the kit asks for slits
in top metal wider than 30 um (Slt.c.TM1, Slt.c.TM2). TopMetal1 straps run vertically (4 um at a
134.4 um pitch since release 1.1, 67.2 um before) and TopMetal2 straps horizontally (6 um at
67.2 um), Metal1 follows the cell rows, and each SRAM gets Metal5 straps of its own (below).

.. figure:: images/power_grid.png
   :width: 600

   The grid of the final layout of run 048 from Metal5 up: TopMetal1 straps upright, TopMetal2
   straps across, the SRAMs' Metal5 straps, the core ring and the pad straps, with the VDD pads in
   red and the VSS pads in green. The Metal1 rails are left out.

The workload's power is taken over the window in which the demapper iterates on a full store while
the transform serves all four channels, which the workload run marks. Sign-off reads 30.88 mW there
for release 1.1 (9.10 mW of it in the clock network) and a static drop of 0.28% on VDD (3.37 mV)
and 0.27% on VSS (3.25 mV) in run 031, against the limit of 1.6% at the workload's own power, which
is the 2% target at 1.25 times since a static drop is linear in the load. The first full pass of
release 1.1 read 36.99 mW and 0.52% on VDD before the clock trees were rebuilt (run 026), and
release 1.0.1 read 63.43 mW and 0.26% with straps half as far apart (run 021). An estimate by hand
before the first analysis gave about 1 mV across the mesh and 0.2 mV in the pad straps, the same
order as the 3.1 mV that release 1.0.1 read.

The TopMetal1 pitch is set from both sides at once. On the current side, a 0.44 um Metal1 rail may
carry about 0.18 mA at 70% of its limit at 125 C, and a rail carries the current of its cells
between two via stacks of its net, so the current grows with the pitch. At 1.25 times run 031's
load the worst rail carries 0.068 mA at 134.4 um, so the rails alone would allow about 2.6 times
that pitch where the load is densest. On the routing side, each stack takes a horizontal track on
Metal3 and Metal5 at every rail it crosses and most of the vertical tracks of its gcell column (5
to 7 left of 17, run 025), so every added strap column costs tracks across all three bands, most
where band B carries the west bin banks' traffic to the spine. The pitch therefore stays at 134.4
um, with stacks two cuts wide and no local strap density added: the rails keep 62% of their budget,
the drop stays under a fifth of its limit, and the global route ends with no edge over capacity
(run 031).

SRAM straps
~~~~~~~~~~~

Each SRAM brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4 shapes 2.81 um wide that run
upright across the macro. The grid reaches them through horizontal Metal5 straps, 4 um
wide, VSS first and VDD 20 um above it, at a 40 um pitch. The straps are joined to the Metal4 shapes
below and to the TopMetal1 straps above, and they leave the rest of Metal5 over the macro to the
read buses.

Every macro has a grid of its own, because a flipped macro mirrors its pins and pdngen counts a
strap offset from the instance's bottom edge whatever its orientation. The straps are placed from
the supply shapes as they lie in the layout. The first strap's offset is the one nearest 12 um at
which

- every supply shape lies under the whole width of at least one strap of its own net,
- no strap meets a shape of its own net in part,
- the macro keeps the number of straps of a 12 um offset, and
- every strap stays 9.5 um or more from the signal pins on the Metal2 pin edge.

The offset is 12 um on the unflipped macros and 14.515 um on the flipped ones (rows R1, R3 and
R5). Every crossing of a strap and a shape then carries the full Via4 array of 6 by 8 cuts:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Shapes
     - Straps over each
     - Via4 cuts on each
   * - 512x64
     - ``VDD!`` (periphery, 38.8 um long)
     - 64
     - 1
     - 48
   * - 512x64
     - ``VDD!`` (full height)
     - 4
     - 4
     - 192
   * - 512x64
     - ``VDDARRAY!``
     - 64
     - 3
     - 144
   * - 512x64
     - ``VSS!``
     - 68
     - 5
     - 240
   * - 256x16
     - ``VDD!`` (periphery, 38.8 um long)
     - 16
     - 1
     - 48
   * - 256x16
     - ``VDD!`` (full height)
     - 4
     - 3
     - 144
   * - 256x16
     - ``VDDARRAY!``
     - 16
     - 2
     - 96
   * - 256x16
     - ``VSS!``
     - 20
     - 3
     - 144

scripts/sram_strap_vias.py holds a DEF to this. Every supply shape must lie under a Metal5 strap
of its own net and must carry, for each strap of its net that overlaps it, the full array that the
kit's via4Array rule fits into the shape's width by the strap's whole width (0.19 um cuts at a
0.48 um pitch, 48 cuts for 2.81 by 4 um). Up to run 019 the flipped macros had their straps at the
unflipped heights, and the VDD strap met each short ``VDD!`` shape over only 1.485 um with 18 cuts.
On the final DEF of run 031 all 2,256 supply shapes carry their full arrays (``make strap-vias``).

Electromigration
~~~~~~~~~~~~~~~~

Every grid wire, via and pad connection must carry less than 70% of its DC electromigration limit at
125 C and 1.25 times the workload's current. Release 1.1 meets this with the TopMetal1 straps
134.4 um apart. In run 031 ``make em-check`` passes, and the worst grid wire, a Metal1 rail on VSS,
carries 26.4% of the limit at 125 C (37.8% of the 70% budget), and the worst cell pin 41.1%
(58.7%). The first full pass (run 026) failed the check at the same pitch, with a rail in the spine
at 70.5% of the limit (100.7% of the budget) and a cell pin at 74.2% (106.0%), both beside the
spine's clock cells. The pitch did not cause that. The gated clock trees of run 026 had been built
with inverters at their leaves, which the clock stage then cloned into one sg13g2_inv_8 per
register (5,324 of them), and the clock network drew 15.16 mW. With the gated trees built from
buffers (run 027) the clock network draws 9.10 mW, and the worst rail fell to under 30% of the limit
in run 030 and to 26.4% in run 031, at the same pitch (run 030). Release 1.0.1's worst wire stood
at 31.8% of the limit with straps half as far apart (run 021).

The kit gives its limits as the DCCURRENTDENSITY
figures of the technology LEF, in mA per um of width for a metal and in mA per cut for a via. The
LEF names no temperature. The SG13G2 Process Specification, section Maximum Current Densities, gives
the same figures for 11 years at 105 C, one temperature for every layer.

Neither the SG13G2 Process Specification nor the SG13G2 Layout Rules states an activation energy,
a current exponent or a limit at any temperature but 105 C. Attachment A of the process
specification (Measurement Conditions), under Maximum Current Density of Metal Lines, Contacts and
Vias, states that the figures come from electromigration measurements in the process qualification
and are estimated for less than 0.01% failures in 11 years at 105 C. It names 20 years at 125 C
only for SG13RH, another technology, so that figure is not used here. The kit's EM Simulation
Overview covers electromagnetic field simulation and has nothing on electromigration.

The limits are derated to 125 C by Black's equation, MTTF = A J^-n exp(Ea/kT). Keeping the lifetime
of the kit's figure gives::

    J(T1) = J(T0) exp(-(Ea / (n k)) (1/T0 - 1/T1))

with T0 = 378.15 K, T1 = 398.15 K and k = 8.617e-5 eV/K. The process specification, section
General Information, describes the back end as five thin and two thick aluminium metal layers. The
check therefore takes Ea = 0.7 eV and n = 2, the figures for aluminium in the Wikipedia article
Electromigration, section Electromigration reliability of a wire (Black's equation). They are
published figures and not the kit's. The kit does not name the via fill. Vias take the same
figures, because an aluminium interconnect fails in the aluminium where the current enters or
leaves a via. The factor is 0.583 for every layer. A larger activation energy derates more (0.500
at 0.9 eV), so the margin below is worth keeping.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit (105 C)
     - Factor
     - Limit at 125 C
     - 70% of it
   * - Metal1
     - 1 mA/um
     - 0.583
     - 0.583 mA/um
     - 0.408 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.583
     - 1.166 mA/um
     - 0.816 mA/um
   * - TopMetal1
     - 15 mA/um
     - 0.583
     - 8.745 mA/um
     - 6.122 mA/um
   * - TopMetal2
     - 16 mA/um
     - 0.583
     - 9.328 mA/um
     - 6.530 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.583
     - 0.233 mA per cut
     - 0.163 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.583
     - 0.816 mA per cut
     - 0.571 mA per cut
   * - TopVia2
     - 10 mA per cut
     - 0.583
     - 5.830 mA per cut
     - 4.081 mA per cut

The check (``make em-check``, scripts/em_check.py) reads the current of every resistor that
sign-off's static IR analysis solved, scales it by 1.25 and places it on the layout: the wires and
vias of the supply nets, and the pin metal of the pads, bond pads, SRAMs and standard cells through
which the grid is fed and drawn. Segments that run side by side along one wire add their currents
in each cross-section, and the current of a via is shared by all of its cuts. It derates each
layer's limit as above (both temperatures are options, 105 C and 125 C by default) and fails when
an element reaches 70% of the derated limit. A row that cannot be placed on the layout fails the
check, and so does a layer with a DC limit but no activation energy in the check's table.

Each core supply pad's current is the current that leaves its bond pad, where the analysis feeds
the net. Every load current enters there, so the six pads of a net must add up to the load, the
instance powers that the analysis applied divided by its supply voltage and scaled by 1.25. The
check fails when they differ by more than 0.1% (the current tables carry four digits), when a pad
with a strap has no source or brings in nothing, or when the analysis feeds the net at a pad
without a strap. The vias that land on the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) are judged and reported apart from the grid's other vias.

The currents come from sign-off's power and ir checks of run 031 on its final layout. Run 013 first
judged run 011's currents against the derated limits. The workload's power is 30.88 mW at the
typical corner (1.2 V, 25 C) in the window in which the demapper iterates on a full store, of which
the cells and macros draw 30.47 mW, and the grid is fed at the bond pads of the six VDD and six VSS
core pads.

.. list-table::
   :header-rows: 1

   * - Net
     - Element
     - Share of the limit at 125 C
     - Current at 1.25 times
     - Layer and size
     - Place (um)
   * - VDD
     - wire
     - 22.2%
     - 0.057 mA
     - Metal1 rail, 0.44 um
     - (1522.7, 782.5)
   * - VDD
     - via
     - 11.6%
     - 0.054 mA
     - Via1, 2 cuts
     - (849.9, 835.4)
   * - VDD
     - via onto an SRAM pin
     - 1.1%
     - 0.127 mA
     - Via4, 48 cuts
     - (2328.8, 964.1), ``u_core.u_sample_bank3.u_macro``
   * - VDD
     - pad connection
     - 5.7%
     - 7.96 mA
     - TopMetal2, 15 um
     - ``u_pad_east_vdd0``
   * - VDD
     - cell pin
     - 30.4%
     - 0.046 mA
     - Metal1, 0.26 um
     - (744.5, 835.2)
   * - VSS
     - wire
     - 26.4%
     - 0.068 mA
     - Metal1 rail, 0.44 um
     - (1185.9, 665.3)
   * - VSS
     - via
     - 11.1%
     - 0.052 mA
     - Via1, 2 cuts
     - (782.7, 574.6)
   * - VSS
     - via onto an SRAM pin
     - 1.3%
     - 0.149 mA
     - Via4, 48 cuts
     - (2390.6, 1867.2), ``u_core.u_bin_bank5.u_macro``
   * - VSS
     - pad connection
     - 3.2%
     - 5.05 mA
     - TopMetal1, 18 um
     - ``u_pad_east_vss0``
   * - VSS
     - cell pin
     - 41.1%
     - 0.062 mA
     - Metal1, 0.26 um
     - (2383.3, 831.7)

The Metal5 straps over the SRAMs reach the Metal4 supply pins through Via4 arrays of 48 cuts, one
at each crossing of a strap and a shape of its net. None of them comes near its limit:

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Vias
     - Busiest via
     - Per cut
     - Share of the limit at 125 C
   * - ``VDD!``
     - 908
     - 0.109 mA, 48 cuts
     - 0.0023 mA
     - 0.97%
   * - ``VDDARRAY!``
     - 2,144
     - 0.127 mA, 48 cuts
     - 0.0026 mA
     - 1.13%
   * - ``VSS!``
     - 3,800
     - 0.149 mA, 48 cuts
     - 0.0031 mA
     - 1.33%

The limit at 125 C is 0.233 mA per cut. The SRAMs' own Metal4 pins reach 5.0% (VDD). The pin metal
inside standard cells reaches 41.1% on VSS, the highest share of any element, and 30.4% on VDD.
Neither belongs to the grid, and both are still judged against the same bar.

The vias and the straps of the top metals are far from their limits, and the Metal1 rails set the
margin of the grid. The busiest rail sections are the few microns of Metal1 next to a TopMetal1
strap's via stack, which carry what half a strap pitch of rail collects. Both worst rails lie in
band A inside the spine: on VSS beside the strap at x = 1,186 um and on VDD just east of the strap
at x = 1,522 um. The worst cell pins lie in band A as well, beside sample bank 2 on VDD and beside
the east column's sample bank 3 on VSS.

Each pad's current, and the largest section current along its strap, are in the integration
notes, section Supplies. The six VDD pads and the six VSS pads each bring in 31.74 mA, the load at
1.25 times. The pad connection with the least margin is ``u_pad_east_vdd0``: 7.96 mA, 5.7% of the
limit at 125 C in the pad cell's own TopMetal2 pin (15 um).

The same analysis gives the static drop, 0.28% on VDD (3.37 mV) and 0.27% on VSS (3.25 mV) at the
workload's own power, or 0.35% and 0.34% at 1.25 times against the 2% target. The worst VDD node
lies in band A at the foot of sample bank 2, near (903, 836) um, and the worst VSS node in the spine
between the bin banks of row R4, near (1411, 1701) um. The pads' own current and glitch power are
left out of both, and the current of the pad ring's I/O supplies is not analysed.

Speed grade
-----------

Release 1.3 is one layout signed off at two core clocks: the specification's 115 MHz (sign-off
level ``lauderdale``) and a 133 MHz grade (level ``lauderdale_133``, 7.5 ns). The grade rests on
sign-off timing at the slow corner, so every part meets it. Pins, pads, function, the 12 SRAMs, the
8 lanes and the die are release 1.1's, and the RTL carries the release 1.2 holding register.

The constraints take the core period from ``CORE_PERIOD``, which each level's modes set and the
flow sets to 7.5 ns. The crossing bounds (one core period), the ``rst_n`` bound (two), the
``spi_cs_n`` bound (40 ns plus one), the status outputs' delay (one period less 12 ns) and the
setup uncertainty (3%, rounded up to the picosecond) follow from it. Synthesis and every layout
stage run at 7.5 ns, and the 115 MHz level then has every path 1.195 ns longer than it needs.

Budgets at 7.5 ns, with 0.225 ns of setup uncertainty and 5% OCV at slow:

- Register to register: the margin is 5% of the period, so a path has 7.5 - 0.225 - 0.375 =
  6.9 ns from clock to setup, against 7.96 ns at 115 MHz. Release 1.1 kept 0.776 ns at 8.695 ns,
  which is -0.38 ns at 7.5 ns, so its longest paths had to be shortened in the RTL or by the
  repair at the new clock.
- SRAM read: the 512x64 macro gives read data 6.42 to 6.73 ns after its clock at slow (0.8 to
  64 fF, 8 to 595 ps of clock slew), 6.75 to 7.05 ns with the late derate. Release 1.1 spent
  6.968 ns on its worst read path with the macro's clock 0.590 ns ahead of its read flops at slow
  (``u_bin_bank3``), a margin of 1.466 ns. At 7.5 ns that path keeps 1.466 - 1.195 + 0.036 =
  0.307 ns, 0.068 ns under the 0.375 ns margin. The grade therefore needs at least 0.1 ns more
  effective lead at slow than release 1.1, about 0.69 ns at the least macro, paid from the SRAM
  inputs (3.042 ns of margin at 115 MHz, 1.883 ns at the grade). The macro's clock gate is built
  on the branch of its read flops, so that the derate acts on little unshared clock path, its
  ``A_CLK`` slew is held low, and each ``A_DOUT`` bit drives one flop at the pin.
- Clock tree: clk_core skew of about 0.15 ns between registers that talk, apart from the SRAM
  lead, at slow and fast. The clock network keeps release 1.1's energy per cycle: at most 10 mW at
  115 MHz and 11.6 mW at 133 MHz, and no clock net drives more than 8 pins.
- Power, IR and EM: about 36 mW in the workload window at 133 MHz, scaled from release 1.1. The
  static drop scales to about 0.33% and the worst electromigration shares to about 48% (a cell
  pin) and 30.5% (a grid wire). ``make em-check`` reads the grade's current tables, the higher
  load.
- Area: the die stays. Cell area may grow by at most about 12.9% (884,770 to about 999,000 um2),
  measured at the first placement, where utilization after layout reaches the floorplan check's
  61% bar.

The clock report measures clk_core skew between registers that talk: each register against every
register of the same clock in the fan-in of its D pin. The spread over all registers, which
earlier releases gave as the skew, bounds it from above. In shift the sample and SPI domains clock
through their test clock muxes, each fed from the core tree net whose arrival, read under the
shift constraints at slow, leads the core registers' mean by the delay of the mux and its domain's
tree. The SPI registers are aimed 0.25 ns ahead of the mean, because ``spi_miso`` is launched on
the falling edge and its shift output path, half a period less the 10 ns output delay, takes its
slack from their arrival (run 045). A net's miss of that aim and its distance from the mux are
weighed at 0.25 ns a millimetre, since a long tap wire crowds the spine (run 042).

The tree builder builds the SRAM lead and the gated banks' delays as skew under a skew bound of
0.16 ns. Below the skew that a tree reaches on its own, the bound is paid in delay buffers at the
leaves: at 0.12 ns the layout of run 044 took 613 of them and 4.6 mW more clock power at 133 MHz
for 0.004 ns between talking registers at the placement estimates.

The bench keeps its twelve runs. The grade's level names its own design description
(design_133.json, ``clk`` at 7.5 ns), so its runs, gate-level runs and power workload run at
7.5 ns, while the specification's run at 8.695 ns. The holding register's test is an extra bench
at both levels.

Against these budgets, the layout of the current RTL (run 048) measured at slow, beside
release 1.3's (run 043):

.. list-table::
   :header-rows: 1

   * - Budget at 7.5 ns
     - Aim
     - Run 048
     - Run 043
   * - register to register
     - 0.375 ns margin
     - 0.696 ns
     - 0.668 ns
   * - SRAM read
     - 0.375 ns margin, lead about 0.69 ns
     - 0.871 ns, least lead 0.789 ns (0.300 ns at fast)
     - 0.902 ns, least lead 0.894 ns (0.373 ns at fast)
   * - SRAM inputs
     - what the lead leaves
     - 1.705 ns
     - 1.332 ns
   * - clk_core skew between registers that talk
     - about 0.15 ns
     - 0.177 ns (0.090 ns at fast), not met
     - 0.193 ns (0.096 ns at fast), not met
   * - clock network
     - 11.6 mW (10 mW at 115 MHz)
     - 10.30 mW (9.04 mW)
     - 10.37 mW (9.10 mW)
   * - power, IR drop, electromigration
     - about 36 mW, 0.33%, 48% and 30.5%
     - 33.74 mW, 0.39%, 46.3% (a cell pin) and 32.0% (a grid wire)
     - 34.02 mW, 0.40%, 50.1% and 32.4%
   * - cell area at the first placement
     - about 999,000 um2
     - 824,090 um2 (888,337 um2 after layout, 58.5%)
     - 828,181 um2 (892,021 um2, 58.6%)

Release 1.2 ECO
---------------

Release 1.3 carries this change in the RTL (section Speed grade). The ECO's patches, scripts and
sign-off configuration stay with release 1.2's tag, from which make rebuilds it.


Release 1.2 changes one register behaviour on the routed release 1.1 database: a served read of
``PASS_CYCLES_LO`` takes bits 31 to 16 of the pass cycle counter into a 16-bit holding register,
which ``PASS_CYCLES_HI`` returns (interface note, Register map). The release 1.1 RTL and scripts
stay as they are, so make rebuilds that database, and the RTL and bench change are patches in eco/.

We derive the budget from the edit before the ECO's own runs:

- Cells added: 16 holding flops, one clock gate, two clock buffers of the read gate's master (8
  flops each, the fanout limit) and the enable cells that the frozen netlist lacks. The patch
  derivation copies 8 of them, so the edit adds 27 cells, and the bound of 40 leaves room for 13
  hold buffers.
- Cells removed and moved: none. Every counter bit still feeds the counter's own logic, so no gate
  is left without a load, and every frozen cell is locked during legalization.
- Nets rerouted: the edit changes the pins of 77 nets (counter bits, holding outputs, clock and
  scan enable nets, enable logic, reset branches and the scan splice). In the trial of run 034 the
  router moved 14 more nets that the edit did not touch (18%), so the bound is 120, with two nets
  for each possible hold buffer.

The multiplexer keeps its place and routing, and only the 16 pins that took the counter's upper
half move to the holding register, so the read data path gains no logic level. The gate takes its
clock from the read gate's clock net, which the release 1.1 tree built for register-file gates, and
stands between its two buffers. On the first build (run 034) it stood by the read gate, 150 um from
its flops, and drove its buffers over that wire: the new flops were clocked at 2.66 to 2.67 ns at
slow, 0.10 ns after the latest register of run 031 (2.567 ns, from 2.310 ns).

Equivalence has two references. Sign-off's ``equiv`` compares the final netlist with the patched
RTL as resynthesized by the release's script, and ``make final-equivalence`` in the patched copy
proves the final netlist equal to the patched RTL, guided by the synthesis stages of both the
resynthesis and the release. The release's synthesis draws every unit's cells anew after any
change of the text: the resynthesized netlist differs from the release's in every unit, and built
following the release's recorded operator choices it came out the same byte for byte. So the two
netlists carry differently built multipliers, which sign-off's check could not close in run 035
(44 product registers undecided; the same 44 in run 036, and 35 of them with ten times the
patience in that run's probe); the own check proves the whole netlist in about 6 minutes.

Release 1.1 was globally routed with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, which the route hook sets ahead of the global route (the router's log line is in
tools/README.rst). The platform's own 0.05 on every layer is set at the floorplan stage and serves
only the placer's routability estimate. The ECO's incremental route and the hold rounds use the
same per-layer values.

Hand-off views
--------------

The chip is handed to integration as a set of views built from the final layout by ``make handoff``.
They land in build/handoff (``HANDOFF_DIR`` moves them). The target then reads every view back and
fails when one is missing or unreadable or disagrees with the final layout or with sign-off's
report (integration notes, section Hand-off views). None of them is committed, since each follows
the layout of the run that built it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout with seal ring and fill
     - ``lauderdale_chip.gds``
     - the final stream, copied
   * - abstract
     - ``lauderdale_chip.lef``
     - the final database
   * - netlist for simulation
     - ``lauderdale_chip.v``
     - the final database, without fill, decap, pad fillers, corner cells, bond pads and antenna
       diodes
   * - netlist with supplies
     - ``lauderdale_chip_pg.v``
     - the final database, every cell, with VDD, VSS, IOVDD and IOVSS connected
   * - parasitics
     - ``lauderdale_chip_CORNER.spef``
     - the final DEF, extracted at each corner
   * - timing model
     - ``lauderdale_chip_CORNER.lib``
     - the func mode on the extracted layout, at each corner
   * - constraints as sign-off reads them
     - ``constraints/func.sdc``, ``shift.sdc`` and ``bist.sdc``
     - the repository's constraints, copied; they take the core period from ``CORE_PERIOD``
   * - constraints of each level
     - ``constraints/lauderdale/*.sdc`` and ``constraints/lauderdale_133/*.sdc``
     - the same three files with the level's core period (8.695 or 7.5 ns) written in
   * - functional constraints as timed, each level
     - ``lauderdale_chip_func_lauderdale.sdc`` and ``lauderdale_chip_func_lauderdale_133.sdc``
     - written by the timer at the slow corner with the level's core period

Corners
~~~~~~~

The views come at the three sign-off corners, each from the Liberty views that ``flow/views.mk``
names at that corner: the platform's standard-cell revision 0.1.3 and the kit's pads and SRAMs. The
kit has no SRAM view at -40 C, so the fast corner takes its -55 C one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAMs
     - Pads
     - Capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V core and 3.0 V pad supply, 125 C
     - 1.12 x nominal
   * - ``typ_1p20V_25C``
     - 1.2 V, 25 C
     - 1.2 V core and 3.3 V pad supply, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V core and 3.6 V pad supply, -40 C
     - 0.88 x nominal

The kit's extraction rules are nominal only. The project's reports scale every capacitance, coupling included, by
1.12 at the slow corner and 0.88 at the fast one, the spread that sign-off applies to the same
rules, and keep resistance nominal, which is how sign-off extracts the same layout. The port nets
have no entry in the SPEF files, because the metal from a bond pad to its pad cell belongs to the pad
cell and is counted in its Liberty capacitance.

Each timing model is written in a session of its own. With several corners loaded, the fast model
would take the slow corner's clock-to-output and hide hold misses at the board.

Using the views
~~~~~~~~~~~~~~~

- The timing model is one cell, ``lauderdale_chip``, whose ports are the bond pads. Every arc runs
  through the pad cells, so setup and hold are given at the pad, and a clock-to-output delay
  includes the output pad driving its load. The output tables reach 15 pF, which covers the
  board load of the port budgets.
- Only the func mode is modelled. The bist mode has the same constraints, and scan shift is a
  tester mode.
- The model assumes an ideal edge at every input, because it is written without the constraints'
  driving cell, which would otherwise be counted into every arc from a clock pad. It holds no OCV
  derate and no clock uncertainty, so the board's edge rates and margins come on top.
- Clock insertion from each clock pad to the registers is given by the model's clock tree arcs,
  at its earliest and latest.
- The supply pads appear in the model as inputs without capacitance and in the abstract as power
  and ground pins. The VDD and VSS pins of the abstract also list the TopMetal1 and TopMetal2 straps
  of the core grid, but only the bond pads are bonded. The abstract blocks every metal layer over
  the die.
- The copied constraints are read from the hand-off folder as the working folder, since
  ``bist.sdc`` sources ``constraints/func.sdc`` (a level's own ``bist.sdc`` sources the level's
  ``func.sdc``). Those in ``constraints/`` need ``CORE_PERIOD`` set, as sign-off sets it; those of
  a level do not. Each ``lauderdale_chip_func_LEVEL.sdc`` stands alone and fits the delivered
  netlist and SPEF.
- The timing model is written with the grade's core period in the constraints. Its arcs do not
  depend on the period; a board's timing budget takes the period of the part's grade.
