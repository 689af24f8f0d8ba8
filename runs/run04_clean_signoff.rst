Run 04: clean sign-off from one command
=======================================

Run 04 is the first sign-off that one command made from a fresh clone. The clone of commit ``4ca8e5e`` had
``build/`` linked to an empty folder outside the checkout, and ``make signoff THREADS=8 SIGNOFF_THREADS=8`` rebuilt
every result from committed files: synthesis, floorplan, scan, placement, clock tree, routing, GDS, the hand-off
views, the full sign-off run without ``--record``, and every own check. The whole command took 31 minutes (flow and
views 2 minutes, sign-off 18, own checks 11). It ended in ``SIGNOFF PASS`` with 30 checks passed and 4 not
applicable, and every own check passed.

.. image:: run04_layout.png

Changes since run 03
--------------------

Nothing in the RTL, the constraints or the flow changed, so the layout is the one of run 03. The record check, which
run 03 could not judge because it wrote ``signoff.csv``, passed on all 20 figures, so the build repeats on a new
machine within the 2% that it allows (every figure in the table below is equal to run 03's to the digits shown).
Three things are new in the run itself:

- The die-area goal of the outline (at most 26,276 um2) is part of the limits, and the goals check judges it.
- The LEF, the Liberty models and the SDC files committed under ``handoff/`` are compared with the views of the
  fresh build (the rebuilt check, 10 items).
- ``make signoff`` pins the sign-off thread count, runs every own check even after a failure, and ends with the
  list of what failed.

.. code-block:: text

   signoff 1.6d: copepodin_cal (block, asap7)
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        72 of 72 items passed, 364 s
   PASS  clocks       27 of 27 items passed, 881 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks ended with these lines:

.. code-block:: text

   FIGURE floorplan_misses 0
   FIGURE starting_utilization_pct 51.87
   FIGURE utilization_misses 0
   FIGURE core_insertion_func_A_ps 326.3
   FIGURE core_skew_func_A_ps 43.8
   FIGURE cfg_clk_port_func_A_ps 389.6
   FIGURE clock_tree_func_A_misses 0
   FIGURE clock_tree_func_B_misses 0
   FIGURE slvt_share_pct 3.37
   FIGURE idle_power_pct 5.18
   fourstate: PASS (3 figures)
   rate_switch: PASS (4 figures)
   latency: PASS (3 figures)
   held_data: PASS (13 figures)
   scan_shift: PASS (16 chains, 12215 flops)
   signoff: sign-off run and own checks passed (own-checks checks)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Verdict
     - PASS, 28 passed, 6 not applicable
     - PASS, 30 passed, 4 not applicable
   * - Checks judged anew
     - none
     - rebuilt (10 items), goals with the die area, record (20 figures)
   * - Setup slack at SS, func_A / func_B / scan_shift (ps)
     - +37.2 / +253.7 / +516.3
     - +37.2 / +253.7 / +516.3
   * - Hold slack at FF / SS (ps)
     - +8.4 / +23.7
     - +8.4 / +23.7
   * - Die area (um2)
     - 26,275.8
     - 26,275.8
   * - Placed cells, cell area (um2)
     - 57,093, 8,844.2
     - 57,093, 8,844.2
   * - Power at full load (mW, macros as specified)
     - 89.45
     - 89.45
   * - Static IR drop, worst rail (%)
     - 0.86
     - 0.86
   * - Idle power, mode A (% of full load)
     - 5.18
     - 5.18
   * - How it was run
     - flow, sign-off and own checks by hand
     - one ``make signoff`` from a fresh clone

Worst paths
-----------

The lists come from ``scripts/path_classes.py`` on the run's timing reports. Each path gives its slack, start and
end point and its largest stage delays. Every mode has one clock for the core, so the clocks named are the launch
and capture clocks of that mode.

.. list-table:: Setup at the slow corner, worst slack of each class
   :header-rows: 1

   * - Class
     - func_A
     - func_B
     - scan_shift
   * - Correlator lanes (twiddle into the complex multiply)
     - +37.2
     - +475.7
     - +8,860.1
   * - Coefficient ports and buffer
     - +42.0
     - +253.7
     - +4,332.0
   * - Solver
     - +95.2
     - +533.8
     - +8,918.2
   * - AXI ports against ``cfg_clk``
     - +115.9
     - +495.7
     - +4,013.9
   * - Scan (lockup latch into the CORDIC)
     - +181.7
     - +393.3
     - +4,234.5
   * - Crossings under their max-delay bounds
     - +297.5
     - +516.3
     - +516.3
   * - SRAM read into its read register (estimate)
     - +518.0
     - +956.6
     - +9,340.9

The three worst setup paths of each mode are these (slacks in ps):

.. code-block:: text

   func_A      +37.2  u_lane[2].twiddle_dmc[9] -> u_lane[2].k2_high[21]   XOR2x2 80.9, SDFHx2 clk-Q 67.2, INVx1 57.9
               +40.2  u_lane[1].twiddle_c[13]  -> u_lane[1].k1_high[20]   SDFHx2 clk-Q 87.0, INVx1 78.5, XNOR2x2 65.6
               +40.4  u_lane[1].twiddle_c[13]  -> u_lane[1].k1_high[21]   same stages
   func_B     +253.7  coef_ready -> u_coef.output_count[6]                OR2x2 58.5, BUFx5 53.2, XOR2x2 49.8
              +261.4  coef_ready -> u_coef.reserved[1]                    OA21x2 65.1, BUFx5 55.7, AO32x1 49.0
              +263.7  coef_ready -> u_coef.coef_data[16]                  OR2x4 56.4, BUFx6f 53.2, BUFx16f 46.2
   scan_shift +516.3  u_clocks.u_smp_reset.stage[2] -> u_corr.u_smp_reset_sync.stage[0]   (max-delay bound)
              +517.4  u_clocks.u_cfg_reset.stage[1] -> u_clocks.u_core_mux.sync_a[0]      (max-delay bound)
              +549.7  u_sched.abort_cause[0] -> u_corr.late_panels[0]                    (max-delay bound)

Hold is the same in the three modes, because they share the tree and the scan connections:

.. code-block:: text

   FF  +8.4  u_capture[0].u_ram.read_data[52] -> u_capture[0].u_ram.read_data[47]/SI   clk-Q 38.3
       +9.1  u_solver.est1_phase[0][0] -> u_solver.est2_residual[0][8]/SI             clk-Q 25.5
       +9.1  u_lane[2].word_lane[98] -> u_capture[6].u_ram.read_data[39]/SI           clk-Q 36.3
   SS +23.7  u_corr.g_count[6].u_count_sync.stage[1][6] -> g_count[1].stage[0][7]/SI  clk-Q 52.7
      +23.7  u_corr.g_count[1].u_count_sync.stage[1][6] -> g_count[6].stage[0][2]/SI  clk-Q 53.1
      +24.2  u_corr.g_count[6].u_count_sync.stage[1][7] -> g_count[6].stage[0][4]/SI  clk-Q 53.4

.. list-table:: Hold, worst slack of each class in func_A (ps)
   :header-rows: 1

   * - Class
     - FF
     - SS
   * - Scan (direct Q to SI)
     - +8.4
     - +23.7
   * - Front-end ports and capture (``fe_sample`` into ``sample_in``)
     - +10.6
     - +51.1
   * - Clocks (the divider's own loop)
     - +12.6
     - +26.7
   * - Solver (CORDIC stage to stage)
     - +13.7
     - +35.1
   * - SRAM read into a correlator accumulator (capture read register into the lane)
     - +15.6
     - +48.7
   * - Coefficient buffer (write data into the macro, estimate)
     - +18.5
     - +51.0
   * - AXI ports against ``cfg_clk``
     - +49.0
     - +122.9
   * - SRAM read into its read register (estimate)
     - +170.6
     - +152.9

What limits the margins
-----------------------

The +37.2 ps of func_A is the complex multiply of a correlator lane. A twiddle register launches through its scan
flop (SDFH, 67 to 87 ps clock to output at SS), an inverter, and the XOR and XNOR partial-product stages of the
three-multiplier form into ``k1_high`` and ``k2_high``, in one 904 ps core cycle. Only standard cells lie on these
paths and on the worst paths of every other mode, so their slacks are not estimates. The first path that touches a
macro is the read of a response memory into its read register, at +518 ps in func_A. That figure rests on the
typical-only view of the macro with a 10% derate and is an estimate. So are the hold slacks into the macro pins
(+18.5 ps at the coefficient memory, +12.3 ps at a capture memory's write mask in scan_shift).

The +8.4 ps hold at FF is a scan connection from one flop's output straight to the next flop's scan input, with
only the clock to output delay (38 ps) on the data path. The two flops hang on different leaf buffers of the
correlator's gated tree. The capture leaf drives 31 pins and 45 fF against the launch leaf's 30 pins and 15 fF, so
the capture clock arrives 37 ps later before pessimism removal and 13 ps after it. With 8 ps of uncertainty and
8.7 ps of hold time, 8.4 ps remain. The flow repairs hold with a 10 ps margin on the global-route estimate, and the
detailed wires and the sign-off extraction took 1.6 ps of that margin on these connections.

For more margin, the next run would do the following:

- Repair hold once more after detailed routing, on the extracted wires and as an ECO, with delay cells on scan
  inputs only, so the scan connections keep their 10 ps margin without touching functional paths.
- Split the lane's multiply after the partial products (one more register stage in the lane, which the round's
  cycle budget can absorb) or launch the twiddle operands from SLVT flops. The SLVT share is 3.4% against its
  limit of 28%, so the second costs little.
- Reduce the logic that ``coef_ready`` drives ahead of the coefficient buffer's registers (the output count and
  the data enables), which would lift the +42.0 ps of func_A.

Not checked by this run
-----------------------

The macros' timing and power rest on typical-only views with a 10% derate, so slacks through them, power and IR
drop are estimates. The DRC deck ran on 56 of the die's 280 windows (the sign-off command draws them) and 38,008
markers in rules that stock blocks also break were not judged. The equivalence of the routed netlist with the RTL
rests, for 500 of its 38,416 compare points, on 20,000 random cycles. Seven mutants of the main draw survived (four in
the full draw and three in the control draw), within the limits. The testbench work on them is recorded in the
release record.
