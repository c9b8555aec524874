# Netlist of a placed design

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "build/flow/tech/tech7.lef"}]

# read the technology, the cells of all three thresholds and the macros
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# write the connectivity as Verilog
read_def $::env(SCAN_DEF)

# Warn of a net that has a port's name but not the port: write_verilog joins the two.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        puts "scan_shift: warning: net [$net getName] is not on port [$bterm getName], but the netlist will join them"
    }
}
write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
