# Timing ECO on the routed database

source flow/settings.tcl
set_thread_count $route_thread_count

# Read views and the routed design
read_physical_views
read_timing_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_wire_parasitics
file mkdir $report_dir

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 nominal
proc extract_and_read {name} {
    global build_dir rcx_rules corner_cap_scale
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    foreach corner {slow fast} {
        set scaled $build_dir/${name}_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $corner_cap_scale $corner] PF/" $build_dir/$name.spef > $scaled
        read_spef -corner $corner $scaled
    }
}
proc report_figures {stage} {
    global figures
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $figures "${stage}_wns_ns $setup"
    puts $figures "${stage}_tns_ns $tns"
    puts $figures "${stage}_hold_ns $hold"
    puts "eco: $stage, worst setup slack $setup ns, total $tns ns, worst hold slack $hold ns"
}
set figures [open $report_dir/eco_figures.txt w]
extract_and_read eco_before
report_figures before
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/eco_before_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/eco_before_timing.txt

# Find a wire that has a point with an extension
proc has_extension {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
            return 1
        }
    }
}

# Record each net's pins, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
    set routed_before([$net getName]) [expr {[$net getWire] ne "NULL"}]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
# The resizer times each changed net by estimate and every other net by the extraction.
remove_fillers
repair_design
repair_timing -setup -repair_tns 100
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells only
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
    foreach iterm [$net getITerms] {
        set fresh([[$iterm getInst] getName]) 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists fresh([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep the wires of every routed net whose pins did not change, move or get resized
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $routed_before($name) && $pins_before($name) eq [net_pins $net]} {
        set kept($name) 1
        continue
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
puts $figures "nets_rerouted $rerouted"

# Unroute every other net, and every standing wire with an extended point
# The detailed router misreads such a wire from the database as non-orthogonal (DRT-1010) and stops. Every net that it reported had one, 3,024 nets of route-1 in all, so they are routed again.
set extended 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[info exists kept([$net getName])]} {
        if {![has_extension $wire]} continue
        incr extended
    }
    odb::dbWire_destroy $wire
}
puts "eco: $extended standing wires with extended points removed"
puts $figures "extended_wires_removed $extended"

# Route the unrouted nets globally for new guides
# The global router skips nets that have wires and counts those wires as blockages, so the stage's derating would count them twice and is left out. Overflow left after 10 rounds goes to the detailed router, because 50 rounds took 15 minutes for an overflow of 55. An incremental global route instead spent over 40 minutes in maze routing on 4,366 nets.
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/eco_congestion.rpt

# Route the changed nets, then repair antennas on the routed wires
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $report_dir/eco_antenna.rpt

# Fill the rows again and connect the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Report the result from a fresh extraction
extract_and_read eco_after
report_figures after
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/eco_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/eco_timing.txt
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set stream [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts $figures "router_violations $violations"
close $figures
puts "eco: $violations violations left by the router"

write_db $build_dir/eco.odb
