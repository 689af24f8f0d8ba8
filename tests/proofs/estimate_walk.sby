[options]
mode prove

[engines]
abc pdr

[script]
read_slang walk.sv walk_mutant.sv estimate_walk_miter.sv --top estimate_walk_miter
prep -top estimate_walk_miter

[files]
walk.sv
walk_mutant.sv
estimate_walk_miter.sv
