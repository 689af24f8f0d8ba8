Run 08: release 1.1 with the routing held in place
==================================================

Run 08 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit ``1fac932``, with ``build/``
linked to an empty folder outside the checkout. It rebuilt release 1.0 from the RTL, signed it off under its own
configuration, ran every own check on it, built the ECO on its routed database, made the ECO's views, signed the ECO
off with ``--release``, and ran every own check on the ECO layout and the comparison with 1.0. It took
150 minutes, with another sign-off run and the CI beside it for part of the time. Both sign-off runs passed.
One own check failed, the comparison of hold per endpoint, so the command ended with ``signoff: failed:
check-eco-timing``.

.. image:: run08_layout.png

The picture marks the 45 spare groups in red and the 2,750 delay cells in blue, over the macros in grey.

What changed since run 07
-------------------------

The ECO has the same cells in the same places; only its routing changed (plan, section Routing of the changed nets;
record "ECO routing trials"). Runs 06 and 07 let the router work on the whole database, which moved 2,920 um of 1.0
wire. From commit ``6e3d09c`` on, ``make eco`` routes in the ``local`` mode: every round runs in a scratch session
with every unchanged net held as special wiring, each launching net keeps its 1.0 wire, fixed for the router except
at the old scan input and over new cells (``eco/fix_kept.py``, commit ``a3afde5``), and a held net that the router
must release gets its own wire back to be repaired in place. The load rounds moved 665, 98, 20, 12 and 11 delay
cells and left one launching net lighter than in 1.0. The ECO removed 460 um of 1.0 wire (``make eco-wire-change``).
The 1.0 DEF is byte for byte run 04's (SHA-256 ``bc2d6c38...``), and the ECO DEF (``1e89749b...``) is the one built
in the working tree before the run.

Sign-off
--------

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       8 of 8 items passed, 319 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal_eco: 31 passed; not applicable: antenna, levels, faults
   signoff: failed: check-eco-timing(build/copepodin_cal_eco)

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
     - 5,584
   * - Not kept
     - netlist, base layers and routing layers, which cannot hold when cells are added and wires rerouted

.. list-table:: Main figures, 1.0 and 1.1 (first build of 1.1 from run 06 for comparison)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1, first build
     - 1.1
   * - Setup at SS, func_A / func_B / scan_shift (ps)
     - +37.2 / +253.7 / +516.3
     - +36.3 / +253.7 / +516.3
     - +36.1 / +253.3 / +516.2
   * - Hold at FF, func_A / func_B / scan_shift (ps)
     - +8.4 / +8.4 / +8.4
     - +10.7 / +10.2 / +12.3
     - +10.6 / +10.2 / +12.3
   * - Hold at SS, every mode (ps)
     - +23.7
     - +26.7
     - +26.7
   * - Worst scan connection at FF, every mode (ps)
     - +8.4
     - +21.0
     - +21.0
   * - Placed cells, cell area (um2), utilization
     - 57,093, 8,844.2, 57.8%
     - 60,428, 9,184.5, 59.2%
     - 60,428, 9,184.5, 59.2%
   * - Wire length (um)
     - 305,525
     - 309,884
     - 309,784
   * - Power at full load (mW), IR drop
     - 89.45, 0.86%
     - 89.69, 0.86%
     - 89.68, 0.86%
   * - Idle power, mode A (% of full load)
     - 5.18
     - 5.14
     - 5.14
   * - SLVT share
     - 3.37%
     - 3.18%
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
   eco-timing:   func_A     FF         13919  12199   2582     66        -2.04  coef_data[59]
   eco-timing:   func_A     SS         13919  12199   2469      1        -0.56  u_solver.final4_delay[13]$_DFF_P_/D
   eco-timing:   func_B     FF         13919  12199   2584     66        -2.04  coef_data[59]
   eco-timing:   func_B     SS         13919  12199   2468      1        -0.56  u_solver.final4_delay[13]$_DFF_P_/D
   eco-timing:   scan_shift FF         13953  12199   2398      2        -4.11  scan_out[4]
   eco-timing:   scan_shift SS         13953  12199   2447      1        -0.56  u_solver.final4_delay[13]$_DFF_P_/D
   eco-timing:   func_A      release    +37.2  ECO    +36.1  change   -1.0
   eco-timing:   func_B      release   +253.7  ECO   +253.3  change   -0.3
   eco-timing:   scan_shift  release   +516.3  ECO   +516.2  change   -0.2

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
     - +10.6
   * - Scheduler, clocks and configuration
     - +12.6
     - +12.6
   * - Solver
     - +13.7
     - +13.7
   * - Correlator lanes
     - +15.6
     - +15.6
   * - Coefficient ports and buffer (estimate, macro pin)
     - +18.5
     - +18.5
   * - AXI ports against ``cfg_clk``
     - +49.0
     - +49.1
   * - SRAM macro to its read register (estimate)
     - +170.6
     - +170.6

No class ends below its 1.0 worst in any mode or corner, and no mode's setup is more than 2 ps worse. The three
worst hold paths of each mode are in the check's log:

.. code-block:: text

   eco-timing: func_A FF: three worst hold paths of the ECO
   eco-timing:     +10.6 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.9 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.9 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
   eco-timing: func_A SS: three worst hold paths of the ECO
   eco-timing:     +26.8 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   eco-timing: func_B FF: three worst hold paths of the ECO
   eco-timing:     +10.2 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.5 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.5 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
   eco-timing: func_B SS: three worst hold paths of the ECO
   eco-timing:     +26.8 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   eco-timing: scan_shift FF: three worst hold paths of the ECO
   eco-timing:     +12.3 ps  u_capture[3].u_capture.u_ram.write_mask_pin[32]$_DFF_P_/QN -> u_capture[3].u_capture.u_ram.u_macro/wmask_in[32]  [front-end ports and capture]
   eco-timing:     +12.6 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +13.3 ps  u_capture[6].u_capture.u_ram.write_mask_pin[48]$_DFF_P_/QN -> u_capture[6].u_capture.u_ram.u_macro/wmask_in[48]  [front-end ports and capture]
   eco-timing: scan_shift SS: three worst hold paths of the ECO
   eco-timing:     +26.8 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]

Reports on the ECO against 1.0
------------------------------

The port reference report (``make eco-port-reference``) and the wire report (``make eco-wire-change``) ran on this
run's two layouts and sign-off parasitics after the run:

.. code-block:: text

   port-reference:   func_A FF: 124 outputs, 66 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[59] -2.04: arrival -0.03, reference u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK -> u_solver.log1_lead[0]$_DFF_P_/CLK clock -0.50, credit 11.22 -> 8.71
   port-reference:     data arrival of the outputs from -0.03 (coef_data[59]) to +0.90 (coef_data[53])
   port-reference:   func_A SS: 124 outputs, 0 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[22] -0.38: arrival -0.11, reference u_corr.draining$_DFFE_PP_/CLK -> u_corr.g_count[7].u_count_sync.stage[0][5]$_DFF_P_/CLK clock +0.27, credit 20.00 -> 20.00
   port-reference:     data arrival of the outputs from -0.20 (s_axi_bresp[0]) to +1.99 (coef_data[53])
   port-reference:   func_B FF: 124 outputs, 66 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[59] -2.04: arrival -0.03, reference u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK -> u_solver.log1_lead[0]$_DFF_P_/CLK clock -0.50, credit 11.59 -> 9.08
   port-reference:     data arrival of the outputs from -0.03 (coef_data[59]) to +0.90 (coef_data[53])
   port-reference:   func_B SS: 124 outputs, 0 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[22] -0.38: arrival -0.11, reference u_corr.draining$_DFFE_PP_/CLK -> u_corr.g_count[7].u_count_sync.stage[0][5]$_DFF_P_/CLK clock +0.27, credit 20.56 -> 20.56
   port-reference:     data arrival of the outputs from -0.20 (s_axi_bresp[0]) to +1.99 (coef_data[53])
   port-reference:   scan_shift FF: 140 outputs, 2 more than 0.5 ps worse, 0 with the same reference register
   port-reference:     worst scan_out[4] -4.11: arrival +0.07, reference u_lane[0].u_lane.word_lane[9]$_DFF_P_/CLK -> u_lane[2].u_lane.result_im[16]$_DFFE_PP_/CLK clock -0.09, credit 19.76 -> 15.49
   port-reference:     data arrival of the outputs from -0.03 (coef_data[59]) to +0.90 (coef_data[53])
   port-reference:   scan_shift SS: 140 outputs, 0 more than 0.5 ps worse, 0 with the same reference register
   port-reference:     worst s_axi_bresp[0] -0.24: arrival -0.20, reference u_capture[5].u_capture.u_ram.read_data[57]$_DFF_P_/CLK -> u_capture[5].u_capture.u_ram.read_data[15]$_DFF_P_/CLK clock +0.04, credit 3.24 -> 3.24
   port-reference:     data arrival of the outputs from -0.20 (s_axi_bresp[0]) to +1.99 (coef_data[53])
   wire-change: 460 um of release wire removed over 2297 nets, 26 nets losing more than 1 um
   wire-change:       2.07 um  _005463_
   wire-change:       2.07 um  _008142_
   wire-change:       1.88 um  _007111_

What failed or went unchecked
-----------------------------

- The rule that no non-scan hold endpoint ends more than 0.5 ps below its 1.0 slack is unmet. At FF the 66
  coefficient outputs lose up to 2.04 ps in func_A and in func_B, and ``scan_out[3]`` and ``scan_out[4]`` lose 3.96
  and 4.11 ps in scan_shift. Their data arrives at most 0.03 ps earlier than in 1.0; their budgets count from the
  register nearest the mean clock arrival, which each layout chooses anew, and in this layout that register shares
  less of the clock tree with them. No routing can hold that choice (record "ECO routing trials"). Inside the block
  one endpoint, ``u_solver.final4_delay[13]/D``, loses 0.56 ps at SS in every mode (+129.1 ps left): its full-adder
  driver's output net is one of the held nets that the router released for a violation, and came out 0.045 fF
  lighter. The item is listed in ``signoff/pending``.
- The endpoint comparison times both layouts in the layout tool's session on each sign-off run's parasitics. That
  timer is more pessimistic than the sign-off command at some solver registers (README, section Own checks on a
  layout), so the figures above are the comparison's, not the sign-off command's.
- The load matching of the ECO uses the layout tool's own extraction, not the sign-off command's.
