Run 05: first ECO layout of release 1.1
=======================================

Run 05 is the first sign-off of the ECO layout (commit ``3a74008``, ECO configuration ``copepodin_cal_eco``), made
as ``signoff run signoff/copepodin_cal_eco.toml -j 8 --record`` on the database of ``make eco``. It put one
``HB4xp67`` in front of each of the 2,749 scan inputs that a flop fed with under 21 ps of hold at FF (two on one of
them), inserted at the capturing flop and legalized around the locked 1.0 cells, and 45 spare groups of 13 cells.
Its figures became the ECO configuration's rows in ``signoff.csv``.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 178 s
   PASS  slack        72 of 72 items passed, 284 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS copepodin_cal_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change in ports, logic, clock tree, placement, pins, pin order or outline, with 3,290 cells
added (the 45 spare flops are allowed by the exception), none removed, resized or moved, and 5,592 nets routed
again. Setup at SS was +36.2 ps in func_A (1.0: +37.2), and the worst hold +10.3 ps.

A first database before it had the spare flops' clock pins open, because the tie loop skipped pins of the clock
type. The sign-off structure check failed it as 45 undriven pins, and so did the own floorplan, utilization and
scan shift checks. The clock pins are tied since.

Own checks
----------

Every own check passed on this layout, among them ``check-scan-hold`` (every scan connection at +21.0 ps or more at
FF in every mode, worst ``u_lane[1].u_lane.k2_high[13]/SI``). ``check-eco-timing`` failed:

.. code-block:: text

   eco-timing:   mode       corner  compared   scan  worse beyond worst change  endpoint
   eco-timing:   func_A     FF         13919  12199   4124     98        -1.46  u_capture[1].u_capture.u_ram.u_macro/wmask_in[8]
   eco-timing:   func_A     SS         13919  12199   4302    464        -3.81  u_solver.final4_gain[8]$_DFF_P_/D
   MISS: func_A FF worst of class solver is +13.5 ps at u_solver.u_cordic.z[11][1]$_DFF_P_/D, below the release's +13.7 ps
   eco-timing:   func_A      release    +37.2  ECO    +36.2  change   -1.0

Cause
-----

The endpoints that lost hold start at flops whose output also feeds a scan input that got a delay cell. For
``u_solver.final4_gain[8]/D`` the launching net's load fell from 1.71 to 1.44 fF at SS, so the launching flop's
clock to output fell by 2.5 ps. Two things lower the load. The delay cell's input is larger than the scan input for
the falling edge but smaller at the low end of its rising range (0.40 against 0.45 fF at SS). And the router, which
routes the launching net anew, gave it up to 0.22 fF less wire capacitance than in 1.0, mostly coupling. Placing the
cell so that the net's half-perimeter does not shrink did not change this: on the layout's own extraction (func_A,
all register endpoints), 79 non-scan endpoints still lost more than 0.5 ps at FF and 622 at SS.

Fix
---

The ECO now measures each launching net's load on the layout's own extraction before the change and after routing,
and moves every delay cell whose net came out lighter further from the launch, by the missing capacitance over
0.15 fF/um, then routes the moved cells' nets again. Six rounds leave 1 of 2,749 nets lighter, and on the same
extraction the endpoints that lose more than 0.5 ps fall to 11 at FF and 59 at SS. What remains comes from nets that the router moved to make room. Run 06 signs off the
result.
