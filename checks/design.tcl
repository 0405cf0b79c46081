# LIBRARIES
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# DATABASE
set database $::env(CHECK_DB)
if {![file isfile $database]} {
    error "no database at $database"
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $database
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "database $database"

# CELL AREA
proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
