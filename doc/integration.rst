Integration notes
=================

``copepodin_cal`` is delivered as a hard macro: GDS, LEF, a Liberty timing model for each mode and corner, the
scan-inserted netlist with its constraints, and the SPEF of the final layout. ``make views`` writes them to
``build/copepodin_cal/views/``. This page lists what you need to know to place and time it at the chip level.

Outline and supplies
--------------------

The block is a rectangle 1.5 times as tall as it is wide, with its signal pins on the edges that the data flow
needs. The front-end bus is on the west edge, the coefficient stream on the east edge, the AXI4-Lite port,
``cfg_irq`` and ``cfg_clk`` on the north edge, and the clocks, resets and scan ports on the south edge. Signals use
layers up to M7. The supplies ``VDD`` and ``VSS`` are pins on M9 straps that run over the whole block, so you connect
them from the chip grid on M9 or above. Do not route chip signals over the block below M8.

The block's own static IR drop is held to 2% of the supply with its supply pins taken as ideal. Your chip grid's
drop to those pins adds to it, so budget the chip grid accordingly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Note
   * - ``clk_pll_a``
     - 1,105.92 MHz
     - Core clock in mode A, also the clock of the reset and mux logic after ``rst_n``
   * - ``clk_pll_b``
     - 737.28 MHz
     - Core clock in mode B
   * - ``clk_smp_a``, ``clk_smp_b``
     - 491.52, 245.76 MHz
     - Sample clocks of the front end, asynchronous to the core clocks
   * - ``clk_scan``
     - 100 MHz
     - Scan shift only, with ``test_mode`` high
   * - ``cfg_clk`` (output)
     - core / 2
     - Forwarded configuration clock. Time the AXI4-Lite interface and ``cfg_irq`` against it

All four functional source clocks must run whenever the block is out of reset, because each glitch-free mux needs
the clock of the side it leaves to finish a switch. A rate switch is requested through ``CTRL.RATE_B`` and takes
effect within six cycles of the slower source. ``cfg_clk`` pauses during the switch.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port registers, which stay within 5% of the period
of their domain's mean. The Liberty models carry the insertion delay, so a chip-level timer adds it to your clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (mode A / mode B)
   * - ``fe_sample``, ``fe_valid`` (in)
     - sample clock
     - up to 45% of the period: 916 / 1,831 ps
   * - ``fe_tx_en``, ``fe_rx_win`` (out)
     - sample clock
     - up to 40%: 814 / 1,628 ps
   * - ``coef_*``
     - core clock
     - up to 50%: 452 / 678 ps
   * - ``s_axi_*``, ``cfg_irq``
     - ``cfg_clk``
     - up to 55%: 995 / 1,492 ps

Every input is characterised with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

Resets
------

``rst_n`` is asynchronous and active low. Hold it low for at least 16 cycles of ``clk_smp_a`` with ``clk_pll_a`` and
``clk_smp_a`` running. ``rst_smp_n`` resets the sample domain alone and must be low for at least 16 cycles of the
active sample clock. The interface document (section Resets) gives what each does.

Test
----

With ``test_mode`` high every clock root takes ``clk_scan``. ``scan_en`` high shifts 16 chains from ``scan_in[15:0]``
to ``scan_out[15:0]``. The chains invert, because the kit's scan flop has only an inverted output, and each chain
stays inside one clock root's registers. The clock-mux flops, the ``clk_cfg`` divider and the reset synchronizers
are not on the chains.

Estimates and caveats
---------------------

- The SRAM macros have typical timing views only. Every path through them is timed with a 10% derate, and their
  slacks are estimates.
- The macros' power is taken as 1.2 mW for each capture memory, 1.0 mW for each 128 x 64 memory and 2.5 mW for each
  256 x 128 memory. Power and IR drop figures rest on those values.
- ``clk_cfg`` is made by a divider on the core clock. In a simulation without delays, a configuration register that
  samples a core register on the same edge sees its new value, one core cycle earlier than the hardware does. The
  block's logic does not depend on that cycle, and the netlist behaves the same way as the RTL in such a simulation.
