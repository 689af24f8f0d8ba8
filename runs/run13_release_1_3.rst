Run 13: release 1.3
===================

Run 13 built release 1.3 from a fresh clone of commit ``fb705b4`` placed beside the project checkout, so that the
sign-off command compared the locked copy, with ``build/`` as an empty link. It took two sign-off runs on the same
layout, because the sign-off command compares a release run with ``runs/signoff.csv`` and takes ``--record`` only in
a run of its own: first ``signoff run --record`` wrote the record (commit ``990094d``), and then, after the clone had
pulled that commit and the documents, one ``make signoff`` rebuilt nothing, ran the sign-off with ``--release`` and
every own check (73 min). Its sign-off passed 29 checks, the record among them, and failed the mutant bar (25 of 30
against 26). Its own checks failed on idle power and on one mutant proof whose cell models lacked the new divider
cells (mended in ``c29da8d``, after which ``make prove-mutants`` passed in the working tree), with the pulse limit
open. Release 1.3 is therefore not signed off::

   SIGNOFF FAIL copepodin_cal (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   signoff: failed: sign-off own-checks prove-mutants, open: check-pulse-limit

Cause and fix
-------------

Release 1.2 missed the pulse limit at every root in steady mode A (run 12). Two causes added up. The test mux's
functional arc changed with ``clk_scan`` at its scan input, which runs in the functional modes, and the root paths
were chains of non-inverting cells whose rise and fall errors added. Three attempts were built as trial layouts of
the same flow and judged by ``make duty-static`` first and the rate sweep after. Static error, falling minus rising
arrival less half the period, in ps at SS / TT / FF:

=========================================== ======================== ======================== ========================
Layout                                      Core root                Sample root              ``cfg_clk`` port
=========================================== ======================== ======================== ========================
Run 11 (1.2), ``clk_scan`` at 1             +6.51 / +3.57 / +1.88    +7.65 / +4.05 / +2.06    +16.06 / +10.57 / +7.64
Run 11 (1.2), ``clk_scan`` at 0             +2.36 / +0.62 / -0.47    +3.76 / +1.25 / -0.20    +12.12 / +7.74 / +5.33
Attempt 1, scan input held                  +1.43 / +0.02 / -0.92    +2.97 / +0.82 / -0.44    +11.43 / +7.02 / +4.70
Attempt 2, inverting pairs                  -1.79 / -1.44 / -1.47    -0.85 / -0.92 / -1.18    +12.52 / +7.80 / +5.27
Attempt 3, pairs held as drawn              -0.31 / -0.52 / -0.88    +0.01 / -0.29 / -0.78    +11.49 / +9.26 / +7.48
First release build (a21801c)               -2.97 / -2.22 / -1.94    +0.22 / -0.33 / -0.87    +13.55 / +9.14 / +6.68
Run 13 (release, fb705b4)                   -0.92 / -1.06 / -1.24    +0.20 / -0.31 / -0.84    +6.38 / +5.59 / +4.92
=========================================== ======================== ======================== ========================

Attempt 1 gated ``clk_scan`` with ``test_mode`` by an ``AND2`` before each ``AO22`` test mux. The scan level then no
longer mattered, but the non-inverting chain kept an error that changes sign between SS and FF. Attempt 2 replaced
the ``OR2`` and ``AO22`` by an ``OAI21x1`` and a ``NAND2x1p5`` test mux, with a ``NAND2`` scan gate that keeps two
inversions on the scan path, and gave the divider two ``NAND2x1p5`` after a register that holds the inverted phase.
The core root's error became nearly the same at all three corners. The timing-driven placer had resized the
divider's first ``NAND2`` to an RVT ``x1``, so attempt 3 held every root cell against resizing from the floorplan on
and tried a small driver (``INVxp33``) at the ``cfg_clk`` port. That driver took back only 2 to 3.5 ps and, in the
first release build, put the port at 432.7 ps, over the 420 ps insertion limit, so the release keeps an ``INVx3``
there.

The sign-off draw of the first release build with the ``INVx3`` (commit ``a21801c``) failed the mutant bar, 25 of 30
against 26. The survivor that release 1.2's draw did not have is the divider's lost reset (draw 15), because the
edits of the divider moved that draw. Its register then held the inverted phase and was set by the reset. The
release keeps release 1.2's divider register instead (the true phase, reset to 0) with the synthesized inverter on
its output ahead of the two ``NAND2``, which passes the divider's edges with -3.6 ps of error at SS and so halves the
``cfg_clk`` error. Note that this change was made after the mutant had survived, and that it did not remove the
mutant: the sign-off draw of run 13 again leaves it alive, 25 of 30. A register that is never reset only moves
``clk_cfg`` by one core cycle, which the locked testbench cannot see, because its bus is timed against ``cfg_clk``
itself. The own four-state check catches it: with the reset taken off the register by hand, ``make check-fourstate``
failed on 614,648 unknown samples of control outputs, on the RTL of ``a21801c`` and of ``fb705b4`` alike.

The two inverting stages cancel at the roots only to the extent that their loads allow. On the run 13 layout the core
root's ``NAND2x1p5`` test mux adds -8.28 ps at SS against +4.63 ps from the ``OAI21x1``, where the first release
build had -10.36 and +4.52 with the same cells, because the root net that the tree builder forms in each layout (the
tree's first buffers, the divider and the early registers) loads it differently. Ahead of them the port buffer, the
tree builder's first buffer and the ICG add +3.06 ps. The sample root, whose net is lighter, stays
within 0.9 ps at every corner. At the ``cfg_clk`` port the error comes after the divider:

========================================= ======= ======= =======
``cfg_clk`` stage, run 13                  SS      TT      FF
========================================= ======= ======= =======
divider register                          +0.89   +1.41   +1.49
inverter on its output                    -3.57   -2.51   -1.91
first ``NAND2x1p5``                       +4.92   +3.31   +2.58
``NAND2x1p5`` test mux                    -7.43   -4.84   -3.42
five ``clk_cfg`` tree buffers             +11.63  +8.60   +6.68
``INVx2`` and ``INVx3`` port pair         +1.10   +0.24   -0.16
output buffer                             -0.91   -0.49   -0.28
wires between the stages                  -0.25   -0.13   -0.06
total                                     +6.38   +5.59   +4.92
========================================= ======= ======= =======

The tree builder's buffers on the way to the north edge each pass the rising edge faster, by 11.6 ps together at
SS. The stages after the divider take back 6.1 ps of it, and no further pair within the insertion budget was found:
the port stands at 414.9 ps of 420 ps.

Pulses before and after
-----------------------

Shortfall against half the faster period in ps, SS / TT / FF, from ``make check-pulse-limit`` (worst over steady
mode A, steady mode B and both switch directions, and over the three scan settings):

============ ============================ ============================
Point        Run 11 (1.2)                 Run 13 (1.3)
============ ============================ ============================
Core root    6.413 / 3.483 / 2.064        0.997 / 1.142 / 1.082
Sample root  7.556 / 3.964 / 2.124        0.118 / 0.393 / 0.525
``cfg_clk``  16.875 / 11.281 / 7.769      6.391 / 5.600 / 4.570
============ ============================ ============================

On run 13 every pulse is the same with ``clk_scan`` running, held low and held high, every switch pulse equals the
steady pulse of its level, and in test mode each root and ``cfg_clk`` follow both edges of ``clk_scan``. The limit is
unmet at every point and corner. The residue stands in ``signoff/pending``, and the block is not signed off on it.
On the run 13 RTL and netlist, ``make check-rate-sweep-polarity-bad`` failed on the polarity at both roots and at
``cfg_clk`` as it must, and ``make check-pulse-limit-bad`` with the run 11 layout as the bad layout missed the limit
at both roots as it must.

Sign-off
--------

The ``--record`` run of the layout of ``fb705b4`` passed 28 checks, with the locked copy compared, and failed one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1312 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 15 (all): rtl/cal_clock_divider.sv:20: u_clocks.u_divider.divider is never reset
   SIGNOFF FAIL copepodin_cal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, faults, record

======================================= ======================== ========================
Figure                                  Run 13 (1.3)             Run 11 (1.2)
======================================= ======================== ========================
Setup, func_A / func_B / scan_shift     +35.8 / +262.5 / +438.5  +27.1 / +238.1 / +493.5
Hold, worst (FF)                        +9.8 ps                  +11.5 ps
Power, workload at TT                   89.07 mW                 88.67 mW
Static IR drop, VDD / VSS               0.86% / 0.81%            0.87% / 0.82%
Cell area                               9,261 um2                9,234 um2
Mutants, main / control draw            25 of 30 / 17 of 20      26 of 30 / 17 of 20
Coverage, lines / branches              99.05% / 97.83%          99.0% / 97.8%
======================================= ======================== ========================

Insertion delay from ``make check-clock-tree`` at SS in func_A: core root 331.4 ps (run 11: 312.2), sample root
284.3 ps (258.2), ``clk_cfg`` registers 392.2 ps (373.1) and the ``cfg_clk`` port 414.9 ps (395.0), all within
their limits of 350 and 420 ps but without release 1.2's margins. Skew is 29.0, 23.0 and 2.5 ps.

Worst paths
-----------

The three worst paths of each mode at the sign-off corners (``scripts/path_classes.py --worst 3`` on the record run's
timing reports):

.. code-block:: text

   func_A setup at SS: worst 3 paths
       +35.8 ps  u_lane[3].u_lane.sample_sum[10]$_DFF_P_/QN -> u_lane[3].u_lane.k1_high[23]$_DFF_P_/D  [correlator lanes]
       +35.9 ps  u_lane[1].u_lane.sample_sum[2]$_DFF_P_/QN -> u_lane[1].u_lane.k1_low[24]$_DFF_P_/D  [correlator lanes]
       +35.9 ps  u_lane[1].u_lane.sample_sum[2]$_DFF_P_/QN -> u_lane[1].u_lane.k1_low[23]$_DFF_P_/D  [correlator lanes]
   func_A hold at FF: worst 3 paths
        +9.8 ps  fe_sample[191] -> u_capture[5].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
       +10.1 ps  fe_sample[189] -> u_capture[5].u_capture.sample_in[29]$_DFF_P_/D  [front-end ports and capture]
       +11.0 ps  fe_sample[190] -> u_capture[5].u_capture.sample_in[30]$_DFF_P_/D  [front-end ports and capture]
   func_A hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.7 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
       +33.5 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   func_B setup at SS: worst 3 paths
      +262.5 ps  coef_ready -> u_coef.buffer_head[1]$_DFFE_PP_/D  [coefficient ports and buffer]
      +268.5 ps  coef_ready -> u_coef.coef_data[37]$_DFFE_PP_/D  [coefficient ports and buffer]
      +268.7 ps  coef_ready -> u_coef.coef_data[5]$_DFFE_PP_/D  [coefficient ports and buffer]
   func_B hold at FF: worst 3 paths
       +10.1 ps  fe_sample[191] -> u_capture[5].u_capture.sample_in[31]$_DFF_P_/D  [front-end ports and capture]
       +10.4 ps  fe_sample[189] -> u_capture[5].u_capture.sample_in[29]$_DFF_P_/D  [front-end ports and capture]
       +11.2 ps  fe_sample[190] -> u_capture[5].u_capture.sample_in[30]$_DFF_P_/D  [front-end ports and capture]
   func_B hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.7 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
       +33.5 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]
   scan_shift setup at SS: worst 3 paths
      +438.5 ps  u_clocks.u_cfg_reset.stage[1]$_DFF_PN0_/QN -> u_clocks.u_core_mux.sync_a[0]$_DFF_PN1_/D  [crossing under a max-delay bound]
      +442.6 ps  u_clocks.u_smp_reset.stage[2]$_DFF_PN0_/QN -> u_corr.u_smp_reset_sync.stage[0]$_DFF_P_/D  [crossing under a max-delay bound]
      +451.1 ps  u_sched.abort_cause[0]$_DFFE_PP_/QN -> u_corr.late_panels[2]$_DFFE_PP_/D  [crossing under a max-delay bound]
   scan_shift hold at FF: worst 3 paths
       +10.6 ps  u_cfg.pilot_base[2]$_DFFE_PP_/QN -> u_corr.tone_base[2]$_DFFE_PP_/D  [correlator lanes]
       +10.7 ps  u_cfg.pilot_base[1]$_DFFE_PP_/QN -> u_corr.tone_base[1]$_DFFE_PP_/D  [correlator lanes]
       +11.5 ps  u_solver.u_cordic.z[3][0]$_DFF_P_/QN -> u_solver.u_cordic.z[4][0]$_DFF_P_/D  [solver]
   scan_shift hold at SS: worst 3 paths
       +27.1 ps  u_clocks.u_divider.divider$_DFF_PN0_/QN -> u_clocks.u_divider.divider$_DFF_PN0_/D  [scheduler, clocks and configuration]
       +32.7 ps  u_solver.u_cordic.z[11][0]$_DFF_P_/QN -> u_solver.u_cordic.z[12][0]$_DFF_P_/D  [solver]
       +33.5 ps  u_solver.u_cordic.z[10][1]$_DFF_P_/QN -> u_solver.u_cordic.z[11][1]$_DFF_P_/D  [solver]

Own checks
----------

The release run's own checks on the same layout passed the floorplan, utilization, clock-tree, SLVT (4.4%), views
and scan-hold checks (+22.3 ps worst at FF, none of 12,201 connections under +20 ps). The idle-power check failed:

.. code-block:: text

   MISS: idle standard-cell power is 0.5729 mW, over 0.50 mW
   idle_power: FAIL, see the MISS lines

Idle power by group in mode A at TT (uW), where it moved from run 11:

=================================== ========= =========
Group                               Run 11    Run 13
=================================== ========= =========
Always-on core branch               160.7     163.7
Configuration registers on clk_cfg  70.5      117.0
Scheduler on the sample root        31.8      86.2
Clock muxes and reset synchronizers 58.9      85.8
Standard cells, idle                441.7     572.7
Standard cells, loaded turn         30,839.6  31,255.7
=================================== ========= =========

The ``clk_cfg`` tree runs from the divider's test mux, which now switches about 19 ps earlier, and the tree builder
balanced it against the core tree with more buffers (``clk_cfg`` register insertion 392.2 ps against 373.1 ps). The
sample root's branch and the clock muxes draw more in their trees and root cells: the tree builder's first buffer
behind each clock pin (``BUFx16f``) could not be taken out because the root cells are held against change. Idle power is unmet in release 1.3 and listed in ``signoff/pending``.

Not checked or weak
-------------------

- The duty figures are from ideal 50% sources. The static figures and the sweep agree within 0.1 ps at the roots.
- The core root's residue depends on the root net that the tree builder forms, so another layout of the same RTL
  can land anywhere between the two release builds (1.0 and 3.0 ps at SS).
- Macro timing rests on typical-only views with a 10% derate.
