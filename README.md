# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Release 1.2, the current one, is a new revision from the RTL that gates the clocks of everything that holds
still between rounds, so that the block, idle more than 99.9% of the time, draws less than a third of its former
idle power. Its die is 132.7 x 197.1 um, with 63,653 placed standard cells besides the macros, taps and fill.

![Layout of release 1.2 (run 11)](runs/run11_layout.png)

## Targets

Every figure is from run 11 (`runs/run11_release_1_2.rst`), the layout of commit `7614e4c` built from a fresh clone,
unless the row names another source. Release 1.0's figures are from run 04.

| Target | Specification | Release 1.2 | 1.0 | State |
|---|---|---|---|---|
| Idle standard-cell power, mode A, TT | at most 0.50 mW (and 15% of full load) | 0.442 mW (1.43%) | 1.638 mW (5.18%) | met |
| Standard-cell power of one loaded turn, mode A | not above 1.0 | 30.84 mW | 31.61 mW | met |
| Round length, every testbench run | under 36,000 core cycles | 34,346 (workload, A), 35,864 longest | 34,346, 35,864 | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +27.1 / +238.1 / +493.5 ps | +37.2 / +253.7 / +516.3 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +11.5 ps worst, at FF | +8.4 ps | met |
| Hold of every scan connection at FF, every mode | at least +20 ps, made by the flow | +21.8 ps worst, none of 12,201 under +20 ps | +8.4 ps | met |
| Insertion delay, core / sample roots | 350 ps | 312 / 258 ps | 326 / 262 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 373 / 395 ps | 345 / 390 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 38 / 21 / 18 ps | 44 / 26 / 9 ps | met |
| Static IR drop per rail | 2% | 0.87% (VDD), 0.82% (VSS) (estimate, macro powers as specified) | 0.86% | met |
| Die area | at most 26,276 um2 | 26,161 um2 | 26,276 um2 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 52.0%, 1.50 | 51.9%, 1.50 | met |
| SLVT share | at most 28% of cells | 4.4% | 3.2% | met |
| Spare cells | about 1%, control registers within reach, flops clocked | 546 cells in 42 groups, every control register within 14.9 um, 42 flops clocked from root gates or ungated roots | none | met |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist with delays | 4.33 | met |
| Shortest pulse at the core and sample roots and at the `cfg_clk` port, steady in each mode and through every switch, routed netlist with delays at SS, TT and FF | at least half the faster period (452.112, 1,017.253 and 904.224 ps), no tolerance | 6.413, 7.556 and 16.875 ps short at SS (TT 3.483, 3.964, 11.281; FF 2.064, 2.124, 7.769), `make check-pulse-limit` on the run 11 layout | 6.7, 7.0 and 12.0 ps short at SS | **unmet**, the block is not signed off on this item |
| Strobe to first sample written | at most 5 sample cycles | 5 | 5 | met |
| Signal routing | up to M7 | M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 85% / 70% of mutants | 99.0% / 97.8%, 26 of 30 / 17 of 20 | 99.0% / 98.7%, 27 of 30 / 18 of 20 | met |

## Closed

- Sign-off: `SIGNOFF PASS` with `--release` in run 11, on the layout of commit `7614e4c` from a fresh clone, with the
  record of `runs/signoff.csv` written by a `--record` run on the same layout (commit `00c0569`) and the committed
  views in `handoff/` rebuilt equal. The sign-off command has no pending item; the pulse limit below is the
  project's own open item (`signoff/pending`).
- Clock gates: a fifth root gate for the coefficient stream and seven leaf gates (five configuration banks, the
  scheduler's round registers, the correlator's round state); every gate's enable logic on an ungated branch, every
  gate open in reset and in `scan_shift`. The locked testbench passes unchanged, and the gate-transparency check finds
  every register that holds state, and every output, equal to a copy with all gates open in every cycle.
- Idle power: 0.442 mW in mode A against 1.638 mW in 1.0, every gated branch and bank at zero switching while idle,
  the loaded turn at 30.84 mW (`runs/run11_release_1_2.rst`, power by group before and after).
- Scan connections: the flow pads them after the tree and again after routing; each of the 12,201 has +21.8 ps or
  more at FF in every mode on the sign-off parasitics (`make check-scan-hold`).
- Spares: 42 groups placed by the flow before the tree, each spare flop clocked from its unit's root gate or ungated
  root, listed with its clock in the integration notes.
- Own checks, all run by `make signoff` and all passing in run 11 as they then stood, each with a bad input on which
  it fails (`tests/README.rst`). The rate-switch checks were made stricter after run 11, and on its layout
  `check-rate-sweep` and `check-pulse-limit` now fail (open items below). Of the seven survivors of the sign-off draw, three are proved equivalent and four are killed by
  own checks (258 rounds, drain reset, settings copy, and the gate-transparency check's second bad input).
- CI: `.ci/run` passed in a fresh clone with an empty HOME on `7614e4c` (5 steps, 911 s) and on `2c81bf6` (581 s);
  the commits after it change only documents.

## Open or weak

- Every figure through the SRAM macros rests on typical-only views with a 10% derate, and power and IR drop on the
  specification's macro powers, so they are estimates. Idle power comes from a simulation without cell delays at
  TT over a 3.3 us window.
- The `clk_cfg` tree still runs from the south edge to the north band between rounds (70.5 uW idle), since
  `cfg_clk` leaves at the north edge. The always-on core branch draws 160.7 uW idle, 36% of the figure.
- The 7,113 delay cells on the scan connections cost about 0.6 mW of the loaded turn and 4% more cell area.
- The transparency check judges the 436 pipeline registers behind the gates, which load new data at every edge,
  through the state and outputs that they feed, not in every cycle; two arrays of them are named in the check.
- The pulse limit is unmet. With the layout's delays and ideal 50% sources, the low phase at each root is shorter
  than half the faster period already in steady mode A, and `make check-pulse-limit` fails on the run 11 layout.
  Two causes add up. The test mux's functional arc has a delay that depends on its scan input, which is `clk_scan`,
  running in the functional modes, so a pulse depends on where the scan clock stands. And the cells of each root
  path, of the `clk_cfg` tree and of the port buffers are non-inverting, and each passes one edge faster than the
  other. The figures per root and corner stand in `signoff/pending`; `runs/rate_switch.rst` has the full table.
  The first cause also makes one `cfg_clk` low pulse in a B-to-A switch at SS 0.812 ps shorter than the steady one,
  so `check-rate-sweep` fails on the run 11 layout too.
  Release 1.3 removes the causes by design.
- The own scan-hold check times in the layout tool, which is pessimistic at some solver registers.
- In a simulation without delays, configuration registers see core registers one core cycle early, because
  `clk_cfg` comes from a divider on the core clock (integration notes).

## Rebuilding a release

Start from a clean checkout with `build/` empty (or a link to an empty folder), and run the release's commands. The
flow is deterministic for a given thread count, so the layout and the figures repeat.

| Release | Commit | Commands |
|---|---|---|
| 1.2 | `7614e4c` or later on the main line | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
| 1.1 (ECO on 1.0) | `345837a` | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff eco-handoff` |
| 1.0 | `2134f7e` | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |

Release 1.1 stays as released: at its commit one own rule (the ECO's per-endpoint hold comparison with 1.0) fails
at the output ports and is listed in its `signoff/pending` and README. `doc/release_notes.rst` says what each
release holds.

## Commands

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Yosys, Verilator and Python 3 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, testbench, coverage, mutants), the flow through global placement, equivalence of that netlist with the RTL, the early sign-off of the placed design and the floorplan check |
| `make final` | Synthesis, floorplan, scan, placement, spares, clock tree, routing, scan-connection padding, fill and GDS |
| `make views`, `make handoff` | Hand-off views, and the copy of the LEF, Liberty and SDC into `handoff/` with the spare table |
| `make signoff` | The layout from the committed files, its sign-off with `--release` and every own check |
| `make checks`, `make own-checks` | The own simulation checks, and the own checks of a layout (`tests/README.rst`) |
| `make prove-mutants` | Equivalence proofs of the three surviving mutants |

Add `BAD=1` to a simulation check, or run a `-bad` target, to see it fail on its bad input.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, floorplan, clocking, gates and idle budget
- `doc/interface.rst`: ports, registers and protocols
- `doc/integration.rst`: notes for chip integration, with the spare table
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/release_notes.rst`: what each release contains and how to rebuild it
- `tests/README.rst`: the own checks, their bad inputs and weaknesses; `tb/README.rst`: the testbench runs
- `runs/README.rst`: the table of runs and a record of each
