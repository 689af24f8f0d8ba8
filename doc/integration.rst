Integration notes
=================

``copepodin_cal`` is the over-the-air coupling calibration engine, delivered as one flat hard macro in ASAP7. You
can place, power, time and test it from the views below without reading the RTL. Every figure on this page comes
from run 04, the layout of commit 4ca8e5e, which is identical to the signed-off layout of run 03 (commit 692554c),
or from the committed views. The run records in ``runs/`` hold run 04, and the record Hand-off views read back
(run 04) holds the read-back of the committed views.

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

The die is 132.948 x 197.640 um (core 128.628 x 193.320 um), so place it on a multiple of the kit's site and row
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
y = 2.151 to 195.489 um. Connect your grid to every strap from M9 or above.

The specification allows a static IR drop of 2% per rail for the block. Sign-off of run 04 measured 6.04 mV on
``VDD`` (0.86%) and 5.64 mV on ``VSS`` (0.81%) in mode A with ideal supplies at the M9 straps. Your chip grid's
drop to those straps adds to these figures, so the chip level has about 1.1% per rail left for its own grid. The
block drew 89.5 mW in the sign-off power run at full load in mode A, of which 59.0 mW is the macros' stated power.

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

``cfg_clk`` is ``clk_cfg`` forwarded to the north edge, and you time the AXI4-Lite port and ``cfg_irq`` against it.
The following insertion delays were measured by the project's clock-tree check on run 04 at the slow corner with
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - func_A (ps)
     - func_B (ps)
   * - Core root, latest register (skew)
     - 326.3 (43.8)
     - 323.8 (43.8)
   * - Sample root, latest register (skew)
     - 261.7 (26.4)
     - 260.3 (26.4)
   * - ``clk_cfg`` registers, latest (skew)
     - 344.5 (8.5)
     - 342.0 (8.5)
   * - ``cfg_clk`` at the port
     - 389.6
     - 387.1

``cfg_clk`` therefore leaves the block 45.9 ps after the mean arrival at the ``clk_cfg`` registers in both modes.
The port budgets of the AXI4-Lite interface already count from the port clock, so you need no extra margin for
this offset.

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

The read-back of the committed models (record Hand-off views read back, section Results) gives the margin of
every port group at both corners. At the slow corner of mode A the tightest input is ``coef_ready``, which accepts
493.9 ps against its 452.1 ps budget, and the tightest hold margin is 10.0 ps at ``fe_sample`` at the fast corner.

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
     - 16 cycles of the active sample clock (32.6 ns in mode A, 65.1 ns in mode B)
     - The sample domain alone. Windows close and ``fe_tx_en`` and ``fe_rx_win`` fall. A round whose captures
       are not yet correlated ends with ``ABORT_SMP_RESET``. A frame being sent is not disturbed, and a start
       written during the reset is held until it ends

While ``rst_n`` is low, ``coef_valid``, ``fe_tx_en``, ``fe_rx_win``, every AXI ready and valid output and
``cfg_irq`` are low. After ``rst_n`` rises, an AXI access may start in the first ``cfg_clk`` cycle, and it completes
once the configuration reset has ended. In the four-state simulation of run 04, with ``rst_n`` held for 16 cycles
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

The rate-switch simulation of run 04 on the routed netlist gave the following figures, against a limit of six
cycles of the slower source and no pulse shorter than half the faster period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - Select to new core root, A to B, worst
     - 4.04 cycles of ``clk_pll_b``
   * - Select to new core root, B to A, worst
     - 3.96 cycles of ``clk_pll_b``
   * - Select to new sample root, worst
     - 3.40 cycles of ``clk_smp_b``
   * - Shortest pulse at the core root
     - 452.1 ps
   * - Shortest pulse at the sample root
     - 1,017.3 ps

Test
----

``test_mode`` high puts ``clk_scan`` on every clock root, and ``scan_en`` high shifts the 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``. ``scan_en`` is also the test enable of every clock gate, so it opens every
gate during shift. Every chain stays inside one clock root's registers. Capture with ``test_mode`` high and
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
     - 820 (chain 0), 819 (chain 6), 818 (the others)
     - 2 in chain 0, 1 in chain 6
   * - 12
     - ``clk_cfg``
     - 290
     - none
   * - 13 to 15
     - sample
     - 704 (chain 13), 703 (chains 14 and 15)
     - 1 in chain 13

The cell counts include the lockup latches (``scan_lockup_*``), which sit where a chain passes from one gated
branch of a root to another. The chains hold 12,219 cells. The chains invert, because the kit's scan flop has only
an inverted output, and the pattern tool must follow the inversion of each chain position that
``build/copepodin_cal/scan_chains.tsv`` lists. Twenty flops are off the chains: the clock-mux flops, the
``clk_cfg`` divider and the reset synchronizers. In run 04 the scan-shift simulation passed 96 bits through every
chain on the routed netlist. Capture was not simulated.

Spare cells
-----------

The layout holds 42 groups of spare cells for fixes in the metal layers. Each group has two ``INVx1``, one
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1``, one ``AO22x1``, one scan flop
``SDFHx1`` and one each of ``TIELOx1`` and ``TIEHIx1``, all RVT. Every input but a spare flop's clock is tied to the
group's ``TIELOx1`` through the net ``spare_gNN_tie_lo``, and every output is open. To use a spare, cut its input from
the tie net and wire it to the fix in metal. Each spare flop is already on a clock tree: the clock of the unit that it
stands over, from that unit's root gate or ungated root, never from a leaf gate, so a status bit made with it is
clocked whenever its unit runs. The spare flops are on no scan chain. Every register of the pilot scheduler, the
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

The kit's ``ICGx1`` model gives the falling arc from ``CLK`` to ``GCLK`` a condition on ``ENA`` and ``SE``. With
``scan_en`` held at 1 in ``scan_shift``, some timers then pass only the falling edge of ``clk_scan`` through the root
gates, and every register behind a gate sees no rising scan clock edge. The layout tool that wrote the views and
the sign-off timing of run 04 pass both edges. Before you trust scan-shift results at the chip level, check that
your timer gives a rising arrival at a gated register (for example ``u_solver.coef1_y[0]``, at 207.9 to 247.4 ps
at the slow corner). The record Hand-off views read back (run 04) gives the trace.
