# Simulator commands

# Each function takes the top module, a file list and extra run arguments (plusargs).

# Four-state event simulation of RTL, starting from X
SIM_4STATE = poppy sim --threads 1 --build-threads 2 --top $(1) -f $(2) $(3)

# Four-state simulation of a netlist with the kit's cell models, without their timing
SIM_GATE = poppy sim --threads 1 --build-threads 2 -nospecify --top $(1) -f $(2) $(3)
