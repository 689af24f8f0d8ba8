Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_THREADS=8`` in the clone of run 04,
brought to commit ``fa6ce8a``. The layout stages found their inputs unchanged and kept the build, whose routed DEF
is byte for byte run 04's (SHA-256 ``bc2d6c38...``). An earlier release run on commit ``376c4eb`` had rebuilt every
stage from the RTL, because a file that synthesis reads had changed, and came out with the same DEF and the same
verdict. The sign-off command applied its release bars with the test list that now holds ``longest``, both
``stalls`` runs and ``crossings``, and every own check ran after it, the mutant proofs included. The command took
36 minutes. It ended in ``SIGNOFF PASS`` with nothing open, and every own check passed.

.. code-block:: text

   signoff 1.6d: copepodin_cal (block, asap7)
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        72 of 72 items passed, 241 s
   PASS  bench        19 of 19 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS copepodin_cal: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: sign-off run and own checks passed (own-checks checks prove-mutants)

The report of the run gives ``"verdict": "PASS"``, ``"release": true`` and an empty list of checks not run.

Own checks
----------

.. code-block:: text

   FIGURE floorplan_misses 0
   FIGURE utilization_misses 0
   FIGURE clock_tree_func_A_misses 0
   FIGURE clock_tree_func_B_misses 0
   FIGURE slvt_share_pct 3.37
   FIGURE idle_power_pct 5.18
   FIGURE idle_power_b_pct 5.42
   views: 7 passed, 0 failed
   fourstate: PASS (3 figures)
   rate_switch: PASS (4 figures)
   rate_sweep: PASS
   latency: PASS (3 figures)
   held_data: PASS (13 figures)
   scan_shift: PASS (16 chains, 12215 flops)
   rounds: PASS, 258 rounds, ROUNDS reads 2
   proof: sby -f estimate_walk.sby in build/proofs/estimate_low_other, limit 900 s
   proof: PASS, equivalent as expected
   proof: sby -f start_seen.sby history in build/proofs/start_seen, limit 900 s
   proof: PASS, equivalent as expected
   proof: sby -f start_seen.sby outputs in build/proofs/start_seen, limit 900 s
   proof: PASS, equivalent as expected

Hand-off views read back
------------------------

``make check-views`` read the committed LEF and the Liberty model of each mode and corner into a small chip top in
the layout tool, and timed every budgeted port against the interface budgets from the clock arrival at its
reference register on the netlist view:

.. code-block:: text

   views: abstract outline 132.948 x 197.640 um
   views: abstract 496 signal pins, west 280, east 67, north 108, south 41
   views: abstract VDD on M9, 12 straps, VSS on M9, 12 straps
   views: abstract blocks M1 M2 M3 M4 M5 M6 M7 M8 M9 over the whole outline
   views: func_A slow summary, 436 ports timed, worst setup slack +41.7 ps (coef_ready), worst hold slack +52.2 ps (fe_sample[172]), 0 misses
   views: func_A fast summary, 436 ports timed, worst setup slack +221.9 ps (coef_ready), worst hold slack +10.4 ps (fe_sample[233]), 0 misses
   views: func_B slow summary, 436 ports timed, worst setup slack +253.6 ps (coef_ready), worst hold slack +51.5 ps (fe_sample[172]), 0 misses
   views: func_B fast summary, 436 ports timed, worst setup slack +434.0 ps (coef_ready), worst hold slack +10.0 ps (fe_sample[233]), 0 misses
   views: scan_shift slow held constant by the mode, so not timed: scan_en=1, test_mode=1
   views: scan_shift slow summary, 468 ports timed, worst setup slack +4004.0 ps (s_axi_araddr[10]), worst hold slack +90.7 ps (coef_ready), 0 misses
   views: scan_shift fast summary, 468 ports timed, worst setup slack +4345.1 ps (s_axi_araddr[10]), worst hold slack +30.0 ps (s_axi_rdata[9]), 0 misses
   views: 7 passed, 0 failed

Against run 04
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Release run
   * - Verdict
     - PASS, 30 passed
     - PASS with ``--release``, 30 passed
   * - Items of the bench and gate-simulation checks
     - 15, 16
     - 19, 24
   * - Longest round (core cycles)
     - 35,194
     - 35,864 (``GUARD`` and ``TURNAROUND`` 255 in mode B)
   * - Mutants caught, main / control draw
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20, and the other three killed or proved by own checks
   * - Setup slack at SS, func_A (ps)
     - +37.2
     - +37.2
   * - Hold slack at FF (ps)
     - +8.4
     - +8.4
   * - Own check targets run by ``make signoff``
     - 10
     - 14, with the rate sweep, the views read-back, the 258-round run and the mutant proofs

Not checked, or only partly
---------------------------

The rate sweep prints every steady root pulse that is under half the faster period as ``UNDER LIMIT``. With the
layout's delays and ideal 50% sources, the steady low phase at the slow corner is 6.7 ps short at the core root,
7.0 ps at the sample root and 12.0 ps at ``cfg_clk``. No pulse during a switch is shorter than the steady pulse of
the same level, which is what the check holds the switch to (the record of the rate switch gives the reasoning).
The surviving control-draw mutants were not analysed. On a copy of the RTL with one synchronizer stage fewer on
buffer 7's Gray count, only one of the six rounds of ``crossings`` fails, so that check depends on a narrow phase.
The figures through the SRAM macros remain estimates, as in run 04.
