# Port timing for the hand-off views

source flow/settings.tcl
set_thread_count $thread_count

# Load one corner, as flow/views.tcl does
set corner $::env(VIEW_CORNER)
set timing_dir [expr {[info exists ::env(VIEW_TIMING_DIR)] ? $::env(VIEW_TIMING_DIR) : "$build_dir/views_timing"}]
file mkdir $timing_dir
read_physical_views
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Read the functional constraints without the board driver
# The SDC's set_driving_cell calls are skipped, as in flow/views.tcl, because OpenSTA cannot remove a driving cell.
rename set_driving_cell sdc_set_driving_cell
set board_drivers 0
proc set_driving_cell {args} {
    incr ::board_drivers
}
read_sdc sdc/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views_timing: skipped $board_drivers set_driving_cell commands of sdc/func.sdc"

# Drop the OCV derates, which write_timing_model leaves out too
unset_timing_derate

# Scale the extracted capacitance to the corner
set scale 1.0
if {[dict exists $corner_cap_scale $corner]} {
    set scale [dict get $corner_cap_scale $corner]
}
set unit_line [exec grep -m1 {^\*C_UNIT} $build_dir/final.spef]
if {$unit_line ne "*C_UNIT 1 PF"} {
    error "views_timing: $build_dir/final.spef has '$unit_line', not *C_UNIT 1 PF, so it cannot be scaled"
}
set spef $timing_dir/final_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build_dir/final.spef > $spef
read_spef $spef
file delete $spef
puts "views_timing: read the parasitics at $scale times the extracted capacitance"

# Open the report under a temporary name, so that a failed run leaves none
set report_file $timing_dir/${design_name}_$corner.tsv
set report [open $report_file.new w]
puts $report "corner\t$corner\t$scale"

# Convert seconds to nanoseconds for the report
proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# List the clock-to-output delay of every output from each clock edge, at the board load
# Each delay is listed with the pad pin that its path enters, at the board load and at the pad's own capacitance
# alone. write_timing_model takes the latest arrival without the board load and stretches it along the load axis
# with the pad's first arc, the data arc, so a path that enters at the enable at either load leaves the model off.
proc latest_paths {clock edge edge_time port} {
    set delays {}
    set pad_pins {}
    foreach transition {rise fall} {
        set ends [sta::find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set path [[lindex $ends 0] path]
            lappend delays [ns [expr {[$path arrival] - $edge_time}]]
            lappend pad_pins [lindex [split [sta::get_full_name [lindex [$path pins] 2]] /] end]
        } else {
            lappend delays -
            lappend pad_pins -
        }
    }
    return [list $delays $pad_pins]
}

set output_lines {}
foreach port [all_outputs] {
    puts $report "load\t[sta::get_full_name $port]\t[format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]"
    foreach clock [all_clocks] {
        foreach edge {rise fall} edge_time [$clock waveform] {
            set paths [latest_paths $clock $edge $edge_time $port]
            if {[lindex $paths 0] ne {- -}} {
                lappend output_lines [list $port $clock $edge $edge_time {*}$paths]
            }
        }
    }
}

# Find the pad pins again without the board load
foreach port [all_outputs] {
    set_load 0 $port
}
foreach line $output_lines {
    lassign $line port clock edge edge_time delays pad_pins
    set bare_pad_pins [lindex [latest_paths $clock $edge $edge_time $port] 1]
    puts $report "output\t[sta::get_full_name $port]\t[sta::get_full_name $clock]\t$edge\t[join $delays \t]\t[join $pad_pins \t]\t[join $bare_pad_pins \t]"
}
set output_arcs [llength $output_lines]
puts "views_timing: $output_arcs clock-to-output arcs of [llength [all_outputs]] outputs"

# List the setup and hold of every data input against each clock edge of its own clock
# Each figure is worked out as write_timing_model does it, from the data delay between the pin and the register,
# the clock latency at the register and the register's own setup or hold time. Crossings to other clocks are
# bounded by set_max_delay, which the models do not hold, so they are not listed.
set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] {$clock sources}]] {sta::get_full_name $pin}]
set input_arcs 0
set end_limit 10000
foreach port [all_inputs] {
    set name [sta::get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set margins [dict create]
    foreach transition {rise fall} {
        foreach min_max {max min} {
            # Read the path ends before the next search, which frees them
            set ends [sta::find_timing_paths -${transition}_from $port -path_delay $min_max \
                          -group_path_count $end_limit -endpoint_path_count 1]
            if {[llength $ends] >= $end_limit} {
                error "views_timing: $name reaches $end_limit endpoints, more than the search lists"
            }
            foreach end $ends {
                if {![$end is_check]} {
                    continue
                }
                set capture [[$end target_clk_edge] clock]
                if {$capture ne [sta::get_property $end startpoint_clock]} {
                    continue
                }
                set path [$end path]
                set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                if {$min_max eq "max"} {
                    set kind setup
                    set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set kind hold
                    set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
                }
                set key [list $kind [sta::get_full_name $capture] [[$end target_clk_edge] transition] $transition]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
        }
    }
    foreach kind {setup hold} {
        foreach clock [all_clocks] {
            foreach edge {rise fall} symbol {^ v} {
                set values {}
                foreach transition {rise fall} {
                    set key [list $kind [sta::get_full_name $clock] $symbol $transition]
                    lappend values [expr {[dict exists $margins $key] ? [ns [dict get $margins $key]] : "-"}]
                }
                if {$values ne {- -}} {
                    puts $report "$kind\t$name\t[sta::get_full_name $clock]\t$edge\t[join $values \t]"
                    incr input_arcs
                }
            }
        }
    }
}
close $report
file rename -force $report_file.new $report_file
puts "views_timing: $input_arcs setup and hold arcs of the inputs"
puts "views_timing: wrote $report_file"
