ECO routing trials: held wires and kept launching nets
======================================================

Release 1.1 misses one of its own ECO targets: no non-scan hold endpoint may end more than 0.5 ps below its 1.0
slack (``check-eco-timing``; run 06 found 78 such endpoints at FF and 72 to 75 at SS). The run 06 record put this
down to wires that the router moved to make room for the new ones. These trials held those wires, measured the
result, and found a different main cause. None of them became the release: ``make eco`` still builds the run 06
layout byte for byte (DEF SHA-256 ``c9d7b9e6...``, checked on commits ``e4c7a1b``, ``bcd70c4`` and by run 07).

How each trial was made and judged
----------------------------------

Each layout was built in the project's working tree from the 1.0 database of the same commit's ``make final``
(DEF SHA-256 ``bc2d6c38...``, the release's), then timed by the sign-off command's slack group alone and compared
with 1.0 by the own check, exactly as ``make signoff`` compares the release:

.. code-block:: text

   make eco ECO_ROUTING=<mode> THREADS=8
   signoff run signoff/copepodin_cal_eco.toml -j 7 --only slack --out build/copepodin_cal_eco/<run>
   make check-eco-timing LAYOUT_DIR=build/copepodin_cal_eco SIGNOFF_DIR=build/copepodin_cal_eco/<run> \
        BASE_LAYOUT_DIR=build/copepodin_cal

The 1.0 side of the comparison is a sign-off run of 1.0 made the same day in the same tree (it failed only the views
comparison, since the views had not been built there). Only the slack group of the sign-off
command ran on the trial layouts. Structure, DRC, LVS, equivalence and the rest were not run on them, except for
one full sign-off of an early held layout, noted below.

.. list-table:: Trials against the release (figures from the own check on the sign-off parasitics)
   :header-rows: 1

   * - Layout
     - Commit, DEF SHA-256
     - Setup change func_A (ps)
     - Endpoints over 0.5 ps worse, func_A FF / SS
     - Worst change FF / SS (ps)
     - Class worst below 1.0
   * - Router (release, run 06)
     - ``d33248d``, ``c9d7b9e6``
     - -0.8
     - 78 / 75
     - -2.25 / -1.85
     - none
   * - Held: every unchanged wire held
     - ``e4c7a1b``, ``74fda964``
     - -2.3 (goal: -2.0)
     - 276 / 443
     - -3.33 / -6.67
     - correlator lanes -0.1 ps (FF); AXI ports -0.2 ps (scan_shift FF)
   * - Keep, one round: held, and each launching net keeps its 1.0 wire
     - ``bcd70c4``, ``a8da795c``
     - -0.7
     - 17 / 218
     - -1.59 / -6.22
     - solver -0.1 ps (FF and SS)
   * - Keep with load rounds
     - ``210f164``, ``af83ca69``
     - -0.7
     - 35 / 136
     - -1.61 / -6.32
     - correlator lanes -0.1 ps (FF)

What each mode does
-------------------

- **Router** (the release): the incremental route runs on the whole database, and the router may move any wire.
- **Held** (``ECO_ROUTING=held``): every routing round runs in a scratch session read from the round's DEF, in
  which each net that the round did not change is copied into special wiring, which the router treats as fixed
  metal. The launching net of each delay cell loses its wire and is routed again. Held nets are released only
  where the router finds a new pin shut in (5 pins and 23 nets in the first round, 2 pins and 11 nets in the
  second) or names them in a violation (22 nets in the first round). The changed nets' wiring is spliced back into the DEF (``eco/splice.py``).
- **Keep** (``ECO_ROUTING=keep``): as held, but each launching net keeps its 1.0 wire. ``eco/cut_landings.py``
  removes the pieces that landed on the scan input (1,891 of 2,749 nets; the router trims the other 858 itself), and
  the router completes the net to the delay cell's input. New nets route at twice the layer spacing. With load
  rounds, a delay cell whose launching net came out lighter moves out, and its net goes back to the cut wire before
  the router completes it again; six rounds leave no net lighter on the layout tool's extraction.

Findings
--------

- **Holding every other wire made the rule worse, not better.** With the held mode the number of endpoints over
  0.5 ps grew from 78 to 276 at FF. The loss comes from the launching nets themselves: a rerouted launching net
  takes its coupling away from the wires that ran beside it in 1.0. For example, the launching net ``_003815_``
  (``u_lane[3].u_lane.k1[9]``) had 1.30 fF of coupling to the full-adder output net ``_046192_`` in 1.0 and 0.29
  fF after the reroute. That net's total fell from 3.97 to 3.27 fF, and ``u_lane[3].u_lane.term_im[1]`` lost
  3.33 ps of hold at FF. The load rounds restore the launching net's own load, but not its neighbours'.
- **New wires beside held setup paths cost setup.** In the held mode the worst func_A path
  (``u_lane[2].u_lane.twiddle_dmc[9]`` to ``k2_high[21]``) lost 2.3 ps, more than the ECO's 2 ps goal. Rerouted
  launching nets of the neighbouring twiddle registers ran beside its held nets (``_023053_`` gained 0.07 fF from
  each of two of them) and its own launching net came out 0.2 fF heavier.
- **Keeping the launching wires removes most of the FF losses.** The keep mode leaves 17 endpoints over 0.5 ps at
  FF, against 78 for the release, with setup within 0.7 ps. What remains at FF comes from the clock trunks: new
  wires beside ``clkbuf_1_0_0__013135_``'s output added 0.56 fF in a keep layout routed at the normal spacing (commit
  ``bcd70c4`` with the spacing rule off: 285 endpoints at FF) and moved the coefficient stream's capture clock
  0.65 ps later. Twice the spacing for new nets brought the count to 17.
- **At SS the keep mode loses more endpoints than the release.** 64 of the 136 to 218 are the ``coef_data``
  outputs. Their hold is timed against the clock at a reference register. For ``coef_data[51]`` the register that sets the
  required time changed from ``u_corr.draining`` to ``u_solver.u_resp_lower.addr_q[6]``, whose clock arrival moved
  by less than 0.1 ps; the required time rose by 4.4 ps through a smaller reconvergence credit (15.3 against
  20.0 ps). Why that register now sets it was not traced further. The output register's launching net also came
  out 0.2 fF lighter at SS in the one-round layout (1.1 ps of clock-to-output). In that layout 71 of the other SS endpoints are
  in the solver, and 156 of all 218 start at a flop that feeds a delay cell; the load rounds brought the count to
  136.
- **Neither trial met every ECO target**, and each one missed a class-worst rule that the release meets, so the
  release keeps the router mode. The rule remains open in ``signoff/pending``.

Also seen on the way
--------------------

- The router stops when held metal shuts in a pin of a new cell (5 pins in the first round). Releasing the held
  nets within 0.05 um of each such pin, on M1 to M3, was enough.
- A DEF carries no global connection rules: the first held layout left 580,902 filler supply pins unconnected,
  which the full sign-off run of that layout failed (``grid``). ``eco/finish.tcl`` now sets the rules again. That
  run passed DRC, LVS, routing, equivalence and every other group but the setup goal (34.88 ps against 35.17).
- The layout tool's extraction and the sign-off one disagree on launching-net loads: for ``_005465_`` the first
  showed +0.05 fF against 1.0 and the second +0.20 fF. The load rounds use the layout tool's.
- The standalone pin-access command reported every pin reachable while the router found 5 shut in. The rounds
  therefore read the pins from the router's own report and try again.

What would come next
--------------------

Keep mode with the new nets also held off the clock trunks, and with the ``coef_data`` output references judged
against a fixed reference register, would be the next trial. None of these trials changes the release.
