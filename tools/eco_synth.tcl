set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(DONT_USE)

# DESIGN
# The settings of tools/synth.tcl, so that the release's sources give the release's netlist again.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
# The patched sources are built with the operators and register polarities of the release's run, so that the
# logic that the patch leaves alone keeps its structure and the changed cones stay small.
set like {}
if {[info exists ::env(LIKE_CHOICES)] && $::env(LIKE_CHOICES) ne ""} {
    set like [list -like $::env(LIKE_CHOICES)]
}
synthesize -stages $::env(SYNTH_DIR)/stages {*}$like

# RESULTS
report_choices > $::env(SYNTH_DIR)/choices.txt
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_design_area > $::env(SYNTH_DIR)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/timing.rpt
report_results > $::env(SYNTH_DIR)/results.rpt
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
