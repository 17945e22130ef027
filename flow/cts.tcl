# Clock trees

source flow/settings.tcl
set_thread_count $thread_count

# Read views and the placed design
read_physical_views
read_timing_views
read_db $build_dir/place.odb
read_sdc sdc/func.sdc
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Move the SPI output flop, its clock inverter and its path to the output pad beside the pads
# spi_miso must be valid 8 ns after the falling edge of spi_sck at the pin. The output pad takes about 4.5 ns into 10 pF, which leaves too little for the tree's latency and a path from the middle of the die.
set block [ord::get_db_block]
set output_flop {spi_miso_core$_DFF_NN0_}
set sck_pin [$block findITerm ${pad_prefix}spi_sck/p2c]
set miso_pin [$block findITerm ${pad_prefix}spi_miso/c2p]
lassign [$sck_pin getAvgXY] found sck_x sck_y
lassign [$miso_pin getAvgXY] found miso_x miso_y
set output_x [expr {($sck_x + $miso_x) / 2}]
set output_y [expr {[[$block getCoreArea] yMin] + 15000}]
set clock_inverter [[[[$block findInst $output_flop] findITerm CLK] getNet] getFirstOutput]
set output_path [list [$clock_inverter getInst]]
set path_end [lindex [find_timing_paths -from [get_pins $output_flop/CLK] -to [get_ports spi_miso] -path_delay max] 0]
foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isPad] && $inst ni $output_path} {
        lappend output_path $inst
    }
}
foreach inst $output_path {
    $inst setLocation [expr {int($output_x)}] [expr {int($output_y)}]
    puts "cts: [$inst getName] moved beside the SPI pads"
}
detailed_placement -max_displacement {1000 200}

# Build the trees from the clock pads, leaf clusters of at most 8 for the library's fanout limit
# Buffers 300 um apart halve the levels of the 150 um tree, which reached 3.84 ns of latency at the slow corner.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets

# Feed the SPI output flop's clock inverter straight from the spi_sck pad
set inverter_input [[$clock_inverter getInst] findITerm A]
set leaf_net [$inverter_input getNet]
$inverter_input disconnect
$inverter_input connect [$sck_pin getNet]
while {[llength [$leaf_net getITerms]] == 1} {
    set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
    set upper_net [[$leaf_buffer findITerm A] getNet]
    puts "cts: [$leaf_buffer getName] drives nothing now, removed"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
    set leaf_net $upper_net
}
puts "cts: [[$clock_inverter getInst] getName] clocked from [[$sck_pin getNet] getName]"

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_sdc sdc/func.sdc
estimate_parasitics -placement

# Repair slew and capacitance, setup, then hold at the fast corner, and legalize
repair_design
repair_timing -setup -repair_tns 100
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Report latency, skew and slack
estimate_parasitics -placement
file mkdir $report_dir
with_output_to_variable latency_log {
    foreach clock {core_clk port_clk spi_sck} {
        report_clock_latency -clock $clock
    }
}
set stream [open $report_dir/cts_latency.txt w]
puts $stream $latency_log
close $stream
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/cts_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/cts_timing.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [open $report_dir/cts_figures.txt w]
puts $figures "wns_ns $setup"
puts $figures "hold_ns $hold"
close $figures
puts "cts: worst setup slack $setup ns, worst hold slack $hold ns"

write_db $build_dir/cts.odb
