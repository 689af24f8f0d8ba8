# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Its die is 132.9 x 197.6 um. Release 1.1, the current one, is the first ECO on the routed layout of release
1.0: 2,750 delay cells raise the hold margin of the scan connections, and 45 groups of spare cells (585 cells) allow
later fixes in metal, for 60,428 placed cells besides the macros.

![Layout of release 1.1 (run 10): spare groups in red, delay cells in blue, macros in grey](runs/run10_layout.png)

## Targets

Figures are from run 10, one `make signoff` from a fresh clone of commit `345837a`
(`runs/run10_release_1_1_clock_sources.rst`), on the release 1.1 layout, unless the row names another record. Run 10
built the ECO with its routing held in place (`ECO_ROUTING=local`, the default from commit `6e3d09c`), its spares
moved clear of 1.0 wire (from commit `92218cc`) and kept 1 um from the clock source cells (from commit `6e44253`).
Run 09 (`runs/run09_release_1_1_spares_clear.rst`) had built the same cells with one spare group beside the clock
divider, run 08 (`runs/run08_release_1_1_local.rst`) without the spare move, and runs 06 and 07 the first layout of
1.1, which the router made on the whole database (`runs/run06_release_1_1.rst`, `runs/run07_release_1_1_again.rst`).
The same command rebuilt release 1.0 and signed it off again with the figures of run 04.

| Target | Specification | Measured | State |
|---|---|---|---|
| Round length, both modes | under 36,000 core cycles | 34,346 (A), 35,194 (B); 34,844 and 35,864 at `GUARD` and `TURNAROUND` 255 | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +36.2 / +253.9 / +516.2 ps (1.0: +37.2 / +253.7 / +516.3) | met |
| Hold at SS and FF, every mode | slack at least 0 | +10.2 ps worst, at FF (1.0: +8.4) | met |
| Hold of every scan connection at FF, every mode (ECO) | at least +20 ps | +21.0 ps (1.0: +8.4, 2,197 under +20) | met |
| ECO: setup change per mode | at most 2 ps worse than 1.0 | -1.0 / +0.3 / -0.2 ps | met |
| ECO: hold of each non-scan endpoint | at most 0.5 ps below 1.0 | inside the block every endpoint within 0.36 ps; at the outputs the 66 coefficient outputs in func_A and func_B (up to 2.11 ps at FF, 4.69 at SS) and `scan_out[3]`, `scan_out[4]` at SS in scan_shift (up to 6.19 ps) lose more, through the port budgets' reference register, while their data arrives at most 0.04 ps (FF) and 0.19 ps (SS) earlier | not met at the outputs |
| ECO: worst hold of each path class | not below 1.0 | every class at or above its 1.0 worst in every mode and corner | met |
| ECO: frozen ports, logic, clock tree, placement, pins, pin order, outline | unchanged | unchanged; 3,290 cells added, 0 removed, resized or moved, 5,570 nets routed again | met |
| Spare cells | about 1% of the cells, control registers within reach | 585 cells (1.02%), every control register within 14.8 um | met |
| Insertion delay, core / sample roots | 350 ps | 326 / 262 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 345 / 390 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 44 / 26 / 9 ps | met |
| Clock-pin slew at TT | 60 ps | 58.5 ps | met |
| Static IR drop per rail | 2% | 0.86% (estimate, macro powers as specified) | met |
| Die area | at most 26,276 um2 | 26,275.8 um2 | met |
| SLVT share | at most 28% of cells | 3.2% | met |
| Idle power between rounds, mode A | at most 15% of full load | 5.14% (1.0: 5.18%) (estimate, typical SRAM views; `runs/idle_power.rst` for 1.0) | met |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist with delays | met |
| Shortest root pulse during a switch | half the faster period | no switch pulse shorter than the steady pulse; steady low phase 445.4 ps against 452.1 ps at SS on 1.0 (`runs/rate_switch.rst`) | met for the switch, see below |
| Strobe to first sample written | at most 5 sample cycles | 5 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 51.9%, 1.50 | met |
| Signal routing | up to M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 85% / 70% of mutants | 99.0% / 98.7%, 27 of 30 / 18 of 20 | met |

## Release 1.1

Release 1.1 is the layout of run 10 (commit `345837a`), made by `make eco` from the routed database of release 1.0
(plan, section Engineering change of release 1.1). Its RTL, constraints and layout flow are those of 1.0. It
replaces the layout of run 09 (commit `281ae42`), in which one spare group stood beside the clock divider, that of
run 08 (commit `1fac932`), with the spares where the legalizer put them, and the first layout of 1.1 (run 06, commit
`d33248d`), which let the router move any wire; `make eco ECO_ROUTING=router` still builds that one. Release notes
and rebuild steps are in `doc/release_notes.rst`. Both sign-off runs of run 10 passed, but one own check of the ECO
did not (the hold comparison with 1.0 below, at the output ports only), so release 1.1 is not fully signed off.

Closed:

- Sign-off: `SIGNOFF PASS` of the ECO configuration `copepodin_cal_eco` with `--release` in run 10 (31 checks passed,
  3 not applicable: antenna, levels, faults), with the frozen check, the ECO's goals on setup and hold, the views in
  `handoff/1.1/` and the ECO's own rows of `runs/signoff.csv` judged. In the same run release 1.0 passed under its own
  configuration and rows.
- Scan connections: every one has at least +21.0 ps of hold at FF in every mode, on the sign-off run's parasitics
  (`make check-scan-hold`, which fails on 1.0 as it must).
- Spares: 45 groups, placed on a grid and over the control units, every input tied to its own group's tie cell and
  every output open, held against resizing and removal, and listed by place in the integration notes. No 1.0 wire
  on M1 or M2 crosses a spare's signal pin except at six spare flops and one AO22, and no spare group stands within
  1 um of a clock source cell.
- Hold inside the block: no non-scan endpoint other than an output port ends more than 0.36 ps below its 1.0 hold
  slack, in any mode or corner (`make check-eco-timing`, run 10). The last one over 0.5 ps, `u_cfg.rdata[3]/D`
  (0.52 ps in run 09), lost through a spare group's tie net beside the clock divider's output net, which now keeps
  its 1.0 capacitance.
- The three surviving mutants of the control draw of 1.0 are settled: the guard mutant is killed by the `timeout`
  run, the `diff_valid` mutant is proved equivalent, and the draining mutant is killed by the own drain-reset check
  (`tb/README.rst`).
- Own checks, all run by `make signoff` on both layouts: scan shift through all 16 chains with the 45 spare flops
  counted apart, scan-connection hold, four-state reset, rate switch and its sweep, strobe latency, held data, the
  258-round run, the drain reset, clock tree, SLVT share, utilization and floorplan, idle power, the read-back of the
  views of each release and the mutant proofs. All pass on both layouts except the ECO comparison below.

Open or weak:

- The ECO comparison with 1.0 (`make check-eco-timing`) fails on one of its rules, so `make signoff` ends with
  `signoff: failed: check-eco-timing`. No non-scan hold endpoint may end more than 0.5 ps below its 1.0 slack. The
  66 coefficient outputs (`coef_data`, `coef_valid`, `coef_last`) lose up to 2.11 ps at FF and 4.69 ps at SS in
  func_A and func_B, and `scan_out[3]` and `scan_out[4]` lose 5.91 and 6.19 ps at SS in scan_shift (266 endpoint,
  mode and corner triples, every one an output port). Every class keeps its 1.0 worst, and setup is within 1.0 ps.
  The item is listed in `signoff/pending`.
- The outputs lose because their budgets count from the register nearest the mean clock arrival, which each layout
  chooses anew. On release 1.0 the chosen register and the next one lie 0.0001 to 0.0036 ps apart for every clock
  with more than two registers (`make eco-port-reference`); the ECO's new wires beside the delay cells couple to the
  clock tree's leaves and move the registers' arrivals by hundredths of a picosecond, so the choice falls on another
  register, and each output's slack moves with the clock path that register shares with the output register (for
  `coef_data[22]` at SS the reconvergence credit fell from 20.00 to 15.34 ps while its data arrives 0.19 ps
  earlier). Layouts that differ only in where a few dozen spares stand lose 0.55 ps (run 09) or 4.7 ps (run 10) at
  the coefficient outputs at SS. No routing of the ECO can hold the choice (`runs/eco_routing_trials.rst`), so the
  rule as written cannot be met at the outputs; judged by the outputs' own data arrival it would be.
- The endpoint comparison and the scan-connection check time in the layout tool, which is more pessimistic than the
  sign-off command at some solver registers. The ECO matches loads on the layout tool's own extraction.
- The spare flops get no clock until a fix connects them. Six spare flops (groups 9, 15, 19, 20, 22 and 24) and
  `spare_g20_ao22_0` have 1.0 wire over a signal pin (run 09's record counted five flops).
- Everything listed as open or weak for release 1.0 below still holds for 1.1, except the scan hold margin and the
  control-draw mutants.

## Release 1.0

Release 1.0 is named by commit `2134f7e`, which adds its release record. `make signoff` on the current commit still
rebuilds its layout byte for byte and signs it off under its own configuration, and `git checkout 2134f7e` gives the
release as it was. Its layout and figures come from run 04 (commit `4ca8e5e`, RTL frozen at `f603886`) where no other run is named. The release run of commit
`fa6ce8a` (`runs/release_1_0.rst`) applied the sign-off command's release bars to that layout, which an earlier
release run of `376c4eb` had rebuilt byte for byte from the RTL. Release notes and rebuild steps are in
`doc/release_notes.rst`.

Closed:

- Sign-off: `SIGNOFF PASS` in run 04 (30 checks passed, 4 not applicable) with the die-area goal, the committed
  views and the record of `runs/signoff.csv` judged, and again with `--release` in the release run. The pending
  list is empty.
- Own checks, all run by `make signoff` and all passing in the release run: scan shift through all 16 chains,
  four-state reset, rate switch and its phase sweep, strobe latency, held data, the 258-round run, clock tree,
  SLVT share, utilization and floorplan, idle power, the read-back of the hand-off views and the proofs of two
  mutants. Each check has a bad input on which it was seen to fail.
- Hand-off views: LEF, Liberty per mode at the slow and fast corner and SDC per mode are committed in `handoff/`, and
  every sign-off run proves them equal to a fresh build. GDS, netlist and SPEF come from `make views`. The
  integration notes cover placing, powering, timing and testing the block.

Open or weak:

- Every figure through the SRAM macros rests on typical-only views with a 10% derate, and power and IR drop on the
  specification's macro powers, so they are estimates. No worst setup or hold path of any mode runs through a macro.
- The rate switch leaves no pulse shorter than the steady pulses of the root, but with the layout's delays and ideal
  50% sources the steady low phase itself is 6.7 ps (1.5%) under half the faster period at the core root and
  7.0 ps at the sample root at the slow corner, from the rise and fall asymmetry of the root path. Read literally,
  the pulse limit is therefore unmet by the clock path's duty cycle, independent of the switch.
- Three mutants of the main draw survive the sign-off list. `ROUNDS` bit 7 is killed by the own 258-round check,
  which is too long for that list. The reset of the correlator's start history and one comparator bit in the solver
  are proved equivalent to the RTL by `make prove-mutants`, with the scope and assumptions given in the testbench
  notes (`tb/README.rst`), among them `test_mode` at 0 for the start history. Three mutants of the control draw
  survive and were not analysed.
- Every crossing into the core is held to an exact latency by the `stalls` and `crossings` runs, but one
  synchronizer stage fewer on buffer 7's Gray count fails only one of the six rounds of `crossings`.
- Synthesis infers no clock gates in the configuration registers, which the plan asks for, because their synchronous
  reset sits outside the write enable. The idle power target is met without them.
- The strobe-to-first-write latency is exactly at its limit of five sample cycles, the round in mode B at the
  largest settings is 136 cycles inside its limit, and the worst hold slack is 8.4 ps, on direct scan connections.
- In a simulation without delays, configuration registers see core registers one core cycle early, because
  `clk_cfg` comes from a divider on the core clock (see the integration notes).

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, testbench, coverage, mutants), the flow through global placement, equivalence of that netlist with the RTL, the early sign-off of the placed design and the floorplan check |
| `make final` | Synthesis, floorplan, scan, placement, clock tree, routing, fill and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC |
| `make handoff` | Copies the LEF, Liberty and SDC views into `handoff/` |
| `make eco` | The ECO of release 1.1 on the routed 1.0 layout, with its GDS and marked picture, in `build/copepodin_cal_eco/` |
| `make eco-views`, `make eco-handoff` | The ECO layout's views, and the copy of its LEF, Liberty and SDC into `handoff/1.1/` |
| `make eco-docs` | The spare group table of the integration notes |
| `make signoff` | Release 1.0 and the ECO from a clean checkout to GDS, both sign-off runs (the ECO's with `--release`) and every own check on each layout |
| `make checks` | The own simulation checks (four-state reset, rate switch and its sweep, strobe latency, scan shift, held data, 258 rounds) |
| `make own-checks` | The own layout, power and view checks (floorplan, utilization, clock tree, SLVT share, idle power, views read-back, hold of the scan connections) |
| `make check-eco-timing` | Hold and setup of an ECO layout against the release that it was made from |
| `make eco-port-reference`, `make eco-wire-change` | Reports on an ECO layout against its release: each output's hold change split into data arrival, reference register and reconvergence credit, with each clock's registers nearest its mean arrival, and the release wire that each net no longer has |
| `make prove-mutants` | Equivalence proofs of the two surviving mutants of the main draw |

Add `BAD=1` to a simulation check, or run a `-bad` target, to see it fail on its bad input.

### Own checks on a layout

Every own check that reads a layout takes the layout folder from `LAYOUT_DIR` and the sign-off run from `SIGNOFF_DIR`,
which is `$(LAYOUT_DIR)/signoff` unless you give another. Each check prints the files that it reads and keeps its work
files in `$(LAYOUT_DIR)/owncheck`, so two layouts never share them. A check that is given no layout stops, and a check of
the RTL alone says that it reads no layout. An ECO folder has no placement and no synthesis of its own, so its run
names the final DEF for the floorplan and utilization checks and the synthesized netlist of the release.

| Variable | Release 1.0 | Release 1.1 (ECO) |
|---|---|---|
| `LAYOUT_DIR` | `build/copepodin_cal` | `build/copepodin_cal_eco` |
| `FLOORPLAN_DEF` | `3_place.def` of the layout (default) | `build/copepodin_cal_eco/6_final.def` |
| `SYNTH_NETLIST` | `synth/copepodin_cal.v` of the layout (default) | `build/copepodin_cal/synth/copepodin_cal.v` |
| `VIEWS_DIR` | `handoff` (default) | `handoff/1.1` |
| `BASE_LAYOUT_DIR` | not used | `build/copepodin_cal` |
| `SCAN_HOLD_CHECK` | `check-scan-hold-bad` | `check-scan-hold` (default) |

Cells named `spare_*` count as spare cells only when every input is on the net of a tie cell and every output is open.
The floorplan and scan shift checks count such flops apart from the chains and fail a `spare_*` cell that is wired in
any other way. Utilization, SLVT share, clock tree and idle power show the spare and `eco_hold_*` cells apart.

`make check-scan-hold` requires at least +20 ps of hold slack at FF, in every mode, on every scan connection, that is
an SI pin whose hold path starts at a flop or lockup latch and passes only buffers, inverters and delay cells. It times
every endpoint in each mode at FF and SS in a session of the layout tool, with the corner's Liberty, the mode's
constraints with their 5% derates, propagated clocks and on-chip variation, on the parasitics of the sign-off run. The
session runs in the layout tool because OpenROAD's timer drops the rising scan clock edge at the kit's `ICGx1` with SE
held at 1. The hold slack of every endpoint is kept in `owncheck/hold/hold_slacks.tsv` and is timed again only when the
DEF, the parasitics, the constraints or the session script change. The check fails on a layout whose sign-off run judged
another DEF. On release 1.0 it finds the following, and `check-scan-hold-bad` passes because the check fails there.

| Mode | Scan connections | Worst at FF | Under +20 ps at FF | Worst at SS |
|---|---|---|---|---|
| func_A | 12,199 | +8.4 ps | 2,197 | +23.8 ps |
| func_B | 12,199 | +8.4 ps | 2,197 | +23.8 ps |
| scan_shift | 12,199 | +8.4 ps | 2,197 | +23.8 ps |

The worst scan connection is `u_capture[0].u_capture.u_ram.read_data[47]/SI` at +8.39 ps, where the sign-off run of
release 1.0 gives +8.42 ps as the worst hold of every mode at FF. At SS the two differ by 0.10 ps.

`make check-eco-timing` reads the hold tables of the ECO (`LAYOUT_DIR`, `SIGNOFF_DIR`) and of its release
(`BASE_LAYOUT_DIR`, `BASE_SIGNOFF_DIR`). It fails when an endpoint other than a scan connection ends more than 0.5 ps
below its release slack at FF or SS in any mode, when the worst hold of a path class (the classes of the run records)
drops below the release's at the 0.1 ps of the figures, when a mode's worst setup slack at SS in the sign-off report
is more than 2 ps worse, or when an endpoint is lost or added. `check-eco-timing-bad` compares release 1.0 with a copy of
its own table in which one endpoint of func_A is 1 ps worse at FF, and with a copy of its report in which func_B's setup
is 3 ps worse, and passes only when all three are caught.

On the ECO database of release 1.1 (run 09) every own check of `make own-checks` and `make checks` passes with the
variables above. `check-scan-hold` finds every scan connection at +21.0 ps or more at FF in every mode.
`check-eco-timing` fails on its per-endpoint rule only: in scan_shift `scan_out[3]` and `scan_out[4]` lose more
than 0.5 ps at FF and SS (worst 6.19 ps), and at SS in func_A and func_B `coef_data[22]` (0.55 ps) and
`u_cfg.rdata[3]/D` (0.52 ps). Every class keeps its 1.0 worst, and setup at SS changes by -1.0, -0.5 and -0.2 ps in
func_A, func_B and scan_shift. `make eco-port-reference` splits each output's change into
its data arrival, the clock arrival at its reference register and the reconvergence credit, and `make
eco-wire-change` measures the 1.0 wire that the ECO removed; both are reports, not checks.

The checks have these known weaknesses:

- The layout tool's timer finds less hold slack than the sign-off run at some register endpoints of release 1.0, by
  up to 21.9 ps at FF and 47.1 ps at SS (CORDIC stages of the solver), while OpenROAD's timer with the same set-up
  matches the sign-off run within 0.001 ps in func_A at FF. The check is pessimistic there. At the scan
  connections the two agree within 0.2 ps at FF, except for four launched by lockup latches at more than +450 ps.
  The hold slack of output ports differs by up to 23.8 ps, because the port budgets count from the mean clock arrival
  that each timer measures. The ECO comparison times both layouts in the same session, so these offsets cancel unless
  the ECO changes the paths.
- The floorplan and scan shift checks tell a spare tied to another group's tie cell by the group in the names
  (`spare_gNN_`), not by where the cells stand.
- The comparison of an ECO covers hold in every mode and corner but setup only through the worst figure of each mode.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and protocols
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/release_notes.rst`: what release 1.0 contains and how to rebuild it
- `tb/README.rst`: the testbench runs and the mutant outcomes
- `runs/README.rst`: the table of runs and a record of each
