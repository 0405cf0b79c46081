source flow/settings/cts.tcl
source flow/settings/eco.tcl
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)/10_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set final $::env(FINAL)

# LAYOUT AND NETLIST
write_def $final/$::env(TOP).def
write_verilog $final/$::env(TOP).v
write_verilog -include_pwr_gnd $final/$::env(TOP)_power.v
write_abstract_lef -bloat_occupied_layers $final/$::env(TOP).lef

# CONSTRAINTS BY MODE
# Each mode is written with the port delays that the finished tree gives, so that the file stands alone.
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_sdc -mode $mode constraints/uqm_$mode.sdc
    define_scene $mode -mode $mode -liberty $::env(SLOW_LIBS)
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc $final/$::env(TOP)_$mode.sdc
}

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/$::env(TOP).spef

# PICTURE
# The picture is drawn from a copy of the placement without wires, grid and fill, which would cover the cells at
# this scale.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
write_def $final/$::env(TOP)_picture.def
