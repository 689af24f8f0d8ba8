Copepodin-CAL interface
=======================

Copepodin-CAL (``copepodin_cal``) measures the coupling between eight antenna panels and returns one complex
correction per panel and pilot bin. This document gives what is seen at its ports and registers, fully enough to
verify the block from outside. The arithmetic behind the results is given in the plan (section Arithmetic), and the
reference model in ``model/`` computes it bit for bit.

Ports
-----

Every port is a scalar or a packed vector. Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_pll_a``
     - in
     - own
     - Core clock source of rate mode A, 1,105.92 MHz (904.22 ps)
   * - ``clk_pll_b``
     - in
     - own
     - Core clock source of rate mode B, 737.28 MHz (1,356.34 ps)
   * - ``clk_smp_a``
     - in
     - own
     - Sample clock of mode A, 491.52 MHz (2,034.51 ps)
   * - ``clk_smp_b``
     - in
     - own
     - Sample clock of mode B, 245.76 MHz (4,069.01 ps)
   * - ``clk_scan``
     - in
     - own
     - Scan shift clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - async
     - Block reset, active low
   * - ``rst_smp_n``
     - in
     - async
     - Sample domain reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects ``clk_scan`` at every clock root
   * - ``scan_en``
     - in
     - ``clk_scan``
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_scan``
     - Sixteen scan chains. ``scan_out`` is 0 in the RTL and is connected by scan insertion
   * - ``fe_sample[255:0]``
     - in
     - sample
     - Panel p drives bits 32p+31 to 32p. Bits 15:0 of each word are I, bits 31:16 are Q, both signed
   * - ``fe_valid[7:0]``
     - in
     - sample
     - Bit p qualifies the sample of panel p in the same cycle
   * - ``fe_tx_en[7:0]``
     - out
     - sample
     - Bit p enables the pilot transmitter of panel p
   * - ``fe_rx_win[7:0]``
     - out
     - sample
     - Bit p is high while panel p's capture window is open
   * - ``coef_data[63:0]``
     - out
     - core
     - Coefficient word, see Coefficient stream
   * - ``coef_valid``, ``coef_last``
     - out
     - core
     - Stream valid, and last word of a frame
   * - ``coef_ready``
     - in
     - core
     - Beamformer ready
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in, out
     - ``cfg_clk``
     - AXI4-Lite slave with 12-bit addresses and 32-bit data (awaddr, awvalid, awready, wdata, wstrb, wvalid, wready,
       bresp, bvalid, bready, araddr, arvalid, arready, rdata, rresp, rvalid, rready). No protection signals
   * - ``cfg_irq``
     - out
     - ``cfg_clk``
     - Interrupt, high while any enabled interrupt status bit is set
   * - ``cfg_clk``
     - out
     - forwarded
     - The configuration clock, the selected core clock divided by two. Every ``s_axi_*`` and ``cfg_irq`` transfer is
       timed against it

The sample clock is ``clk_smp_a`` in mode A and ``clk_smp_b`` in mode B. The core clock is ``clk_pll_a`` in mode A and
``clk_pll_b`` in mode B. After ``rst_n`` the block is in mode A.

Configuration registers
-----------------------

Registers are 32 bits wide. Writes honour ``wstrb`` byte by byte. Unused bits read 0 and ignore writes. An access to
an address that is not in the table, or whose bits 1:0 are not zero, completes with ``SLVERR`` (2'b10) and has no
effect. A write to a read-only register completes with ``OKAY`` and has no effect. Reads of write-only bits return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``START`` (write 1 to request a round, reads 0); bit 1 ``RATE_B`` (0 selects mode A, 1 mode B)
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``BUSY`` (a round runs); bit 1 ``TABLE_READY``; bit 2 ``STREAM_BUSY`` (a coefficient frame is not
       yet sent in full, high until ``coef_last`` has been transferred); bit 3 ``RATE_ACTIVE`` (the mode that the
       clock muxes have switched to, 1 for B); bit 4 ``SMP_RESET`` (the sample domain is in reset); bit 5
       ``START_PENDING``; bits 15:8 ``LATE_PANELS`` (panels whose window had not filled at the last capture timeout)
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 ``DONE``; bit 1 ``ABORT_TIMEOUT``; bit 2 ``ABORT_LATE_RELEASE``; bit 3 ``ABORT_SMP_RESET``; bit 4
       ``REFUSED`` (a start or rate switch was refused)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - bits 4:0, one for each ``IRQ_STATUS`` bit. Reset value 0
   * - 0x010
     - ``GUARD``
     - RW
     - bits 7:0, guard G in sample cycles. Reset value 32. G must be at least 4 and at least every panel's turnaround
   * - 0x014
     - ``TIMEOUT``
     - RW
     - bits 15:0, capture timeout in sample cycles from the strobe. Reset value 1024
   * - 0x018
     - ``PILOT``
     - RW
     - bits 6:0 ``BASE``, bits 14:8 ``STEP``. Bin k (0 to 15) is pilot tone (BASE + k x STEP) mod 128. Reset value
       BASE 1, STEP 4
   * - 0x01C
     - ``ROUNDS``
     - RO
     - bits 7:0, rounds completed since ``rst_n`` (mod 256)
   * - 0x020 + 4p
     - ``TURNAROUND[p]``
     - RW
     - bits 7:0, transmit/receive turnaround of panel p in sample cycles (p = 0 to 7). Reset value 16
   * - 0x100 + 16p
     - ``DELAY[p]``
     - RO
     - Fitted phase slope of panel p, in 1/65,536 turn per bin step, sign-extended from 16 bits
   * - 0x104 + 16p
     - ``PHASE[p]``
     - RO
     - Fitted phase of panel p at bin 0, in 1/65,536 turn (bits 15:0)
   * - 0x108 + 16p
     - ``GAIN[p]``
     - RO
     - Mean log2 gain of panel p relative to panel 0, in 1/1,024 octave, sign-extended from 16 bits

``GUARD``, ``TIMEOUT``, ``PILOT`` and ``TURNAROUND`` are taken in the cycle that a ``START`` write is accepted or
held. A write to them after that, during a held start or a round, takes effect at the next start. The results of panel
0 are 0 by definition. Results hold their value until the next round completes, and read 0 after ``rst_n``.

Status bits follow the events below with these latencies, counted to the ``cfg_clk`` edge from which a read
returns the new value. The bounds hold for the layout. A simulation without delays can show a change that the core
makes one ``cfg_clk`` cycle earlier (integration notes, section Clocks).

.. list-table::
   :header-rows: 1

   * - Status change
     - Event
     - Latency
   * - ``BUSY`` falls
     - ``DONE`` or the round's abort bit is set
     - ``BUSY`` reads 0 at the edge from which ``DONE`` reads 1 or one ``cfg_clk`` cycle before it, and one cycle
       before the abort bit
   * - ``DONE`` set, ``ROUNDS`` and the results updated
     - first coefficient word (``coef_valid`` rises)
     - ``ROUNDS`` and the results change 10 core cycles before ``coef_valid`` rises, and ``DONE`` reads 1 2.5 to 4
       ``cfg_clk`` cycles before it
   * - ``ABORT_TIMEOUT`` set
     - the windows close on a capture timeout
     - at most 10 sample cycles in mode A and 9 in mode B, or sooner when ``rst_smp_n`` falls in between
   * - ``ABORT_SMP_RESET`` set
     - ``rst_smp_n`` falls
     - 7 to 8 ``cfg_clk`` cycles in a round, and 3 to 4 while a start wakes the core. Until then the aborted round
       runs and a ``START`` is refused
   * - ``STREAM_BUSY`` falls
     - the word with ``coef_last`` is transferred
     - at most 1.5 ``cfg_clk`` cycles
   * - ``START_PENDING`` set, then cleared
     - a ``START`` write that is held, then its start
     - set by the write, readable from the next ``cfg_clk`` edge, and cleared at the edge at which ``BUSY`` rises
   * - ``TABLE_READY`` set
     - ``rst_n`` rises
     - 149 core cycles, readable from the 75th or 76th ``cfg_clk`` edge
   * - ``RATE_ACTIVE`` changes
     - first edge of the new source at the later root
     - within one cycle of the new core clock, before or after that edge

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The write address and write data channels are accepted independently, in either order or in the same cycle. The write
takes effect in the cycle after both have been accepted: it changes its register at the ``cfg_clk`` edge at which
``bvalid`` rises. A read of that register whose address is accepted at that edge or earlier returns the value from
before the write, and one accepted later returns the new value. Only one write and one read are outstanding at a time:
``awready`` and ``wready`` stay low until ``bvalid`` has been accepted, and ``arready`` stays low until ``rvalid`` has
been accepted. While the configuration reset is asserted, every ready and valid output and ``cfg_irq`` are low.

Interrupt
~~~~~~~~~

``cfg_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. A status bit is set by its event and cleared by writing 1 to
it. If an event and a clear of the same bit fall in one cycle, the bit stays set.

Rounds
------

Normal operation
~~~~~~~~~~~~~~~~

A round starts with a write of 1 to ``CTRL.START``. Panel t transmits in turn t (t = 0 to 7) while the other seven
panels capture 128 samples each. After turn 7 the responses are solved, the results are written to ``DELAY``,
``PHASE`` and ``GAIN``, 128 coefficient words are stored, ``IRQ_STATUS.DONE`` is set and the frame is sent on the
coefficient stream.

A start is accepted when no round runs, no frame is being sent (``STREAM_BUSY`` is 0), and no rate switch is in
progress. A rate switch is in progress from the ``cfg_clk`` edge at which the ``CTRL`` write takes effect until
``STATUS.RATE_ACTIVE`` equals ``RATE_B``. A start written while the twiddle table is not ready, or while the sample
domain is in reset, is held (``START_PENDING``) and begins as soon as both conditions clear. A start that is not
accepted or held sets ``REFUSED`` and has no other effect. This includes a start written while another is still
pending, and a start or rate change within four ``cfg_clk`` cycles after an accepted start, before ``BUSY`` shows it.

Turn timing
~~~~~~~~~~~

Each turn is opened by a guard timer of G sample cycles. The timer of turn 0 starts 7 to 8 sample periods after the
``cfg_clk`` edge at which the ``START`` write takes effect in mode A, and 6 to 7 in mode B. The timer of turn t+1 runs
from the prepare event that the correlator sends during turn t. ``fe_tx_en[t]`` rises exactly G - TURNAROUND[t] sample
cycles after the timer starts, and the turnaround strobe follows when the timer ends, exactly TURNAROUND[t] sample
cycles after ``fe_tx_en[t]`` rises. On the strobe ``fe_rx_win[j]`` rises for every j other than t, in the same sample
cycle, and capture writer j restarts at sample 0.

While ``fe_rx_win[j]`` is high, every cycle with ``fe_valid[j]`` high delivers one sample, written two sample cycles
after it enters the input register. ``fe_rx_win[j]`` falls at the second sample clock edge after the cycle that
delivers panel j's 128th sample, so it stays high for one more cycle, in which a valid sample is ignored.
``fe_tx_en[t]`` falls at the same edge as the last window of the turn. If the front end drives the first valid sample
in the cycle after it sees ``fe_rx_win`` high, that sample is written at most five sample cycles after the strobe.

The correlator sends a release event when buffer overwrite becomes safe, at the start of the last bin of a turn.
If the release of turn t has not reached the sample domain when the strobe of turn t+1 falls due, the round is
aborted with ``ABORT_LATE_RELEASE``. With a correct design this never happens, because the prepare event is sent
G - 2 sample cycles before the release and both cross with the same synchronizer.

Capture timeout and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A panel whose 128th sample has not entered the input register by the ``TIMEOUT``-th sample clock edge after the strobe
(the edge at which the windows rise) is late. Every window then closes and ``fe_tx_en`` falls at the next edge, the
late panels are recorded in ``STATUS.LATE_PANELS`` and the round ends with ``ABORT_TIMEOUT``. A sample reset that
falls after the windows have closed does not change this report. A round aborted for any reason writes no results and
no coefficients and sends no frame. Before the next start is accepted, the correlator takes the synchronized write
count of every buffer as its new base, so the next round starts clean without a reset.

Coefficient stream
------------------

A frame is 128 words in the order panel 0 bin 0, panel 0 bin 1, up to panel 7 bin 15. A word is transferred in a
cycle with ``coef_valid`` and ``coef_ready`` both high. ``coef_last`` is high with the 128th word. Once
``coef_valid`` is high, ``coef_data``, ``coef_last`` and ``coef_valid`` hold until the transfer. A frame is sent
once. A sample reset does not disturb a frame that has begun.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - I of the phase correction, 16,384 x cos(-theta), signed
   * - 31:16
     - Q of the phase correction, 16,384 x sin(-theta), signed
   * - 47:32
     - Log2 gain correction, minus the panel's ``GAIN``, in 1/1,024 octave, signed
   * - 51:48
     - Bin k
   * - 54:52
     - Panel p
   * - 55
     - 0
   * - 63:56
     - Round number, the value of ``ROUNDS`` before this round completed

Rate switch
-----------

A write that changes ``CTRL.RATE_B`` is accepted only while no round runs, no start is pending and no frame is being
sent. Otherwise ``RATE_B`` keeps its value and ``REFUSED`` is set. An accepted switch moves the core and sample roots
to the other sources. ``STATUS.RATE_ACTIVE`` changes when both roots have switched, within one cycle of the new core
clock before or after the later root's first new edge. The switch completes within six cycles of the slower source,
counted from the ``cfg_clk`` edge at which the ``CTRL`` write takes effect to the first edge of the new source at the
root, and neither root carries a pulse shorter than half the faster period. ``cfg_clk`` follows the core clock, so it
pauses for a few cycles during the switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 16 cycles of ``clk_smp_a`` (32.6 ns)
     - Whole block. Mode A is selected at once, every register returns to its reset value, the twiddle table is
       generated again (about 150 core cycles) and the results read 0
   * - ``rst_smp_n``
     - 16 cycles of the active sample clock, with that clock running (32.6 ns in mode A, 65.1 ns in mode B)
     - Sample domain only. Windows close and ``fe_tx_en`` and ``fe_rx_win`` fall at once. A round is aborted with
       ``ABORT_SMP_RESET`` by a reset up to the close of turn 7's last window, unless a capture timeout has closed
       the windows first (see Requests that meet). A reset between that close and the
       end of turn 7's correlation, at most 3,994 core cycles later, may abort the round or let it complete, and a
       later one does not affect it. A held start has begun once ``START_PENDING`` has fallen and ``BUSY`` has risen,
       and a reset after that aborts it with ``ABORT_SMP_RESET``. A frame being sent is not disturbed. A start
       written during the reset is held until it ends

While ``rst_n`` is low, ``coef_valid``, ``fe_tx_en``, ``fe_rx_win``, every AXI ready and valid and ``cfg_irq`` are
low. ``cfg_clk`` is held low for the whole of ``rst_n``, because its divider is cleared asynchronously, and a high
phase ends at once when ``rst_n`` asserts. It also pauses during a rate switch. Logic that you clock with ``cfg_clk``
must therefore be reset with ``rst_n``. After ``rst_n`` rises, the first AXI access may start in the first ``cfg_clk``
cycle, and it completes once the configuration reset has ended.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lane write and solver access to a response memory in one cycle
     - The lane write wins. The solver retries in the next cycle
   * - Correlator read of the twiddle memory during table generation
     - Cannot occur. The correlator stays off the port until ``TABLE_READY``
   * - ``START`` while a round runs, while a frame is sent, or during a rate switch
     - Refused, ``REFUSED`` set
   * - ``START`` before ``TABLE_READY`` or during ``rst_smp_n``
     - Held, ``START_PENDING`` set, then started
   * - ``RATE_B`` change while busy, pending or streaming
     - Refused, ``REFUSED`` set, the rate stays
   * - ``START`` and an accepted ``RATE_B`` change in one write
     - The rate change is applied and the start is refused, ``REFUSED`` set
   * - AXI read of a register whose address is accepted at the edge at which a write to it takes effect
     - The read returns the value from before the write
   * - Interrupt event and W1C of the same bit in one cycle
     - The bit stays set
   * - New round while the previous frame is still being sent
     - Refused until ``coef_last`` has been transferred
   * - Capture timeout, then ``rst_smp_n`` before the abort is reported
     - ``ABORT_TIMEOUT`` set and ``LATE_PANELS`` recorded, as without the reset. ``ABORT_SMP_RESET`` is not set
