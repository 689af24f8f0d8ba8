[tasks]
history
outputs

[options]
history: mode prove
outputs: mode bmc
outputs: depth 2
multiclock on

[engines]
history: abc pdr
outputs: abc bmc3

[script]
history: read_slang -D HISTORY cal_sync.sv cal_reset_sync.sv cal_leaf_gate.sv cal_clock_divider.sv cal_cfg_regs.sv cal_twiddle_ram.sv cal_corr_ctrl.sv mutant.sv start_seen_miter.sv divider_cells.sv --top start_seen_miter
outputs: read_slang cal_sync.sv cal_reset_sync.sv cal_leaf_gate.sv cal_clock_divider.sv cal_cfg_regs.sv cal_twiddle_ram.sv cal_corr_ctrl.sv mutant.sv start_seen_miter.sv divider_cells.sv --top start_seen_miter
hierarchy -top start_seen_miter
proc
flatten
memory_map
opt_clean
setundef -zero -init t:$dff t:$aldff %u c:*u_gold.* c:*u_mutant.* %u %i

[files]
cal_sync.sv
cal_reset_sync.sv
cal_leaf_gate.sv
cal_clock_divider.sv
cal_cfg_regs.sv
cal_twiddle_ram.sv
cal_corr_ctrl.sv
mutant.sv
start_seen_miter.sv
divider_cells.sv
