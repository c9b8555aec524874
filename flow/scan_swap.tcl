# Scan flop swap

source flow/load.tcl
source_settings scan
load_stage $FLOW_BUILD/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

# swap every plain flop for its scan twin and tie its enable to the port
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $SCAN_SWAP_FROM $name]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
            lappend kept "[$inst getName] $name"
        }
        continue
    }
    set twin [$db findMaster [regsub $SCAN_SWAP_FROM $name $SCAN_SWAP_TO]]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }

    # The twin has two more pins, which swapMaster refuses, so the flop is made anew under its
    # own name and its nets are moved over.
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
if {[llength $kept]} {
    puts "scan_swap: sequential cells left without scan: [llength $kept]"
    foreach line [lrange $kept 0 19] { puts "  $line" }
    error "every register must be a scan flop"
}

# connect the new flops' supply pins
global_connect

save_stage scan_swap
