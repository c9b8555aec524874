# Layout pictures from a DEF

source flow/settings/common.tcl

set def_file $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set small_width [expr {[info exists ::env(PICTURE_SMALL_WIDTH)] ? $::env(PICTURE_SMALL_WIDTH) : 480}]
file mkdir [file dirname $out]

# read the seven-layer technology, the cells and the layout
puts "picture: reading $def_file"
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $def_file

# place labels: macros by name, units at the centre of their named cells
set macro_labels {}
set unit_sums {}
set unit_patterns {
    "lane 0" {u_evaluator.g_lane\[0\].*}
    "lane 1" {u_evaluator.g_lane\[1\].*}
    "lane 2" {u_evaluator.g_lane\[2\].*}
    "setup" {u_evaluator.u_[sc][eb]*}
    "input" {u_input.*}
    "walker" {u_walker.*}
    "cache" {u_cache.*}
    "output" {u_output.*}
    "ring" {u_ring_node.*}
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[[$inst getMaster] isBlock]} {
        regsub {^u_store\.u_bank(\d+).*} $name {S\1} label
        regsub {^u_cache\.u_tag_way(\d+).*} $label {T\1} label
        regsub {^u_output\.u_fifo_bank(\d+).*} $label {F\1} label
        lappend macro_labels $name $label $x $y
        continue
    }
    foreach {unit pattern} $unit_patterns {
        if {[string match $pattern $name]} {
            dict update unit_sums $unit sum {
                if {![info exists sum]} { set sum {0 0 0} }
                lassign $sum count sum_x sum_y
                set sum [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
            }
            break
        }
    }
}

# The display controls work only in the GUI, which runs here without a screen.
proc save_views {} {
    global out width small_width macro_labels unit_sums

    # start from a plain view of every layer
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # whole layout
    save_image -width $width ${out}_layout.png
    puts "picture: wrote ${out}_layout.png"

    # signal routing without the supply grid
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width $width ${out}_routing.png
    puts "picture: wrote ${out}_routing.png"

    # placement alone
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $width ${out}_placement.png
    puts "picture: wrote ${out}_placement.png"

    # routing demand estimated from the placement (RUDY)
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -width $width ${out}_rudy.png
    puts "picture: wrote ${out}_rudy.png"
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

    # clock nets and tree cells over the macros
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    save_image -width $width ${out}_clock.png
    puts "picture: wrote ${out}_clock.png"

    # draw a small view with the macros and units named over faint signal routing
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach via {V1 V2 V3 V4 V5 V6} {
        gui::set_display_controls "Layers/$via" visible false
    }
    foreach {layer color} {M1 #202020 M2 #1c2a3a M3 #2a1c3a M4 #1c3a2a M5 #3a2a1c M6 #2a3a1c M7 #3a1c2a} {
        gui::set_display_controls "Layers/$layer" color $color
    }
    foreach {name label x y} $macro_labels {
        gui::highlight_inst $name 0
        gui::add_label $x $y $label center white 9
    }
    dict for {unit sum} $unit_sums {
        lassign $sum count sum_x sum_y
        gui::add_label [expr {$sum_x / $count}] [expr {$sum_y / $count}] $unit center yellow 9
    }
    save_image -width $small_width ${out}_small.png
    puts "picture: wrote ${out}_small.png"
}
gui::show save_views false
