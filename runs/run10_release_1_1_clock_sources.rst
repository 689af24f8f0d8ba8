Run 10: release 1.1 with the spares kept off the clock sources
==============================================================

Run 10 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a fresh clone of commit ``345837a``, with ``build/``
linked to an empty folder outside the checkout. It rebuilt release 1.0 from the RTL, signed it off under its own
configuration, ran every own check on it, built the ECO on its routed database, made the ECO's views, signed the ECO
off with ``--release``, and ran every own check on the ECO layout and the comparison with 1.0. It took 160 minutes (9,578 s).
Both sign-off runs passed. One own check failed, the comparison of hold per endpoint, so the command ended with
``signoff: failed: check-eco-timing``; every endpoint it names is an output port. ``git status`` showed no change
afterwards.

.. image:: run10_layout.png

The picture marks the 45 spare groups in red and the 2,750 delay cells in blue, over the macros in grey.

What changed since run 09
-------------------------

- In the local routing mode no spare group is placed, and no spare is moved clear of 1.0 wire, within 1 um of a
  clock source cell: the 17 cells on the nets that lead to a clock net's driver without being clock nets themselves
  (the clock divider, the inverter and buffer after it, the test multiplexers and their select) and on the clock
  nets that a port drives (commit ``6e44253``; plan, section Spare cells; record "ECO routing trials"). Spare group
  42, which stood beside the divider in run 09 and whose tie net delayed ``clk_cfg`` by 0.31 ps at SS, moves from
  (70.2, 11.9) to (70.2, 9.7) um. ``spare_g20_ao22_0``, beside the forwarded clock's buffer, now stays under 1.0
  wire; 294 spares moved clear of it. The router released 33 held nets (34 in run 09).
- The port reference report now also ranks each clock's registers by their distance from the mean clock arrival
  (commit ``912344d``, made after the run and run on this run's layouts).
- The views in ``handoff/1.1/`` were made from this layout before the run (commit ``345837a``), and the run rebuilt
  them equal.

The 1.0 DEF is byte for byte run 04's (SHA-256 ``bc2d6c38...``), and the ECO DEF (``18a18460...``) is the one built
in the working tree before the run, at 6 and at 8 threads.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 5 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  frozen       8 of 8 items passed, 300 s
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

.. list-table:: Main figures, 1.0 and 1.1 (the run 09 layout of 1.1 for comparison)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1, run 09
     - 1.1, run 10
   * - Setup at SS, func_A / func_B / scan_shift (ps)
     - +37.2 / +253.7 / +516.3
     - +36.2 / +253.2 / +516.2
     - +36.2 / +253.9 / +516.2
   * - Hold at FF, func_A / func_B / scan_shift (ps)
     - +8.4 / +8.4 / +8.4
     - +10.5 / +10.2 / +12.3
     - +10.5 / +10.2 / +12.3
   * - Hold at SS, every mode (ps)
     - +23.7
     - +26.9
     - +26.7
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
     - 309,840
     - 309,842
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
   eco-timing:   func_A     FF         13919  12199   2512     66        -2.11  coef_data[59]
   eco-timing:   func_A     SS         13919  12199   2391     66        -4.69  coef_data[22]
   eco-timing:   func_B     FF         13919  12199   2510     66        -2.11  coef_data[59]
   eco-timing:   func_B     SS         13919  12199   2390     66        -4.69  coef_data[22]
   eco-timing:   scan_shift FF         13953  12199   2727      0        -0.18  u_solver.log2_zero$_DFF_P_/D
   eco-timing:   scan_shift SS         13953  12199   2302      2        -6.19  scan_out[4]
   MISS: func_A FF coef_data[59] (output hold) ends 2.11 ps below its release slack (+53.60 to +51.49 ps)
   MISS: func_A FF 56 more endpoints below their release slack
   MISS: func_A SS coef_data[22] (output hold) ends 4.69 ps below its release slack (+104.75 to +100.06 ps)
   MISS: func_A SS 56 more endpoints below their release slack
   MISS: scan_shift SS scan_out[4] (output hold) ends 6.19 ps below its release slack (+260.82 to +254.63 ps)
   MISS: scan_shift SS scan_out[3] (output hold) ends 5.91 ps below its release slack (+284.68 to +278.77 ps)
   eco-timing:   func_A      release    +37.2  ECO    +36.2  change   -1.0
   eco-timing:   func_B      release   +253.7  ECO   +253.9  change   +0.3
   eco-timing:   scan_shift  release   +516.3  ECO   +516.2  change   -0.2
   FIGURE eco_timing_misses 266

The excerpt keeps the first miss of each group in func_A and scan_shift; func_B's groups read the same as
func_A's, and the log names ten misses per mode and corner and counts the rest. All 266 are output ports: 66 in each functional mode at each corner (``coef_data``, ``coef_valid``,
``coef_last``) and two in scan_shift at SS. Inside the block the largest loss is 0.36 ps, at data input 22 of
``u_capture[1].u_capture.u_ram.u_macro`` at SS, and ``u_cfg.rdata[3]/D``, which lost 0.52 ps in run 09, loses
0.25 ps (read from the check's tables of both layouts by a one-off script, not kept).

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
worst hold paths of each mode, from the check's log:

.. code-block:: text

   eco-timing: func_A FF: three worst hold paths of the ECO
   eco-timing:     +10.7 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +11.0 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +11.0 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
   eco-timing: func_A SS: three worst hold paths of the ECO
   eco-timing:     +26.8 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   eco-timing:     +35.1 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   eco-timing:     +36.5 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   eco-timing: func_B FF: three worst hold paths of the ECO
   eco-timing:     +10.3 ps  fe_sample[255] -> u_capture[7].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.5 ps  fe_sample[220] -> u_capture[6].u_capture.sample_in[28]$_DFF_P_/D  [front-end ports and capture]
   eco-timing:     +10.6 ps  fe_sample[233] -> u_capture[7].u_capture.sample_in[9]$_DFF_P_/D  [front-end ports and capture]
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

Both reports ran after the run, from the working tree at commit ``912344d`` (which adds the ranking), on this run's
two layouts and sign-off parasitics:

.. code-block:: text

   wire-change: 448 um of release wire removed over 2283 nets, 24 nets losing more than 1 um
   port-reference:   func_A FF: 124 outputs, 66 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[59] -2.11: arrival -0.04, reference u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK -> u_solver.final1_gain[2]$_DFF_P_/CLK clock -0.44, credit 11.22 -> 8.71
   port-reference:   func_A SS: 124 outputs, 66 more than 0.5 ps worse, 42 with the same reference register
   port-reference:     worst coef_data[22] -4.69: arrival -0.19, reference u_corr.draining$_DFFE_PP_/CLK -> u_solver.u_resp_upper.wdata_q[26]$_DFF_P_/CLK clock -0.16, credit 20.00 -> 15.34
   port-reference:     data arrival of the outputs from -0.19 (coef_data[22]) to +1.97 (coef_data[53])
   port-reference:   scan_shift FF: 140 outputs, 0 more than 0.5 ps worse, 0 with the same reference register
   port-reference:   scan_shift SS: 140 outputs, 2 more than 0.5 ps worse, 0 with the same reference register
   port-reference:     worst scan_out[4] -6.19: arrival +0.12, reference u_capture[5].u_capture.u_ram.read_data[57]$_DFF_P_/CLK -> u_corr.resp_wr_data[70]$_DFF_P_/CLK clock -0.22, credit 33.74 -> 27.21
   port-reference:   release func_A FF clk_pll_a: 9834 registers, nearest u_lane[0].u_lane.k1_high[13]$_DFF_P_/CLK at 0.0013, next +0.0015 further, fifth at 0.0052
   port-reference:   release func_A SS clk_pll_a: 9834 registers, nearest u_corr.draining$_DFFE_PP_/CLK at 0.0009, next +0.0005 further, fifth at 0.0026
   port-reference:   release scan_shift FF clk_scan: 12239 registers, nearest u_lane[0].u_lane.word_lane[9]$_DFF_P_/CLK at 0.0003, next +0.0014 further, fifth at 0.0024
   port-reference:   release scan_shift SS clk_scan: 12239 registers, nearest u_capture[5].u_capture.u_ram.read_data[57]$_DFF_P_/CLK at 0.0017, next +0.0001 further, fifth at 0.0148
   port-reference:   eco func_A FF clk_pll_a: 9834 registers, nearest u_solver.final1_gain[2]$_DFF_P_/CLK at 0.0013, next +0.0004 further, fifth at 0.0030
   port-reference:   eco func_A SS clk_pll_a: 9834 registers, nearest u_solver.u_resp_upper.wdata_q[26]$_DFF_P_/CLK at 0.0002, next +0.0003 further, fifth at 0.0032

Over every clock with more than two registers, in every mode and corner
of release 1.0, the register that the budgets chose and the next one lie 0.0001 to 0.0036 ps apart (the full
report in the check's folder of the layout); the five nearest lie within 0.0148 ps of the mean.

What failed or went unchecked
-----------------------------

- The rule that no non-scan hold endpoint ends more than 0.5 ps below its 1.0 slack is unmet on 266 endpoint, mode
  and corner triples, all at output ports. The 66 coefficient outputs lose up to 2.11 ps at FF and 4.69 ps at SS
  in func_A and func_B, and ``scan_out[3]`` and ``scan_out[4]`` 5.91 and 6.19 ps at SS in scan_shift. The outputs'
  data arrives at most 0.04 ps earlier at FF and 0.19 ps at SS; their slack moves with the register that the port
  budgets count from, which each layout chooses anew (for ``coef_data[22]`` at SS the reconvergence credit fell from
  20.00 to 15.34 ps). The item is listed in ``signoff/pending``. Run 09's layout, with the same delay cells and
  group 42 beside the divider, lost only 0.55 ps at the coefficient outputs at SS and nothing at FF: its reference
  registers happened to share more of the outputs' clock path.
- Six spare flops (groups 9, 15, 19, 20, 22 and 24) and ``spare_g20_ao22_0`` still have 1.0 wire over a signal pin
  (run 09's record counted five flops and missed group 9's). The router still released held nets: 17 around 3
  shut-in pins and 13 named in violations in the first round, and 3 around one shut-in pin in the second.
- The endpoint comparison times both layouts in the layout tool's session on each sign-off run's parasitics. That
  timer is more pessimistic than the sign-off command at some solver registers, so the figures above are the
  comparison's, not the sign-off command's.
- The load matching of the ECO uses the layout tool's own extraction, not the sign-off command's.
- The capacitance of the clock divider's nets (0.359 fF for its output net in both layouts' sign-off extraction,
  0.396 fF in run 09's ECO) comes from a one-off comparison of the two extractions whose script is not kept.
