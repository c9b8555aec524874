# Slack at the data pins of register groups

source flow/settings/common.tcl
source flow/settings/backend.tcl

set corner $::env(CHANGE_CORNER)
set database $::env(CHANGE_DB)
set spef $::env(CHANGE_SPEF)
set out $::env(CHANGE_OUT)
puts "change_paths: $database with $spef at $corner"

# load one corner in functional mode, parasitics before constraints as sign-off reads them
foreach lib $CORNER_LIBS($corner) {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Write each flop's D pin slack in ps, the unit of the kit's Liberty files, and the worst of each
# group. A group without flops fails.
set block [ord::get_db_block]
set table [open $out/slack_$corner.tsv w]
puts $table "group\tpin\tsetup_ps\thold_ps"
set worst [open $out/worst_$corner.txt w]
set failed 0
foreach {group pattern} $::env(CHANGE_GROUPS) {
    set pins {}
    foreach cell [get_cells $pattern] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {[llength $pin] == 1} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "change_paths: FAIL no flop with a D pin matches $pattern"
        set failed 1
        continue
    }
    set setup_worst 1e9
    set hold_worst 1e9
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $table [format "%s\t%s\t%.1f\t%.1f" $group [get_full_name $pin] $setup $hold]
        if {$setup < $setup_worst} {
            set setup_worst $setup
            set setup_pin [get_full_name $pin]
        }
        if {$hold < $hold_worst} {
            set hold_worst $hold
            set hold_pin [get_full_name $pin]
        }
    }
    set line [format "%s %s (%s, %d D pins): setup %+.1f ps at %s, hold %+.1f ps at %s" $corner $group $pattern \
        [llength $pins] $setup_worst $setup_pin $hold_worst $hold_pin]
    puts $worst $line
    puts "change_paths: $line"
}
close $table
close $worst
if {$failed} {
    exit 1
}
