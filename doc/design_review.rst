Design review
=============

The plan was reviewed before design work, from the requirements and the plan only, and each finding was worked
through as a failing case. The table gives each finding's case, its severity, the fix that the plan took and the test
or run that shows the fix. A second review of the plan added the cases R2-1 to R2-5.

Every testbench run named below passes on the frozen RTL and in gate simulation of the final layout (run 04), and
every own check named passes on that layout, including the ``clk_cfg`` insertion of DR-10 (345 ps, and 390 ps at the
``cfg_clk`` port, against 420 ps). The second-pass wait of DR-8 is checked by a round in the ``gaps`` run whose panels
4 to 7 hold their samples until after the first pass.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A strobe that had to wait for the release left the first sample about 1,700 sample cycles after it, and a
       strobe timed from the release cost up to 96 core cycles a turn.
     - A prepare event ahead of the release starts the guard timer. ``fe_tx_en`` rises G minus the turnaround later,
       the strobe ends the guard, and a late release aborts the round.
     - Bench assertion that the strobe follows ``fe_tx_en`` by exactly the turnaround in every turn; own latency
       script (strobe to first write, at most five sample cycles); ``round_cycles`` in both modes.
   * - DR-2
     - high
     - Turn 0 of a second round followed write counts that still read 128 and correlated old samples. Clearing a
       Gray count from 128 to 0 can be sampled as 127.
     - Free-running 8-bit Gray counts that grow by exactly 128 a capture. The correlator waits for its base plus
       the sample's need.
     - Bench runs ``workload`` (two rounds with different data) and ``gaps`` (delayed first sample).
   * - DR-3
     - high
     - Averaging wrapped pair differences directly put panels 45 degrees off for phases near plus and minus 180
       degrees, and a ramp across the wrap gave a delay of the wrong sign.
     - Angles as fractions of a turn, seeds from panel 0 with averaged wrapped residuals, unwrap across bins before
       the fit. The measurable delay is below half a turn per bin step.
     - Model self-check and bench run ``wrap``.
   * - DR-4
     - medium
     - A start in the first cycle after ``rst_n`` let the correlator read the twiddle memory before the table was
       written.
     - ``TABLE_READY`` status. A start waits in the core, and the correlator stays off the port during generation.
     - Bench run ``resets`` (start in the first ``cfg_clk`` cycle, status read before and after).
   * - DR-5
     - high
     - Root gates that reset closed gave the flops behind them no edge during their synchronous reset.
     - The synchronized reset is ORed into every gate enable ahead of the retiming flop.
     - Own four-state simulation (no unknown control output after each reset); sign-off gate simulation from random
       starts.
   * - DR-6
     - high
     - ``rst_smp_n`` alone cleared the sample side of the start toggle, which made a spurious start or lost one.
     - Event synchronizers reset only by ``rst_n``. The sample side reloads its edge history during its reset. The
       core aborts, holds a new start and reloads its bases.
     - Bench runs ``resets`` and ``events``.
   * - DR-7
     - high
     - A synchronously reset divider stopped ``clk_cfg`` during ``rst_n``, so the AXI slave and ``cfg_irq`` were
       never reset.
     - Divider and mux flops reset asynchronously and release first. The configuration reset is the core reset
       stretched over two ``clk_cfg`` edges. AXI outputs and ``cfg_irq`` are low during it.
     - Bench run ``resets`` (AXI access in the first ``cfg_clk`` cycle); own four-state simulation.
   * - DR-8
     - high
     - Only the first pass waited on the write counts, so a gap on a second-pass panel read stale words, and a
       silent panel stalled the round with ``fe_tx_en`` high.
     - Every pass's first bin waits on its buffers. A capture timeout closes the windows, drops ``fe_tx_en`` and
       aborts with the late panels in status.
     - Bench runs ``gaps`` and ``timeout``.
   * - DR-9
     - none
     - The coefficient stream outputs seemed to miss the 452 ps budget by 115 ps with a 350 ps insertion delay.
     - None needed. Port budgets count from the mean clock arrival at the port registers, and those registers stay
       within 5% of the period of the domain's mean.
     - Sign-off timing in ``func_A`` (``coef_*`` output slack) and the clocks check.
   * - DR-10
     - high
     - A divider on the balanced always-on branch started ``clk_cfg`` at about 350 ps, and the north trunk gave 500
       to 600 ps against 420 ps.
     - The divider is clocked from the ungated core root beside the muxes and left out of balancing.
     - Own insertion-delay script on the routed layout at the slow corner.
   * - DR-11
     - medium
     - A 15 um capture channel left 11 um rows beside the halos, and the units needed 129 um of width against
       121 to 126 um.
     - A channel of about 23 um, the twiddle macro south of the capture columns, and the coefficient macro in the
       north band if the outline is too narrow.
     - First floorplan and placement run in runs/, floorplan check script.
   * - DR-12
     - medium
     - Five to seven lanes still need two passes, so extra lanes only add cells.
     - ``LANES`` is 4 or 8, whichever comes nearer 50,000 placed cells.
     - First synthesis and placement records in runs/.
   * - R2-1
     - high
     - A capture timeout after 100 of 128 samples left a count that no later base matched, so the next round read
       old words or waited forever.
     - After every abort the correlator reloads all bases from the synchronized counts once the windows are closed,
       and the write address restarts at 0 on each strobe.
     - Bench run ``timeout`` (a panel stops after 100 samples, then a good round without reset).
   * - R2-2
     - high
     - With both roots stopped during ``rst_n``, registers with synchronous reset kept their state and outputs stayed
       active.
     - The mux flops reset to source A selected, so the A clocks run during reset. The reset synchronizers assert
       asynchronously, and the outputs are forced low while they are asserted.
     - Bench run ``resets``; own four-state simulation.
   * - R2-3
     - high
     - A frame still being sent could be overwritten by a new round, moved to another clock by a rate switch, or cut
       by a sample reset.
     - No start or rate switch is accepted until ``coef_last`` has been transferred, and a sample reset does not
       touch the stream.
     - Bench run ``backpressure``.
   * - R2-4
     - medium
     - A word of the capture memory could be read while its other half was being written.
     - Sample n is read only once the count has passed (n | 1) + 1, so both halves of its word are written.
     - Bench runs in mode B (``mode_b``) and ``gaps``; reference model agreement.
   * - R2-5
     - high
     - A prepare sent guard plus synchronization plus two cycles ahead of the release put the strobe before the
       release, so every round aborted at its second turn.
     - The prepare is sent G - 2 sample cycles before the release, because both events cross the same synchronizer.
       G is at least 4.
     - Every bench run that completes a round (no ``ABORT_LATE_RELEASE``).

Review of the ECO plan of release 1.1
-------------------------------------

The plan of the first ECO (plan at commit ``345837a``, section Engineering change of release 1.1) was reviewed in the same way, from the
requirements, the released 1.0 design and the sign-off command's notes on ECOs and on the frozen check. The plan was
fixed before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO1-1
     - high
     - A bar of "no hold endpoint worse than in 1.0" cannot hold exactly. A delay cell on ``SI`` changes the
       launching flop's load (``HB1xp67`` has 0.34 fF against 0.62 to 0.64 fF at an ``SDFH`` scan input), so its
       functional paths move by a fraction of a picosecond, and the router moves neighbouring wires, so some of
       the 78,518 endpoints end slightly worse.
     - No non-scan hold endpoint may end more than 0.5 ps below its 1.0 slack, and no class's worst below its 1.0
       worst. The first delay cell's input load is at least the ``SI`` load (``HB4xp67``, 0.80 fF), and only the
       nets that the cells touch are routed again.
     - Own check ``check-eco-timing`` (per-endpoint and per-class hold, worst setup per mode); runs 06 and 08
       records. The class and setup rules pass. The per-endpoint rule fails, listed as open: in the first build of
       1.1 (run 06) on 78 endpoints at FF and 72 to 75 at SS; in release 1.1 as rebuilt with the held and kept
       wires (run 08) on the 66 coefficient outputs at FF in each functional mode, ``scan_out[3]`` and
       ``scan_out[4]`` at FF in scan_shift, and one endpoint inside the block at SS (-0.56 ps); in release 1.1 with
       the spares clear of 1.0 wire (run 09) on ``scan_out[3]`` and ``scan_out[4]`` at FF and SS, ``coef_data[22]``
       at SS, and one endpoint inside the block at SS (``u_cfg.rdata[3]/D``, -0.52 ps); in release 1.1 with the
       spares kept off the clock sources (run 10) on output ports only: the 66 coefficient outputs at FF and SS in
       func_A and func_B and ``scan_out[3]`` and ``scan_out[4]`` at SS, while no non-scan endpoint inside the
       block loses more than 0.36 ps. The outputs lose through the port budgets' reference register, which each layout chooses anew
       among registers 0.0001 to 0.0036 ps apart, and which no routing can hold (``make eco-port-reference``;
       record "ECO routing trials").
   * - ECO1-2
     - medium
     - A goal of +20 ps on the sign-off command's hold figure cannot pass, since that figure is the worst over every
       endpoint and non-scan endpoints that the ECO must not touch sit at +10.6 to +18.5 ps at the fast corner.
     - The +20 ps target is judged by an own check on the scan inputs fed by a flop or lockup latch, on the sign-off
       run's parasitics.
     - Own check ``check-scan-hold``: fails on 1.0 (+8.4 ps), passes on 1.1 (+21.0 ps, run 06).
   * - ECO1-3
     - medium
     - The spare scan flops fail the scan shift check (scan flops against the chain list) and the floorplan check
       (a flop on no chain). The own checks named the 1.0 build folder, and the floorplan check read a placement
       file that the ECO build lacks, so a pass on 1.1 could quietly check 1.0 again.
     - The own checks recognise spares by name and structure (every input on a tie cell of the spare's own group,
       output open) and count them apart, take their layout from the folder they are given, judge the ECO's final
       DEF and print what they read.
     - Every own check run on both layouts by ``make signoff``, with the folder printed. The bad inputs of the
       floorplan and scan shift checks add a spare flop on a working net and, from commit ``281ae42``, one tied to
       another group's tie cell; both checks catch both.
   * - ECO1-4
     - medium
     - Views of 1.1 placed beside those of 1.0 in ``handoff/`` match the 1.0 configuration's rebuilt entries, so
       1.0 fails its rebuilt check. Renamed views break the read-back, which builds names from the design name.
     - The 1.1 views keep their names in ``handoff/1.1/``, the ECO configuration's rebuilt entries point there, and
       the read-back runs on that folder.
     - Rebuilt check of both configurations; views read-back on 1.1.
   * - ECO1-5
     - medium
     - The frozen item ``netlist`` fails on every flop that gets a delay cell, and ``base_layers`` and ``layers``
       fail by construction. Spare gates that reach no register appear under no item, so an exception naming only
       them fails as matching nothing. Spare flops added to a routed database get no clock tree.
     - Keep ``ports``, ``logic``, ``clock_tree``, ``placement``, ``pins``, ``pin_order`` and ``outline``, with one
       exception ``spare_*`` for every spare, flops included, and its reason. Nets routed again are reported as a
       figure. The spare flops' clock pins are tied low.
     - Frozen check of the ECO configuration.

Review of the plan of release 1.2
---------------------------------

The plan of release 1.2 (idle power recovery) was reviewed before it was filed, against the requirements, the
released RTL, testbench, constraints and power record. The plan took each fix below before design work started.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - PWR-1
     - high
     - ``clk_cfg`` is a divider register's output, so in a simulation without delays it rises together with the
       core registers. A leaf gate on ``irq_status``, ``done_seen`` and ``abort_seen``, enabled by the core's abort
       event in the same cycle, misses that edge: the ``crossings`` run expects ``cfg_irq`` 3 core edges after the
       abort toggle and gets 5.
     - The flops that a core signal sets stay on ``clk_cfg``; only banks whose changes come from ``clk_cfg``
       registers or ports have leaf gates. The control bank, whose accepted start depends on core status, opens on
       every ``CTRL`` write.
     - The locked ``crossings`` and ``events`` runs on the RTL and in gate simulation of the layout;
       ``check-gate-transparency``.
   * - PWR-2
     - medium
     - Enable logic behind the gate that it controls freezes: the capture gate's hold countdown in ``u_sched``
       stops when the scheduler gate closes after the last window, and ``hold_count`` and ``coefmem_clk_en`` in
       ``u_coef`` stop behind ``clk_stream``, so those gates never close again.
     - Every gate's enable logic, hold counters included, stays on an ungated branch, and the scheduler's round
       gate stays open until the state is back in ``IDLE``.
     - ``check-idle-power`` requires every gated group at zero internal and switching power while idle;
       ``check-gate-transparency``.
   * - PWR-3
     - medium
     - A scan connection's hold is mostly clock skew between neighbouring flops, so a margin set at stitching,
       before the tree, does not survive: 1.0 ended at +8.4 ps at FF with 2,197 connections under +20 ps. In
       ``scan_shift`` the timer passes no edge through the kit's clock gate with test enable at 1.
     - Delay cells on every connection under target after clock tree synthesis and again in a scripted stage after
       routing, on extracted parasitics, timed in the functional modes with ``scan_en`` at 0.
     - ``check-scan-hold`` on the layout of release 1.2 (at least +20 ps at FF in every mode).
   * - PWR-4
     - medium
     - Restating release 1.1's per-endpoint rule at the output ports after it was missed would turn a missed target
       into a met one, and ``make signoff`` at 1.1's commit would still fail its check.
     - Release 1.1 keeps its rule and its listed miss at commit ``345837a``. A later ECO judges an output port by
       its earliest data arrival from the clock's source port, within 0.5 ps of the release.
     - Release notes, release 1.1.
   * - PWR-5
     - medium
     - A spare flop on a leaf-gated clock is clocked only when that bank is written, so a fix that adds a status bit
       with it never sets the bit.
     - Spare flops take the clock of their unit's root gate or ungated root, never a leaf gate, and their clock
       power counts in the idle budget.
     - ``check-floorplan`` (each spare flop's clock traced to its root, and its bad input with a spare flop on a
       leaf gate); the spare table in the integration notes.

Review of the plan of release 1.3
---------------------------------

The plan of release 1.3 (clock root duty cycle) was reviewed before it was filed, against the requirements, the
clock RTL (root muxes, divider, root gates), the constraints, the rate-switch record and the Liberty timing of the
root cells. The plan took each fix below before design work started.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DC-1
     - high
     - The shortest high and low pulse at a root add up to less than the period, so pulses vary from cycle to
       cycle. The test mux's functional arc depends on its scan input, which is ``clk_scan``, running in the
       functional runs, and an inverting test mux has the same dependence.
     - The scan clock is gated by ``test_mode`` before the test mux in both root muxes and in the divider, so that
       the scan input stands still in the functional modes. The sweep runs with ``clk_scan`` running, held low and
       held high, and the static figure sets its level by case analysis.
     - ``check-rate-sweep`` at SS, TT and FF with the three scan settings; ``duty-static`` with ``clk_scan`` at 0
       and at 1.
   * - DC-2
     - high
     - A cancelling structure with two inversions on the functional path and one on the scan path makes every
       register shift on the falling edge of ``clk_scan`` in ``scan_shift``, against constraints on its rising
       edge, and a pulse-width sweep in ``test_mode`` does not see it.
     - The scan clock's gate inverts as well, so both paths through each root carry two inversions. Each candidate
       netlist is timed in ``scan_shift``.
     - The polarity check of ``check-rate-sweep`` (every root edge after the same edge of ``clk_scan``) and its bad
       input ``check-rate-sweep-polarity-bad``; sign-off timing of ``scan_shift``.
   * - DC-3
     - high
     - With no tolerance the limit holds only where the rising and falling arrivals at a root are equal at SS, TT
       and FF at once, since the two steady phases of a mode A root add up to exactly twice the limit. A design goal
       of 1.0 ps would have acted as a tolerance, and the switch-against-steady rule compared two minima of a
       quantity that varied with the scan clock.
     - The literal limit is the only pass. A residue stands in ``signoff/pending`` and the README as unmet, with
       its figure per root and corner. The switch-against-steady rule has no margin.
     - ``check-pulse-limit`` and ``check-pulse-limit-bad``; ``check-rate-sweep``; the pending row and the README's
       targets table.
   * - DC-4
     - medium
     - The plan's baseline came from run 04, while run 11 moved tree sinks beside the roots, which changes the root
       cells' loads and so their rise and fall error, and the insertion margins are 312 ps at the core root and
       395 ps at the ``cfg_clk`` port.
     - Every figure names its run. The error is measured on the run 11 layout before any structure is chosen, and
       the insertion delay of the new root paths is a target of the release.
     - ``duty-static`` and ``check-rate-sweep`` on the run 11 layout (run 12); the clocks check of the sign-off run
       on the release 1.3 layout.

Review of the layout of release 1.4
-----------------------------------

The layout of release 1.4 (run 14) was worse than release 1.3 in idle power and at the sample root's shortest
pulse, both listed misses, and the own checks let it stand as open. Its clock trees, spare table and duty error by
stage were read against those of run 13.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - LR-1
     - high
     - A spare flop in the north band that takes an ungated root (``clk_core`` or ``clk_smp``) draws that root's
       always-on tree across the die, with a detour that the tree builder then balances. Run 14 had one on each root,
       and its always-on core and sample-root branches drew 94 and 50 uW more than without them.
     - Only a spare flop within 15 um of the clock region takes an ungated root. A farther one takes the root gate of
       the next register.
     - ``check-idle-power`` and the spare table in the integration notes.
   * - LR-2
     - high
     - The root test mux drives the tree builder's first buffer, whose size changes from layout to layout, and that
       load sets how evenly the test mux passes the two edges (0.9 ps at SS between run 14 and a trial layout).
     - Each root test mux drives a ``BUFx2`` beside it, and the tree starts behind it. The tree builder's buffer
       behind each clock pin is removed as the flow intended, which also saves about 26 uW between rounds.
     - ``check-pulse-limit`` and ``duty-static``.
   * - LR-3
     - high
     - A listed miss that grows passes as open, because the own checks compared a figure only with its target.
     - Each row of a listed miss gives its figures, and a check that finds a figure over them, or a miss that they do
       not cover, fails.
     - ``check-pulse-limit-listed-bad`` and ``check-idle-power-listed-bad``, which fail on the layout of run 14
       against release 1.3's rows.
