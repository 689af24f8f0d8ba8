# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout.

![Layout of run 02](runs/run02_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `f603886`. The figures below come from the second
full sign-off run, recorded in `runs/run02_second_layout.rst`, on the layout built from commit `bf1329c`, and from
the project's own checks on that layout. The die is 132.9 x 197.6 um with a core of 128.6 x 193.3 um.

| Target | Specification | Measured | State |
|---|---|---|---|
| Round length, both modes | under 36,000 core cycles | 34,346 (A), 35,194 (B) | met |
| Setup at SS with OCV, func_A / func_B / scan_shift | slack at least 0 | +34.9 / +254.7 / +518.6 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | +8.6 ps worst (func_A at FF) | met |
| Insertion delay, core / sample roots | 350 ps | 328 / 261 ps | met |
| Insertion delay, clk_cfg / cfg_clk port | 420 ps | 445 / 493 ps | open |
| Skew, core / sample / clk_cfg | 80 ps | 46 / 33 / 7 ps | met |
| Clock-pin slew at TT | 60 ps | 84 ps at two root-gate enable flops | open |
| Static IR drop per rail | 2% | 2.66% (VDD), 2.48% (VSS) | open |
| SLVT share | at most 28% of cells | 3.8% | met |
| Idle power between rounds, mode A | at most 15% of full load | 5.2% (estimate, typical SRAM views) | met |
| Rate switch, both directions | within 6 cycles of the slower source | 4.04 (A to B), 3.96 (B to A) | met |
| Shortest root pulse during a switch | half the faster period | 452 ps core, 1,017 ps sample | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 51.9%, 1.50 | met |
| Signal routing | up to M7 | M7 | met |
| DRC, LVS, routing, equivalence, gate simulation | clean | clean | met |
| Coverage, mutants | 90% lines and branches, 85% / 70% of mutants | pass, 26 of 30 / 17 of 20 | met |
| Clock-domain crossings | every crossing has its scheme | one scan lockup on a synchronizer's first stage | open |

What is open is listed in `signoff/pending` with its figure. Slacks through the SRAM macros rest on typical-only
views with a 10% derate and are estimates.

Four mutants of the main draw survive: `ROUNDS` bit 7 (it needs 128 rounds), the reset of the correlator's start
history (no visible effect, because the sequencer is still in reset when it settles), one synchronizer stage fewer
(not visible in a simulation without delays) and one comparator bit that appears to be equivalent.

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
