Lauderdale-CSD interface
========================

Lauderdale-CSD takes channelized complex samples of four LPWAN channels from a gateway's
channelizer, finds chirp-spread-spectrum packets on each channel, decodes them iteratively and
keeps the decoded payloads in a result buffer that the host reads over SPI. This note gives
everything that is seen at the pins and in the registers, with the numbers that verification
needs. The algorithms behind it are in the design plan (doc/plan.rst), whose packet format and
decoding rules are part of this specification.

Pins
----

The chip has 64 pads, 16 on each side. Signal pads are listed below, supply pads in the plan.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - south
     - \-
     - core clock, 115 MHz, or 133 MHz in the 133 MHz grade; the scan clock (25 MHz) in test mode
   * - ``rst_n``
     - in
     - south
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects test mode (scan); 0 in normal use
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - scan shift enable, used only in test mode
   * - ``scan_in[5:0]``
     - in
     - south
     - ``clk``
     - scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - north
     - ``clk``
     - scan chain outputs; low outside test mode until scan is inserted
   * - ``smp_clk``
     - in
     - west
     - \-
     - forwarded sample clock, 32 MHz
   * - ``smp_valid``
     - in
     - west
     - ``smp_clk``
     - the word on ``smp_data`` is valid
   * - ``smp_chan[1:0]``
     - in
     - west
     - ``smp_clk``
     - channel tag of the word
   * - ``smp_data[11:0]``
     - in
     - west
     - ``smp_clk``
     - sample word, two's complement
   * - ``spi_sclk``
     - in
     - east
     - \-
     - SPI clock, up to 10 MHz, idle low
   * - ``spi_cs_n``
     - in
     - east
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - east
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - tri-state out
     - east
     - ``spi_sclk``
     - SPI data out; high impedance whenever ``spi_cs_n`` is high
   * - ``irq``
     - out
     - east
     - ``clk``
     - interrupt, active high level
   * - ``bist_start``
     - in
     - east
     - async
     - a rising edge starts a memory self-test
   * - ``bist_done``
     - out
     - east
     - ``clk``
     - high from the end of a self-test until the next one starts or ``rst_n``
   * - ``bist_fail``
     - out
     - east
     - ``clk``
     - high with ``bist_done`` when any memory failed

``irq``, ``bist_done`` and ``bist_fail`` are levels that the host reads asynchronously. They change
within 12 ns of a rising edge of ``clk`` at its pin. Every output is specified into 10 pF.

Sample port
-----------

Each channel delivers complex samples at up to 500 ksps as two words, I then Q, each with the
channel's tag on ``smp_chan``. Words are taken on the rising edge of ``smp_clk`` when ``smp_valid``
is high. Words of different channels may interleave freely, and words of one channel may arrive
in any cycles. A channel may also send faster than 500 ksps in bursts, and the chip then counts
what it loses (``OVERRUNS``, ``SMP_DROPS``, ``PACKET_LOSSES``). The port carries at most 32 M
words/s. Input setup and hold are given by the budgets of 14 ns maximum and 2 ns minimum input
delay from the rising edge of ``smp_clk``.

The chip keeps one I/Q phase bit for each channel. It tells whether the next word of that channel
is an I word, and only ``rst_n`` clears it. Every word with a valid tag toggles the phase bit of its
channel, also while the word is dropped, so that a word dropped during a soft reset or a self-test
never swaps I and Q. The chip ignores words on the first two rising edges of ``smp_clk`` after ``rst_n`` rises, phase
bits included, and the channelizer must start each channel with an I word from the third edge on.

A complex sample is accepted when both its words arrive with the sample front end out of reset and
its FIFO has room at its Q word. Otherwise both words of the sample are dropped and counted in
``SMP_DROPS``. Accepted samples of a channel that is not enabled are discarded later, in the core,
without being counted. A sample that is not accepted counts as two words, charged when its Q word
arrives. An I word whose Q word never comes is not counted. ``SMP_DROPS`` can lag the port by up
to four ``smp_clk`` cycles.

SPI
---

The SPI port is a slave in mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on the rising
edge and ``spi_miso`` changes on the falling edge. Bytes are sent most significant bit first. The
clock may run at up to 10 MHz, with ``spi_mosi`` and ``spi_cs_n`` valid 40 ns after the falling edge
of ``spi_sclk`` at the latest. ``spi_miso`` changes on the falling edge and is valid 35 ns before the
next rising edge, which at 10 MHz is 15 ns after the falling edge.

Four chips share one host SPI bus, each selected by its own ``spi_cs_n``. A chip drives
``spi_miso`` only while its ``spi_cs_n`` is low, and never while ``rst_n`` is low. While
``spi_cs_n`` is high the pin is released (high impedance), and the board's pull-down holds the
bus low. The tri-state pad is switched by ``spi_cs_n`` without a clock and turns on or off within
75 ns of an edge of ``spi_cs_n``, from pin to pin. Bit 7 of byte 0 is 0, so the pull-down gives it
while the pad may still be off.

A frame is four bytes long.

.. list-table::
   :header-rows: 1

   * - Byte
     - ``spi_mosi``
     - ``spi_miso``
   * - 0
     - command: bit 7 set for a read, bits 6 to 0 the register address
     - 0x00
   * - 1
     - ignored
     - status byte
   * - 2
     - write data, bits 15 to 8
     - read data, bits 15 to 8
   * - 3
     - write data, bits 7 to 0
     - read data, bits 7 to 0

The status byte is captured at the eighth rising edge of the frame and shifted out in byte 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 7
     - ``READY``
     - the core datapath is out of reset and no self-test runs
   * - 6
     - ``REFUSED``
     - an earlier access that was shown ``READY`` was refused (see below)
   * - 5
     - ``IRQ``
     - the ``irq`` pin is high
   * - 4
     - ``RESULT``
     - the result buffer holds at least one record
   * - 3
     - ``BIST_BUSY``
     - a self-test runs
   * - 2
     - ``BIST_DONE``
     - as the ``bist_done`` pin
   * - 1
     - ``BIST_FAIL``
     - as the ``bist_fail`` pin
   * - 0
     - \-
     - 1, so that a missing chip (bus pulled low) reads 0x00

A read request is sent to the core at the eighth rising edge, and a write request at the 32nd.
Both carry the ``READY`` bit that the frame's status byte shows. A frame whose ``spi_cs_n`` rises
before its 32nd rising edge sends no write, and a read frame cut short has no effect other than
the read itself. ``spi_cs_n`` must stay high for at least 200 ns between frames.

Registers fall into two groups. Configuration registers (``C`` in the map) belong to the core's
configuration, which only ``rst_n`` resets, and take every access. Datapath registers (``D``) belong
to the core datapath. An access to a datapath register has an effect only when the datapath can
take it:

- A frame whose status byte showed ``READY`` = 0 changes nothing, and a read returns 0x0000.
- A frame that showed ``READY`` = 1 but reaches a datapath that has gone into reset or self-test
  since is refused: it changes nothing, a read returns 0x0000, and ``REFUSED`` is set. The
  host learns of it from the status byte of its next frame.
- ``REFUSED`` is cleared by the request of any frame that showed it, also one shown not ``READY``,
  unless that request is itself refused.

A read that the core has not answered by the 16th rising edge returns 0x0000, and so does a
``RESULT_DATA`` read cut off by a datapath reset or self-test, which also sets ``REFUSED``. In a
write frame ``spi_miso`` is 0 in bytes 2 and 3. Edges after the 32nd are ignored. If ``spi_cs_n``
was already low three ``clk`` cycles before ``rst_n`` rose, the frame is ignored until ``spi_cs_n``
rises, and ``spi_miso`` is not driven meanwhile. A frame whose ``spi_cs_n`` fell less than three
cycles before the rise, or less than one cycle after it, is either ignored or served. When it is
ignored, ``spi_miso`` can be driven low for up to two ``clk`` cycles after the rise.

Core clock and cycle-counted times
----------------------------------

The chip comes in two speed grades from one layout: the specification's 115 MHz (``clk`` period
8.695 ns) and a 133 MHz grade (7.5 ns). Function, registers and port budgets are the same in both.
Times that the chip counts in core cycles scale with the clock, and a host must take them from
the grade that it runs:

.. list-table::
   :header-rows: 1

   * - Time
     - Core cycles
     - At 115 MHz
     - At 133 MHz
   * - ``CH_TIMEOUT`` unit
     - 256
     - 2.226 us
     - 1.920 us
   * - ``CH_TIMEOUT`` at its reset value 0x1000
     - 1,048,576
     - 9.12 ms
     - 7.86 ms
   * - memory self-test, start to datapath release
     - 5,124
     - 44.55 us
     - 38.43 us
   * - memory self-test, start to the rise of ``bist_done``
     - 5,127
     - 44.58 us
     - 38.45 us
   * - ``spi_cs_n`` low ahead of the rise of ``rst_n`` that blocks the open frame
     - 3
     - 26.09 ns
     - 22.5 ns

Race outcomes between the sample stream and the core's processing can differ between the grades,
because the transform and the decoder finish sooner at 133 MHz. A realign that comes after the
data start at 115 MHz, for example, can come in time at 133 MHz, and the packet then keeps its
lock.

Register map
------------

All registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses not listed read
0x0000. W1C marks bits that a write of 1 clears. Counters saturate at their maximum and are
cleared by the datapath reset unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Group
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - C
     - R
     - 0xC5D1
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - C
     - RW
     - 0x0000
     - bit 0 ``CORE_RESET``: holds the core datapath and the sample front end in reset while set;
       bit 1 ``SMP_RESET``: holds the sample front end in reset while set; bit 2 ``BIST_RUN``:
       a write of 1 starts a self-test, reads 0
   * - 0x02
     - ``STATUS``
     - C
     - R
     - \-
     - bit 0 ``READY``; bit 1 ``BIST_BUSY``; bit 2 ``BIST_DONE``; bit 3 ``BIST_FAIL``;
       bit 4 ``RESULT``; bit 5 ``REFUSED``
   * - 0x03
     - ``IRQ_STATUS``
     - C
     - R/W1C
     - 0x0000
     - bit 0 a record was written; bit 1 a record was dropped; bit 2 a self-test ended;
       bit 3 a sample was dropped; bit 4 a packet was lost or aborted
   * - 0x04
     - ``IRQ_ENABLE``
     - C
     - RW
     - 0x0000
     - one enable for each bit of ``IRQ_STATUS``; ``irq`` = OR of the enabled status bits
   * - 0x05
     - ``BIST_MAP``
     - C
     - R
     - 0x0000
     - bit n set when SRAM n failed the last self-test (numbering in the plan)
   * - 0x06
     - ``SMP_DROPS``
     - C
     - R
     - 0x0000
     - sample words dropped at the sample port, reset only by ``rst_n``, wraps at 0xFFFF
   * - 0x07
     - ``CAPABILITY``
     - C
     - R
     - LANES
     - bits 7 to 0 the number of demapper lanes
   * - 0x08
     - ``RESULT_LEVEL``
     - D
     - R
     - 0x0000
     - words in the result buffer (0 to 256)
   * - 0x09
     - ``RESULT_DATA``
     - D
     - R
     - \-
     - the oldest word of the result buffer; the read removes it. Reads 0x0000 when empty
   * - 0x0A
     - ``PACKETS``
     - D
     - R
     - 0x0000
     - records written
   * - 0x0B
     - ``RECORD_DROPS``
     - D
     - R
     - 0x0000
     - records dropped because the result buffer had no room
   * - 0x0C
     - ``PACKET_LOSSES``
     - D
     - R
     - 0x0000
     - packets lost at lock because no bin-store slots or none of the 8 descriptors were free
       (each is held from a packet's lock until its slots are freed after its decode or abort),
       or because the window grid could not be moved in time
   * - 0x0D
     - ``ABORTS``
     - D
     - R
     - 0x0000
     - locked packets aborted by timeout, a channel being disabled or reconfigured
   * - 0x0E
     - ``CRC_FAILS``
     - D
     - R
     - 0x0000
     - records written with a failed CRC after four passes
   * - 0x0F
     - ``OVERRUNS``
     - D
     - R
     - 0x0000
     - windows lost because the transform had not freed their half of the bank
   * - 0x10
     - ``PASS_CYCLES_LO``
     - D
     - R
     - 0x0000
     - bits 15 to 0 of the demapper's pass cycles, summed over all passes; a served read also
       copies bits 31 to 16 into the holding register
   * - 0x11
     - ``PASS_CYCLES_HI``
     - D
     - R
     - 0x0000
     - the holding register: bits 31 to 16 of the same sum as the last served ``PASS_CYCLES_LO``
       read took them (release 1.1: read live)
   * - 0x12
     - ``PASS_SYMBOLS``
     - D
     - R
     - 0x0000
     - symbols demapped, summed over all passes (wraps)
   * - 0x13
     - ``PRIOR_LATENCY``
     - D
     - R
     - 0x0000
     - largest prior-loop latency seen, in cycles
   * - 0x14
     - ``PASS_COUNT``
     - D
     - R
     - 0x0000
     - passes run
   * - 0x20 + 8c
     - ``CH_CONFIG`` (channel c = 0 to 3)
     - C
     - RW
     - 0x0402
     - bit 0 enable; bits 2 to 1 spreading factor (0: SF7, 1: SF8, 2: SF9; 3 acts as 2); bits 5
       to 4 coding rate minus one (0 to 3 for 4/5 to 4/8); bits 11 to 8 preamble windows needed
       for detection (2 to 15; 0 and 1 act as 2)
   * - 0x21 + 8c
     - ``CH_LENGTH``
     - C
     - RW
     - 0x0010
     - bits 7 to 0 payload length in bytes (1 to 255)
   * - 0x22 + 8c
     - ``CH_SYNC``
     - C
     - RW
     - 0x0034
     - bits 7 to 0 sync word; its high and low nibbles give the two sync symbols
   * - 0x23 + 8c
     - ``CH_THRESHOLD``
     - C
     - RW
     - 0x0010
     - bits 7 to 0 peak threshold T: a window has a peak when 4 x peak >= T x mean
   * - 0x24 + 8c
     - ``CH_TIMEOUT``
     - C
     - RW
     - 0x1000
     - bits 15 to 0: a locked packet is aborted when no window of its channel completes for
       this many times 256 core cycles (0 disables the timeout). While it is 0 no silence is
       counted. A value written below the silence already counted aborts the packet at once
   * - 0x25 + 8c
     - ``CH_STATE``
     - D
     - R
     - 0x0000
     - bits 2 to 0 tracker state (0 idle, 1 search, 2 preamble, 3 sync, 4 down, 5 align, 6 data);
       bits 15 to 8 frequency offset of the last lock in bins, two's complement, saturated

A spreading-factor code of 3 acts as SF9, and a preamble count of 0 or 1 reads back as written
and acts as 2. ``RESULT`` means that ``RESULT_LEVEL`` is not 0.

The pass cycle counter is 32 bits wide, and the host reads it as one sample by reading
``PASS_CYCLES_LO`` and then ``PASS_CYCLES_HI``, also while a decode runs. A served
``PASS_CYCLES_LO`` read copies bits 31 to 16 of the counter into a 16-bit holding register in the
cycle in which its own read data is taken, and ``PASS_CYCLES_HI`` returns that register. A read
frame cut short after its eighth rising edge is served as well. A read that is refused or shown
not ``READY`` copies nothing, and a ``PASS_CYCLES_HI`` read changes nothing. The holding register
is cleared by the datapath reset, as the counter is, and reads 0 until the first
``PASS_CYCLES_LO`` read after it. ``PASS_SYMBOLS``, ``PASS_COUNT`` and ``PRIOR_LATENCY`` are read
live. Release 1.1 has no holding register and reads both halves live, so there the low half can
wrap between the two frames and the pair can be 65,536 cycles off. A release 1.1 host must read
them while the decoder is idle.

With 8 demapper lanes the prior loop of every block takes 21 cycles at SF7 and 23 at SF9, which
``PRIOR_LATENCY`` shows after a decode at that spreading factor.

A write to a channel's ``CH_CONFIG``, ``CH_LENGTH`` or ``CH_SYNC`` aborts that channel's locked packet,
if any, and counts it in ``ABORTS``. The host should configure a channel while it is disabled. A
packet whose number of symbols (plan, packet format) exceeds 96 is never locked; the
tracker counts it in ``PACKET_LOSSES``.

Result records
--------------

The result buffer is a ring of 256 16-bit words. Each decoded packet leaves one record, written
whole and made visible at once. The host reads ``RESULT_LEVEL`` and then reads the words one by
one from ``RESULT_DATA``, in order.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 15 to 14
     - channel
   * -
     - 13
     - 1 if the CRC passed
   * -
     - 12 to 10
     - passes run, 1 to 4
   * -
     - 9 to 8
     - spreading factor code of the decoded packet (0 to 2), as in ``CH_CONFIG``
   * -
     - 7 to 0
     - payload length L in bytes
   * - 1
     - 15 to 0
     - frequency offset of the lock in bins, two's complement
   * - 2 + i
     - 7 to 0
     - payload byte 2i
   * -
     - 15 to 8
     - payload byte 2i + 1, or 0 past the end

A record takes 2 + ceil(L / 2) words. A packet's record is written only if that many words are
free when its decode starts; otherwise the packet is not decoded, and its record is dropped and
counted in ``RECORD_DROPS``. The payload is the dewhitened hard decision of the last pass run.

The table bounds the time from the sample port to the results while every channel stays at or
below 500 ksps. The bounds cover the worst case: SF9 on all four channels, packets of 96 symbols
(the maximum length) decoded in four passes, and 8 demapper lanes. The design plan derives them
(section Decoding, Throughput).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Core cycles
     - At 115 MHz
     - At 133 MHz
   * - a window's last sample at the sample port
     - the window's effect on ``CH_STATE``
     - 23,000
     - 200.0 us
     - 172.5 us
   * - a packet's last sample at the sample port
     - its record in ``RESULT_LEVEL``, with no packet queued ahead
     - 48,300
     - 420.0 us
     - 362.3 us
   * - a packet's last sample at the sample port
     - its record in ``RESULT_LEVEL``, with any queue ahead
     - 49,500
     - 430.4 us
     - 371.3 us

Each packet queued ahead of a record, including the one in decode, adds its own decode of
passes x (symbols x 2^SF / LANES + 40) cycles to the second bound, at most 24,736 cycles (215.1 us
at 115 MHz, 185.5 us at 133 MHz). The queued packets hold their bin-store slots until decoded, so
together they never exceed 96 symbols, and the third bound covers any queue. A record that has
not come by then was dropped (``RECORD_DROPS``) or its packet was lost or aborted
(``PACKET_LOSSES``, ``ABORTS``). Bursts above 500 ksps add up to one cycle for each sample that
arrives meanwhile.

Interrupts
----------

A status bit in ``IRQ_STATUS`` is set by its event and cleared by a write of 1. ``irq`` is high while
any status bit whose enable is set in ``IRQ_ENABLE`` is set. An event in the same cycle as the
write that clears its bit leaves the bit set.

Memory self-test
----------------

A self-test runs March C- on all twelve SRAMs at the core clock and takes 5,124 core cycles. It is
started by a rising edge of ``bist_start`` (synchronized to ``clk``; the pin must stay high for 40 ns
and low for 40 ns) or by a write of 1 to ``CONTROL.BIST_RUN``. A start while a self-test runs, or
before its ``bist_done`` has risen, is ignored. From one idle cycle before the SRAMs' test ports are
selected until one idle cycle after, the test holds the core datapath and the sample front end in
reset, because March C- overwrites every word that the slot table, decode queue and result pointers
refer to. A ``bist_start`` held high through ``rst_n`` starts nothing: a new rising edge is needed.

The host reads the results asynchronously, at the pins and through the status byte, whose bits
are synchronized one by one. ``bist_done`` therefore changes at least three cycles apart from any
change of ``bist_fail``, ``BIST_MAP`` and ``BIST_BUSY``, so that whenever it reads high, the other
three belong to the same test and ``BIST_BUSY`` reads 0. In cycle numbers from the start:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the datapath is held in reset, and ``READY`` falls
   * - 1 to 5,120
     - the SRAMs' test ports are selected
   * - 3
     - ``bist_done`` falls
   * - 6
     - ``BIST_BUSY`` rises, and ``bist_fail`` and ``BIST_MAP`` clear
   * - 5,124
     - the datapath is released, ``BIST_BUSY`` falls, and ``bist_fail`` and ``BIST_MAP`` take the
       result
   * - 5,127
     - ``bist_done`` rises, and ``READY`` rises if no other reset holds the datapath
   * - 5,128
     - bit 2 of ``IRQ_STATUS`` is set

``bist_done`` stays low for 5,124 cycles. The word sent to the status byte's synchronizers is
registered, so it follows these cycles by one. The test writes solid all-0 and all-1 backgrounds, so coupling between neighbouring bits
is not targeted. After a test the result
buffer is empty and every channel searches afresh. The configuration survives.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Resets
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - everything, including configuration, the phase bits and ``SMP_DROPS``
     - 1 us with ``clk`` running, ``smp_clk`` running or stopped (below); 1 us after ``clk``
       starts at power-up
   * - core reset
     - ``CONTROL.CORE_RESET`` set
     - core datapath (trackers, bin store, decode queue, demapper, decoder, result buffer
       pointers, datapath counters and the pass cycle holding register), the sample front end
       and both sides of the sample FIFO
     - 200 ns (two SPI frames always exceed it)
   * - sample reset
     - ``CONTROL.SMP_RESET`` set
     - the sample front end and both sides of the sample FIFO; takes effect with
       ``smp_clk`` stopped
     - 200 ns, of which 100 ns with ``smp_clk`` running before the bit is cleared
   * - self-test hold
     - a self-test
     - as the core reset
     - set by the test itself
   * - frame reset
     - ``spi_cs_n`` high
     - the SPI frame shifter
     - 200 ns

``rst_n`` asserts the reset of every clock domain at once, without waiting for a clock edge. The
sample front end takes no word while ``rst_n`` is low, and a chip reset clears the phase bits and
``SMP_DROPS`` also while ``smp_clk`` is stopped. The first frames after ``rst_n`` then read
``SMP_DROPS`` as 0 and raise no sample-drop event, even if ``smp_clk`` has not run since it fell.
When ``smp_clk`` starts again after such a reset, its first two rising edges count as the first
two after ``rst_n`` (section Sample port).

The SPI frame logic is reset asynchronously by ``rst_n`` low or ``spi_cs_n`` high. After ``rst_n`` it stays
in reset until ``spi_cs_n`` has been high, so a frame that began during the chip reset is ignored up
to its end. In test mode the soft resets and the self-test hold are blocked, and the reset
synchronizers pass ``rst_n`` straight through, so that only ``rst_n`` resets during scan.

A sample reset alone leaves the core datapath running. Each channel's window that was filling
when it began is completed with the samples that follow it, so one window a channel may mix
samples from before and after the reset, which the tracker sees as one bad window. Use the core
reset to restart the window grid.

The sample front end leaves reset after the core side of the FIFO, so that no sample written during
a reset reaches a window after it. After any reset of the datapath every channel searches afresh
with a new window grid, and no sample that arrived before the reset ended appears in a window.
A datapath reset or ``rst_n`` ends a locked packet without counting it or setting ``IRQ_STATUS``
bit 4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sample write and transform access to one sample bank in one cycle
     - the sample write goes first; the transform waits one cycle
   * - demapper read and log-magnitude write to one bin-store bank
     - the demapper read goes first; the log-magnitude pass waits
   * - prior write and prior prefetch in one cycle
     - the write goes first
   * - prefetch of a block's priors and the previous pass's writes of that block
     - the prefetch waits until every word of the block has been written
   * - result write by the decoder and ``RESULT_DATA`` read in one cycle
     - the write goes first; the read is served in the next free cycle, within the frame's
       dummy byte
   * - sample FIFO full
     - the sample is dropped and counted in ``SMP_DROPS``
   * - a channel's window completes while the transform still holds the other half of its
       bank
     - the completed window is dropped and counted in ``OVERRUNS``; a locked packet of that
       channel is aborted
   * - no free bin-store slots or descriptors at lock
     - the packet is not locked and is counted in ``PACKET_LOSSES``; the tracker searches again
   * - result buffer without room for a record
     - the record is dropped and counted in ``RECORD_DROPS``; the packet's slots are freed
   * - ``RESULT_DATA`` read from an empty buffer
     - reads 0x0000 and changes nothing
   * - SPI access to a datapath register during a reset or self-test
     - as in the SPI section: no effect, and ``REFUSED`` if the frame had shown ``READY``
   * - write to ``CH_CONFIG``, ``CH_LENGTH`` or ``CH_SYNC`` while the channel is locked
     - the locked packet is aborted and counted in ``ABORTS``
   * - ``bist_start`` or ``BIST_RUN`` during a self-test, or before its ``bist_done`` has risen
     - ignored
   * - two packets completed on different channels in one cycle
     - queued in channel order
   * - served ``PASS_CYCLES_LO`` read in a cycle in which the pass cycle counter steps
     - both halves come from the counter value of the cycle in which the read data is taken,
       so the step, a carry out of bit 15 included, is in both halves or in neither. In
       release 1.1 a later ``PASS_CYCLES_HI`` read returns the live upper half, which holds every
       carry since the ``PASS_CYCLES_LO`` read
   * - ``PASS_CYCLES_LO`` read and a core reset or ``rst_n``
     - a read taken before the reset loads the holding register, and the reset clears it. A
       read that meets the core reset is shown not ``READY`` or refused and copies nothing, and a
       frame that meets ``rst_n`` is ignored. ``PASS_CYCLES_HI`` reads 0 after the reset until the
       next served ``PASS_CYCLES_LO`` read. Release 1.1 reads the cleared counter, also 0
   * - ``PASS_CYCLES_LO`` read and the start of a self-test
     - a read taken before the self-test hold begins loads the holding register, and the hold
       clears it. A read that reaches the core during the hold is refused, or shown not
       ``READY``, and copies nothing. After the test ``PASS_CYCLES_HI`` reads 0 until the next
       served ``PASS_CYCLES_LO`` read, as in release 1.1, whose counter the hold cleared
   * - ``PASS_CYCLES_HI`` read with no served ``PASS_CYCLES_LO`` read since the datapath reset
     - reads 0, whatever the counter holds. Release 1.1 returns bits 31 to 16 of the counter
   * - refused ``PASS_CYCLES_LO`` read
     - returns 0, sets ``REFUSED`` and leaves the holding register as it is. A refused read meets
       the datapath in reset or self-test, which clears the holding register, so
       ``PASS_CYCLES_HI`` then reads 0 until the next served ``PASS_CYCLES_LO`` read. Release 1.1
       reads the cleared counter, also 0
