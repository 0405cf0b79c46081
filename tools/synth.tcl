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
# Registers keep the names and polarity of the RTL, constant and duplicate ones included, so that the equivalence
# check and the sign-off register check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $::env(SYNTH_DIR)/stages

# RESULTS
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_design_area > $::env(SYNTH_DIR)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/timing.rpt
report_results > $::env(SYNTH_DIR)/results.rpt
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
