# Netlist of a layout stage

read_db $::env(DATABASE)

# Leave out cells without logic, which equivalence does not read
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
