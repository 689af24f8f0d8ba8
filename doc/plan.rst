Copepodin-CAL plan
==================

Copepodin-CAL measures the mutual coupling between the eight antenna panels of the radio unit and turns it into one
complex correction per panel and pilot bin. One panel transmits a pilot while the other seven capture 128 samples
each. Correlator lanes reduce every capture to 16 complex bin responses. After eight turns the solver pairs each
response with its reciprocal, fits delay, phase and gain per panel, and streams 128 coefficient words to the
beamformer. The ports, registers and protocols are given in the interface document (Copepodin-CAL interface).

The block is hardened as one flat ASAP7 level, ``copepodin_cal``, with one netlist and one layout for the modes
``func_A``, ``func_B`` and ``scan_shift``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_clocks``
     - ``cal_clock_ctrl``
     - raw clocks
     - Glitch-free core and sample muxes, test muxes, ``clk_cfg`` divider, root clock gates, reset synchronizers
   * - ``u_cfg``
     - ``cal_cfg_regs``
     - ``clk_cfg``
     - AXI4-Lite slave, registers, interrupt, start and rate requests
   * - ``u_sched``
     - ``cal_pilot_sched``
     - sample root
     - Turn order, guard and turnaround timers, ``fe_tx_en``, ``fe_rx_win``, capture timeout, event synchronizers
   * - ``u_capture[0..7]``
     - ``cal_capture``
     - gated sample write, gated core read
     - Input registers, sample writes with the half-word mask, 8-bit Gray write count, registered read data
   * - ``u_corr``
     - ``cal_corr_ctrl``
     - core root and gated core
     - Round and turn sequencing, Gray count interlock, twiddle address, lane control, response write queue, gate enables
   * - ``u_lane[0..LANES-1]``
     - ``cal_corr_lane``
     - gated core
     - Three-multiplier complex multiply-accumulate, result rounding
   * - ``u_solver``
     - ``cal_solver``
     - gated core
     - Twiddle table generation, reciprocal pairing, CORDIC, log gain, least-squares fit, coefficient generation
   * - ``u_coef``
     - ``cal_coef_stream``
     - core root and gated core
     - Coefficient memory and the 64-bit valid/ready stream

``LANES`` is a parameter of ``copepodin_cal`` with the values 4 (planned) and 8. Capture buffer b is read by lane
b mod ``LANES`` in pass b / ``LANES``, and the transmitting panel's buffer is skipped. At four lanes a turn has two
passes of 2,048 cycles.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - ``u_capture[p].u_ram``
     - ``fakeregfile_64x64``
     - 64 x 64
     - Sample n in word n/2, bits 31:0 for even n and 63:32 for odd n; written on the sample clock with
       ``wmask_in``, read on the core clock
   * - ``u_corr.u_twiddle_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - Twiddle word m (see Arithmetic)
   * - ``u_solver.u_resp_upper``, ``u_solver.u_resp_lower``
     - ``fakeram_256x128``
     - 256 x 128
     - Responses, pair results and per-bin panel estimates
   * - ``u_coef.u_coef_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - Coefficient word of panel p and bin k at p x 16 + k

The memory wrappers are ``cal_capture_ram``, ``cal_twiddle_ram``, ``cal_response_ram`` and ``cal_coef_ram``. Each
instantiates the kit macro as ``u_macro``. The simulation models in ``rtl/models/`` have the LEF's pin names. The
fakeram models give read data one clock after the address (``ce_in`` high, ``we_in`` low), and a write replaces the
whole word. The register file gives read data one ``rclk`` edge after ``raddr_in`` with ``ren_in`` high, and a write
changes only the bits whose ``wmask_in`` bit is 1.

Arithmetic
----------

Angles are two's-complement fractions of a turn in 16 bits (65,536 is one turn). ``wrap16`` keeps the low 16 bits
and reads them as signed. ``>>>`` is an arithmetic shift right that rounds toward minus infinity.

CORDIC
~~~~~~

The arctangent table is ``ATAN[i] = round(atan(2^-i) / (2 pi) x 65536)`` for i = 0 to 15, that is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Rotation takes an angle ``a`` and returns ``(x, y)``, about 16,384 x (cos, sin) of ``a``. Start with x = 9949, y = 0,
z = ``a``. If bits 15:14 of ``a`` are 01 or 10, set x = -9949 and z = wrap16(``a`` - 32768). Then for i = 0 to 15:
if z >= 0, x, y, z become x - (y >>> i), y + (x >>> i), z - ATAN[i]; otherwise x + (y >>> i), y - (x >>> i),
z + ATAN[i]. All updates of one step use the old x and y. x and y are 18-bit signed, z is 16-bit signed with wrap.
The result is the final x and y, which fit in 16 bits.

Vectoring takes ``(x, y)`` of 18-bit signed and returns an angle and a magnitude. If x < 0, set x = -x, y = -y and
z = 32768, else z = 0. Then for i = 0 to 15: if y >= 0, x, y, z become x + (y >>> i), y - (x >>> i), z + ATAN[i];
otherwise x - (y >>> i), y + (x >>> i), z - ATAN[i]. x and y are 21-bit signed, z wraps in 16 bits. The angle is
the final z and the magnitude M the final x (20-bit unsigned).

Twiddle table
~~~~~~~~~~~~~

Word m (0 to 127) holds ``w = c + jd = exp(-j 2 pi m / 128)`` from Rotation of angle wrap16(-512 m). Bits 15:0 are
c, 31:16 are d, 47:32 are d - c and 63:48 are c + d, each 16-bit signed. The table is generated after every
``rst_n`` by the solver, in order m = 0 to 127.

Correlation
~~~~~~~~~~~

Bin k (0 to 15) has tone f = (``BASE`` + k x ``STEP``) mod 128. For sample n (0 to 127), with I and Q the signed
halves of the sample and w the twiddle word at address (f x n) mod 128::

    k1 = c x (I + Q)          k2 = I x (d - c)          k3 = Q x (c + d)
    acc_re += k1 - k3         acc_im += k1 + k2

The accumulators are 41-bit signed, cleared at each bin. The bin's response is ``re = (acc_re + 64) >>> 7`` and
``im = (acc_im + 64) >>> 7``, each kept in 32 bits.

Response memories
~~~~~~~~~~~~~~~~~

The unordered pair a < b has the index ``pi(a, b) = a (15 - a) / 2 + (b - a - 1)`` (0 to 27). The response H(t, j)
of transmitter t at receiver j is written to the upper memory at pi(t, j) x 8 + k / 2 if t < j, else to the lower
memory at pi(j, t) x 8 + k / 2. A word holds two bins: bits 31:0 re and 63:32 im of the even bin, 95:64 re and
127:96 im of the odd bin.

Reciprocal pairing
~~~~~~~~~~~~~~~~~~

For pair i < j and bin k, let U = H(i, j) and L = H(j, i). Each is reduced to an angle and a log magnitude:

1. v = max(abs(re), abs(im)) as a 32-bit unsigned value, e the position of its leading one (0 for v = 0), and
   s = max(0, e - 16).
2. Vectoring of (re >>> s, im >>> s) gives the angle A and the magnitude M.
3. With P the position of the leading one of M and F the ten bits below it (zeros shifted in where P < 10),
   ``LOG = (P + s) x 1024 + F + CORR[F >> 6]``, 16 bits unsigned, and 0 where M is 0.

``CORR`` is 13, 36, 54, 68, 78, 84, 88, 88, 85, 81, 73, 64, 53, 40, 25, 9, that is
``round((log2(1 + (q + 0.5) / 16) - (q + 0.5) / 16) x 1024)``.

The pair result is ``dphase = wrap16(A_U - A_L)`` and ``dgain = wrap16(LOG_U - LOG_L)``. It replaces the upper word:
bits 15:0 dphase and 31:16 dgain of the even bin, 79:64 dphase and 95:80 dgain of the odd bin, the other bits 0.
dphase and dgain estimate phi_i - phi_j and g_i - g_j, where panel p's transmit path over its receive path has phase
phi_p and log2 gain g_p.

Panel estimates per bin
~~~~~~~~~~~~~~~~~~~~~~~

For each bin, with d(i, j) the dphase and dg(i, j) the dgain of pair i < j:

1. Seeds: s_0 = 0 and s_j = wrap16(-d(0, j)) for j = 1 to 7.
2. Residuals: r(i, j) = wrap16(d(i, j) - (s_i - s_j)) for every pair.
3. Sums, 20-bit signed: R_p = sum of r(p, j) over j > p minus sum of r(i, p) over i < p, and G_p likewise from dg.
4. Estimates: phi_p = wrap16(s_p + ((R_p - R_0) >>> 3)) and g_p = (G_p - G_0) >>> 3 kept in 16 bits.

phi_0 and g_0 are 0. The estimates of panel p and bin k replace the lower word at p x 16 + k: bits 15:0 phi,
31:16 g, the other bits 0.

Fit per panel
~~~~~~~~~~~~~

For panel p, with phi[k] and g[k] from the lower memory:

1. Unwrap, 20-bit signed: u[0] = phi[0] and u[k] = u[k-1] + wrap16(phi[k] - phi[k-1]).
2. S0 = sum of u[k], S1 = sum of (2k - 15) u[k].
3. ``DELAY = (S1 x 771) >>> 19`` kept in 16 bits signed. 771 is 2^19 / 680, and 680 = 2 x sum of (k - 7.5)^2.
4. ``PHASE = wrap16((S0 >>> 4) - ((15 x DELAY) >>> 1))``, the fitted phase at bin 0.
5. ``GAIN = (sum of g[k]) >>> 4`` kept in 16 bits signed.

The unwrap assumes that the true phase moves by less than half a turn from one bin to the next, so the measurable
delay is below 32,768 (half a turn) per bin step.

Coefficients
~~~~~~~~~~~~

For panel p and bin k, theta = wrap16(``PHASE`` + k x ``DELAY``). Rotation of angle wrap16(-theta) gives (x, y).
The word is x in bits 15:0, y in 31:16, wrap16(-``GAIN``) in 47:32, k in 51:48, p in 54:52 and the round number
in 63:56, written to the coefficient memory at p x 16 + k.

Round sequence
--------------

The correlator (``u_corr``) runs a round as eight turns. For each turn t and pass q, lane l reads buffer
b = q x ``LANES`` + l, unless b is t. In each pass, bin k reads samples 0 to 127 in order, one per core cycle, and
every lane reads the same twiddle address. Only bin 0 of a pass can stall: sample n of buffer b is read only once the
synchronized Gray write count of b, minus the buffer's base, is at least (n | 1) + 1 (8-bit difference). This keeps a
word from being read while its second half is written. After the turn, every base except the transmitter's grows by
128.

The release event is sent at the start of bin 15 of the last pass of turns 0 to 6. The prepare event is sent
ceil((G - 2) x r) core cycles before it, with r = 9/4 in mode A and 3 in mode B, so that the two events reach the
sample domain G - 2 sample cycles apart and the release arrives about two sample cycles before the strobe. G is at
most 255, so the prepare always falls after the turn's captures.

After every odd bin, each active lane puts one 128-bit word into the write queue, which drains into the response
memories within ``LANES`` cycles. At the end of each turn, once the queue is empty, the correlator signals the turn to
the solver. During turn t + 1 the solver pairs (i, t) for every i < t. After turn 7 it pairs (i, 7), computes the
estimates of each bin, fits each panel, writes the coefficients, updates the results and signals the round as done.

The round must stay under 36,000 core cycles in both modes with a valid sample in every sample cycle, at every
accepted ``GUARD`` and ``TURNAROUND``.

.. list-table:: Round budget (core cycles, four lanes, 32-cycle guard)
   :header-rows: 1

   * - Item
     - Mode A (r = 2.25)
     - Mode B (r = 3)
   * - Turn 0, from the core's start to the end of its correlation
     - 4,364
     - 4,487
   * - Turns 1 to 7, each 4,096 reads, a 2-cycle settle and the first-bin stall
     - 7 x 4,151
     - 7 x 4,256
   * - Solve tail after turn 7 (pairs of turn 7: 253, estimates: 458, fit and coefficients: 184)
     - 896
     - 896
   * - Round, from the start write's response to the interrupt, as the testbench counts it
     - 34,346
     - about 35,180

The margin against 36,000 is about 1,650 cycles in mode A and 820 in mode B. Only the guard of turn 0 adds to the
round, because the guards of later turns run during the last pass of the turn before, and a turnaround only places
``fe_tx_en`` inside its guard. The largest ``GUARD`` of 255 sample cycles adds 223 x r core cycles to turn 0, about
502 in mode A and 669 in mode B, so the round stays under 36,000 in both modes. The testbench run ``longest`` measures
34,844 core cycles in mode A and 35,864 in mode B at ``GUARD`` 255 with every ``TURNAROUND`` 255.

Aborts
~~~~~~

The sample domain aborts a round on a capture timeout or a late release, closes every window, waits five sample
cycles until the last write has left its pipeline, and then sends the abort event with its cause and
``LATE_PANELS``. A sample reset within those five cycles sends the event at once, at its first sample edge. The
correlator stops, tells the solver, and takes the synchronized write counts as its new bases before it accepts a
start. A sample reset aborts a round in the same way, seen by the core through a synchronizer of ``rst_smp_n``. The
correlator then stops at once and waits 8 core cycles for an abort event that the sample domain decided before the
reset. Such an event gives the abort its cause and ``LATE_PANELS``, and without one the round ends with
``ABORT_SMP_RESET``. The wait covers one sample cycle for the event to be sent and two core cycles more for its
synchronizer, five core cycles in mode B, so it relies on the sample clock running during the reset. The bases are
reloaded once the reset has ended.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period A / B (ps)
     - Modes
   * - ``clk_pll_a``, ``clk_pll_b``
     - ports
     - 904.22, 1,356.34
     - all
   * - ``clk_smp_a``, ``clk_smp_b``
     - ports
     - 2,034.51, 4,069.01
     - all
   * - ``clk_cfg``
     - divide-by-2 of the ungated core root, at the output of the divider's test mux
       (``u_clocks.u_divider.u_test_mux/Y``)
     - 1,808.45 / 2,712.67
     - func
   * - ``cfg_clk``
     - ``clk_cfg`` forwarded on the port ``cfg_clk``
     - as ``clk_cfg``
     - func
   * - ``clk_scan``
     - port, through the test muxes to every root
     - 10,000
     - scan_shift

Every kit cell on a clock path stands in a wrapper: ``cal_clock_mux`` (the glitch-free mux and its test mux),
``cal_clock_divider`` (the divider register, its test mux and the ``cfg_clk`` port inverters) and ``cal_clock_gate``
(the enable retiming flop and the ICG cell). Synchronizers are ``cal_sync`` and ``cal_reset_sync``.

From release 1.3 each root passes two inverting stages after its ICG cells, so that their rise and fall errors
cancel. In a root mux an ``OAI21x1`` combines the two gated sources and blocks them in test mode, and a ``NAND2x1p5``
(the test mux) adds the scan clock. In the divider an inverter after the register and two ``NAND2x1p5`` do the
same. The scan clock reaches each test mux through a ``NAND2xp5`` with ``test_mode``, so it has two inversions
too, keeps its rising edge at every register, and leaves the test mux's scan input high in the functional modes.
The flow takes these cells in SLVT and holds them against resizing. Each root test mux drives a ``BUFx2`` beside it,
and the tree starts behind that buffer, so that the test mux has the same load in every layout. The ``cfg_clk`` port
is driven through an ``INVx2`` and then an ``INVx3`` at the port.

Each glitch-free mux (``cal_clock_mux``) selects one of two sources. Its select is synchronized into each source with
two flops, and each side enables its clock only after the other side has stopped. The mux flops reset
asynchronously from ``rst_n`` to source A selected, so the A clocks run during reset and every synchronous reset sees
edges. A test mux after each root selects ``clk_scan`` when ``test_mode`` is 1.

The core root feeds the ``clk_cfg`` divider, an always-on branch and four gated branches: the correlator with the
lanes, capture read ports and twiddle memory (``clk_corr``), the solver with the response memories (``clk_solver``),
the coefficient memory (``clk_coefmem``) and the coefficient stream (``clk_stream``). The sample root feeds the
scheduler and the capture writers through one gate (``clk_capture``). Each of these root gates is a
``cal_clock_gate``: its enable comes from one register of the controlling unit, is ORed with the domain's
synchronized reset and retimed by a flop on the ungated root, placed beside the gate. Every gate's test enable is
``scan_en``.

.. list-table:: Root gates
   :header-rows: 1

   * - Gate
     - Enable register
     - High while
   * - ``clk_corr``
     - ``u_corr`` (always-on part)
     - a round or start is pending or running, or the twiddle table is not ready, and 8 cycles after
   * - ``clk_solver``
     - ``u_corr`` (always-on part)
     - the table is generated, or a round runs until the solver is idle, and 8 cycles after
   * - ``clk_coefmem``
     - ``u_coef.coefmem_clk_en``
     - the solver writes coefficients or a frame is sent, and 8 cycles after
   * - ``clk_stream``
     - ``u_coef.stream_clk_en``
     - the solver writes coefficients, a done event is pending or a frame is sent, and 8 cycles after
   * - ``clk_capture``
     - ``u_sched.capture_clk_en``
     - a round runs in the sample domain, and 8 cycles after

Register banks that hold still for long stretches sit behind leaf gates (``cal_leaf_gate``, the kit's ICG without a
retiming flop). A leaf gate's enable is the bank's change condition, computed in the cycle before the edge that it
passes, so the bank behaves exactly as registers with that clock enable would. Every change of a leaf-gated bank
must come from a register of the gate's own clock or from a port. A core signal never enables a gate on
``clk_cfg``: ``clk_cfg`` comes from a divider register, so in a simulation without delays it rises together with
the core registers, and such a gate would pass that edge or not by event order.

.. list-table:: Leaf gates
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
   * - ``u_cfg.u_aw_gate``
     - ``clk_cfg``
     - ``aw_word``, ``aw_aligned``
     - write address taken
   * - ``u_cfg.u_w_gate``
     - ``clk_cfg``
     - ``w_data``, ``w_strb``
     - write data taken
   * - ``u_cfg.u_read_gate``
     - ``clk_cfg``
     - ``rdata``, ``rresp``
     - read address taken
   * - ``u_cfg.u_ctrl_gate``
     - ``clk_cfg``
     - ``rate_b``, ``start_toggle``, ``start_settle`` and the settings' copy (``guard``, ``timeout``,
       ``pilot_base``, ``pilot_step``, ``turnaround``)
     - a write to ``CTRL``, or the start still settling
   * - ``u_cfg.u_settings_gate``
     - ``clk_cfg``
     - ``IRQ_ENABLE``, ``GUARD``, ``TIMEOUT``, ``PILOT`` and the eight ``TURNAROUND`` registers
     - a write to a mapped register
   * - ``u_sched.u_round_gate``
     - sample root
     - the round state, turn, settings' copies, timers, windows, transmit enables, arm pulses and the abort report
     - a start or release event, or the state out of ``IDLE``
   * - ``u_corr.u_state_gate``
     - core root
     - the correlator's round state, pending start, wake count, round pulses, event toggles and abort report
     - a start event or pending start, the state out of ``IDLE``, or a round pulse still high

The accepted start and the rate change also depend on core status, so the control gate opens on every ``CTRL``
write and the bank's own logic decides. The channel handshake flops (``aw_held``, ``w_held``, ``bvalid``, ``bresp``,
``rvalid``) and the flops that core events set (``done_seen``, ``abort_seen``, ``irq_status``) stay on ``clk_cfg``
itself. In the scheduler the event synchronizer, its edge history and the capture gate's enable and hold countdown
stay on the sample root, since the capture gate has to close after the last window fills, when no event follows.
Every gate's enable logic, hold counters included, runs on an ungated branch, because a counter behind the gate
that it controls would freeze when the gate closes. Every gate is open while its domain is in reset and while
``scan_en`` is 1.

``rst_n`` resets the mux flops, the divider and the reset synchronizers asynchronously. The synchronizers assert
their output at once and release it three edges of their own clock after ``rst_n`` rises. The core and sample
synchronizers are kept off the scan chains with the mux flops. The configuration reset is the core reset, stretched
to cover two ``clk_cfg`` edges. ``rst_smp_n`` resets only the sample domain (scheduler and capture writers), through
its own synchronizer. The event synchronizers between core and sample are reset only by ``rst_n``.

Crossings between core and sample are the start, prepare, release and abort events (toggle synchronizers), the eight
Gray write counts, the sample reset, and held data: the settings, taken by the sample side on the synchronized start,
and the abort cause and ``LATE_PANELS``, taken by the core on the synchronized abort. Core and ``clk_cfg`` are timed
together, so events between them are toggles without synchronizers.

Unit connections
----------------

Names below are the module ports. ``clk`` and ``rst_n`` of a unit are its domain's clock and synchronous reset.

``cal_clock_ctrl``
  Inputs: the five clock ports, ``rst_n``, ``rst_smp_n``, ``test_mode``, ``scan_en``, ``rate_b`` (from ``u_cfg``),
  ``corr_clk_en``, ``solver_clk_en``, ``coefmem_clk_en``, ``capture_clk_en``. Outputs: ``clk_core`` (always-on core
  root), ``clk_corr``, ``clk_solver``, ``clk_coefmem``, ``clk_smp`` (sample root), ``clk_capture``, ``clk_cfg``,
  ``cfg_clk`` (port), ``rst_core_n``, ``rst_cfg_n``, ``rst_smp_n_sync`` (``rst_n`` and ``rst_smp_n``),
  ``rst_smp_top_n`` (``rst_n`` only, for the event synchronizers of the sample side), ``rate_active``,
  ``switch_busy`` (both core-root synchronous).

``cal_cfg_regs``
  ``u_corr`` produces ``busy``, ``start_pending``, ``abort_toggle``, ``abort_cause`` and ``late_panels`` for it, and
  ``u_solver`` produces ``done_toggle``, the results and ``rounds``. Outputs: ``start_toggle`` (toggles once per accepted or held start), ``rate_b``, ``guard[7:0]``,
  ``timeout[15:0]``, ``pilot_base[6:0]``, ``pilot_step[6:0]``, ``turnaround[63:0]`` (panel p in bits 8p+7 to 8p),
  ``irq``. Inputs: ``busy``, ``start_pending``, ``table_ready``, ``stream_busy``, ``smp_reset``, ``rate_active``,
  ``switch_busy``, ``done_toggle``, ``abort_toggle``, ``abort_cause[2:0]`` (timeout, late release, sample reset),
  ``late_panels[7:0]``, ``delay[127:0]``, ``phase[127:0]``, ``gain[127:0]`` (panel p in bits 16p+15 to 16p),
  ``rounds[7:0]``.

``cal_pilot_sched``
  Inputs: ``start_toggle``, ``prepare_toggle``, ``release_toggle`` (raw core-domain toggles), the settings,
  ``capture_full[7:0]``. Outputs: ``fe_tx_en[7:0]``, ``fe_rx_win[7:0]``, ``capture_arm[7:0]`` (one-cycle pulse on the
  strobe), ``abort_toggle``, ``abort_cause[1:0]``, ``late_panels[7:0]``, ``capture_clk_en``.

``cal_capture``
  Write side on ``clk_capture``: ``sample[31:0]``, ``valid``, ``window``, ``arm``; outputs ``full`` and
  ``wcount_gray[7:0]``. Read side on ``clk_corr``: ``read_en``, ``read_addr[5:0]``; output ``read_data[63:0]``, the
  register after the macro.

``cal_corr_ctrl``
  Takes ``cfg_start_toggle`` from ``u_cfg`` and passes each start on to ``u_sched`` as ``start_toggle`` once the
  table is ready and the sample domain is out of reset. Takes ``solver_idle`` and ``solver_done_toggle`` from the
  solver, and gives ``smp_reset`` (the synchronized sample reset) to ``u_cfg``. Drives the capture read ports, the lanes' control, the twiddle memory, the response write port
  (``resp_wr_valid``, ``resp_wr_upper``, ``resp_wr_addr[7:0]``, ``resp_wr_data[127:0]``), ``turn_done``,
  ``turn_index[2:0]``, ``round_start``, ``round_abort`` (pulses to the solver), ``busy``, ``start_pending``,
  ``abort_toggle`` and cause toward ``u_cfg``, the events toward ``u_sched``, ``corr_clk_en`` and
  ``solver_clk_en``. Takes the twiddle write port and ``table_ready`` from the solver.

``cal_corr_lane``
  Inputs: ``sample_word`` (the read data of the buffers it serves, 64 bits each), ``source_sel``, ``half_sel``,
  ``twiddle[63:0]``, ``sample_valid``, ``bin_first``, ``bin_last``. Outputs: ``result_valid``, ``result_re[31:0]``,
  ``result_im[31:0]``, with a fixed latency.

``cal_solver``
  Inputs: the response write port, ``turn_done``, ``turn_index``, ``round_start``, ``round_abort``.
  It counts completed rounds in ``rounds[7:0]``, which goes to ``u_cfg``. Outputs: the twiddle write port (``twiddle_wr_en``, ``twiddle_wr_addr[6:0]``, ``twiddle_wr_data[63:0]``),
  ``table_ready``, the coefficient write port (``coef_wr_en``, ``coef_wr_addr[6:0]``, ``coef_wr_data[63:0]``),
  ``coef_writing``, ``done_toggle``, ``idle``, and the results ``delay``, ``phase``, ``gain``.

``cal_coef_stream``
  Inputs: the coefficient write port, ``coef_writing``, ``done_toggle``, ``coef_ready``. Outputs: ``coef_data``,
  ``coef_valid``, ``coef_last``, ``stream_busy``, ``coefmem_clk_en``.

Floorplan
---------

The outline is sized from the synthesis of the frozen RTL. Its standard cells take 7,494.5 um2 and the 12 macros
5,404 um2, so at the starting utilization of 52% the core needs 24,805 um2. With a height of 1.5 times the width,
and rounded to the site and row grid, that gives a core of 128.6 x 193.3 um in a die of 132.9 x 197.6 um. The first
synthesis, before the solver was made smaller, gave 131.3 x 197.1 um.

The macros follow the data flow from west to east:

- The eight capture buffers stand in two columns of four on the west edge. The outer column is flush with the core
  edge and mirrored so that its pins face east. The inner column is not mirrored, so its pins face west. The 23 um
  channel between them holds the input registers, the write pipelines, the read registers and the macro hold
  buffers, with rows of 19 um beside the 2 um halos. Buffer p lies opposite buffer p + 4, and the front-end pins of
  panel p are on the west edge beside its buffer.
- The twiddle memory is south of the capture columns, with the correlator control beside its pins.
- The lanes fill the centre, between the capture channel and the response memories.
- The two response memories stand in one column 34 um from the east edge, mirrored so that their pins face the
  solver. Lane writes cross over them on M5 to M7.
- The solver fills the east band, 36 um wide, and the stream registers sit beside the east pins. The core is
  narrower than the 129 um that a coefficient memory at the east edge needs, so that memory stands in the north-east
  corner, facing the solver, as the plan allows.
- The configuration registers are in the north band beside the AXI4-Lite pins and ``cfg_clk``. The clock controller
  is held in a 24 x 12 um region at the south centre beside the clock pins.

The width needed across the floor is about 44 um for the capture columns and channel, 30 um or more for the lanes,
21 um for the response column and 34 um for the solver band, 129 um in all. The 128.6 um core holds it once the
coefficient memory leaves the east band. The
power grid and the settings of each stage are given in the flow's own document (Implementation flow).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Mode A
     - Mode B
     - Derivation
   * - Core period
     - 904.22 ps
     - 1,356.34 ps
     - 1 / 1,105.92 MHz and 1 / 737.28 MHz
   * - Setup uncertainty, core
     - 27.1 ps
     - 40.7 ps
     - 3% of the period
   * - Accumulator loop
     - 904 ps
     - 1,356 ps
     - One 41-bit add with nothing else in the loop, after 27 ps of uncertainty and 5% OCV
   * - ``coef_*`` outside delay
     - 452 ps
     - 678 ps
     - 50% of the core period, counted from the mean arrival at the port registers
   * - Front-end input / output delay
     - 916 / 814 ps
     - 1,831 / 1,628 ps
     - 45% and 40% of the sample period
   * - AXI4-Lite and ``cfg_irq`` delay
     - 995 ps
     - 1,492 ps
     - 55% of the ``clk_cfg`` period
   * - Port register spread
     - 45 ps
     - 68 ps
     - 5% of the core period around the domain's mean arrival
   * - Insertion delay, core and sample roots
     - 350 ps
     - 350 ps
     - Measured at the slow corner with extracted parasitics
   * - Insertion delay, ``clk_cfg`` and ``cfg_clk``
     - 420 ps
     - 420 ps
     - The divider sits on the ungated root beside the muxes, so its tree starts early
   * - Skew per domain
     - 80 ps
     - 80 ps
     - Register and macro clock pins, without the excluded flops

Idle power
----------

A round takes about 31 us in mode A and repeats every few hundred milliseconds, so the block is idle more than 99.9%
of the time and its average power is its idle power. Between rounds every gated branch and bank stops, and only the
ungated trees and their registers switch: the core root's always-on branch with the enable logic, hold counters and
event handshakes, the ``clk_cfg`` divider with the channel handshake and event flops, the sample root with the
scheduler's synchronizers and capture gate enable, and the clock muxes with the reset synchronizers. Release 1.0 drew
1.638 mW of standard-cell power idle in mode A at TT, 90.7% of it in the always-on branch (902.9 uW, of which
485.9 uW in the 360 registers of ``u_coef``), the configuration registers with the ``clk_cfg`` tree (341.3 uW) and
the scheduler (241.5 uW).

.. list-table:: Idle budget, mode A at TT
   :header-rows: 1

   * - Part
     - Budget
     - Basis
   * - Ungated clock trees (core, ``clk_cfg``, sample)
     - 270 uW
     - Each tree runs from the clock region at the south edge to its registers in the north band, about 155 um
   * - Ungated registers (about 90 flops)
     - 130 uW
     - About 1.2 uW per flop at the core rate and 0.6 uW at ``clk_cfg`` and sample rates
   * - Gates and their retiming flops
     - 15 uW
     - Five root gates at the core and sample rates, seven leaf gates
   * - Leakage
     - 85 uW
     - Most of it in the SLVT cells of the timing-critical paths and the clock trees
   * - Total
     - 500 uW
     - The release 1.2 target

A root gate's enable is registered in its unit and retimed beside the gate, so a condition that rises in cycle N
lets edge N+3 through. Its wake-up lead is therefore at least three cycles before the first register behind it
changes. ``clk_stream`` opens when the solver starts writing the coefficients (``coef_writing``), at least 128
cycles before its done event starts a frame, and stays open until 8 cycles after the last word is taken. The
domain's reset opens each root gate at once as well, so the registers behind it reset at the first edge of the
reset, as on the ungated root. A leaf gate needs no lead: its enable is the bank's change condition in the same
cycle. Its enable path has one period less the gate's clock lead over the launching register. On the first layout of
1.2 the leaf gates' enables had 374 ps or more of setup slack at SS in mode A (the read data gate, from
``s_axi_arvalid`` with its 55% input budget) and 69 ps or more of hold slack at FF.

Layout of release 1.2
---------------------

Release 1.2 is a new layout from the RTL, built by the flow of 1.0 with three additions: the outline from the 1.2
netlist, the spare groups before the clock tree, and the hold margin of the scan connections made in the flow.

Scan connections
~~~~~~~~~~~~~~~~

Every scan connection (a flop's output or a lockup latch into the next flop's ``SI``) must have at least 20 ps of hold
slack at FF in every mode, on the sign-off extraction. A connection's hold is mostly the clock skew between two
neighbouring flops, which only the tree decides, so the margin is made after it. After clock tree synthesis the flow
times every connection in mode A at FF and puts delay cells (``HB1xp67`` and up, next to the capturing flop) on each
one under +25 ps. After routing, a scripted stage extracts the wires, times func_A and then func_B at FF with
``scan_en`` at 0, pads each connection still under +23 ps and routes the changed nets incrementally. The flow times
the functional modes, because in ``scan_shift`` the timer passes no edge through the kit's clock gate with its test
enable at 1; the functional clocks reach every flop through the same trees below the root muxes. The 5 ps margin after
the tree covers routing, which took up to 8.3 ps from a connection, and the 3 ps margin after routing covers the
sign-off extraction, which reads up to 2.5 ps less than the flow's. The own check ``check-scan-hold`` judges the
result on the sign-off parasitics.

Spare cells
~~~~~~~~~~~

The spares let a later logic fix be made in the metal layers alone. About 1% of the placed cells is the usual
allowance, so the flow places groups of 13 cells after detailed placement and before the tree (42 groups, 546 cells,
on the layout of run 11, and 40 groups, 520 cells, on that of run 13). A group
holds the cells that a control fix usually needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - Polarity fixes, and the select inverter of a mux
   * - ``BUFx2``
     - 1
     - A longer or split wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any two-input function, alone or as a pair
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Enable and clear terms of a register
   * - ``AO22x1``
     - 1
     - A 2:1 mux with one of the inverters, since the kit has no mux cell
   * - ``SDFHx1``
     - 1
     - One more state bit, a scan flop like the design's own
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The low tie holds every input of the group, the high tie is for a fix that needs a 1

All spares are RVT, like most of the design's cells. Every input but a spare flop's clock is tied to the group's
``TIELOx1``, every output is left open, and the combinational cells and tie nets are held against resizing and
removal. Each spare flop takes the clock of the unit that it stands over, from that unit's root gate, or from its
ungated root where the unit has none, and never from a leaf gate, whose clock runs only while its bank is written. An
ungated root that runs between rounds (``clk_core``, ``clk_smp``) serves only spare flops within 15 um of the clock
region, so that its tree stays there, and a farther spare flop takes the root gate of the next register.
The tree then reaches the spare flops like any other register, and their clock power counts in the idle budget.
Names follow ``spare_gNN_KIND_I`` and the tie nets ``spare_gNN_tie_lo``.

The groups are placed in two steps:

- A grid at a pitch of 27 um over the core, without the points that fall on a macro or its halo (19 groups). Every
  standard cell then lies within about 27 um (Manhattan) of a group.
- More groups over the control units (``u_sched``, ``u_cfg``, ``u_corr`` and ``u_coef``), added at the mean of the
  registers that are still out of reach, until every register of those units is within 15 um of a group (23 groups
  on the layout of run 11, 21 on that of run 13). A fix there then needs no wire longer than about 15 um, which at
  the slow corner costs an x1 driver roughly 10 ps.

Each group's centre moves to the nearest bin of eight rows with free room for twice the group's area, and no group
comes within 1 um of a clock source cell (the divider, its inverter and buffer, the test muxes and their select, and
the cells on clock nets that a port drives), because a tie net beside those small nets moves every arrival of their
clock. The groups and each spare flop's clock are listed in the integration notes.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the first layout of this plan (commit ``2134f7e``). Release 1.1 is an ECO on its routed database that
added the scan delay cells and unclocked spare groups; its scripts and the plan's section on it are at commit
``345837a``.
