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
read_sdc sdc/$mode.sdc

# Write the constraints of each mode once, as OpenSTA resolved them on the final netlist
if {$corner eq "typ"} {
    write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
    puts "views: wrote the $mode constraints"
}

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
    write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
    puts "views: wrote the $corner timing model"
}
