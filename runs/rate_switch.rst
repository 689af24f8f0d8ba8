Rate switch
===========

The rate switch moves the core root between ``clk_pll_a`` and ``clk_pll_b`` and the sample root between
``clk_smp_a`` and ``clk_smp_b`` through the two glitch-free muxes in ``u_clocks``. The specification requires the
switch to complete within six cycles of the slower source and to leave no pulse at either root shorter than half the
faster period: 452.112 ps at the core root, 1,017.253 ps at the sample root and 904.224 ps at ``cfg_clk``, the core
root divided by two. This record gives the simulated switch in both directions on the layout of release 1.3 (run 13)
and of release 1.2 (run 11), and the static timing of the muxes from run 04. Each table names its run. The sweep on
the layouts of release 1.4 (run 14) and release 1.5 (run 15) is summarized in their records, Run 14: release 1.4
and Run 15: release 1.5, and in the integration notes.

How it is run
-------------

``make check-rate-sweep`` resets the block, waits for the twiddle table, takes a steady window in mode A, and then
writes ``CTRL.RATE_B`` to switch from A to B and back 24 times, with a steady window in mode B after the first switch.
Before each write the testbench moves the sources that the request does not come from, so that every offset between
the old and the new source is visited across the 24 steps. A switch is timed from the change of ``u_cfg.rate_b`` to
the first root edge that comes from the new side of the mux, in cycles of the slower source. The shortest high and
low pulse is taken at the core root, the sample root and the ``cfg_clk`` port in each window, at 1 fs resolution.
Each run ends in test mode with ``clk_scan`` running, where every edge at a root and at ``cfg_clk`` must follow the
same edge of ``clk_scan``.

The testbench runs on the RTL, on the routed netlist without delays, and on the routed netlist with the layout's
delays at SS, TT and FF, each timed view with ``clk_scan`` running at 100 MHz, held low and held high in the
functional phases. ``check-rate-sweep`` judges the switch time, the rule that no pulse during a switch is shorter
than the steady pulse of the same level, the polarity in test mode and the timing checks, and ``check-pulse-limit``
judges the limit itself.

Completion
----------

Worst switch time in cycles of the slower source over 24 steps per direction, the same for every scan setting. The
limit is 6 cycles.

============ ====== ========= ======= ======= ======= ======= =======
Direction    Root   Run       RTL     netlist SS      TT      FF
============ ====== ========= ======= ======= ======= ======= =======
A to B       core   13        4.333   4.333   4.134   4.179   4.221
A to B       sample 13        3.778   3.778   3.946   3.948   3.948
B to A       core   13        4.000   4.000   3.789   3.846   3.874
B to A       sample 13        3.250   3.250   3.482   3.399   3.337
A to B       core   11        4.333   4.333   4.127   4.173   4.217
A to B       sample 11        3.778   3.778   3.943   3.945   3.946
B to A       core   11        4.000   4.000   3.809   3.837   3.869
B to A       sample 11        3.250   3.250   3.478   3.480   3.335
============ ====== ========= ======= ======= ======= ======= =======

Shortest pulses
---------------

Shortest high / low pulse in ps over steady mode A and both switch directions. Without delays every pulse meets its
limit exactly. Mode B pulses are 220 ps or more above the limits and are left out.

========== ======== ====================== ====================== ======================
Run        View     Core root              Sample root            ``cfg_clk`` port
========== ======== ====================== ====================== ======================
13         SS       451.115 / 453.109      1017.371 / 1017.135    910.615 / 897.833
13         TT       450.970 / 453.254      1016.860 / 1017.646    909.824 / 898.624
13         FF       451.030 / 453.194      1016.728 / 1017.778    908.794 / 899.654
11         SS       454.376 / 445.699      1020.915 / 1009.697    916.351 / 887.349
11         TT       452.651 / 448.629      1018.411 / 1013.289    911.970 / 892.943
11         FF       451.853 / 450.048      1017.136 / 1015.129    909.000 / 896.455
========== ======== ====================== ====================== ======================

Run 13's figures are the same with ``clk_scan`` running, held low and held high, and every switch pulse equals the
steady pulse of its level, so ``check-rate-sweep`` passes there. Run 11's are with the scan clock running, the worst
of the three settings (run 12 has the others), and there a ``cfg_clk`` low pulse in a B to A switch at SS was 0.812
ps shorter than the steady one. The literal limit is unmet on both layouts, and ``check-pulse-limit`` fails:

============ ================================ ================================
Point        Run 13 shortfall SS / TT / FF    Run 11 shortfall SS / TT / FF
============ ================================ ================================
Core root    0.997 / 1.142 / 1.082 ps         6.413 / 3.483 / 2.064 ps
Sample root  0.118 / 0.393 / 0.525 ps         7.556 / 3.964 / 2.124 ps
``cfg_clk``  6.391 / 5.600 / 4.570 ps         16.875 / 11.281 / 7.769 ps
============ ================================ ================================

The causes, stage by stage, are in the records of run 12 and run 13.

Test mode
---------

In test mode each root follows ``clk_scan`` with both edges, in every view and setting of run 13. At SS the core root
rises 59.8 ps after ``clk_scan`` and falls 58.5 ps after it, the sample root 56.1 and 55.7 ps, and ``cfg_clk`` 254.6
and 265.0 ps. ``make check-rate-sweep-polarity-bad`` forces the inverted scan clock onto the three points, and the
check then finds all ten edges of each out of order.

Timing checks in the timed runs
-------------------------------

With the layout's delays the simulator reports every setup and hold check that fails instead of making a register
unknown. The check allows them only before ``rst_n`` rises, from the unknown start state, and at the first stage of a
synchronizer on an asynchronous crossing. No other register saw a failing check in run 11 or run 13.

Static timing of the muxes (run 04)
-----------------------------------

``make rate-switch-timing RATE_TIMING_FROM=<run 04 sign-off folder>`` reads the timing facts of the run 04 sign-off
for every mode at the SS, TT and FF corners. Each synchronizer bound is the ``set_max_delay -ignore_clock_latency``
of one destination period into a mux's first stage, from the request (``u_cfg.rate_b`` and the ``clk_cfg`` reset
stage) or from the other side's enable. The last row is the bound of the four mux enables into ``u_mux_state_sync``
on the core root. The bounds carry no clock latency, so their slack is the same in every mode.

Worst slack in ps under each synchronizer bound:

============================== ======== ========= ========= =========
Bound                          Limit    SS        TT        FF
============================== ======== ========= ========= =========
Core mux, side A               904.2    +517.4    +622.7    +679.5
Core mux, side B               1356.3   +959.7    +1071.3   +1130.5
Sample mux, side A             2034.5   +1647.1   +1752.7   +1809.6
Sample mux, side B             4069.0   +3704.3   +3805.8   +3859.4
Mux enables to the core root   904.2    +705.1    +773.2    +811.3
============================== ======== ========= ========= =========

Setup and hold slack in ps at the enable (``ENA``) of each clock gate. In func_A the B side of each mux gate is held
off by case analysis and in func_B the A side, so those cells show no path (-). In scan_shift both sides are timed.

================== ================= ================= ================= ==================
Gate               func_A SS         func_A FF         func_B SS         scan_shift SS
================== ================= ================= ================= ==================
Core mux A         +718.1 / +104.3   +798.8 / +47.5    -                 +718.1 / +104.3
Core mux B         -                 -                 +1151.3 / +110.5  +1151.3 / +110.5
Sample mux A       +1811.6 / +107.6  +1894.3 / +48.7   -                 +1811.6 / +107.6
Sample mux B       -                 -                 +3781.1 / +112.1  +3781.1 / +112.1
``clk_corr``       +737.3 / +85.5    +812.1 / +32.1    +1175.9 / +85.5   +9560.2 / +85.5
``clk_solver``     +724.3 / +98.0    +802.2 / +44.7    +1162.9 / +98.0   +9547.2 / +98.0
``clk_coefmem``    +746.7 / +66.8    +819.9 / +20.9    +1185.2 / +66.8   +9569.6 / +66.8
``clk_capture``    +1794.2 / +122.2  +1888.6 / +52.7   +3767.7 / +122.2  +9520.7 / +122.2
================== ================= ================= ================= ==================

The target prints the full table, with TT in every mode and FF in func_B and scan_shift as well. Its smallest setup
slack is the one shown for func_A SS, and its smallest hold slack is +20.9 ps at the ``clk_coefmem`` gate at FF. The worst bound path, from the sign-off's
func_A SS report:

::

  Startpoint: u_clocks.u_cfg_reset.stage[1]$_DFF_PN0_
  Endpoint: u_clocks.u_core_mux.sync_a[0]$_DFF_PN1_
  Path Group: path delay
                                        0.3588   data arrival time
                              0.9042    0.9042   max_delay
                             -0.0281    0.8762   library setup time
                                        0.5174   slack (MET)

What was not run
----------------

- The sources are ideal, with exactly 50% duty and no jitter. The duty-cycle figures above hold only for such sources.
- The requests were made with the block idle. A request during a round, which the block refuses, is not part of the
  sweep.
- Test mode is entered with the functional sources stopped, so a change of ``test_mode`` under running sources is not
  simulated, and the polarity check watches the roots and the ``cfg_clk`` port, not the register clock pins.
- The timed runs use the layout's one parasitics file at every corner, not a separate extraction per corner, and the
  typical view takes the late values of an SDF written with the TT Liberty.
- The simulator could not keep the negative setup and hold limits of the scan flops exactly and applied looser checks
  there. The judged figures are root and ``cfg_clk`` edges, which do not depend on those checks.
- The static timing of the muxes is from run 04 and was not repeated; ``rate-switch-timing`` only tabulates a sign-off
  run.
