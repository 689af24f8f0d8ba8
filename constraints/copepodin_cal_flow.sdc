# Flow constraints

# Synthesis, placement, the clock tree and repair are driven by mode A, whose periods and port budgets are all
# shorter than mode B's. scan_en stays at 0 as in mode A: the scan flops keep an unconditional check on their SI
# pins, so the shift paths still get hold repair on the functional clocks, which reach every register through the
# same trees as clk_scan does. The scan mode itself is timed at sign-off only.
source [file join [file dirname [info script]] func_A.sdc]
