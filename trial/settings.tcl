# Trial top settings

set TOP_NAME trial_top
set BLOCK_NAME patch_evaluator
set BLOCK_INSTANCE u_block
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set HANDOFF_DIR [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set TRIAL_BUILD [expr {[info exists ::env(TRIAL_BUILD)] ? $::env(TRIAL_BUILD) : "build/trial"}]
set TRIAL_SDC [expr {[info exists ::env(TRIAL_SDC)] ? $::env(TRIAL_SDC) : "trial/trial_top.sdc"}]

# technology from the hand-off folder, cells and SRAM views from the kit
set TECH_LEF $HANDOFF_DIR/tech/tech7.lef
set CELL_LEFS [list $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set SRAM_MACROS {fakeram_256x64 fakeram7_64x21 fakeregfile_128x64}
set BLOCK_LEF $HANDOFF_DIR/$BLOCK_NAME.lef

# cell libraries of each corner; the block's own model is added where the top is timed
foreach corner {SS FF} {
    set CELL_LIBS($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                            AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend CELL_LIBS($corner) $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group
        }
    }
}

# The block goes on a grid of 1.728 um in x and 8.64 um in y, which holds a whole number of
# sites, rows and tracks of every layer, so that its pins stay on the top's tracks.
set BLOCK_GRID_X 1.728
set BLOCK_GRID_Y 8.64
# block offset from the die's lower left corner, in grid steps
set BLOCK_STEPS_X 8
set BLOCK_STEPS_Y 1
# core to die, on the site and row grid
set CORE_MARGIN 2.16
set SITE asap7sc7p5t

# taps, rows kept away from the block
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set BLOCK_ROWS_HALO 2.0
# Top straps that fall on the block's edge are fenced off on M6 and M7, this far to each side
# and past the block's ends, in um.
set BLOCK_CLEARANCE 0.1
set FENCE_OVERHANG 1.0

# grid: rails, M5 and M6 straps as in the block, M7 straps on the block's 20 um feed grid
set RAIL_WIDTH 0.018
set M5_WIDTH 0.12
set M5_SPACING 0.072
set M5_PITCH 5.4
set M5_OFFSET 0.3
set M6_WIDTH 0.288
set M6_SPACING 0.096
set M6_PITCH 5.4
set M6_OFFSET 0.513
set M7_WIDTH 0.544
set M7_PITCH 20.0
set M7_RAIL_OFFSET 10.0
set M6_M7_CUT_PITCH 0.078

# placement and routing
set PLACE_DENSITY 0.5
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
