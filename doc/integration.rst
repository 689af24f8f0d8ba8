Integration notes
=================

``copepodin_cal`` is the over-the-air coupling calibration engine, delivered as one flat hard macro in ASAP7. You
can place, power, time and test it from the views below without reading the RTL. This page describes release 1.5,
a new layout of release 1.4 whose clock roots pass two inverting stages each and each drive a buffer of their own.
The IR drop, power, idle power, clock insertion delays, rate-switch figures and spare cells below come from run 15,
the layout of commit 8a5d187 built from a fresh clone (record Run 15: release 1.5), and the committed views are those
of run 15. The other figures on this page come from run 11 (release 1.2, record Run 11: release 1.2) and were not
measured again, unless a row names run 15.

Views
-----

``make views`` writes every view of the routed layout to ``build/copepodin_cal/views/``. ``make handoff`` copies the
abstract, the timing models and the constraints into ``handoff/``, where they are committed. Sign-off compares the
committed copies with a fresh build, so they always match the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/copepodin_cal/views/``
     - Committed in ``handoff/``
   * - Layout (GDS)
     - ``copepodin_cal.gds``
     - no
   * - Abstract (LEF)
     - ``copepodin_cal.lef``
     - yes
   * - Timing model per mode and corner (Liberty)
     - ``copepodin_cal_<mode>_<corner>.lib``, for ``func_A``, ``func_B`` and ``scan_shift`` at ``slow`` and
       ``fast``
     - yes
   * - Scan-inserted netlist (Verilog)
     - ``copepodin_cal.v``
     - no
   * - Parasitics (SPEF)
     - ``copepodin_cal.spef``
     - no
   * - Constraints per mode (SDC)
     - ``copepodin_cal_<mode>.sdc``
     - yes

The slow corner is SS at 0.63 V and 100 C, and the fast corner is FF. The GDS holds no layout for the three SRAM
macros, which stay empty cells to be filled from the kit at the chip level. The constraints view names registers
of the netlist view as the reference of every port budget, so read it with that netlist when you time the block
flat.

Outline and pins
----------------

The die is 132.732 x 197.100 um (core 128.412 x 192.780 um), so place it on a multiple of the kit's site and row
height. The 496 signal pins sit on the edges that the data flow needs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``fe_sample[255:0]``, ``fe_valid[7:0]``, ``fe_tx_en[7:0]``, ``fe_rx_win[7:0]`` (280 pins)
     - M4
   * - East
     - ``coef_data[63:0]``, ``coef_valid``, ``coef_last``, ``coef_ready`` (67 pins)
     - M4
   * - North
     - ``s_axi_*``, ``cfg_irq``, ``cfg_clk`` (108 pins)
     - M5
   * - South
     - ``clk_pll_a``, ``clk_pll_b``, ``clk_smp_a``, ``clk_smp_b``, ``clk_scan``, ``rst_n``, ``rst_smp_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (41 pins)
     - M5

The abstract blocks M1 to M9 over the whole outline, so chip routes must go around the block. Signals inside use
M2 to M7. The power grid has rails on M1 and M2 and straps on M5 to M9.

Power
-----

The supply pins are ``VDD`` and ``VSS``, twelve vertical M9 straps each, 1.6 um wide at a 10.8 um pitch, running from
y = 2.151 to 194.949 um. Connect your grid to every strap from M9 or above.

The specification allows a static IR drop of 2% per rail for the block. Sign-off of run 15 measured 6.03 mV on
``VDD`` (0.86%) and 5.65 mV on ``VSS`` (0.81%) in mode A with ideal supplies at the M9 straps. Your chip grid's
drop to those straps adds to these figures, so the chip level has about 1.1% per rail left for its own grid. The
block drew 88.66 mW in the sign-off power run at full load in mode A, of which 59.0 mW is the macros' stated power.

Between rounds the clock gates hold most of the block still (section Clock gates). The project's idle-power check
measured 0.453 mW of standard-cell power idle in mode A at TT on run 15, 1.47% of the 30.83 mW that the standard
cells draw in a loaded turn, and 0.357 mW idle in mode B. These two figures leave out the macros. A round lasts tens of
microseconds and repeats every few hundred milliseconds, so the idle figure sets the block's average power. Note that
the supply current steps from the idle to the loaded level when a round starts and back when it ends.

Clocks
------

The core clock is ``clk_pll_a`` in mode A and ``clk_pll_b`` in mode B. The sample clock is ``clk_smp_a`` in mode A
and ``clk_smp_b`` in mode B. The sample clocks are asynchronous to the core clocks. Every functional source must
run whenever the block is out of reset, because each glitch-free mux needs the clock of the side it leaves to
finish a switch.

.. list-table::
   :header-rows: 1

   * - Clock
     - func_A (ps)
     - func_B (ps)
     - scan_shift (ps)
   * - ``clk_pll_a``
     - 904.224 (core)
     - 904.224 (idle)
     - 904.224 (idle)
   * - ``clk_pll_b``
     - 1,356.336 (idle)
     - 1,356.336 (core)
     - 1,356.336 (idle)
   * - ``clk_smp_a``
     - 2,034.505 (sample)
     - 2,034.505 (idle)
     - 2,034.505 (idle)
   * - ``clk_smp_b``
     - 4,069.010 (idle)
     - 4,069.010 (sample)
     - 4,069.010 (idle)
   * - ``clk_cfg`` (internal, core / 2)
     - 1,808.448
     - 2,712.672
     - from ``clk_scan``
   * - ``cfg_clk`` (output)
     - 1,808.448
     - 2,712.672
     - 10,000
   * - ``clk_scan``
     - not used
     - not used
     - 10,000

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. The constraints views hold these values.

``clk_cfg`` comes from a divider on the core root, so in a simulation without delays a ``clk_cfg`` register takes a
core register's change at the ``clk_cfg`` edge that comes with the core edge making it. In the layout, timed with
the clock tree, it takes the change at the next ``clk_cfg`` edge, one ``clk_cfg`` cycle later. A latency from the
core to the configuration registers can therefore read one ``clk_cfg`` cycle shorter in such a simulation, at every
other phase of the core edge.

``cfg_clk`` is ``clk_cfg`` forwarded to the north edge, and you time the AXI4-Lite port and ``cfg_irq`` against it.
The following insertion delays were measured by the project's clock-tree check on the layout of run 15 at the slow
corner with the layout's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - func_A (ps)
     - func_B (ps)
   * - Core root, latest clock pin (skew)
     - 305.7 (31.0)
     - 305.5 (31.0)
   * - Sample root, latest clock pin (skew)
     - 265.0 (19.0)
     - 265.9 (19.0)
   * - ``clk_cfg`` registers, latest (skew)
     - 358.8 (4.4)
     - 358.7 (4.4)
   * - ``cfg_clk`` at the port
     - 372.2
     - 372.1

The latest pin of the core root is the clock of the coefficient memory. ``cfg_clk`` leaves the block 14.9 ps after
the mean arrival at the ``clk_cfg`` registers in both modes. The port budgets of the AXI4-Lite interface already
count from the port clock, so you need no extra margin for this offset.

Clock gates
-----------

Release 1.2 stops the clock of every part of the block that has no work between calibration rounds. Five root gates
follow the clock muxes, four on the core root and one on the sample root, and seven leaf gates clock register banks
that hold still except on a bus transfer or while a round runs. The block opens and closes them itself, so no
port controls them. Every gate is open while its domain is in reset and while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Stopped between rounds
   * - ``u_clocks.u_corr_gate`` (``clk_corr``)
     - core root
     - 4,468
     - The correlator and its lanes, the read ports of the capture memories and the twiddle memory
   * - ``u_clocks.u_solver_gate`` (``clk_solver``)
     - core root
     - 4,798
     - The solver and the two response memories
   * - ``u_clocks.u_coefmem_gate`` (``clk_coefmem``)
     - core root
     - 139
     - The coefficient memory
   * - ``u_clocks.u_stream_gate`` (``clk_stream``)
     - core root
     - 354
     - The coefficient stream, including the registers that drive ``coef_data``, ``coef_valid`` and ``coef_last``
   * - ``u_clocks.u_capture_gate`` (``clk_capture``)
     - sample root
     - 1,928
     - The capture writers with the write ports of the capture memories, including the registers that take
       ``fe_sample`` and ``fe_valid``
   * - ``u_cfg.u_aw_gate``, ``u_cfg.u_w_gate``, ``u_cfg.u_read_gate``
     - ``clk_cfg``
     - 11, 18, 34
     - The AXI4-Lite write address, write data and read data registers, clocked only when their channel takes a
       transfer
   * - ``u_cfg.u_ctrl_gate``
     - ``clk_cfg``
     - 107
     - ``CTRL`` and the copy of the settings that a round runs with
   * - ``u_cfg.u_settings_gate``
     - ``clk_cfg``
     - 107
     - ``IRQ_ENABLE``, ``GUARD``, ``TIMEOUT``, ``PILOT`` and the eight ``TURNAROUND`` registers
   * - ``u_sched.u_round_gate``
     - sample root
     - 167
     - The pilot scheduler's round registers (state, turn, timers, windows and transmit enables)
   * - ``u_corr.u_state_gate``
     - core root
     - 25
     - The correlator's round state

The register counts are those of the project's idle-power check. Between rounds only the ungated parts run: the core
root's always-on branch with the gates' enable logic and the event handshakes, the ``clk_cfg`` divider with the
AXI4-Lite handshake flops and the flops that core events set, the scheduler's synchronizers on the sample root, and
the clock muxes with the reset synchronizers. ``cfg_clk`` therefore runs between rounds. It is held low for the whole
of ``rst_n``, because the divider is cleared asynchronously, so a high phase ends at once when ``rst_n`` asserts, and
it pauses for a few cycles during a rate switch. Reset the logic that you clock with ``cfg_clk`` with ``rst_n``. The
AXI4-Lite port can be used whenever ``cfg_clk`` runs, because its leaf gates open in the cycle in which a channel
takes a transfer.

The gates change nothing that you see at the ports. The project's gate transparency check compared every output, and
every register behind a gate that holds state, with a copy whose gates are held open, in every root cycle after the
first reset of the testbench's workload and reset runs, and found no difference. The spare flops are clocked from the
root gates or the ungated roots (section Spare cells), so a spare flop behind a root gate stops with it.

Port timing
-----------

Every budget is the delay that the chip may spend outside the block, counted from the mean clock arrival at the
block's port registers. Those registers stay within 5% of their domain's period of the mean. The Liberty models
carry the block's insertion delay in their arcs, so a chip-level timer adds only its own clock latency to the
clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func_A (ps)
     - func_B (ps)
   * - ``fe_sample``, ``fe_valid`` (in)
     - sample clock
     - 915.5 (45%)
     - 1,831.1 (45%)
   * - ``fe_tx_en``, ``fe_rx_win`` (out)
     - sample clock
     - 813.8 (40%)
     - 1,627.6 (40%)
   * - ``coef_ready`` (in), ``coef_data``, ``coef_valid``, ``coef_last`` (out)
     - core clock
     - 452.1 (50%)
     - 678.2 (50%)
   * - ``s_axi_*`` (in and out), ``cfg_irq`` (out)
     - ``cfg_clk``
     - 994.6 (55%)
     - 1,492.0 (55%)
   * - every port in ``scan_shift``
     - ``clk_scan``
     - 5,000 (50%)
     - 5,000 (50%)

Every input is characterised with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. ``rst_n`` and
``rst_smp_n`` have no port budget and are timed by a maximum delay alone. The AXI write data bits 31:16 and the
write strobes 3:2 reach no register, so the models carry no arc for them.

The project's read-back of the committed models (``make check-views``) on the layout of run 11 gives the margin
of every port group at both corners. At the slow corner of mode A the tightest input is ``coef_ready``, which
accepts 471.1 ps against its 452.1 ps budget. The tightest hold margin is 11.9 ps at ``fe_sample[239]`` at the fast
corner of mode B (12.3 ps in mode A).

Resets
------

Both resets are asynchronous and active low. They assert at once and release through synchronizers on the
domain's own root.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 cycles of ``clk_smp_a`` (32.6 ns), with ``clk_pll_a`` and ``clk_smp_a`` running
     - The whole block. Mode A is selected, every register returns to its reset value, the twiddle table is
       generated again (about 150 core cycles) and the results read 0
   * - ``rst_smp_n``
     - 16 cycles of the active sample clock, with that clock running (32.6 ns in mode A, 65.1 ns in mode B)
     - The sample domain alone. Windows close and ``fe_tx_en`` and ``fe_rx_win`` fall. How a round in progress
       ends is given in the interface specification (section Resets). A frame being sent is not disturbed, and a
       start written during the reset is held until it ends

While ``rst_n`` is low, ``coef_valid``, ``fe_tx_en``, ``fe_rx_win``, every AXI ready and valid output and
``cfg_irq`` are low. After ``rst_n`` rises, an AXI access may start in the first ``cfg_clk`` cycle, and it completes
once the configuration reset has ended. In the four-state simulation of release 1.2, with ``rst_n`` held for 16 cycles
of ``clk_smp_a`` from power-up and then alone, with ``rst_smp_n`` alone and with both together, no control output
was unknown once the reset had run its minimum length. The interface specification (section Resets) is the
reference for both.

Rate switch
-----------

The block starts in mode A after ``rst_n``. To change the rate, follow these steps:

#. Wait until ``STATUS.BUSY``, ``STATUS.START_PENDING`` and ``STATUS.STREAM_BUSY`` are all 0.
#. Write ``CTRL.RATE_B`` (1 for mode B, 0 for mode A) with ``START`` at 0.
#. Poll ``STATUS.RATE_ACTIVE`` until it equals the new ``RATE_B``. Then start rounds as usual.

A rate change written while a round runs, a start is pending or a frame is being sent is refused, sets
``IRQ_STATUS.REFUSED`` and leaves the rate unchanged. ``cfg_clk`` follows the core clock, so it pauses for a few
cycles during the switch and then runs at the new period. Switch the chip's timing mode with it.

The specification limits a switch to six cycles of the slower source and allows no pulse at either root shorter
than half the faster period (452.112 ps at the core root, 1,017.253 ps at the sample root, and 904.224 ps at
``cfg_clk``). The project's rate sweep makes 24 requests in each direction, stepped across a full period of the
sources, on the RTL, on the routed netlist of run 15 without delays, and on that netlist with the layout's delays at
SS, TT and FF. It gave the following worst figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL and netlist
     - SS
     - TT
     - FF
   * - Select to new core root, A to B (cycles of ``clk_pll_b``)
     - 4.33
     - 4.13
     - 4.15
     - 4.20
   * - Select to new core root, B to A (cycles of ``clk_pll_b``)
     - 4.00
     - 3.80
     - 3.84
     - 3.88
   * - Select to new sample root (cycles of ``clk_smp_b``)
     - 3.78
     - 3.93
     - 3.94
     - 3.94
   * - Shortest pulse at the core root (ps)
     - 452.112
     - 451.649
     - 451.701
     - 451.804
   * - Shortest pulse at the sample root (ps)
     - 1,017.253
     - 1,017.159
     - 1,017.014
     - 1,017.051
   * - Shortest pulse at ``cfg_clk`` (ps)
     - 904.224
     - 898.262
     - 899.631
     - 901.068

Without delays no pulse is shorter than the limit. With the layout's delays each point is short of the limit in
steady mode A, before any switch, because its path passes one edge a little faster than the other while the
testbench drives the sources at exactly 50% duty. The core root's high phase is up to 0.46 ps short, the sample
root's up to 0.24 ps, and the low phase of ``cfg_clk`` 6.0 ps at SS. This target is unmet, and the block is not
signed off on it. No switch gives a pulse shorter than the steady one, and in the functional modes the pulses do not
depend on ``clk_scan``. Your sources' own duty cycle and jitter add to these figures, so allow for the duty cycle of
``cfg_clk`` if your logic uses its falling edge. The record Rate switch describes the sweep. Its static timing of
the muxes was measured on release 1.0 only.

Test
----

``test_mode`` high puts ``clk_scan`` on every clock root, and ``scan_en`` high shifts the 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``. ``scan_en`` is also the test enable of every clock gate, so it opens all
twelve gates during shift. Every chain stays inside one clock root's registers. Capture with ``test_mode`` high and
``scan_en`` low is not one of the signed-off modes, so it is neither timed nor simulated here.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``func_A``, ``func_B``
     - 0
     - 0
   * - ``scan_shift``
     - 1
     - 1

.. list-table::
   :header-rows: 1

   * - Chains
     - Root
     - Cells each
     - Lockup latches
   * - 0 to 11
     - core
     - 820 (chain 0), 819 (chains 2, 5, 8 and 11), 818 (the others)
     - 2 in chain 0, 1 each in chains 5 and 11
   * - 12
     - ``clk_cfg``
     - 290
     - none
   * - 13 to 15
     - sample
     - 704 (chain 13), 703 (chains 14 and 15)
     - 1 in chain 13

The cell counts include the lockup latches (``scan_lockup_*``), which sit where a chain passes from one gated
branch of a root to another. The chains hold 12,222 cells. The chains invert, because the kit's scan flop has only
an inverted output, and the pattern tool must follow the inversion of each chain position that
``build/copepodin_cal/scan_chains.tsv`` lists. Twenty flops are off the chains: the clock-mux flops, the
``clk_cfg`` divider and the reset synchronizers. On the layout of run 11 the scan-shift simulation passed 96 bits
through every chain on the routed netlist. Capture was not simulated.

Spare cells
-----------

The layout of run 15 holds 40 groups of spare cells (520 cells) for fixes in the metal layers. Each group has two
``INVx1``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1``, one ``AO22x1``, one scan
flop ``SDFHx1`` and one each of ``TIELOx1`` and ``TIEHIx1``, all RVT. Every input but a spare flop's clock is tied to
the group's ``TIELOx1`` through the net ``spare_gNN_tie_lo``, and every output is open. To use a spare, cut its input
from the tie net and wire it to the fix in metal. Each spare flop is already on a clock tree: the clock of the unit
that it stands over, from that unit's root gate or ungated root, never from a leaf gate, so a status bit made with it
is clocked whenever its unit runs. Only the spare flops within 15 um of the clock region take ``clk_core`` or
``clk_smp``, which run between rounds. A farther spare flop runs with the root gate of the next register. The spare flops are on no scan chain. Every register of the pilot scheduler, the
configuration registers, the correlator control and the coefficient stream lies within 15 um (Manhattan) of a group.
The table gives each group's centre and each spare flop's clock.

.. include:: spare_groups.rst

Estimates
---------

The SRAM macros have typical timing views only. Every slack on a path through them carries a 10% derate and is an
estimate, including the slow and fast models of this block where such a path reaches a port. The power and IR drop
figures rest on the stated macro powers (1.2 mW for each capture memory, 1.0 mW for each 128 x 64 memory and
2.5 mW for each 256 x 128 memory) and are estimates too.

Clock gates in scan shift
-------------------------

The kit's ``ICGx1`` model gives the falling arc from ``CLK`` to ``GCLK`` a condition on ``ENA`` and ``SE``. Every
root and leaf gate is an ``ICGx1``. With ``scan_en`` held at 1 in ``scan_shift``, some timers then pass only the
falling edge of ``clk_scan`` through the gates, and every register behind a gate sees no rising scan clock edge. The
layout tool that wrote the views and the sign-off timing of run 11 pass both edges. Before you trust scan-shift
results at the chip level, check that your timer gives a rising arrival at a gated register (for example
``u_solver.coef1_y[13]``, the reference of the scan_shift constraints view, at 205.4 to 244.0 ps at the slow
corner). The record Hand-off views read back (run 04) shows how such a timer loses the edge.
