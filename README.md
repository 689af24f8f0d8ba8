# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout.

![Layout of run 03](runs/run03_layout.png)

## Status

The block is **signed off**: the sign-off command gave `SIGNOFF PASS` (28 checks passed, 6 not applicable) on the
layout built by `make final` from commit `692554c`, recorded in `runs/run03_signoff_pass.rst` and
`runs/signoff.csv`. The RTL is frozen at commit `f603886`. The project's own checks ran on the same layout and pass.
The die is 132.9 x 197.6 um with a core of 128.6 x 193.3 um and 57,093 placed cells besides the 12 macros.

| Target | Specification | Measured (run 03) | State |
|---|---|---|---|
| Round length, both modes | under 36,000 core cycles | 34,346 (A), 35,194 (B) | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +37.2 / +253.7 / +516.3 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +8.4 ps worst (at FF) | met |
| Insertion delay, core / sample roots | 350 ps | 326 / 262 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 345 / 390 ps | met |
| Skew, core / sample / clk_cfg | 80 ps | 44 / 26 / 9 ps | met |
| Clock-pin slew at TT | 60 ps | 58.5 ps | met |
| Static IR drop per rail | 2% | 0.86% (estimate, macro powers as specified) | met |
| SLVT share | at most 28% of cells | 3.4% | met |
| Idle power between rounds, mode A | at most 15% of full load | 5.18% (estimate, typical SRAM views) | met |
| Rate switch, both directions | within 6 cycles of the slower source | 4.04 (A to B), 3.96 (B to A) | met |
| Shortest root pulse during a switch | half the faster period | 452 ps core, 1,017 ps sample | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 51.9%, 1.50 | met |
| Signal routing | up to M7 | M7 | met |
| DRC, LVS, routing, crossings, equivalence, gate simulation | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 85% / 70% of mutants | pass, 26 of 30 / 17 of 20 | met |

Slacks through the SRAM macros rest on typical-only views with a 10% derate, and power and IR drop on the macro
powers of the specification, so those figures are estimates.

Known weaknesses:

- Four mutants of the main draw survive: `ROUNDS` bit 7 (it needs 128 rounds), the reset of the correlator's start
  history (no visible effect, because the sequencer is still in reset when it settles), one synchronizer stage fewer
  (not visible in a simulation without delays) and one comparator bit that appears to be equivalent.
- Synthesis infers no clock gates in the configuration registers, which the plan asks for, because their synchronous
  reset sits outside the write enable. The idle power target is met without them.
- The strobe-to-first-write latency is exactly at its limit of five sample cycles.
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
| `make signoff` | Every level from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `make checks` | The project's own simulation checks (four-state reset, rate switch, strobe latency, scan shift, held data) |
| `make own-checks` | The project's own layout and power checks (floorplan, utilization, clock tree, SLVT share, idle power) |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and protocols
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and a record of each
