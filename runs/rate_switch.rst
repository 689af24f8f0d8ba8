Rate switch on the run 04 layout
================================

The rate switch moves the core root between ``clk_pll_a`` and ``clk_pll_b`` and the sample root between
``clk_smp_a`` and ``clk_smp_b`` through the two glitch-free muxes in ``u_clocks``. The specification requires the
switch to complete within six cycles of the slower source and to leave no pulse at either root shorter than half the
faster period. This record gives the simulated switch in both directions and the static timing of the muxes. All
layout figures are from run 04, the clean ``make signoff`` of commit 4ca8e5e, whose layout is identical to the run
03 layout of 692554c. Run 04 ended in SIGNOFF PASS.

How it was run
--------------

``make check-rate-sweep`` resets the block, waits for the twiddle table, and then writes ``CTRL.RATE_B`` to switch from A to
B and back 24 times. Before each write the testbench moves the sources that the request does not come from, so that
their next edge falls a further 1/24 of their own period after the ``cfg_clk`` edge that launches the write. The
request is launched from the old core source, so the new core source is stepped across its full period against it.
This visits every offset between the two core sources, in steps of 56.5 ps (``clk_pll_b``) and 37.7 ps
(``clk_pll_a``). The new sample source is stepped in the same way and the old one with a stride of 7/24, which
also visits every offset in 24 steps. A switch is timed from the change of ``u_cfg.rate_b`` to the first root edge
that comes from the new side of the mux, in cycles of the slower source (``clk_pll_b`` for the core root and
``clk_smp_b`` for the sample root). The shortest high and low pulse is recorded at the core root, the sample root and
``cfg_clk`` over each direction, and every root edge is checked to come from the selected side alone.

The same testbench ran on four views:

======= ============================================================= ===============================================
View    Design                                                        Delays
======= ============================================================= ===============================================
rtl     RTL with the kit's cell models in the clock wrappers           Zero delay
netlist Routed netlist ``6_final.v`` with the kit's cell models        Zero delay (cell timing off)
slow    Routed netlist ``6_final.v`` with the kit's cell models        SDF of the layout, slow Liberty, max values
fast    Routed netlist ``6_final.v`` with the kit's cell models        SDF of the layout, fast Liberty, min values
======= ============================================================= ===============================================

The SDF is written from ``6_final.def`` and ``6_final.spef`` with the corner's Liberty, so both corners use the
layout's one parasitics file. At both corners all 57,076 cells matched and every cell delay and timing check was
annotated, with 162,565 of the 162,706 wire delays and none unresolved (the annotation summaries stand with the tool
notes). The four views take 57 s together on one
simulation thread. ``make check-rate-sweep-bad`` replaces the core mux by a plain mux at the first request in each
view, and each view then fails on a core root high pulse of 0 to 365 ps at the request.

Completion
----------

Cycles of the slower source from the request to the first edge of the new source, over 24 steps per direction. The
limit is 6 cycles.

============ ========= ================ ================ ================ ================
Direction    View      Core worst       Core typical     Sample worst     Sample typical
============ ========= ================ ================ ================ ================
A to B       rtl       4.33             3.88             3.78             3.24
A to B       netlist   4.33             3.88             3.78             3.24
A to B       slow      4.13             3.67             3.95             3.36
A to B       fast      4.22             3.76             3.78             3.28
B to A       rtl       4.00             3.69             3.25             2.79
B to A       netlist   4.00             3.69             3.25             2.79
B to A       slow      3.81             3.50             3.48             2.88
B to A       fast      3.87             3.57             3.34             2.82
============ ========= ================ ================ ================ ================

Typical is the median of the 24 steps. ``STATUS.RATE_ACTIVE`` followed within 3.79 cycles of ``clk_smp_b`` in every
step. The worst case, 4.33 cycles on the RTL from A to B, is 1.67 cycles inside the limit.

Shortest pulses
---------------

Shortest high and low pulse in ps over each direction, with the same figure in steady mode A before the first switch.
The limits are half the faster period: 452.1 ps at the core root (``clk_pll_a``), 1,017.3 ps at the sample root
(``clk_smp_a``) and 904.2 ps at ``cfg_clk``, which is the core root divided by two.

========= ============ ================ ================ ================
View      Direction    Core high / low  Sample high/low  cfg_clk high/low
========= ============ ================ ================ ================
rtl       steady A     452.1 / 452.1    1017.3 / 1017.3  904.2 / 904.2
rtl       A to B       452.1 / 452.1    1017.3 / 1017.3  904.2 / 904.2
rtl       B to A       452.1 / 452.1    1017.3 / 1017.3  904.2 / 904.2
netlist   all three    452.1 / 452.1    1017.3 / 1017.3  904.2 / 904.2
slow      steady A     454.8 / 445.4    1020.1 / 1010.3  912.2 / 892.2
slow      A to B       454.8 / 445.4    1020.1 / 1010.3  912.2 / 892.2
slow      B to A       454.8 / 445.4    1020.1 / 1010.3  912.2 / 891.4
fast      steady A     451.9 / 450.0    1017.0 / 1015.2  907.4 / 898.7
fast      A to B       451.9 / 450.0    1017.0 / 1015.2  907.4 / 898.7
fast      B to A       451.9 / 450.0    1017.0 / 1015.2  907.4 / 898.7
========= ============ ================ ================ ================

Without delays the switch leaves no pulse shorter than the limits. With the layout's delays the low phase at every
point is already shorter than the limit in steady mode A, before any switch, because the cells of the root path
rise and fall at different speeds while the testbench drives the sources at exactly 50% duty. At the slow corner the
core root low phase is 445.4 ps, 6.7 ps (1.5%) under the limit, the sample root 7.0 ps under and ``cfg_clk`` 12.0 ps
under. At the fast corner the high phases of both roots are also 0.2 and 0.3 ps under. The check therefore holds each switch pulse to the shorter of its limit and the steady pulse of the same level,
less 1 ps, and it fails if a steady pulse is more than 2% under its limit. In that reading the switch passes at
every step. In the literal reading the pulse limit is unmet on the layout at both corners by the root path's duty
cycle, and the check prints each such figure as ``UNDER LIMIT``. Note also that at the slow corner the B to A switch
gave one ``cfg_clk`` low phase of 891.4 ps, 0.8 ps shorter than the steady one, which the 1 ps margin lets through.

::

  rate_sweep: A to B step  1/24, request after edges of clk_pll_a 0.000, clk_pll_b 0.667, clk_smp_a 0.778, clk_smp_b 0.889 cycles; core root 4.33, sample root 3.11, RATE_ACTIVE 3.11 cycles
  rate_sweep: A to B over 24 steps, core root worst 4.13 typical 3.67, sample root worst 3.94 typical 3.36 cycles
  rate_sweep: slow: UNDER LIMIT, core low pulse of 445.4 ps in steady mode A, 6.7 ps short of 452.1 ps (duty cycle of the root path, judged against the steady pulse)

Timing checks in the timed runs
-------------------------------

With the layout's delays the simulator reports every setup and hold check that fails instead of making a register
unknown. The check allows them only before ``rst_n`` rises (1,118 at the slow corner and 1,916 at the fast, from the
unknown start state) and at the first stage of a synchronizer on an asynchronous crossing. At the slow corner there
were two hits each at ``u_core_mux.sync_a[0]``, ``u_core_mux.sync_b[0]``, ``u_mux_state_sync.stage[0][3]`` and
``u_corr.u_smp_reset_sync.stage[0]``, and at the fast corner two at ``u_core_mux.sync_a[0]``. No other register saw
a failing check.

Static timing of the muxes
--------------------------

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

Before and after
----------------

================================ ================================ ==============================================
Figure                           ``check-rate-switch``            ``check-rate-sweep``
================================ ================================ ==============================================
Views                            RTL                              RTL, netlist, slow and fast corner with SDF
Requests per direction           6, phases from random idle gaps  24, stepped across a full source period
Worst completion, A to B         4.04 cycles                      4.33 (RTL), 4.13 (slow), 4.22 (fast)
Worst completion, B to A         3.96 cycles                      4.00 (RTL), 3.81 (slow), 3.87 (fast)
Shortest core root pulse         452.1 ps                         452.1 (RTL), 445.4 (slow), 450.0 (fast)
================================ ================================ ==============================================

What was not run
----------------

- The sources are ideal, with exactly 50% duty and no jitter. The duty-cycle figures above hold only for such sources.
- The requests were made with the block idle. A request during a round, which the block refuses, is not part of the
  sweep.
- ``test_mode`` and the scan clock path of the test muxes were held off in the sweep.
- The timed runs use the layout's one parasitics file at both corners, not a separate extraction per corner.
- The simulator could not keep the negative setup and hold limits of the 12,215 scan flops exactly and applied looser
  checks there. The judged figures are root and ``cfg_clk`` edges, which do not depend on those checks, but a timing
  fault at a scan flop could pass unseen in these runs.
- The static timing above is read from the sign-off reports. ``rate-switch-timing`` is not part of ``make checks``,
  because it only tabulates the sign-off run.
