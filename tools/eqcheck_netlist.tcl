# Netlist of a placed database for the equivalence check

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
puts "eqcheck_netlist: wrote $::env(EQUIV_NETLIST) from $::env(EQUIV_DB)"
