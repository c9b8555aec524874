# Database of the spliced DEF

source flow/load.tcl
foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $FLOW_BUILD/spliced.def
write_db $FLOW_BUILD/eco.odb
puts "saved $FLOW_BUILD/eco.odb"
