# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Its die is 132.9 x 197.6 um, with 57,093 placed cells besides the macros.

![Layout of run 04](runs/run04_layout.png)

## Targets

Figures are from run 04, one `make signoff` from a fresh clone of commit `4ca8e5e` (`runs/run04_clean_signoff.rst`),
unless the row names another record. The release run of commit `fa6ce8a` repeated them on the same layout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Round length, both modes | under 36,000 core cycles | 34,346 (A), 35,194 (B); 34,844 and 35,864 at `GUARD` and `TURNAROUND` 255 (release run) | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +37.2 / +253.7 / +516.3 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +8.4 ps worst (at FF) | met |
| Insertion delay, core / sample roots | 350 ps | 326 / 262 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 345 / 390 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 44 / 26 / 9 ps | met |
| Clock-pin slew at TT | 60 ps | 58.5 ps | met |
| Static IR drop per rail | 2% | 0.86% (estimate, macro powers as specified) | met |
| Die area | at most 26,276 um2 | 26,275.8 um2 | met |
| SLVT share | at most 28% of cells | 3.4% | met |
| Idle power between rounds, mode A | at most 15% of full load | 5.18% (estimate, typical SRAM views; `runs/idle_power.rst`) | met |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist with delays (`runs/rate_switch.rst`) | met |
| Shortest root pulse during a switch | half the faster period | no switch pulse shorter than the steady pulse; steady low phase 445.4 ps against 452.1 ps at SS (`runs/rate_switch.rst`) | met for the switch, see below |
| Strobe to first sample written | at most 5 sample cycles | 5 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 51.9%, 1.50 | met |
| Signal routing | up to M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 85% / 70% of mutants | 99.0% / 98.7%, 27 of 30 / 17 of 20 (release run) | met |

## Release 1.0

This is release 1.0, tagged `v1.0` on the commit that adds the release record. The layout and the figures above
come from run 04 (commit `4ca8e5e`, RTL frozen at `f603886`) where no other run is named. The release run of commit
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
| `make signoff` | Every level from a clean checkout to GDS, the full sign-off run and every own check |
| `make checks` | The own simulation checks (four-state reset, rate switch and its sweep, strobe latency, scan shift, held data, 258 rounds) |
| `make own-checks` | The own layout, power and view checks (floorplan, utilization, clock tree, SLVT share, idle power, views read-back) |
| `make prove-mutants` | Equivalence proofs of the two surviving mutants of the main draw |

Add `BAD=1` to a simulation check, or run a `-bad` target, to see it fail on its bad input.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and protocols
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/release_notes.rst`: what release 1.0 contains and how to rebuild it
- `tb/README.rst`: the testbench runs and the mutant outcomes
- `runs/README.rst`: the table of runs and a record of each
