set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)/10_eco.odb

# The model is taken without the driving cell of the constraints, which would be counted into every arc from an
# input.
set ::clock_tree_built 1
read_sdc constraints/uqm_func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]

# The wires are those of the corner's extraction at the ECO stage, which the hand-off SPEF also holds.
read_spef $::env(MODEL_SPEF)
write_timing_model -library_name $::env(TOP)_$corner $::env(FINAL)/$::env(TOP)_$corner.lib
