set open {}
foreach file $argv {
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[string match "  *" $line]} {
            lappend names [string trim $line]
        }
    }
    close $channel
    if {$file eq [lindex $argv 0]} {
        set open $names
    } else {
        set open [lmap name $open { expr {$name in $names ? $name : [continue]} }]
    }
}
if {[llength $open]} {
    puts "[llength $open] endpoints are unconstrained in every mode, such as [lrange $open 0 4]"
    exit 1
}
puts "every endpoint is constrained in some mode"
