# Hand-off views

source flow/settings.tcl
set_thread_count $thread_count

# Read one corner only, so that its timing model keeps that corner's delays
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $build_dir/views
file mkdir $view_dir
read_physical_views
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Read the constraints without the board driver
# The SDC's set_driving_cell calls are held back until write_sdc, because write_timing_model counts a driving
# cell into every arc from its input, clock ports included. OpenSTA cannot remove a driving cell once set, and
# set_drive or set_input_transition leave it in force.
rename set_driving_cell sdc_set_driving_cell
set board_drivers {}
proc set_driving_cell {args} {
    lappend ::board_drivers $args
}
read_sdc sdc/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views: held back [llength $board_drivers] set_driving_cell commands of sdc/$mode.sdc"

# Write the abstract once
if {$corner eq "typ" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    puts "views: wrote the abstract"
}

# Write the parasitics and the timing model of this corner, in the functional mode only
if {$mode eq "func"} {
    # Scale the extracted capacitance as sign-off does at this corner; the typical corner keeps it
    set scale 1.0
    if {[dict exists $corner_cap_scale $corner]} {
        set scale [dict get $corner_cap_scale $corner]
    }
    set spef $view_dir/${design_name}_$corner.spef
    set unit_line [exec grep -m1 {^\*C_UNIT} $build_dir/final.spef]
    if {$unit_line ne "*C_UNIT 1 PF"} {
        error "views: $build_dir/final.spef has '$unit_line', not *C_UNIT 1 PF, so it cannot be scaled"
    }
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build_dir/final.spef > $spef
    read_spef $spef
    puts "views: wrote the $corner parasitics at $scale times the extracted capacitance"

    # Write the timing model of this corner
    # The model leaves out the board driver, the port budgets, the board load and the OCV derates, which the
    # integrator applies at the chip level, so its arcs start and end at the pins. The board load of 10 pF
    # lies inside its output tables.
    write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
    puts "views: wrote the $corner timing model"
}

# Write the constraints of each mode once, board driver included, as OpenSTA resolved them on the final netlist
if {$corner eq "typ"} {
    foreach command $board_drivers {
        set_driving_cell {*}$command
    }
    write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
    puts "views: wrote the $mode constraints"
}
