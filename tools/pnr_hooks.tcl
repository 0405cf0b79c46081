# LAYOUT TOOL HOOKS
# The flow's scripts keep to OpenROAD's commands. What they need beyond these is reached through the procedures
# below, which give laypnr's own commands; another layout tool gets procedures of its own here.

# keep_design NAME keeps the design with its wires and parasitics under NAME, in place of an earlier one of that name.
proc keep_design {name} {
    save_snapshot -replace $name
}

# restore_design NAME takes the design, its wires and parasitics back to what keep_design kept under NAME.
proc restore_design {name} {
    restore_snapshot $name
}

# price_setup_repair PERCENT lets the setup repair spend PERCENT of the cell area for each 1 % of the clock period.
proc price_setup_repair {percent} {
    set_opt_config -area_per_period $percent
}
