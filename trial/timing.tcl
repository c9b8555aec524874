# Trial top timing at one corner

source trial/settings.tcl
set corner $::env(TRIAL_CORNER)

# this corner's cells and block model alone, then the routed top and its parasitics
foreach lib $CELL_LIBS($corner) {
    read_liberty $lib
}
read_liberty $HANDOFF_DIR/${BLOCK_NAME}_$corner.lib
read_db $TRIAL_BUILD/$TOP_NAME.odb
read_sdc $TRIAL_SDC
read_spef $TRIAL_BUILD/$TOP_NAME.spef
set scenes [lmap scene [get_scenes] {get_name $scene}]
if {[llength $scenes] != 1} {
    error "trial: $corner timing needs a session with one scene, not [llength $scenes]"
}

# Clock the neighbours' registers at the block's mean register arrival.
source $TRIAL_BUILD/clock_arrival_$corner.tcl
foreach clock {core_clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match $BLOCK_INSTANCE/* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set_clock_latency $CLOCK_ARRIVAL($clock) $pins
    puts [format "trial: %s %d neighbour registers at %.1f ps" $clock [llength $pins] $CLOCK_ARRIVAL($clock)]
}

# Under an ideal clock the timer takes the model's own clock tree delay off its arcs, as if the
# block's registers were clocked at its pin. Give each block clock pin that delay as its latency
# (earliest and latest, rising, at the least slew), so that the arcs count from the pin as
# written and the block's registers keep their own arrivals.
proc model_tree_delay {lib_file pin type} {
    set source [open $lib_file]
    set text [read $source]
    close $source
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "trial: no pin $pin in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $section -> delay]} {
        error "trial: no $type of $pin in $lib_file"
    }
    return $delay
}
foreach clock {core_clk ring_clk} {
    set lib_file $HANDOFF_DIR/${BLOCK_NAME}_$corner.lib
    set early [model_tree_delay $lib_file $clock min_clock_tree_path]
    set late [model_tree_delay $lib_file $clock max_clock_tree_path]
    set_clock_latency -min $early [get_pins $BLOCK_INSTANCE/$clock]
    set_clock_latency -max $late [get_pins $BLOCK_INSTANCE/$clock]
    puts [format "trial: %s block pin at its model's tree, %.1f to %.1f ps" $clock $early $late]
}

# block pins of each interface, with the side of the path that they take
set groups {
    patch_in   to   {patch_in_valid patch_in_data[*]}
    patch_in   from {patch_in_ready}
    vertex     from {vtx_out_valid vtx_out_data[*]}
    vertex     to   {vtx_out_ready}
    triangle   from {tri_out_valid tri_out_data[*]}
    triangle   to   {tri_out_ready}
    ring       to   {ring_in_valid ring_in_frame[*]}
    ring       from {ring_out_valid ring_out_frame[*]}
}

# worst slack of each group, and the pins that miss or are not timed
set table [open $TRIAL_BUILD/interface_$corner.txt w]
set heading [format "%-10s %-5s %5s %6s %10s %10s %7s" group side pins timed setup_ps hold_ps misses]
puts $table $heading
puts "trial: $heading"
set faults 0
foreach {group side names} $groups {
    set pins [get_pins [lmap name $names {string cat $BLOCK_INSTANCE/ $name}]]
    set timed 0
    set misses 0
    set worst(max) 1e9
    set worst(min) 1e9
    foreach pin $pins {
        set timed_pin 1
        foreach delay {max min} {
            if {$side eq "to"} {
                set paths [find_timing_paths -to $pin -path_delay $delay]
            } else {
                set paths [find_timing_paths -through $pin -path_delay $delay]
            }
            if {![llength $paths]} {
                set timed_pin 0
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            set worst($delay) [expr {min($worst($delay), $slack)}]
            if {$slack < 0} {
                incr misses
            }
        }
        incr timed $timed_pin
    }
    set line [format "%-10s %-5s %5d %6d %10.1f %10.1f %7d" $group $side [llength $pins] $timed \
        $worst(max) $worst(min) $misses]
    puts $table $line
    puts "trial: $line"
    if {$timed != [llength $pins] || $misses} {
        incr faults
    }
}
close $table

report_checks -path_delay max -through [get_pins $BLOCK_INSTANCE/*] -group_path_count 4 -digits 1 \
    > $TRIAL_BUILD/interface_${corner}_setup.rpt
report_checks -path_delay min -through [get_pins $BLOCK_INSTANCE/*] -group_path_count 4 -digits 1 \
    > $TRIAL_BUILD/interface_${corner}_hold.rpt
if {$faults} {
    puts "trial: $corner FAIL $faults interface groups miss or have untimed pins"
} else {
    puts "trial: $corner PASS every interface pin timed and met"
}
