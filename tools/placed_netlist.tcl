# Netlist of a placed database

# Read the layout tool's own database, which only it can open
read_db $::env(PLACED_DB)

# Write the cells and nets as Verilog
write_verilog $::env(PLACED_NETLIST)
