# Settings of every stage

set DESIGN_NAME patch_evaluator
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set FLOW_BUILD [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set TECH_DIR $FLOW_BUILD/tech
set REPORTS_DIR $FLOW_BUILD/reports
set SDC_FILE [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/patch_evaluator_func.sdc"}]

# seven-layer technology, then the cells of all three thresholds
set TECH_LEF $TECH_DIR/tech7.lef
set SC_LEF [list $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeram_256x64.lef \
                          $PLATFORM_DIR/lef/fakeram7_64x21.lef \
                          $PLATFORM_DIR/lef/fakeregfile_128x64.lef]

# slow corner only until the clock tree
set LIB_FILES {}
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                        SEQ_${vt}_SS_nldm_220123.lib] {
        lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib \
                  $PLATFORM_DIR/lib/NLDM/fakeram7_64x21.lib \
                  $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib

# macros by master
set STORE_MACRO fakeram_256x64
set TAG_MACRO fakeram7_64x21
set FIFO_MACRO fakeregfile_128x64

# cells
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*}

# extraction rules, which the parasitic estimates follow
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules

# routing layers, from the seven-layer set-up
source $TECH_DIR/routing_layers.tcl
