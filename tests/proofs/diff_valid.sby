[options]
mode prove

[engines]
abc pdr

[script]
read_slang -D SYNTHESIS cal_cordic.sv cal_response_ram.sv response_macro_box.sv cal_solver.sv mutant.sv diff_valid_miter.sv --top diff_valid_miter
hierarchy -top diff_valid_miter
proc
flatten
memory_map
opt_clean

[files]
cal_cordic.sv
cal_response_ram.sv
response_macro_box.sv
cal_solver.sv
mutant.sv
diff_valid_miter.sv
