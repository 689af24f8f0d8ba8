Run 15: release 1.5
===================

Run 15 built release 1.5 from a fresh clone of commit ``8a5d187`` placed beside the project checkout, with
``build/`` as an empty link. As for release 1.4, two sign-off runs read the same layout: ``signoff run --record``
wrote the record (commit ``390d7fd``), and then the clone pulled the main line at ``8813526`` and one ``make signoff``
rebuilt nothing, ran the sign-off with ``--release`` and every own check (52 min)::

   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: OPEN, the sign-off run and every other own check passed; not signed off on: check-pulse-limit (listed in signoff/pending, each within its listed figures)

Release 1.5 is therefore not signed off, on the pulse limit alone.

The layout is identical to the trial layout on which the clock structure was chosen (same DEF and netlist), so the
trial's figures below are those of the release.

Cause
-----

Release 1.4's layout drew 0.617 mW idle in mode A, against 0.573 mW for release 1.3, and its sample root's shortest
pulse was 0.641 ps short at SS, against 0.118 ps. Its RTL change touches no clock path. Three things in the clock
structure did it:

- Two spare flops in the north band took an ungated root, ``spare_g39`` on ``clk_core`` and ``spare_g20`` on
  ``clk_smp``, because the register nearest to each was on a leaf gate, whose input was taken instead. Each
  always-on tree then ran from the clock region at the south edge to the north band. The core tree climbed to
  mid-die and came back down to its 42 south sinks, and its first buffers were ``BUFx12f`` and ``BUFx16f`` where
  ``BUFx4`` serve. Release 1.3's layout had its ``clk_smp`` spare there too, and release 1.2's its ``clk_core`` one.
- The sample root's test mux drove the tree builder's first buffer, a ``BUFx12f`` in run 14, and the test mux passes
  its two edges less evenly the heavier its load (-7.94 ps of error at SS against -7.06 ps with a ``BUFx4``).
- The tree builder's ``BUFx16f`` behind each clock pin stayed, because the repair step does not remove a buffer
  that drives cells held against change, and the root cells are. That cost about 26 uW between rounds in releases
  1.3 and 1.4 alike.

Fix
---

The flow now keeps a spare flop that lies farther than 15 um from the clock region off the ungated roots: it takes
the root gate of the next register (commit ``3409858``). Each root test mux drives a ``BUFx2`` placed beside it,
with the tree built behind it, and the divider stays on the core test mux's output. The pin buffers are removed with
the root cells' hold lifted for that step, and the divider's output inverter is an ``INVx5`` (commit ``8a5d187``).
The RTL is that of release 1.4.

Each step was judged on a trial layout of the full flow, by ``make duty-static`` and ``make check-idle-power``, and
the last two by the rate sweep as well. Shortfall against half the faster period in ps at SS / TT / FF, from the
sweep, or the static error (falling minus rising arrival) where the sweep was not run:

=========================================== ========== ===================== ===================== =====================
Layout                                      Idle (mW)  Core root             Sample root           ``cfg_clk`` port
=========================================== ========== ===================== ===================== =====================
Run 14                                      0.617      0.791 / 1.046 / 0.947 0.641 / 0.925 / 0.900 6.233 / 4.971 / 3.730
Trial 1: spare rule                         0.487      0.318 / 0.729 / 0.868 0.250 / 0.351 / 0.516 5.838 / 4.966 / 3.892
Trial 2: and no pin buffers (static error)  0.461      -1.73 / -1.16 / -1.08 -1.20 / -0.83 / -0.89 +5.89 / +4.98 / +4.14
Trial 3: and root buffers, INVx5            0.438      0.101 / 0.219 / 0.186 0.039 / 0.185 / 0.152 6.022 / 4.490 / 3.056
Trial 4 (release): divider on the test mux  0.453      0.463 / 0.411 / 0.308 0.094 / 0.239 / 0.202 5.962 / 4.593 / 3.156
=========================================== ========== ===================== ===================== =====================

Without the pin buffer the roots lose a stage that passed the rising edge faster, so trial 2 is worse at every root.
The fixed ``BUFx2`` is a lighter load than the tree builder ever gave the test mux, and it brings the roots within
0.5 ps. In trial 3 the divider took its clock behind the ``BUFx2``, whose 36 ps of delay put the ``cfg_clk`` port at
413.9 ps against the 420 ps limit, so the release joins the divider to the test mux's output. That adds the
divider's clock pin to the core test mux's load and costs the core root 0.1 to 0.35 ps. Two trials with an
``INVxp33`` port driver (after the pin and root buffers) came out at +7.1 / +5.8 / +5.0 ps of static error at
``cfg_clk``, a worse ``clk_cfg`` tree than either trial above, and were dropped, as was a trial that placed the
``clk_cfg`` reset synchronizer outside the clock region (+7.8 ps). A trial with ``NAND2x2`` test muxes left both
roots 0.9 to 1.3 ps short of an even duty cycle at every corner, and was dropped too, though its ``clk_cfg`` tree
gave only +3.5 / +3.9 / +3.7 ps at ``cfg_clk``. ``cfg_clk`` depends on the tree that the tree builder forms for
``clk_cfg``, whose static error at SS ranged from +3.5 to +7.8 ps across the trials. On a given tree the
``INVx5`` takes 0.17 / 0.35 / 0.45 ps off it (trial 1 timed with each inverter size).

Listed misses
-------------

The own checks compared each figure with its target alone, so release 1.4 passed as open with both misses worse
than release 1.3 had listed them. Each row of ``signoff/pending`` now lists its figures, and ``check-idle-power`` and
``check-pulse-limit`` fail where a figure is over its row (commit ``166d95e``). On the layout of run 14, against
release 1.3's rows (``tests/listed/release_1_3.pending``), both fail as they must:

.. code-block:: text

   MISS: WORSE THAN LISTED: idle standard-cell power is 0.6165 mW, over the 0.573 mW listed in tests/listed/release_1_3.pending
   pulse_limit: MISS: WORSE THAN LISTED: sample root at slow, 0.6405 ps short, more than the 0.118 ps listed for SS in tests/listed/release_1_3.pending
   pulse_limit: MISS: WORSE THAN LISTED: sample root at typ, 0.9245 ps short, more than the 0.393 ps listed for TT in tests/listed/release_1_3.pending
   pulse_limit: MISS: WORSE THAN LISTED: sample root at fast, 0.8995 ps short, more than the 0.525 ps listed for FF in tests/listed/release_1_3.pending

The first line is from a full ``check-idle-power`` run on the layout of run 14. Against release 1.4's own figures
(``tests/listed/release_1_4.pending``) that layout lies within its rows.

Sign-off
--------

The ``--record`` run of the layout of ``8a5d187`` passed 29 checks in 24 minutes, with the locked copy compared:

.. code-block:: text

   SIGNOFF PASS copepodin_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================= ======================== ========================
Figure                                  Run 15 (1.5)             Run 14 (1.4)
======================================= ======================== ========================
Setup, func_A / func_B / scan_shift     +34.9 / +248.0 / +483.8  +32.1 / +246.0 / +455.1
Hold, worst (FF)                        +10.8 ps                 +9.0 ps
Power, workload at TT                   88.66 mW                 88.73 mW
Static IR drop, VDD / VSS               0.86% / 0.81%            0.86% / 0.81%
Cell area                               9,283 um2                9,245 um2
Synthesized cells                       50,915                   50,915
Mutants, main / control draw            26 of 30 / 17 of 20      26 of 30 / 17 of 20
Coverage, lines / branches              99.06% / 97.83%          99.06% / 97.83%
======================================= ======================== ========================

Insertion delay from ``make check-clock-tree`` at SS in func_A: core root 305.7 ps (run 14: 330.8), sample root
265.0 ps (273.6), ``clk_cfg`` registers 358.8 ps (387.9) and the ``cfg_clk`` port 372.2 ps (401.6), within their
limits of 350 and 420 ps. Skew is 31.0, 19.0 and 4.4 ps.

Worst paths
-----------

The three worst paths of each mode at the sign-off corners (``scripts/path_classes.py --worst 3`` on the record
run's timing reports):

.. code-block:: text

   func_A setup at SS: worst 3 paths
      +34.9 ps  coef_ready -> u_coef.buffer_head[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +39.0 ps  u_lane[0].u_lane.twiddle_dmc[2]$_DFF_P_/QN -> u_lane[0].u_lane.k2_low[19]$_DFF_P_/D  [correlator lanes]
      +42.6 ps  u_lane[0].u_lane.twiddle_dmc[2]$_DFF_P_/QN -> u_lane[0].u_lane.k2_low[21]$_DFF_P_/D  [correlator lanes]
   func_A hold at FF: worst 3 paths
      +10.8 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +11.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]
      +11.6 ps  fe_sample[63] -> u_capture[1].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   func_A hold at SS: worst 3 paths
      +28.3 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
      +30.7 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +31.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]
   func_B setup at SS: worst 3 paths
      +248.0 ps  coef_ready -> u_coef.buffer_head[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +256.4 ps  coef_ready -> u_coef.reserved[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +257.0 ps  coef_ready -> u_coef.reserved[2]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_B hold at FF: worst 3 paths
      +10.8 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +11.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]
      +11.8 ps  fe_sample[63] -> u_capture[1].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
   func_B hold at SS: worst 3 paths
      +28.3 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
      +30.7 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +31.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]
   scan_shift setup at SS: worst 3 paths
      +483.8 ps  u_sched.abort_toggle$_DFFE_PP_/QN -> u_corr.u_abort_sync.stage[0]$_DFF_P_/D  [crossing under a max-delay bound]
      +512.2 ps  u_cfg.rate_b$_DFFE_PP_/QN -> u_clocks.u_core_mux.sync_a[0]$_DFF_PN1_/D  [crossing under a max-delay bound]
      +544.1 ps  u_sched.abort_cause[0]$_DFFE_PP_/QN -> u_corr.late_panels[2]$_DFFE_PP_/D  [crossing under a max-delay bound]
   scan_shift hold at FF: worst 3 paths
      +10.8 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +11.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]
      +12.1 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
   scan_shift hold at SS: worst 3 paths
      +28.3 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
      +30.7 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
      +31.3 ps  u_solver.u_cordic.z[7][0]$_DFF_P_/QN -> u_solver.u_cordic.z[8][0]$_DFF_P_/D  [solver]

Own checks
----------

The release run's own checks on the same layout passed the floorplan, utilization (56.75%), clock-tree, SLVT (4.6%),
idle-power, views and scan-hold checks (+22.0 ps worst at FF, none of 12,202 connections under +20 ps), every
simulation check with the rate sweep, and the three mutant proofs. The pulse limit stayed open, every miss within
its row:

.. code-block:: text

   idle_power: mode A: idle standard-cell power is 0.4528 mW, limit 0.50 mW
   idle_power: mode A: standard-cell power of the loaded turn is 30.8256 mW, limit 31.61 mW
   pulse_limit: sample root at slow, 0.0935 ps short, within the 0.094 ps listed for SS
   pulse_limit: WITHIN LISTED FIGURES: every miss within the row check-pulse-limit

Idle power by group in mode A at TT (uW):

=================================== ========= ========= =========
Group                               Run 13    Run 14    Run 15
=================================== ========= ========= =========
Always-on core branch               163.7     214.9     128.0
Configuration registers on clk_cfg  117.0     108.9     108.8
Scheduler on the sample root        86.2      91.3      31.7
Clock muxes and reset synchronizers 85.8      85.8      61.4
Standard cells, idle                572.7     616.3     452.6
Standard cells, loaded turn         31,255.7  30,893.5  30,825.6
=================================== ========= ========= =========

The always-on core branch's tree is 95.1 uW of its 128.0 uW (run 14: 181.9). Leakage is 100.9 uW of the idle
figure (run 14: 92.4), from the cells that timing repair chose.

Shortfall against half the faster period in ps, SS / TT / FF, from ``make check-pulse-limit`` (worst over steady
mode A, steady mode B and both switch directions, and over the three scan settings):

============ ============================ ============================ ============================
Point        Run 13 (1.3)                 Run 14 (1.4)                 Run 15 (1.5)
============ ============================ ============================ ============================
Core root    0.997 / 1.142 / 1.082        0.791 / 1.046 / 0.947        0.463 / 0.411 / 0.308
Sample root  0.118 / 0.393 / 0.525        0.641 / 0.925 / 0.900        0.094 / 0.239 / 0.202
``cfg_clk``  6.391 / 5.600 / 4.570        6.233 / 4.971 / 3.730        5.962 / 4.593 / 3.156
============ ============================ ============================ ============================

The rate sweep's worst switch is 4.33 cycles of the slower source on the RTL and the routed netlist, and 4.20 with
the layout's delays.

Not checked, or weak
--------------------

- The ``cfg_clk`` figure depends on the ``clk_cfg`` tree, which the tree builder forms anew in each layout; across
  the ten trial layouts of this release its static error at SS ranged from +3.5 to +7.8 ps. Only the listed
  comparison guards it.
- ``check-floorplan`` does not judge the spare flops' distance from the clock region, only their leaf-gate rule.
- The flow's search for forwarded clock ports counts any register input, so it also moves the cells of 100 data
  outputs (README); the netlist is not changed by it.
- The weaknesses that release 1.4 listed for the sample-reset mend stand: the testbench resets at one phase, a
  late release is not tested through a reset, and the report needs the sample clock during the reset.
