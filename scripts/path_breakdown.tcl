# Worst setup paths, with and without on-chip variation

source flow/load.tcl
source_settings backend

set database $::env(BREAKDOWN_DB)
set out_dir $::env(BREAKDOWN_OUT)
set count [expr {[info exists ::env(BREAKDOWN_COUNT)] ? $::env(BREAKDOWN_COUNT) : 200}]
set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : ""}]
file mkdir $out_dir

# Before the tree the stage is loaded as the placement report loads it: ideal clocks, wires
# estimated from placement. After it the clocks propagate and the wires are the extracted ones, at
# the slow corner and in functional mode, as sign-off times setup.
if {$spef eq ""} {
    load_stage $database
    estimate_parasitics -placement
    puts "path_breakdown: ideal clocks, wires estimated from placement"
} else {
    foreach lib $CORNER_LIBS(SS) {
        read_liberty $lib
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $SDC_FILE
    set_propagated_clock [all_clocks]
    puts "path_breakdown: propagated clocks, wires from $spef"
}

# the worst path to each of the worst endpoints of the core clock
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -path_group core_clk -fields {input_pin} -digits 2 -format full_clock_expanded > $out_dir/derated.txt

# the same with every derate taken out, so that the difference is the derate's share
unset_timing_derate
report_checks -path_delay max -group_path_count [expr {$count * 4}] -endpoint_path_count 1 -sort_by_slack \
    -path_group core_clk -digits 2 -format end > $out_dir/underated.txt
puts "path_breakdown: wrote $out_dir/derated.txt and underated.txt"
