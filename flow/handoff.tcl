read_db $::env(LAYOUT)/10_eco.odb

# PHYSICAL-ONLY CELLS
# Fill, decap, taps, end caps and antenna diodes carry no logic, so the logical netlist leaves them out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}
puts "physical-only cells: [lsort $physical_only]"

# LOGICAL NETLIST
write_verilog -remove_cells $physical_only $::env(HANDOFF)/$::env(TOP).v
