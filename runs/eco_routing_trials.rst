ECO routing trials: held wires, kept launching nets and the local mode
======================================================================

The first build of release 1.1 (runs 06 and 07, ``ECO_ROUTING=router``) misses one of its own ECO targets: no
non-scan hold endpoint may end more than 0.5 ps below its 1.0 slack (``check-eco-timing``; 78 such endpoints at FF
and 72 to 75 at SS). These trials held the wires that the ECO need not touch, measured the result, and found two
causes: the coupling that moved 1.0 wires took from their neighbours, and, at the output ports, the choice of the
register that the port budgets count from. The last mode, ``local``, became the routing of release 1.1 from commit
``6e3d09c`` on (run 08), from commit ``92218cc`` on it moves spares clear of 1.0 wire (run 09), and from commit
``6e44253`` on it keeps them 1 um from the clock source cells (run 10). The router mode still builds the first 1.1 layout byte for byte (DEF SHA-256
``c9d7b9e6...``, checked on commits ``e4c7a1b``, ``bcd70c4`` and by run 07).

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
command ran on most trial layouts. The full sign-off ran on an early held layout (noted below), on the first local
layout (every group passed but ``rebuilt``, since its views were not yet committed) and on the second local layout
in the working tree with ``--release`` (SIGNOFF PASS, 31 passed, before run 08 repeated it from a fresh clone).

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
   * - Local: keep, and a released net keeps its own wire
     - ``9652961``, ``234d4723``
     - -0.7
     - 66 / 11 (the 66 are outputs; func_B FF: 0)
     - -2.07 / -0.95
     - none
   * - Local, kept wires fixed (release in run 08)
     - ``a3afde5``, ``1e89749b``
     - -1.0
     - 66 / 1 (the 66 are outputs)
     - -2.04 / -0.56
     - none
   * - Local, spares moved clear of 1.0 wire within 4 rows and 40 sites of their legalized place (not kept)
     - working tree, ``1154ddb1``
     - -1.0
     - 66 / 66 (all outputs)
     - -2.11 / -4.72
     - none
   * - Local, spares moved clear of 1.0 wire within 8 rows and 80 sites, nearest their place in the group (release
       in run 09)
     - ``92218cc``, ``a86ae783``
     - -1.0
     - 0 / 2 (``coef_data[22]``, and ``u_cfg.rdata[3]/D`` inside the block)
     - -0.18 / -0.55
     - none
   * - Local, spares also kept 2 um from the clock source cells (not kept)
     - working tree, ``3811c2f8``
     - -1.0
     - 0 / 66 (all outputs)
     - -0.18 / -4.75
     - none
   * - Local, spares kept 1 um from the clock source cells (release from run 10)
     - ``6e44253``, ``18a18460``
     - -1.0
     - 66 / 66 (all outputs)
     - -2.11 / -4.69
     - none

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
- **Local** (``ECO_ROUTING=local``, the release from run 08): as keep, with two changes. A held net that the router
  must release (23 nets around 5 shut-in pins and 22 named in violations in the first round) gets its own 1.0 wire
  back and is repaired in place, where keep routed it anew at twice the spacing. From commit ``a3afde5`` on, each
  kept launching net's wire is also marked fixed for the router (``eco/fix_kept.py``), except its pieces on M1 to M3
  at the old scan input, which the new net to that input must reach, and its pieces on M1 and M2 over a cell that
  the ECO added; after the last round the fixed wire is written back as ordinary wiring.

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
- **Most of the release's FF misses are output ports, and their cause is the port budgets' reference register.**
  The port budgets count from the clock arrival at one register, the one nearest the mean arrival of all registers
  at the session's corner, chosen anew for each layout (plan, section Port budgets). The port reference report
  (``make eco-port-reference``, ``scripts/port_reference.py``) split each output's change on run 07's two layouts:
  66 of the 78 FF misses are ``coef_data``, ``coef_valid`` and ``coef_last``. For ``coef_data[41]`` (-2.25 ps) the
  data arrived 0.14 ps earlier, but the reference register moved from ``u_lane[0].u_lane.k1_high[13]`` to
  ``u_solver.delay[69]``, which shares less of the clock tree with the output register, and the reconvergence
  credit fell from 11.22 to 8.71 ps. In every mode and corner every output timed against a register got a different
  reference register in the ECO (82 in each functional mode, all 140 in scan_shift); only the 42 outputs timed
  against the forwarded ``cfg_clk`` kept theirs.
- **No routing of the ECO can hold that reference.** In 1.0 the chosen register at FF lies 0.0013 ps from the mean,
  the next one 0.0028 ps. The ECO's new wires beside the flops couple to the clock tree's leaves (in the local
  layout 259 clock nets gain more than 0.01 fF, up to 0.17 fF), and move the registers' clock arrivals at FF by
  -0.004 to +0.125 ps (median +0.044 ps, run 07's layouts). These three figures come from one-off comparisons
  (the registers' clock arrivals in the layout tool's timer, and the two sign-off extractions net by net) whose
  scripts are not part of the project. Which register ends nearest the mean is therefore a
  matter of femtoseconds, and whether an output then loses or gains depends only on how much clock path the new
  register shares with it. In the local layouts the outputs' data arrival changed by -0.03 ps at ``coef_data[59]``
  while its slack fell 2.04 ps. The rule as written cannot be met at the output ports by routing; the own check
  keeps it as written and ``signoff/pending`` lists it.
- **Correction of the earlier reading of the keep mode.** The release's 78 FF misses were 66 outputs and 12
  endpoints inside the block; the keep layout's 35 were 34 inside the block and one output. The keep mode did not
  remove the release's FF losses; its outputs kept a favourable reference register by chance, and it lost more
  endpoints inside the block than the release. At SS the keep layout's outputs changed reference (64 misses at
  ``coef_data``, credit 15.3 against 20.0 ps for ``coef_data[51]``), which is the same cause.
- **Inside the block, the cause is metal that the ECO removed.** The wire report (``make eco-wire-change``,
  ``scripts/wire_change.py``: the length of 1.0 wire that each net no longer has) gives: router 2,920 um over
  2,420 nets (1,055 nets lose more than 1 um), keep 1,477 um (138 nets; 778 um of it on the 48 held nets that the
  router had to release and routed anew), local 636 um (57 nets), local with the kept wires fixed 460 um (26 nets,
  largest 2.07 um). Each step
  reduced the endpoints inside the block that lose more than 0.5 ps at SS: 73 (router), 67 (keep), 11 (local), 1
  (local, fixed). The one left, ``u_solver.final4_delay[13]/D`` at SS (-0.56 ps, +129.1 ps left), is driven by
  a full adder whose output net ``_031233_`` is one of the held nets that the router released for a violation;
  repaired in place, it came out 0.045 fF lighter.
- **Holding wires costs a little setup.** The local modes lose 0.7 and 1.0 ps of func_A setup, within the ECO's
  2 ps goal; the class and setup rules of the own check pass on both local layouts.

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

Spares clear of 1.0 wire (commit ``92218cc``)
---------------------------------------------

- **Where the releases came from.** In the first routing round of the run 08 layout the router named 23 held nets in
  37 violations, and 23 of those violations involved a spare: a spare flop's pin, or a spare group's tie net at a
  spare's pin, under a held M2 wire. ``_031233_``, the net behind the one endpoint left inside the block, was one of
  them: its M2 wire ran over the scan-enable pin of ``spare_g26_sdff_0``, the router moved 1.2 um of it up to M4, and
  the net came out 0.045 fF lighter, which made its full adder 0.52 ps faster at SS. A one-off comparison of the 1.0
  wire with the spares' pins (script not kept) found held M1 or M2 metal over a signal pin of 301 of the 585
  spares, among them every spare flop named in a violation.
- **The change.** In the local mode a spare whose signal pins lie under another net's 1.0 wire on M1 or M2 now moves,
  after legalization, to a free site within 8 rows and 80 sites where none does, the one nearest its place in the
  group (``eco/eco.tcl``, ``eco/settings.tcl``). 295 spares moved, by 5.7 um at most; 5 spare flops
  (``spare_g15``, ``g19``, ``g20``, ``g22``, ``g24``) found no such site and stay under 1.0 wire. A later metal fix
  also finds the moved spares' pins open. The farthest control register lies 14.8 um from a group (14.9 before).
- **What it gave.** Held nets released fell from 50 to 34 and removed 1.0 wire from 460 to 448 um; ``_031233_``
  keeps its 1.0 wire, and its endpoint ends 0.02 ps above its 1.0 slack.
- **A first version searched only 4 rows and 40 sites, nearest the legalized place** (working tree, DEF
  ``1154ddb1``). It left 9 spare flops under 1.0 wire and put the farthest control register 15.1 um from a group,
  over the plan's 15 um, so it was not kept. No endpoint inside the block lost more than 0.36 ps there, but all 66
  coefficient outputs lost up to 2.11 ps at FF and 4.72 ps at SS through the reference register.
- **What is left inside the block.** On the kept layout ``u_cfg.rdata[3]/D`` loses 0.52 ps at SS in func_A and
  func_B (+136.5 ps left). Its capture clock, ``clk_cfg``, comes from the clock divider, and the new tie net of
  spare group 42 runs 1.9 um beside the divider's output net ``_012160_`` on M3, two tracks away: 0.074 fF of
  coupling, which delays ``clk_cfg`` by 0.31 ps at SS. The launching net of ``u_solver.delay[67]`` came out 0.015 fF
  lighter, and the data arrives 0.21 ps earlier. 12 endpoints inside the block lose more than 0.3 ps at SS in
  func_A (2 in the first version), most of them registers of the coefficient stream, whose paths were not read.
- **The outputs still follow the reference register.** On the kept layout the coefficient outputs lose at most
  0.55 ps (``coef_data[22]``, SS) and ``scan_out[3]`` and ``scan_out[4]`` lose 3.98 and 4.12 ps at FF and 5.91 and
  6.19 ps at SS; on the first version the coefficient outputs lost 2 to 5 ps. The layouts differ only in where a
  few hundred spares stand, which shows again that the outputs' result is set by which register ends nearest the mean
  clock arrival, not by their own paths.

Blockages around the clock network (not kept)
---------------------------------------------

To keep new wire off the clock network, a trial traced it from the tree's nets back through the cells that make its
roots (451 nets, the divider's output among them) and put a blockage 0.1 um wide around each held clock wire on M3
to M7 in every routing session, except where a routed net's wire or a new cell lay within reach (14,815
blockages). The router counts a blockage against held metal as a violation: the first round reported 46,816
violations against held metal and released 10,454 held nets, so the trial was stopped in its second round and not
measured. Keeping new wire off the clock network would need the blockages cut around every held wire, or a spacing
rule that the router applies to the clock nets alone; neither was tried.

Spares kept off the clock sources (commit ``6e44253``)
-----------------------------------------------------

- **Keep-out boxes around the clock network (not kept).** A first trial held each wire of the clock network (the
  441 clock nets and the 10 nets that lead to their roots, traced back through combinational cells and clock pins)
  with a second box one track wider on every side, on M2 to M7, except within 0.1 um of a pin of a changed net
  (30,807 boxes, 7,734 left out). The router checks held shapes against each other: the first round reported 34,082
  violations between those boxes and the held wires, vias and supply rails beside them (shorts, spacing, end of
  line, and the kit's rectangle, width and on-grid rules, which a widened box breaks), and released 6,790 held nets,
  the clock nets among them. It was stopped in its third round and not measured. Held metal cannot stand in for a
  spacing rule with this router.
- **The change.** The cause of the last endpoint inside the block was one tie net beside one clock source, so the
  fix went to the spares' placement instead (``eco/eco.tcl``, ``eco/settings.tcl``). In the local mode no spare group
  is placed, and no spare is moved clear of 1.0 wire, within 1 um of a clock source cell: the cells on the nets
  that lead to a clock net's driver without being clock nets themselves (the divider, the inverter and buffer after
  it, the test multiplexers and their select) and the cells on clock nets that a port drives (17 cells). The
  divider's two nets carry 0.36 and 0.22 fF, so a few hundredths of a femtofarad move every arrival of its clock. Group 42 moves from
  (70.2, 11.9) to (70.2, 9.7) um, below the divider (the message of commit ``6e44253`` gives (74.5, 16.2) um, the
  place that the 2 um trial below gave it, by mistake). The spare ``spare_g20_ao22_0``, beside the forwarded clock's buffer, finds no
  clear site farther off and stays under 1.0 wire, with the six spare flops of groups 9, 15, 19, 20, 22 and 24;
  the record of run 09 counted five of those flops and missed group 9's. 294 spares moved clear of 1.0 wire, and
  the router released 33 held nets (34 before).
- **What it gave.** In the sign-off extraction the divider's output net ``_012160_`` keeps its 1.0 capacitance
  (0.359 fF; 0.396 fF in run 09; one-off comparison of the two extractions, script not kept), and
  ``u_cfg.rdata[3]/D`` ends 0.25 ps below its 1.0 slack at SS (0.52 ps in run 09), what its earlier data leaves.
  No non-scan endpoint inside the block loses more than 0.36 ps in any mode or corner
  (``u_capture[1].u_capture.u_ram.u_macro`` data input 22 at SS). The forwarded clock's port net ``net2552`` still gains 0.009 fF (1%).
- **A clearance of 2 um** (working tree, DEF ``3811c2f8``) gave the same endpoints inside the block and the same
  capacitance of the clock source nets in the sign-off extraction, but left six more spares of group 20 under
  1.0 wire, so 1 um was kept.
- **The outputs again.** The three layouts with the same delay cells (run 09's and the two clearances) differ only in
  where a few dozen spares stand, and their coefficient outputs lose up to 0.55, 4.75 and 4.69 ps at SS and 0, 0
  and 2.11 ps at FF, while on run 09's layout and the release's the outputs' data arrival changes by -0.04 ps at FF
  and -0.19 ps at SS at worst. The port reference report now also ranks each clock's registers by their distance from the mean
  clock arrival: on release 1.0 the chosen register and the next one lie 0.0001 to 0.0036 ps apart for every clock
  with more than two registers (0.0005 ps for ``clk_pll_a`` at SS in func_A, 0.0001 ps for ``clk_scan`` at SS), so
  a change of a clock arrival by a thousandth of a picosecond anywhere in the tree picks another register.

What would come next
--------------------

At the output ports only a change of the rule can help: judged against the release's reference register, or by the
outputs' own data arrival, the local layout would meet it (the outputs' data arrives at most 0.03 ps earlier than in
1.0 at FF and 0.20 ps at SS, ``make eco-port-reference`` on the run 08 layout, and 0.04 and 0.19 ps on the run 10
layout). The project has not changed the rule. Inside the block the rule is met from commit ``6e44253`` on. New wire
still couples to the clock tree's leaves beside the delay cells (324 of 360 leaf nets change in the layout tool's
extraction of the run 10 layout, by a one-off comparison whose script is not kept); a spacing rule for the clock nets alone, which the router does not offer, is what
would remove that.
