Run 03: sign-off pass
=====================

The third full sign-off ran on the layout that ``make final BUILD_DIR=build/final`` built from commit ``692554c``
(frozen RTL ``f603886``). The run read the project's configuration with its ``[files]`` pointed at that build, and
ended in ``SIGNOFF PASS`` with 28 checks passed and 6 not applicable. It was run with ``--record`` and wrote
``runs/signoff.csv``.

.. image:: run03_layout.png

Changes since run 02
--------------------

- Each synchronizer's first stage is followed in its scan chain by the flop it feeds, so no lockup latch or other
  element hangs on a first stage. The crossings check passes.
- The ``clk_cfg`` path out of the divider is faster: an SLVT divider flop, a stronger inverter and buffer, and no
  extra buffer ahead of its test mux. The root-gate enable retiming flops are joined to the real root and kept in
  the clock region.
- The capture columns get their own M5 straps at a 1.728 um pitch, and the M7 to M9 straps a 10.8 um pitch, which
  doubles the M9 supply pins to 12 per rail.
- The ``scan_en`` tree is repaired for slew after detailed routing, because every mode holds it constant.
- The core is held at 128.628 x 193.320 um.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  crossings    13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS copepodin_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Setup slack at SS, func_A / func_B / scan_shift (ns)
     - +0.035 / +0.255 / +0.519
     - +0.037 / +0.254 / +0.516
   * - Worst hold slack (ns)
     - +0.0086
     - +0.0084
   * - clk_cfg / cfg_clk port insertion at SS (ps), own script
     - 445 / 493
     - 344.5 / 389.6
   * - Core / sample insertion at SS (ps), own script
     - 328 / 261
     - 326 / 262
   * - Core / sample / clk_cfg skew (ps), own script
     - 46 / 33 / 7
     - 44 / 26 / 9
   * - Clock-pin slew at TT (ps)
     - 84.3
     - 58.5
   * - Static IR drop, worst rail (%)
     - 2.66
     - 0.86
   * - Placed cells, utilization (%)
     - 56,824, 57.8
     - 57,093, 57.8
   * - SLVT share (%)
     - 3.8
     - 3.4

Not checked by this run: the macros' timing and power rest on typical-only views (a 10% derate), so slacks through
them, power and IR drop are estimates. The own checks (clock tree, floorplan, utilization, SLVT share, idle power at 5.18% of full load, and scan shift)
were run on the same build and pass.
