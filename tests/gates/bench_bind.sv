// Open copy bound into the top-level testbench

bind copepodin_cal_tb gate_monitor #(.LABEL("gate_transparency")) u_gate_monitor (.*);
