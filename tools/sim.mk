# Simulator commands

# Each function takes the top module, a file list and extra run arguments (plusargs).

# Four-state event simulation of RTL, starting from X
SIM_4STATE = poppy sim --threads 1 --build-threads 2 --top $(1) -f $(2) $(3)

# Four-state simulation of a netlist with the kit's cell models, without their timing
SIM_GATE = poppy sim --threads 1 --build-threads 2 -nospecify --top $(1) -f $(2) $(3)

# Netlist with the kit's cell models and the layout's delays from SDF (scope=file as the third argument).
# Every module runs at 1 fs so that no delay is rounded to a model's own precision, and timing check hits go to the
# report named by the fourth argument instead of making a register unknown.
SIM_GATE_TIMED = poppy sim --threads 1 --build-threads 2 --timescale-override 1ns/1fs --top $(1) -f $(2) -sdf $(3) +no_notifier -tchk_report $(4) $(5)

# Summary of the SDF annotation in a timed simulation's log, which fails on unmatched cells, delays or checks
SIM_SDF_CHECK := python3 $(dir $(lastword $(MAKEFILE_LIST)))sdf_check.py
