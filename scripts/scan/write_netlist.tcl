# Netlist of a layout database, with its scan chains, for the scan flush and the equivalence check
read_db $::env(ODB)
write_verilog $::env(NETLIST)
