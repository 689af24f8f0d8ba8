# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Release 1.4, the current one, is a new layout of release 1.3 with one fault of its RTL mended: a sample
reset that follows a capture timeout no longer loses the timeout's report. Release 1.3 gave each clock root two
inverting stages and kept the scan clock off the test muxes outside test mode, and release 1.2 gated the clocks of
everything that holds still between rounds; 1.4 keeps both. Its die is 132.7 x 197.1 um.

![Layout of release 1.4 (run 14)](runs/run14_layout.png)

## Targets

Every figure is from run 14 (`runs/run14_release_1_4.rst`), the layout of commit `6c26c50` built from a fresh clone
and signed off at commit `0622771`, unless the row names another source. Release 1.3's figures are from run 13.

| Target | Specification | Release 1.4 | 1.3 | State |
|---|---|---|---|---|
| Shortest pulse at the core and sample roots and at the `cfg_clk` port, steady in each mode and through every switch, routed netlist with delays at SS, TT and FF | at least half the faster period (452.112, 1,017.253 and 904.224 ps), no tolerance | 0.791, 0.641 and 6.233 ps short at SS (TT 1.046, 0.925, 4.971; FF 0.947, 0.900, 3.730), `make check-pulse-limit` | 0.997, 0.118 and 6.391 ps short at SS (TT 1.142, 0.393, 5.600; FF 1.082, 0.525, 4.570) | **unmet**, the block is not signed off on this item |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist; 4.21 with delays at SS, TT and FF | 4.33 | met |
| Idle standard-cell power, mode A, TT | at most 0.50 mW (and 15% of full load) | **0.617 mW** (2.00%) | 0.573 mW (1.83%) | **unmet**, the block is not signed off on this item |
| Standard-cell power of one loaded turn, mode A | at most 31.61 mW, release 1.0's | 30.89 mW | 31.26 mW | met |
| Capture timeout followed by `rst_smp_n` | `ABORT_TIMEOUT` and `LATE_PANELS` kept | kept at 0 to 8 sample cycles after the close, modes A and B (`+test=timeout`) | lost at 0 to 5 sample cycles | met |
| Round length, every testbench run | under 36,000 core cycles | 34,346 (workload, A), 35,864 longest | 34,346, 35,864 | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +32.1 / +246.0 / +455.1 ps | +35.8 / +262.5 / +438.5 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +9.0 ps worst, at FF | +9.8 ps | met |
| Hold of every scan connection at FF, every mode | at least +20 ps, made by the flow | +22.2 ps worst, none of 12,202 under | +22.3 ps, none of 12,201 under | met |
| Insertion delay, core / sample roots | 350 ps | 331 / 274 ps | 331 / 284 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 388 / 402 ps | 392 / 415 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 32 / 21 / 5 ps | 29 / 23 / 3 ps | met |
| Static IR drop per rail | 2% | 0.86% (estimate, macro powers as specified) | 0.86% | met |
| Die area | at most 26,276 um2 | 26,161 um2 | 26,161 um2 | met |
| SLVT share | at most 28% of cells | 3.9% | 4.4% | met |
| Spare cells | about 1%, control registers within reach, flops clocked | 520 cells in 40 groups, 40 flops clocked from root gates or ungated roots | 520 cells in 40 groups | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | 5 | met |
| Signal routing | up to M7 | M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 26 of 30 / 14 of 20 mutants | 99.1% / 97.8%, 26 of 30 / 17 of 20 | 99.0% / 97.8%, 25 of 30 / 17 of 20 | met |

## Closed

- Sign-off: on the layout of `6c26c50` from a fresh clone placed beside the checkout, the `--record` run wrote
  `runs/signoff.csv`, and then one `make signoff` on the same layout (commit `0622771`, run 14, 71 min) ended
  `SIGNOFF PASS copepodin_cal: 30 passed` with `--release`, the locked copy compared and the record matched. Its own
  checks ended `signoff: failed: own-checks, open: check-pulse-limit`, where own-checks failed on idle power alone.
  Release 1.4 is therefore not signed off: the pulse limit and idle power are unmet, both listed in
  `signoff/pending`.
- Sample reset after a capture timeout: the scheduler sends an abort that it has decided at its first edge in a
  sample reset, and the correlator control stops at once and waits 8 core cycles for it before it ends a round on a
  sample reset. The `timeout` run sweeps the reset from 0 to 8 sample cycles after the windows close in both modes;
  on release 1.3's RTL it fails at 0 to 5.
- Mutant bar: every testbench run checks that `cfg_clk` is held low during `rst_n`, which catches the divider
  register without its reset, so the main draw is at 26 of 30 again. The row of the mutant bar is gone from
  `signoff/pending`.
- Interface: it now gives the status latencies, the exact window and timeout edges, the AXI write edge, when a held
  start has begun, turn 7's window for a sample reset, and `cfg_clk` during `rst_n` and a rate switch.
- Release 1.3's root paths, rate switch, clock gates, scan connections made by the flow, spares with clocked flops,
  SLVT and insertion targets hold on the 1.4 layout.
- CI: `.ci/run` passed in a fresh clone of `45cbd83` with an empty HOME and CI=true (5 steps, 6 min), with the
  mutant bar passing in its function step. The commits after it change documents only.

## Open or weak

- The pulse limit is unmet. With the layout's delays and ideal 50% sources every point is short of half the faster
  period already in steady mode A. At the core root the `NAND2x1p5` test mux's rising edge is slower than its
  falling edge under the root net's load, which the tree builder forms anew in each layout, so the two inverting
  stages cancel only part of it (0.8 to 1.1 ps). At `cfg_clk` the `clk_cfg` tree's buffers pass the rising edge
  faster by 10.0 ps at SS, and the stages after the divider take back 4.6 ps of it. The figures per point and corner
  stand in `signoff/pending`, and `runs/run14_release_1_4.rst` gives them stage by stage.
- Idle power is unmet and got worse: 0.617 mW in mode A against 0.50 mW (1.3: 0.573 mW, 1.2: 0.442 mW). Against
  release 1.2 the always-on core branch grew by 54 uW in this layout's tree, the `clk_cfg` branch by 38 uW, the
  sample root's branch by 60 uW, and the clock muxes by 27 uW, where the tree builder's first buffer behind each
  clock pin stays because the root cells are held against change. This release did not work on it.
- The wait for a decided abort is 8 core cycles, five of which cover mode B. The testbench drops `rst_smp_n` 0.05 ns
  after a sample edge, so its cases meet only those phases, and a late release, which takes the same path, cannot be
  made at the ports. The report also needs the sample clock to run during the reset.
- A simulation saw runt low pulses at both roots when `rst_n` asserts in mode B, down to 19 ps at the core root,
  because `rst_n` returns the clock muxes to source A at once. No target or check covers this.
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
| 1.4 | `0622771` or later on the main line | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
| 1.3 | `9cd334a` | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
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
