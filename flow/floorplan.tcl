# Floorplan

source flow/settings.tcl
set_thread_count $thread_count

# Read views and netlist
read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $design_name

# Remove buffers that ABC left on nets
remove_buffers

# Swap in scan flops now, because scan_replace fails once the power grid exists
set_dft_config -clock_mixing no_mix
scan_replace
read_sdc sdc/func.sdc

# Sum cell, macro and monitor areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set monitor_side 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isPad] || [$master isCover]} continue
    if {[$master getName] eq "pvt_monitor"} {
        set monitor_side [expr {[$master getWidth] / 1e3}]
        set macro_area [expr {$macro_area + $area / 1e6}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area / 1e6}]
    } else {
        set cell_area [expr {$cell_area + $area / 1e6}]
    }
}

# Size a square core for the target utilization
set core_side [expr {1e3 * sqrt(($cell_area + $macro_area) / $target_utilization)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set ring_depth [expr {$seal_ring_offset + $bondpad_size + $pad_depth + $core_to_pad}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $ring_depth)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: cells %.4f mm2, macros and monitor %.4f mm2, core %.2f x %.2f um, die %.0f um" \
    $cell_area $macro_area $core_width $core_height $die_side]

# Connect supplies of cells, pads, macros and monitor
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Build the pad rows
set io_offset [expr {$seal_ring_offset + $bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place pads side by side
foreach {row names} [list IO_WEST $pads_west IO_NORTH $pads_north IO_EAST $pads_east IO_SOUTH $pads_south] {
    set instances {}
    foreach name $names {
        lappend instances $pad_prefix$name
    }
    place_pads -row $row $instances
}

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Place bond pads outside the pad cells
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] ${pad_prefix}*
remove_io_rows

# Find a macro by its wrapper's instance name
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a strip of banks: the lower macro of a pair is mirrored so that both face their pin channel
proc place_strip {names x_edge side} {
    global core_y pin_channel bank_gap site_width
    set y $core_y
    foreach {lower upper} $names {
        foreach {inst orient} [list [find_macro $lower] MX [find_macro $upper] R0] {
            set width [expr {[[$inst getMaster] getWidth] / 1e3}]
            set height [expr {[[$inst getMaster] getHeight] / 1e3}]
            set x [expr {$side eq "west" ? $x_edge : [snap [expr {$x_edge - $width}] $site_width]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            set y [expr {$y + $height + ($orient eq "MX" ? $pin_channel : $bank_gap)}]
        }
    }
}
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
place_strip $macro_west $core_x west
place_strip $macro_east $core_right east

# Place the monitor in the northeast corner
set monitor [find_macro $monitor_instance]
set monitor_x [snap [expr {$core_right - $monitor_side}] $site_width]
set monitor_y [snap [expr {$core_top - $monitor_side}] $row_height]
place_macro -macro_name [$monitor getName] -location [list $monitor_x $monitor_y] -orientation R0 -exact
$monitor setPlacementStatus FIRM

# Keep cells off the macro edges and out of the gaps between banks
proc add_blockage {x0 y0 x1 y1 {density 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$density > 0} {
        $blockage setMaxDensity $density
        $blockage setSoft
    }
    return $blockage
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] getName] eq "pvt_monitor" ? $monitor_halo : $macro_halo}]
    set x0 [expr {[$box xMin] / 1e3 - $halo}]
    set y0 [expr {[$box yMin] / 1e3 - $halo}]
    set x1 [expr {[$box xMax] / 1e3 + $halo}]
    set y1 [expr {[$box yMax] / 1e3 + $halo}]
    add_blockage [expr {max($x0, $core_x)}] [expr {max($y0, $core_y)}] \
        [expr {min($x1, $core_right)}] [expr {min($y1, $core_top)}]
}

# Hold the pin channels to 35% density in global placement, so that the capture flops fit and the buses still route.
# At half density the placer filled them with repair buffers and logic of other paths, whose nets overflowed the global route by 11 where the u_rate3 channel opens into the central band; 100 congestion rounds cleared that only by detours that cost 11 ns.
# Leave them soft, because the legalizer treats any other blockage as hard.
foreach names [list $macro_west $macro_east] {
    foreach {lower upper} $names {
        set low [[find_macro $lower] getBBox]
        set high [[find_macro $upper] getBBox]
        add_blockage [expr {max([$low xMin], [$high xMin]) / 1e3}] [expr {[$low yMax] / 1e3 + $macro_halo}] \
            [expr {min([$low xMax], [$high xMax]) / 1e3}] [expr {[$high yMin] / 1e3 - $macro_halo}] 35
    }
}

# Cut rows under macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Make tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Limit signal routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Report and save
file mkdir $report_dir
set figures [open $report_dir/floorplan_figures.txt w]
puts $figures [format "cell_area_mm2 %.4f\nmacro_area_mm2 %.4f\ncore_width_um %.2f\ncore_height_um %.2f\ndie_um %.0f" \
    $cell_area $macro_area $core_width $core_height $die_side]
close $figures
write_db $build_dir/floorplan.odb
