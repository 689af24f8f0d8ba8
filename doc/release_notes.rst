Release notes
=============

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's RTL, for two listed misses that release 1.4's layout had made worse:
idle power and the sample root's shortest pulse. The spare flops that the flow hung on the ungated roots in the
north band had drawn the always-on trees across the die, and the sample root's test mux drove whatever first buffer
the tree builder chose. Only a spare flop within 15 um of the clock region now takes ``clk_core`` or ``clk_smp``,
each root test mux drives a ``BUFx2`` of its own, the tree builder's buffer behind each clock pin is removed as the
flow intended, and the divider's output inverter is an ``INVx5`` (integration notes, sections Clocks and Spare
cells). The ports behave as in 1.4, and the testbench is that of 1.4.

Idle power is met at 0.453 mW against 0.50 mW. The pulse limit is still unmet, by at most 0.46 ps at the roots and
6.0 ps at the ``cfg_clk`` port, each figure no worse than any earlier release listed. The own idle-power and
pulse-limit checks now fail where a figure is worse than its row in ``signoff/pending``, so that a listed miss can no
longer grow and pass as open. The sign-off run passed, and so did every own check but the pulse limit, so release
1.5 is not signed off on that item alone (run 15).

Release 1.4
-----------

Release 1.4 is a new layout of ``copepodin_cal`` for one fault of release 1.3's RTL. A sample reset that fell within
five sample cycles after a capture timeout had closed the windows ended the round with ``ABORT_SMP_RESET`` and kept
the old ``LATE_PANELS``, where the interface requires ``ABORT_TIMEOUT`` and the late panels whatever reset follows.
The pilot scheduler now sends an abort that it has decided at its first edge in such a reset, and the correlator
control, on a sample reset in a round, stops at once and waits 8 core cycles for that abort before it ends the round
with ``ABORT_SMP_RESET`` (plan, section Aborts). Nothing else in the RTL changed, and the clock roots, constraints
and flow are those of 1.3 but for the spare groups' clearance from the clock source cells.

The testbench is no longer locked. Its ``timeout`` run sweeps a sample reset after a capture timeout in both modes,
and every run checks that ``cfg_clk`` is held low during ``rst_n``. With that check the mutant bar is met again, 26
of 30. The interface now gives the latencies of the status bits and the other timing that verification needs. The
pulse limit and idle power stay unmet on the 1.4 layout, the pulse limit by up to 1.05 ps at the roots and 6.2 ps at the ``cfg_clk`` port, and idle power at 0.617 mW against 0.50 mW (run 14). Release 1.4 is not signed off.

Release 1.3
-----------

Release 1.3 is a new revision of ``copepodin_cal`` from the RTL, for the duty cycle of the clock roots. The
specification asks that a rate switch leave no pulse at either root shorter than half the faster period, and release
1.2 missed that on its layout in steady mode A already, by up to 6.4 ps at the core root, 7.6 ps at the sample root
and 16.9 ps at the ``cfg_clk`` port at SS (run 12). Release 1.3 states the target as written and removes the causes
by design (plan, section Clocks and resets):

- The scan clock passes a ``NAND2`` with ``test_mode`` before each test mux, in both root muxes and in the divider,
  so that the test mux's scan input stands still in the functional modes and each pulse no longer depends on where
  the scan clock stands. The scan path keeps two inversions, so every register still takes the rising edge of
  ``clk_scan`` in ``scan_shift``.
- Each root passes two inverting stages after its ICG cells (``OAI21x1`` and a ``NAND2x1p5`` test mux), and the
  divider two ``NAND2x1p5`` after the inverter on its register's output. The flow takes these cells in SLVT and
  holds them against resizing. ``cfg_clk`` leaves through two inverters.

The ports behave cycle for cycle as in 1.2: the locked testbench and its cases pass unchanged. The pulse limit is
still unmet on the 1.3 layout: at most 1.14 ps at the roots and 6.4 ps at the ``cfg_clk`` port, whose error comes
from the ``clk_cfg`` tree's buffers. The figures per root and corner and their cause stand in
``signoff/pending`` and the README, and the block is not signed off on that item. Release 1.3 also misses two bars
that 1.2 met: idle power, 0.573 mW against 0.50 mW, and the testbench's mutant bar, 25 of 30 against 26 (run 13).
It is not signed off.

Release 1.2
-----------

Release 1.2 is a new revision of ``copepodin_cal`` from the RTL, for idle power. The block is idle more than 99.9% of
the time, so its average power is its idle power, and release 1.0 drew 1.638 mW of standard-cell power idle in mode
A. Release 1.2 moves the coefficient stream onto a fifth root gate (``clk_stream``), puts leaf gates on the
configuration banks, the scheduler's round registers and the correlator's round state, opens every root gate at once
on its domain's reset, and keeps every gate's enable logic on an ungated branch (plan, sections Clocks and resets and
Idle power). Its ports behave cycle for cycle as in 1.1: the testbench and its cases are the locked ones of 1.1 and
pass unchanged. The layout is new: the outline comes from the 1.2 netlist by the plan's rule, the sinks of the
always-on and sample trees stand in the clock region beside their roots, the flow places 42 spare groups before the
tree with each spare flop clocked, and the flow itself pads the scan connections after the tree and again after
routing (plan, section Layout of release 1.2). Run 11, one ``make signoff`` from a fresh clone of commit
``7614e4c`` with ``--release --record``, built and signed it off (record Run 11: release 1.2).

The release contains:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Committed
   * - RTL of the block and its clocking
     - ``rtl/``
     - yes
   * - Constraints of func_A, func_B and scan_shift
     - ``constraints/``
     - yes
   * - Layout flow and settings
     - ``flow/``, ``tools/``
     - yes
   * - LEF abstract, Liberty model per mode at the slow and fast corner, SDC per mode
     - ``handoff/``
     - yes, generated by ``make views`` and ``make handoff``
   * - Spare group table of the integration notes
     - ``doc/spare_groups.rst``
     - yes, generated by ``make handoff``
   * - GDS, scan-inserted netlist, SPEF
     - ``build/copepodin_cal/views/``
     - no, rebuilt by ``make views``
   * - Testbench, test cases and own checks
     - ``tb/``, ``tests/``, ``scripts/``
     - yes
   * - Run records, layout picture, sign-off figures
     - ``runs/``
     - yes

The 1.1 configuration, its ECO scripts and its views are no longer on the main line. A later ECO on the 1.2 database
judges an output port by its earliest data arrival, counted from the clock's source port, against the release
within 0.5 ps, with the port's own hold check in sign-off, because an output's sign-off slack counts from a reference
register that each layout chooses anew.

Rebuilding a release
--------------------

You need the tools named in ``tools/README.rst``, the sign-off command ``signoff`` and the ASAP7 platform of
OpenROAD-flow-scripts in ``$FLOW_HOME``. Start from a clean checkout of the release commit, with ``build/`` as an empty
folder or a link to one, and run the commands of the release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Commands
     - What you get
   * - 1.4
     - ``0622771`` or later on the main line
     - ``make signoff THREADS=8 SIGNOFF_THREADS=8``, then ``make handoff``
     - the layout of run 14, its sign-off with ``--release`` and every own check, with the pulse limit and idle
       power open
   * - 1.3
     - ``9cd334a``
     - ``make signoff THREADS=8 SIGNOFF_THREADS=8``, then ``make handoff``
     - the layout of run 13, its sign-off with ``--release`` and every own check, with the pulse limit, idle power
       and the mutant bar open
   * - 1.2
     - ``13ca06b``
     - ``make signoff THREADS=8 SIGNOFF_THREADS=8``, then ``make handoff``
     - the layout of run 11, its sign-off with ``--release`` and the own checks as they stood then
   * - 1.1
     - ``345837a``
     - ``make signoff THREADS=8 SIGNOFF_THREADS=8``, then ``make handoff eco-handoff``
     - release 1.0 and the ECO on it, both signed off; the ECO's per-endpoint hold check fails at the output ports,
       as released and listed in its ``signoff/pending``
   * - 1.0
     - ``2134f7e``
     - ``make signoff THREADS=8 SIGNOFF_THREADS=8``, then ``make handoff``
     - the layout of run 04 and its sign-off

The flow is deterministic for a given thread count, so the layout, the views and the figures repeat, and the sign-off
command's record check compares them with ``runs/signoff.csv``. ``make handoff`` copies the views over the committed
ones, and ``git status`` then shows no change.

Release 1.1
-----------

Release 1.1 stays as it was released at commit ``345837a``, with its one own rule missed at the output ports and
listed there. It is the first ECO of ``copepodin_cal``, made on the routed database of release 1.0 (plan at that commit, section
Engineering change of release 1.1). It adds a delay cell in front of each scan input that had less than 21 ps of
hold slack at the fast corner (2,750 cells on 2,749 connections), and 45 groups of spare cells (585 cells) for later
fixes in the metal layers. Ports, pins, outline, clock tree, logic and every 1.0 cell stay as released, which the
ECO configuration's frozen check confirms. The ECO routes only the nets of the new cells, with every other wire held
and each launching net's 1.0 wire kept (``ECO_ROUTING=local``), moves a spare whose pins lie under 1.0 wire to a
clear site nearby, and keeps the spares 1 um from the clock source cells. Run 10, one ``make signoff`` from a fresh
clone of commit ``345837a``, signed off both layouts (the ECO with ``--release``) and ran every own check on each.
Every scan connection has +21.0 ps of hold or more at FF, setup is within 1.0 ps of 1.0 in every mode, no endpoint
inside the block ends more than 0.36 ps below its 1.0 hold slack, and every own check passes except the comparison
of hold per endpoint with 1.0 at the output ports. That comparison finds the 66 coefficient outputs in the
functional modes (up to 2.11 ps at FF and 4.69 ps at SS) and ``scan_out[3]`` and ``scan_out[4]`` at SS in
scan_shift (up to 6.19 ps) more than 0.5 ps below their 1.0 slack, through the register that the port budgets count
from, while their data arrives at most 0.04 ps (FF) and 0.19 ps (SS) earlier. That item stays open in
``signoff/pending``, so release 1.1 is not fully signed off (record Run 10: release 1.1 with the spares kept off
the clock sources).

The third build of release 1.1, commit ``281ae42`` (run 09), had the same cells with spare group 42 beside the clock
divider; its tie net delayed ``clk_cfg``, and ``u_cfg.rdata[3]/D`` lost 0.52 ps at SS. Its outputs lost 0.55 ps at
``coef_data[22]`` at SS and up to 6.19 ps at ``scan_out[4]``.

The second build of release 1.1, commit ``1fac932`` (run 08), had the same cells and routing mode but left the
spares where the legalizer put them; it lost up to 2.04 ps at the 66 coefficient outputs at FF and 0.56 ps at one
endpoint inside the block.

The first build of release 1.1, commit ``d33248d`` (runs 06 and 07), had the same cells but let the router move any
wire. It removed 2,920 um of 1.0 wire against 448 um now, and the comparison with 1.0 found 78 endpoints at FF and
72 to 75 at SS over the 0.5 ps. Its views differ from the current ones in the Liberty values and the order of the
LEF's pins; ``make eco ECO_ROUTING=router`` still builds its layout byte for byte (DEF SHA-256 ``c9d7b9e6...``).

The release contains everything of release 1.0, and in addition:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Committed
   * - ECO scripts and settings
     - ``eco/``
     - yes
   * - Sign-off configuration of the ECO layout, and the settings common to both layouts
     - ``signoff/copepodin_cal_eco.toml``, ``signoff/copepodin_cal.common.toml``
     - yes
   * - LEF abstract, Liberty model per mode at the slow and fast corner, SDC per mode of the ECO layout
     - ``handoff/1.1/``
     - yes, generated by ``make eco-views`` and ``make eco-handoff``
   * - GDS, scan-inserted netlist, SPEF of the ECO layout
     - ``build/copepodin_cal_eco/views/``
     - no, rebuilt by ``make eco-views``
   * - Spare group table of the integration notes
     - ``doc/spare_groups.rst``
     - yes, generated by ``make eco-docs``

Release 1.1 is named by commit ``345837a``, from which run 10 built it; later commits add its records and reports.
The earlier builds are named by commits ``281ae42`` (run 09), ``1fac932`` (run 08) and ``d33248d`` (the first). To
rebuild the release, start from a clean checkout of ``345837a``, with ``build/`` empty, and run:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_THREADS=8
   make handoff eco-handoff

``make signoff`` builds release 1.0 from the RTL as before, then the ECO on its routed database, and signs off
both: release 1.0 under its own configuration and record rows, and the ECO under its configuration with
``--release``. Every own check runs on each layout, and the ECO's layout is also compared with release 1.0 by
``check-eco-timing``. ``git status`` then shows no change. The ECO step itself reads the parasitics of a sign-off
extraction of the 1.0 layout, which ``make eco`` makes first with ``signoff run --only parasitics``.


Release 1.0
-----------

Release 1.0 of ``copepodin_cal`` is the layout of run 04, built by ``make signoff`` from commit ``4ca8e5e`` with the
RTL frozen at ``f603886``, and signed off again with the sign-off command's release bars in the release run
(Release 1.0 record). Commit ``2134f7e`` holds that record and names the release.

The release contains:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Committed
   * - RTL of the block and its clocking
     - ``rtl/``
     - yes
   * - Constraints of func_A, func_B and scan_shift
     - ``constraints/``
     - yes
   * - Layout flow, floorplan, power grid, scan and settings
     - ``flow/``, ``tools/``
     - yes
   * - LEF abstract, Liberty model per mode at the slow and fast corner, SDC per mode
     - ``handoff/``
     - yes, generated by ``make views`` and ``make handoff``
   * - GDS, scan-inserted netlist, SPEF
     - ``build/copepodin_cal/views/``
     - no, rebuilt by ``make views``
   * - Testbench, test cases and own checks
     - ``tb/``, ``tests/``, ``scripts/``
     - yes
   * - Run records, layout picture, sign-off figures
     - ``runs/``
     - yes

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

You need the tools named in ``tools/README.rst``, the sign-off command ``signoff`` and the ASAP7 platform of
OpenROAD-flow-scripts in ``$FLOW_HOME``. Start from a clean checkout of the release commit, with ``build/`` as an empty
folder or a link to one:

.. code-block:: sh

   git checkout 2134f7e
   make signoff THREADS=8 SIGNOFF_THREADS=8
   make handoff

``make signoff`` rebuilds the layout and the views from the committed files, runs the sign-off command and then
every own check, and ends with ``signoff: sign-off run and own checks passed`` or with the list of what failed. The
flow is deterministic for a given thread count, so the layout, the views and the figures repeat, and the sign-off
command's record check compares them with ``runs/signoff.csv``. ``make handoff`` copies the LEF, Liberty and SDC
views over the committed ones, and ``git status`` then shows no change. The whole command took 31 minutes on 15
cores in run 04. Add ``SIGNOFF_FLAGS=--release`` to apply the release bars as the release run did.

What is estimated or weak
-------------------------

The README lists what is open or weak in this release. In short, every figure that involves the SRAM macros
(slack through them, power, IR drop) rests on typical-only views and stated powers and is an estimate, and the
testbench drives ideal clock sources.
