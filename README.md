# Copepodin-CAL

Copepodin-CAL is the over-the-air mutual-coupling calibration engine of a 64T64R massive-MIMO radio unit. Eight
antenna panels transmit pilot tones in turn while the other seven capture them. Four correlator lanes reduce each
capture to 16 pilot-bin responses, and the solver pairs reciprocal responses, fits each panel's delay, phase and gain
across the bins and streams 128 correction coefficients to the beamformer. The block, `copepodin_cal`, is one flat
ASAP7 level at 1,105.92 MHz with 12 SRAM macros, closed in the modes `func_A`, `func_B` and `scan_shift` on one
layout.

![Layout of run 01](runs/run01_layout.png)

## Status

The design is **not signed off**. The figures below come from the sign-off run recorded in
`runs/run01_first_layout.rst` (layout built from commit `fb10c2d`), except where a later run is named.

| Target | Specification | Measured | State |
|---|---|---|---|
| Round length, both modes | under 36,000 core cycles | 34,346 (A), about 35,180 (B) | met |
| Setup at SS with OCV, func_A / func_B | slack at least 0 | +12.8 ps / +227.7 ps | met |
| Hold at SS and FF, every mode | slack at least 0 | -76 ps (scan_shift), -4.4 ps (func at FF) | open |
| Insertion delay, core and sample / clk_cfg | 350 / 420 ps | 386 / 485 ps | open |
| Skew per domain | 80 ps | measured by `make check-clock-tree` | open |
| Static IR drop per rail | 2% | 2.66% (VDD), 2.48% (VSS) | open |
| SLVT share | at most 28% of cells | measured by `make check-slvt` | open |
| Idle power between rounds, mode A | at most 15% of full load | measured by `make check-idle-power` | open |
| Rate switch, both directions | within 6 cycles of the slower source | 4.04 (A to B), 3.96 (B to A) | met |
| Strobe to first sample written | at most 5 sample cycles | 5 | met |
| Starting utilization, aspect ratio | 52%, height 1.5 x width | 52%, 131.3 x 197.1 um | met |
| Signal routing | up to M7 | M7 | met |
| DRC, LVS, routing | clean | clean | met |

What is open is listed in `signoff/pending` with its figure.

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, testbench, mutants), the flow through global placement, equivalence of that netlist with the RTL, the early sign-off of the placed design and the floorplan check |
| `make final` | Synthesis, floorplan, scan, placement, clock tree, routing, fill and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC |
| `make signoff` | Every level from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `make checks` | The project's own simulation checks |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and protocols
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and a record of each
