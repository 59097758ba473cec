# Layout database as a netlist without physical cells

read_db $::env(CHECKS_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECKS_NETLIST)
puts "checks_netlist: $::env(CHECKS_ODB) -> $::env(CHECKS_NETLIST)"
