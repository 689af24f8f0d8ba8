Run 06: release 1.1 from one clean sign-off
===========================================

Run 06 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit ``d33248d``, with ``build/``
linked to an empty folder outside the checkout. It rebuilt release 1.0 from the RTL, signed it off under its own
configuration, ran every own check on it, built the ECO on its routed database (``make eco``, with the sign-off
extraction of 1.0 first), made the ECO's views, signed the ECO off with ``--release``, and ran every own check on the
ECO layout and the comparison with 1.0. It took 95 minutes. Both sign-off runs passed. One own check failed, the
comparison of hold per endpoint, so the command ended with ``signoff: failed: check-eco-timing``.

.. image:: run06_layout.png

The picture marks the 45 spare groups in red and the 2,750 delay cells in blue, over the macros in grey.

What changed since run 05
-------------------------

The ECO now holds the load of each launching net (plan, section Engineering change of release 1.1). Each delay cell
is wired in by hand on the free site nearest its scan input at which the launching net is no shorter, and after
routing every cell whose launching net came out lighter than in 1.0 moves further out and is routed again. Six
rounds moved 1,251, 272, 47, 13 and 3 cells and left one net of 2,749 lighter than in 1.0. The ECO layout is
byte-identical to the one built in the working tree (DEF sha256 ``c9d7b9e6...``), and the 1.0 layout to run 04's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       8 of 8 items passed, 202 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal_eco: 31 passed; not applicable: antenna, levels, faults

The ECO run had ``release`` true and nothing not run. Antenna is not applicable because the kit has no antenna
rules.

.. list-table:: Frozen figures of the ECO
   :header-rows: 1

   * - Figure
     - Value
   * - Kept unchanged
     - ports, logic, clock tree, placement, pins, pin order, outline (every item 0 changes)
   * - Cells added
     - 3,290, and the 45 spare flops under the exception ``spare_*`` (2,750 delay cells and 585 spare cells in all)
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Nets routed again
     - 5,603
   * - Not kept
     - netlist, base layers and routing layers, which cannot hold when cells are added and wires rerouted

.. list-table:: Main figures, 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, func_A / func_B / scan_shift (ps)
     - +37.2 / +253.7 / +516.3
     - +36.3 / +253.7 / +516.3
   * - Hold at FF, func_A / func_B / scan_shift (ps)
     - +8.4 / +8.4 / +8.4
     - +10.7 / +10.2 / +12.3
   * - Hold at SS, every mode (ps)
     - +23.7
     - +26.7
   * - Worst scan connection at FF, every mode (ps)
     - +8.4
     - +21.0
   * - Placed cells, cell area (um2), utilization
     - 57,093, 8,844.2, 57.8%
     - 60,428, 9,184.5, 59.2%
   * - Wire length (um)
     - 305,525
     - 309,884
   * - Power at full load (mW), IR drop
     - 89.45, 0.86%
     - 89.69, 0.86%
   * - Idle power, mode A (% of full load)
     - 5.18
     - 5.14
   * - SLVT share
     - 3.37%
     - 3.18%

Own checks
----------

On release 1.0 every own check passed, and ``check-scan-hold-bad`` passed because the scan-connection check fails
there (+8.4 ps, 2,197 connections under +20 ps). On the ECO layout every own check passed except
``check-eco-timing``:

.. code-block:: text

   FIGURE scan_hold_func_A_ff_ps 21.0
   FIGURE scan_hold_misses 0
   scan_shift: 12215 flops listed on chains, 12215 scan flops in the netlist besides 45 spare flops (585 spare cells, tied and open)
   eco-timing:   mode       corner  compared   scan  worse beyond worst change  endpoint
   eco-timing:   func_A     FF         13919  12199   3265     78        -2.25  coef_data[41]
   eco-timing:   func_A     SS         13919  12199   3415     75        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   func_B     FF         13919  12199   3265     78        -2.25  coef_data[41]
   eco-timing:   func_B     SS         13919  12199   3392     73        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   scan_shift FF         13953  12199   3205     13        -4.12  scan_out[4]
   eco-timing:   scan_shift SS         13953  12199   3317     72        -1.85  u_capture[4].u_capture.u_ram.u_macro/wdata_in[43]
   eco-timing:   func_A      release    +37.2  ECO    +36.3  change   -0.8
   eco-timing:   func_B      release   +253.7  ECO   +253.7  change   +0.1
   eco-timing:   scan_shift  release   +516.3  ECO   +516.3  change   -0.0

.. list-table:: Hold by class at FF in func_A, worst slack (ps), from the path-class script
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
   * - Scan (Q to SI)
     - +8.4
     - +21.0
   * - Front-end ports and capture
     - +10.6
     - +10.8
   * - Scheduler, clocks and configuration
     - +12.6
     - +12.6
   * - Solver
     - +13.7
     - +13.8
   * - Correlator lanes
     - +15.6
     - +15.6
   * - Coefficient ports and buffer (estimate, macro pin)
     - +18.5
     - +18.5
   * - AXI ports against ``cfg_clk``
     - +49.0
     - +49.0
   * - SRAM macro to its read register (estimate)
     - +170.6
     - +170.6

No class ends below its 1.0 worst in any mode or corner, and no mode's setup is more than 2 ps worse. The three
worst hold paths of each mode are in the check's log. At FF in func_A they are the front-end inputs
``fe_sample[255]``, ``[220]`` and ``[233]`` into the capture flops, at +10.8, +11.0 and +11.0 ps. At SS every mode
has the divider's own loop (+26.8 ps) and two CORDIC stages of the solver (+35.3 and +35.6 ps).

What failed or went unchecked
-----------------------------

- The rule that no non-scan hold endpoint ends more than 0.5 ps below its 1.0 slack is unmet. 78 endpoints at FF
  in each functional mode, 13 in scan_shift and 72 to 75 at SS lose more, by 2.25 ps at most at FF in the
  functional modes, 4.12 ps at ``scan_out[4]`` in scan_shift and 1.85 ps at SS. The worst at FF are the coefficient
  outputs, whose hold counts from the mean clock arrival at the port registers. Every one keeps at least the worst slack of its class.
  The cause is wires that the router moved to make room, such as an ``AND5x1`` output in the coefficient stream
  whose load fell by 0.16 fF on the layout tool's extraction. The ECO holds only the launching nets of the delay cells. The item is listed in
  ``signoff/pending``. Holding every other wire would need the router to treat them as fixed, which the sign-off
  command's closing notes (section ECOs) describe for a scratch session from the DEF, and which was not tried.
- The endpoint comparison times both layouts in the layout tool's session on each sign-off run's parasitics. That
  timer is more pessimistic than the sign-off command at some solver registers (README, section Own checks on a
  layout), so the figures above are the comparison's, not the sign-off command's.
- The load matching of the ECO uses the layout tool's own extraction, not the sign-off command's.
