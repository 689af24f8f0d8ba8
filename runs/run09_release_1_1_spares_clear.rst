Run 09: release 1.1 with the spares clear of 1.0 wire
=====================================================

Run 09 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit ``281ae42``, with ``build/``
linked to an empty folder outside the checkout. It rebuilt release 1.0 from the RTL, signed it off under its own
configuration, ran every own check on it, built the ECO on its routed database, made the ECO's views, signed the ECO
off with ``--release``, and ran every own check on the ECO layout and the comparison with 1.0. It took 138 minutes
(8,275 s), with the CI beside it for the first 13 minutes. Both sign-off runs passed. One own check failed, the
comparison of hold per endpoint, so the command ended with ``signoff: failed: check-eco-timing``. ``git status``
showed no change afterwards.

.. image:: run09_layout.png

The picture marks the 45 spare groups in red and the 2,750 delay cells in blue, over the macros in grey.

What changed since run 08
-------------------------

- In the local routing mode a spare whose signal pins lie under another net's 1.0 wire on M1 or M2 now moves, after
  legalization, to a free site within 8 rows and 80 sites where none does, the one nearest its place in the group
  (commit ``92218cc``; plan, section Routing of the changed nets; record "ECO routing trials"). 295 spares
  moved, by 5.7 um at most, and 5 spare flops found no such site. Held nets that the router released fell from 50
  to 34, and removed 1.0 wire from 460 to 448 um. The load rounds moved 666, 99, 20, 11 and 11 delay cells and
  left one launching net lighter than in 1.0.
- The floorplan and scan shift checks now also require every spare input on a tie cell of the spare's own group,
  and their bad inputs add a spare flop tied to another group's tie cell (commit ``281ae42``).
- The views in ``handoff/1.1/`` were made from this layout before the run (commit ``b3de333``), and the run
  rebuilt them equal.

The 1.0 DEF is byte for byte run 04's (SHA-256 ``bc2d6c38...``), and the ECO DEF (``a86ae783...``) is the one
built in the working tree before the run, at 6 and at 8 threads.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  frozen       8 of 8 items passed, 253 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal_eco: 31 passed; not applicable: antenna, levels, faults
   signoff: failed: check-eco-timing(build/copepodin_cal_eco)

The ECO run had ``release`` true and nothing not run; its record rows are those of run 05. Antenna is not
applicable because the kit has no antenna rules.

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
     - 5,570
   * - Not kept
     - netlist, base layers and routing layers, which cannot hold when cells are added and wires rerouted

.. list-table:: Main figures, 1.0 and 1.1 (the run 08 layout of 1.1 for comparison)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1, run 08
     - 1.1, run 09
   * - Setup at SS, func_A / func_B / scan_shift (ps)
     - +37.2 / +253.7 / +516.3
     - +36.1 / +253.3 / +516.2
     - +36.2 / +253.2 / +516.2
   * - Hold at FF, func_A / func_B / scan_shift (ps)
     - +8.4 / +8.4 / +8.4
     - +10.6 / +10.2 / +12.3
     - +10.5 / +10.2 / +12.3
   * - Hold at SS, every mode (ps)
     - +23.7
     - +26.7
     - +26.9
   * - Worst scan connection at FF, every mode (ps)
     - +8.4
     - +21.0
     - +21.0
   * - Placed cells, cell area (um2)
     - 57,093, 8,844.2
     - 60,428, 9,184.5
     - 60,428, 9,184.5
   * - Wire length (um)
     - 305,525
     - 309,784
     - 309,840
   * - Power at full load (mW), IR drop
     - 89.45, 0.86%
     - 89.68, 0.86%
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
there. On the ECO layout every own check passed except ``check-eco-timing``:

.. code-block:: text

   FIGURE scan_hold_func_A_ff_ps 21.0
   FIGURE scan_hold_misses 0
   scan: 45 spare flops off the chains, every input tied and every output open
   scan_shift: 12215 flops listed on chains, 12215 scan flops in the netlist besides 45 spare flops (585 spare cells, tied and open)
   eco-timing:   mode       corner  compared   scan  worse beyond worst change  endpoint
   eco-timing:   func_A     FF         13919  12199   2434      0        -0.18  u_solver.log2_zero$_DFF_P_/D
   eco-timing:   func_A     SS         13919  12199   2325      2        -0.55  coef_data[22]
   eco-timing:   func_B     FF         13919  12199   2437      0        -0.18  u_solver.log2_zero$_DFF_P_/D
   eco-timing:   func_B     SS         13919  12199   2327      2        -0.55  coef_data[22]
   eco-timing:   scan_shift FF         13953  12199   2415      2        -4.12  scan_out[4]
   eco-timing:   scan_shift SS         13953  12199   2249      2        -6.19  scan_out[4]
   MISS: func_A SS coef_data[22] (output hold) ends 0.55 ps below its release slack (+104.75 to +104.20 ps)
   MISS: func_A SS u_cfg.rdata[3]$_DFFE_PP_/D (hold) ends 0.52 ps below its release slack (+137.04 to +136.52 ps)
   MISS: func_B SS coef_data[22] (output hold) ends 0.55 ps below its release slack (+104.75 to +104.20 ps)
   MISS: func_B SS u_cfg.rdata[3]$_DFFE_PP_/D (hold) ends 0.52 ps below its release slack (+137.04 to +136.52 ps)
   MISS: scan_shift FF scan_out[4] (output hold) ends 4.12 ps below its release slack (+121.65 to +117.53 ps)
   MISS: scan_shift FF scan_out[3] (output hold) ends 3.98 ps below its release slack (+138.81 to +134.83 ps)
   MISS: scan_shift SS scan_out[4] (output hold) ends 6.19 ps below its release slack (+260.82 to +254.63 ps)
   MISS: scan_shift SS scan_out[3] (output hold) ends 5.91 ps below its release slack (+284.68 to +278.77 ps)
   eco-timing:   func_A      release    +37.2  ECO    +36.2  change   -1.0
   eco-timing:   func_B      release   +253.7  ECO   +253.2  change   -0.5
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
     - +10.7
   * - Scheduler, clocks and configuration
     - +12.6
     - +12.7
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
worst hold paths of each mode, from the check's log:

.. code-block:: text

   eco-timing: func_A FF: three worst hold paths of the ECO
   eco-timing:     +10.7 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +11.0 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +11.0 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
   eco-timing: func_A SS: three worst hold paths of the ECO
   eco-timing:     +27.0 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   eco-timing: func_B FF: three worst hold paths of the ECO
   eco-timing:     +10.3 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.5 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.6 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
   eco-timing: func_B SS: three worst hold paths of the ECO
   eco-timing:     +27.0 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   eco-timing: scan_shift FF: three worst hold paths of the ECO
   eco-timing:     +12.3 ps  u_capture[3].u_capture.u_ram.write_mask_pin[32]$_DFF_P_/QN -> u_capture[3].u_capture.u_ram.u_macro/wmask_in[32]  [front-end ports and capture]
   eco-timing:     +12.7 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +13.3 ps  u_capture[6].u_capture.u_ram.write_mask_pin[48]$_DFF_P_/QN -> u_capture[6].u_capture.u_ram.u_macro/wmask_in[48]  [front-end ports and capture]
   eco-timing: scan_shift SS: three worst hold paths of the ECO
   eco-timing:     +27.0 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]

Reports on the ECO against 1.0
------------------------------

The wire report ran on this run's two layouts after the run. The port reference report ran before the run, in the
working tree, on the same ECO DEF and on the parasitics of a sign-off run of the slack group alone, which are equal
to this run's apart from their date line (compared after the run):

.. code-block:: text

   wire-change: 448 um of release wire removed over 2283 nets, 24 nets losing more than 1 um
   port-reference:   func_A FF: 124 outputs, 0 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[59] -0.16: arrival -0.04, reference u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK -> u_corr.written[14]$_DFF_P_/CLK clock +0.12, credit 11.22 -> 11.22
   port-reference:     data arrival of the outputs from -0.04 (coef_data[59]) to +0.89 (coef_data[53])
   port-reference:   func_A SS: 124 outputs, 1 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[22] -0.55: arrival -0.19, reference u_corr.draining$_DFFE_PP_/CLK -> u_corr.u_twiddle_ram.read_data[63]$_DFF_P_/CLK clock +0.35, credit 20.00 -> 20.00
   port-reference:     data arrival of the outputs from -0.19 (coef_data[22]) to +1.97 (coef_data[53])
   port-reference:   func_B FF: 124 outputs, 0 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[59] -0.16: arrival -0.04, reference u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK -> u_corr.written[14]$_DFF_P_/CLK clock +0.12, credit 11.59 -> 11.60
   port-reference:     data arrival of the outputs from -0.04 (coef_data[59]) to +0.89 (coef_data[53])
   port-reference:   func_B SS: 124 outputs, 1 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[22] -0.55: arrival -0.19, reference u_corr.draining$_DFFE_PP_/CLK -> u_corr.u_twiddle_ram.read_data[63]$_DFF_P_/CLK clock +0.35, credit 20.56 -> 20.56
   port-reference:     data arrival of the outputs from -0.19 (coef_data[22]) to +1.97 (coef_data[53])
   port-reference:   scan_shift FF: 140 outputs, 2 more than 0.5 ps worse, 0 with the same reference register
   port-reference:     worst scan_out[4] -4.12: arrival +0.06, reference u_lane[0].u_lane.word_lane[9]$_DFF_P_/CLK -> u_lane[2].u_lane.term_im[33]$_DFF_P_/CLK clock -0.09, credit 19.76 -> 15.49
   port-reference:     data arrival of the outputs from -0.04 (coef_data[59]) to +0.89 (coef_data[53])
   port-reference:   scan_shift SS: 140 outputs, 2 more than 0.5 ps worse, 0 with the same reference register
   port-reference:     worst scan_out[4] -6.19: arrival +0.11, reference u_capture[5].u_capture.u_ram.read_data[57]$_DFF_P_/CLK -> u_corr.resp_wr_data[70]$_DFF_P_/CLK clock -0.23, credit 33.74 -> 27.21
   port-reference:     data arrival of the outputs from -0.20 (s_axi_bresp[0]) to +1.97 (coef_data[53])

What failed or went unchecked
-----------------------------

- The rule that no non-scan hold endpoint ends more than 0.5 ps below its 1.0 slack is unmet on 8 endpoint and
  corner pairs. ``scan_out[3]`` and ``scan_out[4]`` lose 3.98 and 4.12 ps at FF and 5.91 and 6.19 ps at SS in
  scan_shift, and ``coef_data[22]`` 0.55 ps at SS in func_A and func_B. The outputs' data arrives at most 0.04 ps
  earlier at FF and 0.20 ps at SS; their slack moves with the register that the port budgets count from, which each
  layout chooses anew (for ``scan_out[4]`` at FF the reconvergence credit fell from 19.76 to 15.49 ps). Inside
  the block ``u_cfg.rdata[3]/D`` loses 0.52 ps at SS in func_A and func_B (+136.5 ps left): its capture clock
  ``clk_cfg`` arrives 0.31 ps later, because the tie net of spare group 42 runs beside the clock divider's output
  net, and its data 0.21 ps earlier (record "ECO routing trials"). The item is listed in ``signoff/pending``.
- Five spare flops (groups 15, 19, 20, 22 and 24) still have 1.0 wire over a signal pin. The router still
  released held nets: 17 around 3 shut-in pins of delay cells and 13 named in violations in the first round, and 3
  around one shut-in pin in the second.
- The endpoint comparison times both layouts in the layout tool's session on each sign-off run's parasitics. That
  timer is more pessimistic than the sign-off command at some solver registers, so the figures above are the
  comparison's, not the sign-off command's.
- The load matching of the ECO uses the layout tool's own extraction, not the sign-off command's.
