Run 11: release 1.2
===================

Run 11 built release 1.2 from a fresh clone of commit ``7614e4c``, with ``build/`` as an empty link, by one ``make
signoff THREADS=8 SIGNOFF_THREADS=8``. That command was given ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so the flow had built the layout (DEF SHA-256 ``6915c66b...``, the same as the working tree's at 6 and 8
threads) but nothing was signed off. On that layout ``signoff run signoff/copepodin_cal.toml -j 10 --record`` then
passed every check and wrote the record, which commit ``00c0569`` holds. The clone was brought to that commit, which
changes only ``runs/signoff.csv``, and ``make signoff THREADS=8 SIGNOFF_THREADS=12 OWN_THREADS=3`` redid no stage,
signed the layout off with ``--release`` and ran every own check. The clone has no ``../shared/lock``, so its lock
check was not applicable; ``signoff lock`` in the project's own checkout gave ``LOCK PASS`` (42 locked files, none
changed).

Cause and fix
-------------

Release 1.0 drew 1.638 mW of standard-cell power idle in mode A, 90.7% of it in clock branches and registers that no
gate stopped. Release 1.2 gates them in the RTL (plan, sections Clocks and resets and Idle power) and was judged at
each layout by ``make check-idle-power``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Idle, mode A
     - Loaded turn
   * - First 1.2 layout
     - ``clk_stream`` root gate, leaf gates on the ``u_cfg`` banks and the scheduler's round registers
     - 0.514 mW
     - 30.40 mW
   * - Second
     - leaf gate on the correlator's round state, root gates opened at once by their reset, spares and scan padding
       in the flow
     - 0.501 mW
     - 31.01 mW
   * - Run 11
     - the sinks of the always-on and sample trees placed in the clock region beside their roots
     - 0.442 mW
     - 30.84 mW

The second layout's idle power was mostly clock trees that run between rounds: the always-on, ``clk_cfg`` and sample
trees ran from the clock region at the south edge to their few registers in the north band, about 155 um, through
``BUFx12f`` and ``BUFx16f`` buffers. Placing the always-on registers, the gates' enable flops and the leaf gates of
the correlator and scheduler in the clock region took the sample tree from 70.6 to 31.8 uW. The ``clk_cfg`` tree
still crosses the die, because ``cfg_clk`` leaves at the north edge. The 7,113 delay cells on the scan connections
cost about 0.6 mW of the loaded turn, against 1.0's 31.61 mW.

Power by group
--------------

Standard-cell power in mode A at TT (uW), from ``make check-idle-power``. The 1.0 column is run 04's record.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers (1.2)
     - Idle, 1.0
     - Idle, 1.2
     - Loaded turn, 1.2
   * - ``clk_corr`` branch
     - 4,468
     - 41.1
     - 48.1
     - 18,786.8
   * - ``clk_solver`` branch
     - 4,798
     - 26.0
     - 29.7
     - 9,540.2
   * - ``clk_coefmem`` branch
     - 139
     - 0.8
     - 0.8
     - 1.4
   * - ``clk_stream`` branch (new)
     - 354
     - in the always-on branch
     - 3.3
     - 3.3
   * - ``clk_capture`` branch
     - 1,928
     - 5.6
     - 7.3
     - 1,826.7
   * - Configuration banks behind leaf gates (five)
     - 277
     - in the configuration registers
     - 3.2
     - 3.2
   * - Scheduler round registers (leaf gate)
     - 167
     - in the scheduler
     - 0.9
     - 168.4
   * - Correlator round state (leaf gate)
     - 25
     - in the always-on branch
     - 0.5
     - 97.7
   * - Root gates and their enable flops, leaf gates
     - 5
     - 6.9
     - 12.2
     - 22.3
   * - Always-on core branch
     - 24
     - 902.9
     - 160.7
     - 160.7
   * - ``clk_cfg`` divider
     - 1
     - 11.0
     - 10.6
     - 10.6
   * - Configuration registers on ``clk_cfg``
     - 13
     - 341.3
     - 70.5
     - 70.5
   * - Scheduler on the sample root
     - 14
     - 241.5
     - 31.8
     - 31.8
   * - Clock muxes and reset synchronizers
     - 29
     - 60.7
     - 58.9
     - 58.9
   * - Spare cells (42 clocked flops)
     - \-
     - \-
     - 3.2
     - 57.2
   * - Standard cells
     - 12,284
     - 1,637.7
     - 441.7
     - 30,839.6

Every gated branch and bank drew 0.0000 uW of internal and switching power over the idle window, so each gate was
closed throughout. Idle power is 1.43% of the loaded turn. Mode B, for information: 0.345 mW idle, 1.75% of its
loaded turn (19.65 mW); its idle window holds seven bus reads, which the read data bank shows (17.8 uW).

Sign-off
--------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: synth_cells=51059 die_area_um2=26161 core_area_um2=24755 cell_area_um2=9233.8 wire_length_um=3.3087e+05
            power_mw=88.667 period_ns=0.90422 setup_slack_ns=0.027063 hold_slack_ns=0.011526 timed_endpoints=78557
   SIGNOFF PASS copepodin_cal: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Release 1.0 (run 04)
   * - Setup at SS, func_A / func_B / scan_shift
     - +27.1 / +238.1 / +493.5 ps
     - +37.2 / +253.7 / +516.3 ps
   * - Hold, worst of every mode and corner
     - +11.5 ps (FF)
     - +8.4 ps
   * - Scan connections at FF, worst of every mode
     - +21.8 ps worst, none of 12,201 under +20 ps
     - +8.4 ps, 2,197 under +20 ps
   * - Cell area, wire
     - 9,233.8 um2, 330,870 um
     - 8,844 um2
   * - Die
     - 132.732 x 197.100 um (26,161 um2)
     - 132.948 x 197.640 um (26,276 um2)
   * - Power over the loaded round (sign-off)
     - 88.67 mW
     - 89.5 mW
   * - Insertion core / sample / ``clk_cfg``, ``cfg_clk`` port (SS, func_A)
     - 312.2 / 258.2 / 373.1 ps, 395.0 ps
     - 326 / 262 / 345 ps, 390 ps

Worst paths
-----------

The three worst paths of each mode at the sign-off corners (``scripts/path_classes.py --worst 3`` on the run's timing
reports):

.. code-block:: text

   func_A setup at SS: worst 3 paths
       +27.1 ps  coef_ready -> u_coef.reserved[0]$_DFFE_PP_/D  [coefficient ports and buffer]
       +27.2 ps  coef_ready -> u_coef.reserved[1]$_DFFE_PP_/D  [coefficient ports and buffer]
       +27.2 ps  coef_ready -> u_coef.coef_data[28]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_A hold at FF: worst 3 paths
       +11.9 ps  fe_sample[239] -> u_capture[7].u_capture.sample_in[15]$_DFF_P_/D  [front-end ports and capture]
       +12.0 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]
       +12.6 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
   func_A hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +31.9 ps  u_solver.final4_delay[3]$_DFF_P_/QN -> u_solver.final5_delay[3]$_DFF_P_/D  [solver]
       +33.1 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]
   func_B setup at SS: worst 3 paths
      +238.1 ps  coef_ready -> u_coef.reserved[0]$_DFFE_PP_/D  [coefficient ports and buffer]
      +238.2 ps  coef_ready -> u_coef.reserved[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +238.3 ps  coef_ready -> u_coef.coef_data[28]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_B hold at FF: worst 3 paths
       +11.5 ps  fe_sample[239] -> u_capture[7].u_capture.sample_in[15]$_DFF_P_/D  [front-end ports and capture]
       +12.0 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]
       +12.4 ps  fe_sample[57] -> u_capture[1].u_capture.sample_in[25]$_DFF_P_/D  [front-end ports and capture]
   func_B hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +31.9 ps  u_solver.final4_delay[3]$_DFF_P_/QN -> u_solver.final5_delay[3]$_DFF_P_/D  [solver]
       +33.1 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]
   scan_shift setup at SS: worst 3 paths
      +493.5 ps  u_sched.abort_toggle$_DFFE_PP_/QN -> u_corr.u_abort_sync.stage[0]$_DFF_P_/D  [crossing under a max-delay bound]
      +494.8 ps  u_cfg.rate_b$_DFFE_PP_/QN -> u_clocks.u_core_mux.sync_a[0]$_DFF_PN1_/D  [crossing under a max-delay bound]
      +557.6 ps  u_sched.abort_cause[0]$_DFFE_PP_/QN -> u_corr.late_panels[0]$_DFFE_PP_/D  [crossing under a max-delay bound]
   scan_shift hold at FF: worst 3 paths
       +12.0 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]
       +12.6 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +13.2 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   scan_shift hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +31.9 ps  u_solver.final4_delay[3]$_DFF_P_/QN -> u_solver.final5_delay[3]$_DFF_P_/D  [solver]
       +33.1 ps  u_solver.u_cordic.z[13][0]$_DFF_P_/QN -> u_solver.u_cordic.z[14][0]$_DFF_P_/D  [solver]

The worst setup path in func_A is now the ``coef_ready`` input into the coefficient buffer, whose registers moved to
``clk_stream``; the lanes' accumulators follow at +40 ps. Hold is set by CORDIC stages and the front-end inputs.

Own checks
----------

Every own check passed in the release run (``signoff: the sign-off run and every own check passed``, 3,774 s for
the whole ``make signoff`` after the record run). Lines from its log:

.. code-block:: text

   FIGURE floorplan_misses 0
   FIGURE utilization_misses 0
   FIGURE clock_tree_func_A_misses 0            (core 312.2 ps, sample 258.2 ps, clk_cfg 373.1 ps, cfg_clk 395.0 ps)
   FIGURE slvt_share_pct 4.40
   idle_power: mode A: idle standard-cell power is 0.4420 mW, limit 0.50 mW
   idle_power: mode A: standard-cell power of the loaded turn is 30.8391 mW, limit 31.61 mW
   views: 7 passed, 0 failed
   scan-hold: func_A FF: 12201 scan connections timed (0 other SI pins, fed from ports), worst +21.8 ps at
              u_solver.final2_mean[10]$_DFF_P_/SI, 0 under +20 ps
   rate_switch: PASS (4 figures)
   latency: PASS (3 figures)
   held_data: PASS (13 figures)
   scan_shift: PASS (16 chains, 12217 flops)
   rounds: PASS, 258 rounds, ROUNDS reads 2
   drain_reset: PASS, 4 resets and 4 aborts in a drain, no late response write
   gate_transparency: PASS, every register behind a gate that holds state, and every output, equal to the open copy
                      in every compared root cycle of 2 runs
   gate_cases: PASS in 9 s, compared 251 registers (34 of them memories, 120045 bits) behind 12 gates
   settings_copy: PASS in 5 s, 6 rounds (3 held) with the settings of their start
   proof: PASS, equivalent as expected          (four proofs)

The sign-off run's mutant draw left one mutant that earlier draws had not: mutant 9, the root gates opened on their
reset only through the retiming flop. After run 11 the gate-transparency check's bad input was extended by that
mutant, and the check fails on it (commit after ``00c0569``); this was run in the working tree on the same RTL, not in
the clone.

Not checked or weak
-------------------

- The lock was compared in the project's checkout, not in the clone, which has no locked copy beside it.
- The record was written by a sign-off run of its own on the clone's layout, and the release run followed on the same
  layout after the clone took the record commit.
- Idle power comes from a simulation without cell delays at TT over a 3.3 us window; glitch power and the macros'
  own power are left out.
- Mode B's scan connections are padded after routing only; after the tree they were timed in mode A, whose clocks
  reach every flop through the same trees.
