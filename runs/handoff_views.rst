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
   views: func_A slow summary, 436 ports timed, worst setup slack +41.7 ps (coef_ready), worst hold slack +52.2 ps (fe_sample[172]), 0 misses
   views: func_A fast summary, 436 ports timed, worst setup slack +221.9 ps (coef_ready), worst hold slack +10.4 ps (fe_sample[233]), 0 misses
   views: func_B slow summary, 436 ports timed, worst setup slack +253.6 ps (coef_ready), worst hold slack +51.5 ps (fe_sample[172]), 0 misses
   views: func_B fast summary, 436 ports timed, worst setup slack +434.0 ps (coef_ready), worst hold slack +10.0 ps (fe_sample[233]), 0 misses
   views: scan_shift slow held constant by the mode, so not timed: scan_en=1, test_mode=1
   views: scan_shift slow summary, 468 ports timed, worst setup slack +4004.0 ps (s_axi_araddr[10]), worst hold slack +90.7 ps (coef_ready), 0 misses
   views: scan_shift fast held constant by the mode, so not timed: scan_en=1, test_mode=1
   views: scan_shift fast summary, 468 ports timed, worst setup slack +4345.1 ps (s_axi_araddr[10]), worst hold slack +30.0 ps (s_axi_rdata[9]), 0 misses
   views: 7 passed, 0 failed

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
     - +41.7 (``coef_ready``)
     - +52.2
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
     - pass, 468 ports
     - +4,004.0 (``s_axi_araddr[10]``)
     - +90.7
   * - scan_shift fast
     - pass, 468 ports
     - +4,345.1
     - +30.0 (``s_axi_rdata[9]``)

Of the 496 signal pins, the 42 clock, reset, test and scan pins carry no port budget in the functional modes, and
the 18 AXI write data and strobe bits that reach no register carry no arc, so 436 ports are timed. In scan_shift
the scan ports are budgeted as well, and ``scan_en`` and ``test_mode`` are held at 1 by the mode, so 468 ports are
timed. The slacks of ``coef_ready`` and ``fe_sample`` rest on the typical-only SRAM views in part and are estimates.

The scan_shift arrival
----------------------

The scan_shift constraints view counts every port budget from the clock pin of ``u_solver.coef1_y[0]``, a register
behind the solver's root clock gate. A first version of the check measured that arrival in a timer that, with
``scan_en`` held at 1, passes only the falling edge of ``clk_scan`` through the kit's ``ICGx1`` model, whose
falling arc carries a condition on ``ENA`` and ``SE``. It traced the break to the gate:

.. code-block:: text

   u_clocks.u_solver_gate.u_icg/GCLK ICGx1_ASAP7_75t_SL rise -INF fall 5078.775879
      in u_clocks.u_solver_gate.u_icg/SE rise -INF fall -INF
      in u_clocks.u_solver_gate.u_icg/CLK rise 48.628929 fall 5055.297363

The check now measures the arrivals in the layout tool's timer, the one that wrote the views, which passes both
edges (the rising edge reaches ``u_solver.coef1_y[0]`` at 207.9 to 247.4 ps at the slow corner). The sign-off
timing of run 04 times the gated registers on the rising edge of ``clk_scan`` in scan_shift too: its worst hold path
in that mode runs through ``u_clocks.u_corr_gate.u_icg/GCLK`` with a rising arrival of 54.4 ps. If your timer
shows the first behaviour, the rising edge will be missing behind every root gate in scan_shift, so check the
arrival at a gated register before you trust its scan-shift results.

Bad input
---------

``make check-views-bad`` copies the views, lengthens the clock-to-output arcs of ``coef_data[0]`` in the func_A slow
model by 400 ps and the hold arcs of ``fe_valid[3]`` in the func_B fast model by 400 ps, and requires the check to
fail with a miss on both ports. On run 04 it was caught with these lines:

.. code-block:: text

   bad input: MISS: func_A slow coef_data[0] leaves 283.3 ps of a 452.1 ps budget (setup slack -168.8 ps)
   bad input: MISS: func_B fast fe_valid[3] misses hold by 383.6 ps
   bad input: caught, 2 misses, log build/views-read/bad/read.log

Not checked
-----------

The GDS, the netlist view and the SPEF are not committed and were read only as inputs of the arrival sessions, not
as views in their own right. The typical corner has no model. Capture in test mode is not a signed-off mode and
has no model.
