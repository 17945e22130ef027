# Settings digest for a stage stamp

source flow/settings.tcl

# Print each named setting, or the body of a named proc
foreach name $argv {
    if {[info procs $name] ne ""} {
        puts "proc $name {[info args $name]} {[info body $name]}"
    } else {
        puts "$name [set $name]"
    }
}
