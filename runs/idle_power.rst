Idle power between rounds
=========================

Between rounds the core root runs on for the ``clk_cfg`` divider, the always-on branch (the core side of the event
handshakes and the coefficient stream control) and the enable flops of the root gates, and the sample root runs on
for the scheduler. The gated branches ``clk_corr``, ``clk_solver``, ``clk_coefmem`` and ``clk_capture`` stop about
eight cycles after their units go idle. The specification's idle-power limit holds the standard-cell power between
rounds in mode A to at most 15% of the standard-cell power at full load.

Every figure below comes from ``make check-idle-power`` on the layout of run 04 (commit ``4ca8e5e``, identical to
run 03's layout of ``692554c``). Mode A is judged against the limit. Mode B is measured for information only.

How the figure is made
----------------------

The check simulates the routed netlist in the testbench's ``workload`` run with the kit's cell models and no cell
delays. That run completes one round, waits 200 core cycles and then 3,000 ns with no bus access, and then runs a
second round. The check reads the window times that the testbench prints and then reruns the simulation once per
window, dumping every cell pin over that window alone. Power is taken at the typical corner from the routed DEF, the
extracted SPEF and the mode's constraints with propagated clocks, and every pin of the design must be annotated
from the dump (at least 95%, 100% in this run).

.. list-table:: Activity windows of mode A
   :header-rows: 1

   * - Window
     - Run
     - From (ns)
     - To (ns)
     - Length
   * - Idle
     - ``workload``, after round 0 and its frame
     - 31,749.2
     - 34,749.2
     - 3,318 core cycles
   * - Full load
     - ``workload``, turn 4 of the 8 turns of round 1, from one ``fe_tx_en`` rise to the next
     - 46,161.1
     - 49,924.9
     - 4,162 core cycles

Full load is one turn from the middle of the round and not the whole round, because the dump of one turn already
takes six minutes and 1.4 GB, and the whole round has eight turns and the solve. The check fails if a bus read or write falls in the idle window.

Result in mode A
----------------

.. code-block:: text

   idle_power: idle: 223174 pins annotated from the dump, 0 not (100.0%)
   idle_power: idle: total 3.1847 mW, macros 1.5468 mW, standard cells 1.6379 mW
   idle_power: load: 223174 pins annotated from the dump, 0 not (100.0%)
   idle_power: load: total 76.4606 mW, macros 44.8502 mW, standard cells 31.6104 mW
   idle_power: mode A: idle standard-cell power is 5.18% of full load, limit 15%
   FIGURE idle_power_pct 5.18

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Standard-cell power, idle
     - 1.638 mW
     -
   * - Standard-cell power, full load (one turn)
     - 31.610 mW
     -
   * - Idle against full load
     - 5.18%
     - at most 15%, met

The sign-off run's power report of run 04 covers the whole loaded round (34,845.3 to 66,126.1 ns) and gives
30.426 mW of standard-cell power when its cell rows are summed without the macros. Against that average the idle
figure is 5.38%, so the one-turn sample is about 4% above the round's mean and the choice of window does not move the
result close to the limit.

Where the idle power goes
-------------------------

The check traces each clock branch from its root cell (the test mux after each clock mux, the test mux after the
divider, and the ICG of each root gate) through buffers and inverters to the clock pins. A register belongs to the
branch that clocks it, and every other cell to the group of the registers that it feeds. Cells of ``u_clocks`` are
named by instance: the divider, the root gates with their enable flops, and the muxes with the reset synchronizers.
The ``clk_cfg`` tree after the divider belongs to the configuration registers. The cell rows must add up to the
report's standard-cell total within 0.5%, or the check fails.

.. list-table:: Standard-cell power by group in mode A (uW)
   :header-rows: 1

   * - Group
     - Registers
     - Idle
     - Share of idle
     - Full load
   * - ``clk_corr`` branch (lanes, correlator control, capture read side)
     - 4,468
     - 41.1
     - 2.5%
     - 18,609.0
   * - ``clk_solver`` branch
     - 4,797
     - 26.0
     - 1.6%
     - 9,584.1
   * - ``clk_coefmem`` branch
     - 139
     - 0.8
     - 0.1%
     - 2.2
   * - ``clk_capture`` branch
     - 1,928
     - 5.6
     - 0.3%
     - 1,846.0
   * - Root clock gates and their enable flops
     - 8
     - 6.9
     - 0.4%
     - 12.4
   * - Always-on core branch
     - 402
     - 902.9
     - 55.1%
     - 902.8
   * - ``clk_cfg`` divider
     - 1
     - 11.0
     - 0.7%
     - 11.0
   * - Configuration registers with the ``clk_cfg`` tree
     - 290
     - 341.3
     - 20.8%
     - 341.2
   * - Scheduler on the sample root
     - 181
     - 241.5
     - 14.7%
     - 241.8
   * - Clock muxes and reset synchronizers
     - 33
     - 60.7
     - 3.7%
     - 60.6
   * - Standard cells
     -
     - 1,637.7
     - 100%
     - 31,611.2

While idle, the four gated branches draw 73.5 uW, which is all leakage: their internal and switching power is 0.0 uW,
so every root gate is closed over the whole window. The always-on logic draws the rest. The divider, the always-on
branch and the configuration registers take 1,255.2 uW together, which is 76.6% of the idle figure. The always-on
branch alone takes 55.1%, of which 359.0 uW is its clock tree and 485.9 uW the 360 registers of ``u_coef`` that it
clocks. The configuration registers take 145.1 uW in their tree and 196.0 uW in their 290 registers. None of these
groups is gated, so each draws nearly the same power idle and under load.

Estimates
---------

The SRAM views of the kit are typical-only. The macros' own power (1.547 mW idle and 44.850 mW under load, from the
macro Liberty) is left out of the figure, as the limit counts standard cells alone. Standard cells that share a net
with a macro pin take their load and slew from those views, so their power is an estimate. There are 3,137 such
cells (936 on ``clk_corr``, 627 on ``clk_solver``, 161 on ``clk_coefmem`` and 1,413 on ``clk_capture``). They draw
4.4 uW idle and 2,305.1 uW under load, 7.3% of full load. If their power were 20% higher or lower, the figure would
lie between 5.11% and 5.25%.

Mode B, for information
-----------------------

The testbench has no quiet stretch in mode B. Its ``mode_b`` run switches the rate, completes one round in mode B and
switches back to mode A. The idle window runs from 16 core cycles after the last word of that round's frame to the
next bus write, and it holds seven reads of the results by the testbench. The full-load window is turn 4 of the
round in mode B.

.. list-table:: Mode B (uW)
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Standard cells
     - Always-on core branch
     - Configuration registers
   * - Idle, after the frame
     - 48,650.8
     - 48,740.3
     - 1,090.0
     - 597.9
     - 237.8
   * - Full load, turn 4
     - 18,058.9
     - 23,849.1
     - 20,119.1
     - 560.1
     - 227.9

In mode B the idle standard-cell power is 5.42% of its full load. The idle window is only 66 core cycles long and
holds bus reads and the last cycles of the stream control, so the idle figure of mode B is high rather than low. The
gated branches again draw leakage alone (73.5 uW).

Compared with the earlier report
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (commit ``d61cb53``, run 03 layout)
     - This record
   * - Mode A idle against full load
     - 5.18%
     - 5.18%
   * - Activity windows
     - not recorded
     - named above, from the ``workload`` run
   * - Idle power by clock branch
     - not measured
     - measured for every branch
   * - Quiet bus over the idle window
     - not checked
     - checked, the check fails otherwise
   * - Mode B
     - not measured
     - 5.42%, for information
   * - Parts that rest on typical-only SRAM views
     - the whole figure marked as an estimate
     - the cells on macro pins, 7.3% of full load and 0.3% of idle

Bad input
---------

``make check-idle-power-bad`` holds the four root gates open in a copy of the netlist and must make the check fail.
On the run 04 layout it reported ``MISS: idle standard-cell power is 69.48% of full load, over 15%`` and so passed.
With one simulation at a time the check took 22 minutes and the bad input, which measures mode A alone, 14 minutes.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power is left out. Power is taken at the typical
corner only. Full load is one turn of the round, and neither the first turn nor the solve tail is in it. The idle
window is 3.3 us long, and a pause of hundreds of milliseconds between rounds is taken to draw the same mean power.
