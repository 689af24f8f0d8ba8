Hand-off views read back (run 04)
=================================

The committed views in ``handoff/`` were read back as a chip team would read them, with ``make check-views`` on the
layout of run 04 (commit 4ca8e5e, identical to the signed-off layout of run 03 from commit 692554c). Each view in
``handoff/`` was first found byte for byte equal to the one that run 04's ``make views`` wrote.

The check reads the abstract with the kit's LEF and holds its pins, supplies and obstructions to the floorplan. For
each mode and corner it then measures the clock arrival at every reference register of the constraints view on the
netlist view with the SPEF, instantiates the block in a small top, links the Liberty model to the abstract and
times every budgeted port against the interface specification's budget, counted from that arrival. It prints the
following lines (port group lines are in ``build/views-read/read/*.log``).

.. code-block:: text

   views: abstract outline 132.948 x 197.640 um
   views: abstract 496 signal pins, west 280, east 67, north 108, south 41
   views: abstract VDD on M9, 12 straps, VSS on M9, 12 straps
   views: abstract blocks M1 M2 M3 M4 M5 M6 M7 M8 M9 over the whole outline
   views: func_A slow summary, 436 ports timed, worst setup slack +41.8 ps (coef_ready), worst hold slack +52.1 ps (fe_sample[172]), 0 misses
   views: func_A fast summary, 436 ports timed, worst setup slack +221.9 ps (coef_ready), worst hold slack +10.4 ps (fe_sample[233]), 0 misses
   views: func_B slow summary, 436 ports timed, worst setup slack +253.6 ps (coef_ready), worst hold slack +51.5 ps (fe_sample[172]), 0 misses
   views: func_B fast summary, 436 ports timed, worst setup slack +434.0 ps (coef_ready), worst hold slack +10.0 ps (fe_sample[233]), 0 misses
   MISS: scan_shift slow reference register u_solver.coef1_y[0]$_DFF_P_/CLK sees no rising clock edge, only a falling one at 5215.4 to 5262.1 ps
   MISS: scan_shift fast reference register u_solver.coef1_y[0]$_DFF_P_/CLK sees no rising clock edge, only a falling one at 5144.9 to 5174.4 ps
   views: 5 passed, 2 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - Abstract
     - pass
     -
     -
   * - func_A slow
     - pass, 436 ports
     - +41.8 (``coef_ready``)
     - +52.1
   * - func_A fast
     - pass, 436 ports
     - +221.9
     - +10.4 (``fe_sample[233]``)
   * - func_B slow
     - pass, 436 ports
     - +253.6
     - +51.5
   * - func_B fast
     - pass, 436 ports
     - +434.0
     - +10.0 (``fe_sample[233]``)
   * - scan_shift slow
     - fail, model not timed
     -
     -
   * - scan_shift fast
     - fail, model not timed
     -
     -

Of the 496 signal pins, the 42 clock, reset, test and scan pins carry no port budget in the functional modes, and
the 18 AXI write data and strobe bits that reach no register carry no arc, so 436 ports are timed. The slacks of
``coef_ready`` and ``fe_sample`` rest on the typical-only SRAM views in part and are estimates.

The scan_shift miss
-------------------

The scan_shift constraints view counts every port budget from the clock pin of ``u_solver.coef1_y[0]``, a register
behind the solver's root clock gate. With ``test_mode`` and ``scan_en`` held at 1, the timer reaches that pin only
with the falling edge of ``clk_scan`` (5,215 to 5,262 ps at the slow corner) and gives no rising arrival. A capture
register behind the sample gate showed the same, while a register on the ungated sample branch
(``u_sched.turnaround_set[37]``) saw the rising edge at 178 to 206 ps. A path report to the scan input of
``u_solver.coef1_y[0]`` in this mode found no path.

Tracing the clock net back from that register on the netlist view located the break at the gate itself:

.. code-block:: text

   u_clocks.u_solver_gate.u_icg/GCLK ICGx1_ASAP7_75t_SL rise -INF fall 5078.775879
      in u_clocks.u_solver_gate.u_icg/SE rise -INF fall -INF
      in u_clocks.u_solver_gate.u_icg/CLK rise 48.628929 fall 5055.297363

The kit's ``ICGx1`` model gives its output as the state function ``CLK & IQ`` of an internal latch, and its
falling arcs carry conditions that hold when ``SE`` is 1. With ``SE`` held at 1 by case analysis, the timer passes
the falling edge from ``CLK`` to ``GCLK`` and drops the rising one. In the functional modes ``SE`` is held at 0 and
both edges pass. The check counts both scan_shift sessions as failed rather than guess a rising arrival, so
``make check-views`` ends with code 1 and the scan-shift port budgets of the models are unjudged.

This is also a possible weakness of the scan-shift timing of run 04 as a whole, because the gated branches hold
most of the chains' flops. Sign-off of run 04 reported a scan_shift setup slack of 516 ps at the slow corner, and
the scan-shift simulation passed 96 bits through every chain on the routed netlist, but the flops behind the gates
may not have been timed on the rising scan clock edge in that mode. Whether the sign-off timer treats the gate the
same way was not checked. The item stays listed here and in the integration notes until it is explained.

Bad input
---------

``make check-views-bad`` copies the views, lengthens the clock-to-output arcs of ``coef_data[0]`` in the func_A slow
model by 400 ps and the hold arcs of ``fe_valid[3]`` in the func_B fast model by 400 ps, and requires the check to
fail with a miss on both ports. On run 04 it was caught with these lines:

.. code-block:: text

   bad input: MISS: func_A slow coef_data[0] leaves 283.1 ps of a 452.1 ps budget (setup slack -169.0 ps)
   bad input: MISS: func_B fast fe_valid[3] misses hold by 383.6 ps
   bad input: caught, 4 misses, log build/views-read/bad/read.log

The other two misses are the scan_shift ones above.

Not checked
-----------

The GDS, the netlist view and the SPEF are not committed and were read only as inputs of the arrival sessions, not
as views in their own right. The typical corner has no model. Capture in test mode is not a signed-off mode and
has no model.
