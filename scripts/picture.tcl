# Layout pictures from a DEF

source flow/settings/common.tcl

set def_file $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
file mkdir [file dirname $out]

# read the seven-layer technology, the cells and the layout
puts "picture: reading $def_file"
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $def_file

# The display controls work only in the GUI, which runs here without a screen.
proc save_views {} {
    global out width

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
}
gui::show save_views false
