Run 12: duty cycle of the roots on the run 11 layout
====================================================

Run 12 measured the pulse widths at the clock roots of release 1.2 before any change to the RTL. It read the run 11
layout (commit ``7614e4c``, DEF sha256 ``6915c66b...``) with the rate-switch check and the static duty report as they
stand at commit ``473cdf4``. Nothing was built. The figures below are the baseline of release 1.3.

How it was run
--------------

``make check-rate-sweep`` simulated the routed netlist with the layout's delays at SS, TT and FF, each with
``clk_scan`` running at 100 MHz, held low and held high, and ``make check-pulse-limit`` judged the pulse table.
``make duty-static`` timed the same layout in mode A at each corner with ``clk_scan`` set to 0 and to 1 by case
analysis. A stage's figure is the falling arrival minus the rising arrival at its output, less half the source
period, minus the same at its input, so a positive figure lengthens the high phase and shortens the low one.

Pulses with the scan clock running and held
-------------------------------------------

Shortest steady pulse in mode A, high / low in ps. The limits are 452.112 ps (core root), 1,017.253 ps (sample
root) and 904.224 ps (``cfg_clk`` port).

====== =========== ===================== ===================== =====================
Corner ``clk_scan`` Core root            Sample root           ``cfg_clk`` port
====== =========== ===================== ===================== =====================
SS     running     454.376 / 445.699     1020.915 / 1009.697   916.351 / 888.161
SS     low         454.376 / 449.848     1020.915 / 1013.591   916.351 / 892.097
SS     high        458.525 / 445.699     1024.809 / 1009.697   920.287 / 888.161
TT     running     452.651 / 448.629     1018.411 / 1013.289   911.970 / 892.943
TT     low         452.651 / 451.573     1018.411 / 1016.095   911.970 / 896.478
TT     high        455.595 / 448.629     1021.217 / 1013.289   914.799 / 893.649
FF     running     451.853 / 450.048     1017.136 / 1015.129   909.000 / 896.455
FF     low         451.853 / 452.371     1017.136 / 1017.370   909.000 / 899.448
FF     high        454.176 / 450.048     1019.377 / 1015.129   911.295 / 897.153
====== =========== ===================== ===================== =====================

With the scan clock running, the shortest high and the shortest low add up to less than the period, because each
phase takes the shorter of its two values at the test mux, one with ``B1`` high and one with ``B1`` low. Held low,
the two phases add up to the period exactly. At SS the core root's low phase is 4.1 ps shorter with ``B1`` high
than with ``B1`` low, so the running scan clock alone costs 4.1 ps of the 6.4 ps shortfall. With the scan clock
running the sweep also found one ``cfg_clk`` low pulse of 887.349 ps in a B to A switch against 888.161 ps steady,
where the scan clock stood at another level.

Duty error by stage
-------------------

Static figures with ``clk_scan`` at 0, in ps. The rows give each stage's own figure. The last row is the error at
the root or the port (falling minus rising arrival, less half the period), so the shortest pulse is the limit less
its magnitude.

============================ ============== ====== ====== ======
Point                        Stage          SS     TT     FF
============================ ============== ====== ====== ======
core root                    port buffer    +1.68  +0.71  +0.23
core root                    ``ICGx1``      +0.49  +0.40  +0.35
core root                    ``OR2x2``      +2.61  +1.25  +0.56
core root                    ``AO22x2``     -2.23  -1.78  -1.56
core root                    total          +2.36  +0.62  -0.47
sample root                  total          +3.76  +1.25  -0.20
``cfg_clk`` port             divider flop   +0.89  +1.42  +1.50
``cfg_clk`` port             inverter, buffer, ``AO22x2``  -3.15  -3.18  -3.17
``cfg_clk`` port             three tree buffers  +8.53  +7.12  +5.88
``cfg_clk`` port             port buffers   +6.10  +2.50  +1.09
``cfg_clk`` port             total          +12.12 +7.74  +5.33
============================ ============== ====== ====== ======

With ``clk_scan`` at 1 the ``AO22x2`` of each test mux moves by +4.15 ps (core) and +3.89 ps (sample) at SS, and
the totals become +6.51, +7.65 and +16.06 ps. The static figures agree with the sweep within 0.1 ps at the core
root (+2.36 against 452.112 - 449.848 = 2.264 ps with ``clk_scan`` low).

Two causes remain once the scan input stands still. The root paths are chains of non-inverting cells whose errors
do not cancel, and they change sign between SS and FF. At the ``cfg_clk`` port most of the error comes after the
divider, in the ``clk_cfg`` tree's buffers and in the port buffer, which drive long wires towards the north edge
with slow edges.
