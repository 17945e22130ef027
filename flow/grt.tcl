# Global routing

source flow/settings.tcl
set_thread_count $thread_count

# Read views and the clock trees
read_physical_views
read_timing_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Put a diode beside every macro input and every gate that a macro drives
# The SRAM and monitor abstracts carry no antenna areas, so check_antennas cannot see long nets across their edges.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {[$iterm isInputSignal]} {
            add_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            lassign [[$load getInst] getLocation] load_x load_y
            add_diode $net $load_x $load_y
        }
    }
}
puts "grt: $diodes diodes at macro pins and their loads"
detailed_placement -max_displacement {1000 200}
global_connect
check_placement -verbose

# Route every clock net above the leaf level at twice the minimum width and spacing
create_ndr -name $clock_ndr -width {*2} -spacing {*2}
set ndr [$block findNonDefaultRule $clock_ndr]
set trunk_nets 0
set leaf_nets 0
foreach clock {core_clk port_clk spi_sck} {
    lassign [clock_nets $clock] trunks leaves
    foreach net $trunks {
        $net setNonDefaultRule $ndr
    }
    incr trunk_nets [llength $trunks]
    incr leaf_nets [llength $leaves]
}
puts "grt: $trunk_nets trunk nets at double width, $leaf_nets leaf nets at minimum width"

# Derate the lower layers, where pin access and the rails crowd the tracks
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $report_dir
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Repair antenna ratios with diodes on the global routes
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# Report timing with global-route parasitics
# Timing is repaired on the routed database (flow/eco.tcl). A repair here inside an incremental global route ran single-threaded for over half an hour and its setup repair ended 8.5 ns worse than it started (runs/closure_second.rst).
set_wire_parasitics
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/grt_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/grt_timing.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [open $report_dir/grt_figures.txt w]
puts $figures "wns_ns $setup"
puts $figures "tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts $figures "hold_ns $hold"
puts $figures "macro_diodes $diodes"
close $figures
puts "grt: worst setup slack $setup ns, worst hold slack $hold ns"

write_db $build_dir/grt.odb
