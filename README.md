# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Release 1.3, the current one, is a new revision from the RTL of release 1.2's clock roots: the scan clock
reaches the test muxes only in test mode, and each root passes two inverting stages whose rise and fall errors
cancel in part. Release 1.2 gated the clocks of everything that holds still between rounds, and 1.3 keeps that. Its
die is 132.7 x 197.1 um.

![Layout of release 1.3 (run 13)](runs/run13_layout.png)

## Targets

Every figure is from run 13 (`runs/run13_release_1_3.rst`), the layout of commit `fb705b4` built from a fresh
clone, unless the row names another source. Release 1.2's figures are from run 11.

| Target | Specification | Release 1.3 | 1.2 | State |
|---|---|---|---|---|
| Shortest pulse at the core and sample roots and at the `cfg_clk` port, steady in each mode and through every switch, routed netlist with delays at SS, TT and FF | at least half the faster period (452.112, 1,017.253 and 904.224 ps), no tolerance | 0.997, 0.118 and 6.391 ps short at SS (TT 1.142, 0.393, 5.600; FF 1.082, 0.525, 4.570), `make check-pulse-limit` | 6.413, 7.556 and 16.875 ps short at SS (TT 3.483, 3.964, 11.281; FF 2.064, 2.124, 7.769) | **unmet**, the block is not signed off on this item |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist with delays at SS, TT and FF | 4.33 | met |
| Idle standard-cell power, mode A, TT | at most 0.50 mW (and 15% of full load) | **0.573 mW** (1.83%) | 0.442 mW (1.43%) | **unmet**, the block is not signed off on this item |
| Standard-cell power of one loaded turn, mode A | at most 31.61 mW, release 1.0's | 31.26 mW | 30.84 mW | met |
| Round length, every testbench run | under 36,000 core cycles | 34,346 (workload, A), 35,864 longest | 34,346, 35,864 | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +35.8 / +262.5 / +438.5 ps | +27.1 / +238.1 / +493.5 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +9.8 ps worst, at FF | +11.5 ps | met |
| Hold of every scan connection at FF, every mode | at least +20 ps, made by the flow | +22.3 ps worst, none of 12,201 under | +21.8 ps, none of 12,201 under | met |
| Insertion delay, core / sample roots | 350 ps | 331 / 284 ps | 312 / 258 ps | met, 19.4 ps later at the core root than 1.2 |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 392 / 415 ps | 373 / 395 ps | met, 19.9 ps later at the port than 1.2 |
| Skew, core / sample / clk_cfg | 80 ps | 29 / 23 / 3 ps | 38 / 21 / 18 ps | met |
| Static IR drop per rail | 2% | 0.86% (VDD), 0.81% (VSS) (estimate, macro powers as specified) | 0.87%, 0.82% | met |
| Die area | at most 26,276 um2 | 26,161 um2 | 26,161 um2 | met |
| SLVT share | at most 28% of cells | 4.4% | 4.4% | met |
| Spare cells | about 1%, control registers within reach, flops clocked | 520 cells in 40 groups, 40 flops clocked from root gates or ungated roots | 546 cells in 42 groups | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | 5 | met |
| Signal routing | up to M7 | M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 26 of 30 / 14 of 20 mutants | 99.0% / 97.8%, **25 of 30** / 17 of 20 | 99.0% / 97.8%, 26 of 30 / 17 of 20 | **unmet** on the main draw, the block is not signed off on this item |

## Closed

- Sign-off: on the layout of `fb705b4` from a fresh clone placed beside the checkout, the `--record` run passed 28
  checks and wrote `runs/signoff.csv`, and then one `make signoff` on the same layout (commit `990094d`, run 13, 73 min)
  passed 29 checks with the locked copy compared and the record matched, and failed the mutant bar alone (25 of 30
  against 26). Its own checks ended `signoff: failed: sign-off own-checks prove-mutants, open: check-pulse-limit`:
  idle power missed its bar (below), and one of the three mutant proofs could not elaborate the new divider cells,
  which commit `c29da8d` mended (`make prove-mutants` then passed in the working tree). Release 1.3 is not signed off.
- Root paths: the scan clock passes a `NAND2` with `test_mode` before each test mux, so the pulses no longer depend on
  it (the same with `clk_scan` running, held low and held high), and every register still takes its rising edge in
  `scan_shift`. Each root passes an `OAI21x1` and a `NAND2x1p5` test mux after its ICG cells, and the divider two
  `NAND2x1p5`, all held in SLVT against resizing. The sample root is within 0.53 ps of the limit at every corner
  and the core root within 1.15 ps, against 7.6 and 6.4 ps in 1.2. The locked testbench passes unchanged.
- Rate switch: no switch pulse is shorter than the steady one with no margin, and in test mode every root edge
  follows the same edge of `clk_scan` (`make check-rate-sweep`, with its plain-mux and polarity bad inputs).
- Release 1.2's other targets hold on the 1.3 layout: clock gates, scan connections made by the flow (+22.3 ps at
  FF, none under +20 ps), spares with clocked flops, SLVT, insertion within its limits. Idle power does not (below).
- CI: `.ci/run` passed in a fresh clone of `36593f2` with an empty HOME and CI=true (5 steps, 660 s). Its function
  step reports the mutant bar as open, as listed in `signoff/pending`. The commits after it change documents,
  `signoff/pending` and the proof cell models, which CI does not run.

## Open or weak

- Idle power is unmet: 0.573 mW in mode A against 0.50 mW (1.2: 0.442 mW). The `clk_cfg` tree grew by 46.5 uW, since
  the tree builder balances its now earlier root with more buffers, the sample root's branch by 54.4 uW, and the
  clock muxes by 26.9 uW, where the tree builder's first buffer behind each clock pin stays because the root cells
  are held against change (`runs/run13_release_1_3.rst`). The loaded turn, 31.26 mW, is within its bar.
- The mutant bar is missed by one: the testbench catches 25 of 30 mutants of the main draw against 26. The survivor
  new to 1.3 is the `clk_cfg` divider register never reset, which only moves `clk_cfg` by one core cycle, and the
  locked testbench times its bus against `cfg_clk` itself. The own four-state check catches it (`tb/README.rst`).
  The divider was changed back to release 1.2's register after this mutant survived, and that did not remove it.
- The pulse limit is unmet. With the layout's delays and ideal 50% sources every point is short of half the faster
  period already in steady mode A. At the core root the `NAND2x1p5` test mux's rising edge is slower than its
  falling edge under the root net's load, which the tree builder forms anew in each layout, so the two inverting
  stages cancel only part of it: 1.0 to 1.1 ps on run 13, 3.0 ps at SS on the first build of the release. At
  `cfg_clk` the `clk_cfg` tree's buffers pass the rising edge faster by 11.6 ps at SS, and the stages after the
  divider take back 6.1 ps of it, with the port at 414.9 ps of its 420 ps insertion limit. The figures per point and corner stand in `signoff/pending`, and
  `runs/run13_release_1_3.rst` gives them stage by stage.
- The insertion delays no longer keep release 1.2's margins: the core root is 19.4 ps and the `cfg_clk` port 19.9
  ps later than in run 11, within their limits.
- Every figure through the SRAM macros rests on typical-only views with a 10% derate, and power and IR drop on the
  specification's macro powers, so they are estimates. Idle power comes from a simulation without cell delays at
  TT over a 3.3 us window.
- The `clk_cfg` tree still runs from the south edge to the north band between rounds, since `cfg_clk` leaves at the
  north edge.
- The delay cells on the scan connections cost about 0.6 mW of the loaded turn and 4% more cell area.
- The transparency check judges the 436 pipeline registers behind the gates, which load new data at every edge,
  through the state and outputs that they feed, not in every cycle; two arrays of them are named in the check.
- The own scan-hold check times in the layout tool, which is pessimistic at some solver registers.
- In a simulation without delays, configuration registers can see a core register's change one `clk_cfg` cycle
  earlier than the layout does, because `clk_cfg` comes from a divider on the core clock (integration notes).

## Rebuilding a release

Start from a clean checkout with `build/` empty (or a link to an empty folder), and run the release's commands. The
flow is deterministic for a given thread count, so the layout and the figures repeat.

| Release | Commit | Commands |
|---|---|---|
| 1.3 | `c29da8d` or later on the main line | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
| 1.2 | `13ca06b` | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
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
| `make signoff` | The layout from the committed files, its sign-off with `--release` and every own check; an own check that fails with a row of its name in `signoff/pending` is reported as open |
| `make duty-static LAYOUT_DIR=...` | The duty error of each root and of `cfg_clk`, stage by stage, by static timing at SS, TT and FF |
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
