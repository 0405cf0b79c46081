# Deliberate test bug: the clock pin A_CLK of one SRAM macro is taken from the clock port's own net, ahead of the
# clock mux and the whole tree, so that it leads the registers by about the tree's insertion delay.
source checks/design.tcl

set port_net [$block findNet clk]
if {$port_net eq "NULL"} {
    error "no net clk"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set pin [$macro findITerm A_CLK]
if {$pin eq "NULL"} {
    error "macro [$macro getName] has no pin A_CLK"
}
$pin disconnect
$pin connect $port_net
puts "A_CLK of [$macro getName] taken from the net clk"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
