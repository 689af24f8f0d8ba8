Run 02: closed timing on the frozen RTL
=======================================

The second full sign-off ran on the layout built from commit ``bf1329c``, the first built from the frozen RTL
(``f603886``). It ended in ``SIGNOFF FAIL`` with 23 checks passed, and only three real misses: static IR drop, the
clock-pin slew of two excluded flops, and one synchronizer first stage on a scan chain.

.. image:: run02_layout.png

Changes since run 01
--------------------

- The clock controller is held in a 24 x 12 um region at the south centre beside the clock pins, the tree is built
  from SLVT buffers, and each clock pin gets its own buffer. Core insertion fell from about 450 ps to 328 ps.
- Hold is repaired in scan shift with that mode's own constraints, and a delay cell stands behind each scan input.
- ``cfg_clk`` is a forwarded ``clk_scan`` in scan shift, so it is no longer timed as data.
- The repair after detailed routing keeps a 10% slew and capacitance margin.
- The solver computes its per-bin estimates one panel at a time, which saved 3,700 cells.
- The testbench catches 26 of 30 mutants of the main draw, up from 24.

.. code-block:: text

   PASS  slack        (only stale pending rows failed)
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           drop/VDD: 2.6597 % (at most 2), 18.6 mV at u_capture[5].u_capture.u_ram.u_macro
   FAIL  clocks       slew/func_A/TT: 84.306 ps (at most 60), u_clocks.u_corr_gate.enable_retimed; 2 of 12239 pins over
   OPEN  crossings    stage 1 of 2 (u_corr.g_count[0].u_count_sync.stage[0][0]) feeds scan_lockup_6_111

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Placed cells
     - 63,442
     - 56,824
   * - Core (um)
     - 131.3 x 197.1
     - 128.6 x 193.3
   * - Setup slack at SS, func_A / func_B / scan_shift (ns)
     - +0.013 / +0.228 / -0.321
     - +0.035 / +0.255 / +0.519
   * - Worst hold slack (ns)
     - -0.076
     - +0.0086
   * - Core / sample / clk_cfg insertion at SS (ps), own script
     - 386 / 302 / 485
     - 328 / 261 / 445
   * - cfg_clk port insertion at SS (ps), own script
     - not measured
     - 493
   * - Core / sample skew (ps), own script
     - not measured
     - 46 / 33
   * - Static IR drop VDD (%)
     - 2.66
     - 2.66
   * - SLVT share (%)
     - not measured
     - 3.8

The insertion of ``clk_cfg`` (445 ps) and of the ``cfg_clk`` port (493 ps) is over the specification's 420 ps. The
divider sits at the south centre and the configuration registers in the north band, so the trunk crosses the whole
height of the block. The IR drop did not move, because the grid was not changed.
