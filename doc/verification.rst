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
       with the model's records, with the counters that the model predicts
   * - ``test=iterate``
     - packets that pass on pass 2 or 3 and a packet that fails its CRC after four passes, with
       its data weaker than its header so that every soft value counts; a single-block packet
   * - ``test=workload``
     - all four channels at SF9 and 500 ksps filling the bin store, four passes on the full store
       while the transform serves all four channels; prints the throughput, lane, prior-latency
       and power-window figures
   * - ``test=resets``
     - each reset alone in mid-traffic with an SPI access in the first frame after it, a reset
       that ends between an I and a Q word, and a stray word on the second ``smp_clk`` edge after
       ``rst_n``
   * - ``test=reset_sweep``
     - resets at their minimum length, alone and together, from a seeded random start, with
       their release moved one ``clk`` cycle at a time across SPI requests and sample words
   * - ``test=smp_stop``
     - ``smp_clk`` stopped, the sample reset applied, the clock restarted
   * - ``test=spi``
     - register map, frames cut short, a frame begun during ``rst_n``, the READY and REFUSED rules
   * - ``test=bist``
     - self-test by pin and by register during traffic, then a packet received and read
   * - ``test=meet``
     - every full case that the pins reach, the timeout and configuration aborts, overruns
   * - ``test=irq``
     - each interrupt bit, write-one-to-clear, masking, sync symbols one bin off

Separate simulations: the four-state check of the RTL (``make xcheck``), and the scan-shift and
self-test simulations of the placed netlist (``make scan-sim``, ``make bist-sim``).

Mutation check
--------------

The last mutation check caught 26 of 30 mutants over all modules and 14 of 20 in control logic,
which meets both bars exactly. No test at the pins can tell these survivors from the design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no pin-level test sees it
   * - demapper lane sum, bit 7 stuck at 0
     - it lowers only bins whose first prior is already negative, which reinforces that prior;
       no case shows a changed decision
   * - reset synchronizer test bypass of the FIFO read side
     - in test mode only, it delays the release by two cycles behind the asynchronous FIFO
   * - prior write address bit 8
     - never reached: the highest prior word of a 96-symbol packet is 170
   * - test clock mux input inverted
     - in test mode only, the sample domain samples on the other ``clk`` edge, which only timing
       or scan capture can show
   * - prefetch start repeated within a block's first symbol
     - it re-reads the same prior words, long before the block needs them
   * - transform read enable without reset
     - it clears at the first clock and enables only an unused read
   * - transform channel order inverted
     - the specification leaves the order of waiting windows free
   * - drain wait between passes shortened
     - the pipeline holds no word then, so no window changes
   * - waiting summary overwritten
     - only a lost-window summary could overwrite it, and those wait until their channel's
       transform ends
   * - timeout in IDLE
     - a disabled channel's expired timer changes no state and no count

Not yet run: coverage (it joins CI at RTL freeze) and the gate-level runs of the bench, which need
the final netlist.
