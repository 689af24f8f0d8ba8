# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout. Release 1.5, the current one, is a new layout of release 1.4's RTL for idle power and the duty cycle of the
clock roots: the spare flops far from the clock region no longer hang on the always-on roots, each root test mux
drives a buffer of its own, and the tree builder's buffer behind each clock pin is gone. Release 1.4 mended the
report of a capture timeout that a sample reset follows, release 1.3 gave each clock root two inverting stages and
kept the scan clock off the test muxes outside test mode, and release 1.2 gated the clocks of everything that holds
still between rounds; 1.5 keeps all three. Its die is 132.7 x 197.1 um.

![Layout of release 1.5 (run 15)](runs/run15_layout.png)

## Targets

Every figure is from run 15 (`runs/run15_release_1_5.rst`), the layout of commit `8a5d187` built from a fresh clone
and signed off at commit `8813526`, unless the row names another source. Release 1.4's figures are from run 14.

| Target | Specification | Release 1.5 | 1.4 | State |
|---|---|---|---|---|
| Shortest pulse at the core and sample roots and at the `cfg_clk` port, steady in each mode and through every switch, routed netlist with delays at SS, TT and FF | at least half the faster period (452.112, 1,017.253 and 904.224 ps), no tolerance | 0.463, 0.094 and 5.962 ps short at SS (TT 0.411, 0.239, 4.593; FF 0.308, 0.202, 3.156), `make check-pulse-limit` | 0.791, 0.641 and 6.233 ps short at SS (TT 1.046, 0.925, 4.971; FF 0.947, 0.900, 3.730) | **unmet**, the block is not signed off on this item |
| Rate switch, both directions | within 6 cycles of the slower source | 4.33 worst over 24 phases, RTL and routed netlist; 4.20 with delays at SS, TT and FF | 4.33 | met |
| Idle standard-cell power, mode A, TT | at most 0.50 mW (and 15% of full load) | 0.453 mW (1.47%) | 0.617 mW (2.00%) | met |
| Standard-cell power of one loaded turn, mode A | at most 31.61 mW, release 1.0's | 30.83 mW | 30.89 mW | met |
| Capture timeout followed by `rst_smp_n` | `ABORT_TIMEOUT` and `LATE_PANELS` kept | kept at 0 to 8 sample cycles after the close, modes A and B (`+test=timeout`) | kept | met |
| Round length, every testbench run | under 36,000 core cycles | 34,346 (workload, A), 35,864 longest | 34,346, 35,864 | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +34.9 / +248.0 / +483.8 ps | +32.1 / +246.0 / +455.1 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +10.8 ps worst, at FF | +9.0 ps | met |
| Hold of every scan connection at FF, every mode | at least +20 ps, made by the flow | +22.0 ps worst, none of 12,202 under | +22.2 ps, none of 12,202 under | met |
| Insertion delay, core / sample roots | 350 ps | 306 / 265 ps | 331 / 274 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 359 / 372 ps | 388 / 402 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 31 / 19 / 4 ps | 32 / 21 / 5 ps | met |
| Static IR drop per rail | 2% | 0.86% (estimate, macro powers as specified) | 0.86% | met |
| Die area | at most 26,276 um2 | 26,161 um2 | 26,161 um2 | met |
| SLVT share | at most 28% of cells | 4.6% | 3.9% | met |
| Spare cells | about 1%, control registers within reach, flops clocked | 520 cells in 40 groups, 40 flops clocked from root gates, or from ungated roots within 15 um of the clock region | 520 cells in 40 groups | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | 5 | met |
| Signal routing | up to M7 | M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 26 of 30 / 14 of 20 mutants | 99.1% / 97.8%, 26 of 30 / 17 of 20 | 99.1% / 97.8%, 26 of 30 / 17 of 20 | met |

## Closed

- Sign-off: on the layout of `8a5d187` from a fresh clone placed beside the checkout, the `--record` run wrote
  `runs/signoff.csv` (`SIGNOFF PASS`, 29 checks), and then one `make signoff` on the same layout (commit
  `8813526`, run 15, 52 min) ended `SIGNOFF PASS copepodin_cal: 30 passed` with `--release`, the locked copy
  compared and the record matched. Every own check passed but the pulse limit, which stayed open within its row
  (`signoff: OPEN ... not signed off on: check-pulse-limit`). Release 1.5 is therefore not signed off, on the pulse
  limit alone.
- Idle power: 0.453 mW in mode A against 0.50 mW, from 0.617 mW on release 1.4. The spare flops that stood in the
  north band on `clk_core` and `clk_smp` had drawn those always-on trees across the die. Only a spare flop within
  15 um of the clock region now takes an ungated root, and the tree builder's `BUFx16f` behind each clock pin is
  removed as the flow intended.
- The roots' duty cycle no longer depends on the tree that the tree builder forms: each root test mux drives a
  `BUFx2` beside it. The sample root is 0.094 / 0.239 / 0.202 ps short at SS / TT / FF, within release 1.3's
  0.118 / 0.393 / 0.525 ps, and the core root and `cfg_clk` are within release 1.4's figures.
- A listed miss can no longer grow and pass as open: the row in `signoff/pending` lists its figures, and the
  idle-power and pulse-limit checks fail on any figure over them. Against release 1.3's rows both checks fail on
  the layout of run 14 (`make check-idle-power-listed-bad`, `make check-pulse-limit-listed-bad`).
- Interface: the sample reset's minimum length is counted with the active sample clock running, and how a round
  ends in a sample reset is stated once.
- Release 1.4's sample-reset mend, release 1.3's root paths, the rate switch, the clock gates, the scan connections
  made by the flow, the spares with clocked flops, and the SLVT and insertion targets hold on the 1.5 layout.
- No ECO was made for this release, so there are no ECO scripts or patches to keep.
- CI: `.ci/run` passed in a fresh clone of `8813526`, the release commit, with an empty HOME and CI=true (5 steps,
  8 min). The commits after it change documents only.

## Open or weak

- The pulse limit is unmet. With the layout's delays and ideal 50% sources every point is short of half the faster
  period already in steady mode A, because no cell passes its two edges in exactly the same time. At the roots the
  two inverting stages and the fixed load leave 0.09 to 0.46 ps. At `cfg_clk` the `clk_cfg` tree's buffers pass the
  rising edge faster, and that tree is formed anew in each layout: its error at SS ranged from +3.5 to +7.8 ps
  across the trial layouts of this release. The figures per point and corner stand in `signoff/pending`, and the checks now
  fail a layout that is worse at any of them.
- Only a spare flop within 15 um of the clock region can take an ungated root, so a metal fix that needs an
  always-on flop farther away has no spare for it. `check-floorplan` judges the spare flops' leaf-gate rule, not
  this distance; the idle-power check catches its effect.
- The flow's search for forwarded clock ports counts any register input, not only a clock pin, so besides `cfg_clk`
  it takes 100 data outputs whose net also feeds another register (often its scan input) as forwarded (`flow: ...
  forwarded from the leaf of ...` in `logs/cts.log`). It joins each to the net it came from, so the netlist does not
  change, but it moves those ports' output buffers to their pins and their inverters beside the driving register
  before legalization. This was found by reading the log and is not mended in this release.
- The wait for a decided abort is 8 core cycles, five of which cover mode B. The testbench drops `rst_smp_n` 0.05 ns
  after a sample edge, so its cases meet only those phases, and a late release, which takes the same path, cannot be
  made at the ports. The report also needs the sample clock to run during the reset.
- A simulation saw runt low pulses at both roots when `rst_n` asserts in mode B, down to 19 ps at the core root,
  because `rst_n` returns the clock muxes to source A at once. No target or check covers this.
- Every figure through the SRAM macros rests on typical-only views with a 10% derate, and power and IR drop on the
  specification's macro powers, so they are estimates. Idle power comes from a simulation without cell delays at
  TT over a 3.3 us window.
- The `clk_cfg` tree still runs from the south edge to the north band between rounds, since `cfg_clk` leaves at the
  north edge (109 uW of the idle figure).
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
| 1.5 | `8813526` or later on the main line | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
| 1.4 | `0622771` | `make signoff THREADS=8 SIGNOFF_THREADS=8`, then `make handoff` |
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
| `make signoff` | The layout from the committed files, its sign-off with `--release` and every own check; an own check that fails with a row of its name in `signoff/pending`, and finds every miss within that row's figures, is reported as open |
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
