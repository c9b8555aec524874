# Synthesis of the patch evaluator
# gatesyn tools/synth.tcl OUT TOP SDC TECH_DIR RTL_FILES..

lassign $argv out top sdc tech_dir
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count 4

# read the slow-corner cells of all three thresholds, then the macros
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib \
             $platform/lib/NLDM/fakeram7_64x21.lib \
             $platform/lib/NLDM/fakeregfile_128x64.lib

# read the seven-layer wires
read_lef -tech $tech_dir/tech7.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source $tech_dir/setRC.tcl

# Bar the flops that have no scan twin, so that every register can be swapped for SDFH after
# the floorplan, and the kit's own list of small and scan cells.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# synthesize
synthesize -stages $out/stages
write_netlist $out/$top.v

# report
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/checks.txt
report_results
