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

# Delay the register tree of core_clk, so that the macros' clock pins lead the registers
# The SRAMs need 0.47 ns of hold at the fast corner, which with balanced trees took about 3,500 hold buffers on their inputs. The lead also starts each read earlier, at the cost of input setup slack that the macros' address, data and BIST pins can spare.
proc drives_macro {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {![regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return 0
}
# The register tree's root is the one load of the pad net, or of the wire repair's buffers below it, whose subtree reaches no macro
# With a spread placement the tree's repair put a buffer on the pad's long wire, so that the pad net drove a single buffer ahead of the split.
proc register_roots {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![drives_macro [$output getNet]]} {
                lappend roots $iterm
            }
        }
    }
    return $roots
}
set pad_net [[$block findITerm ${pad_prefix}core_clk/p2c] getNet]
set split_net $pad_net
set register_roots [register_roots $split_net]
while {[llength $register_roots] == 0} {
    set loads {}
    foreach iterm [$split_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set split_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set register_roots [register_roots $split_net]
}
if {[llength $register_roots] != 1} {
    error "cts: found [llength $register_roots] register tree roots on [$split_net getName], expected 1"
}
puts "cts: register tree root found on [$split_net getName]"
set macro_clock_lead_cells {sg13g2_dlygate4sd2_1 sg13g2_buf_8}
set root_pin [lindex $register_roots 0]
lassign [[$root_pin getInst] getLocation] root_x root_y
set lead_net $split_net
set stage 0
foreach cell $macro_clock_lead_cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] macro_lead_$stage]
    $delay setLocation $root_x $root_y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $lead_net
    set lead_net [odb::dbNet_create $block macro_lead_net_$stage]
    $lead_net setSigType CLOCK
    [$delay findITerm X] connect $lead_net
    incr stage
}
$root_pin disconnect
$root_pin connect $lead_net
puts "cts: [llength $macro_clock_lead_cells] cells ahead of [[$root_pin getInst] getName]"

# Hang every sink that the tree builder left on a trunk net on a leaf buffer of its own
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set moved_sinks 0
set sink_buffers 0
foreach clock {core_clk port_clk spi_sck} {
    lassign [clock_nets $clock] trunks leaves
    foreach net $trunks {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isPad] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [string match "sg13g2_*lgcp*" [$master getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend sinks [list $x $y $iterm]
        }
        # Group the sinks greedily within the cluster diameter, at most a cluster each
        set groups {}
        set reach [expr {round($cts_cluster_diameter * 1000)}]
        foreach sink [lsort -integer -index 0 $sinks] {
            lassign $sink x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set group [lindex $groups $index]
                lassign [lindex $group 0] first_x first_y
                if {[llength $group] < $cts_cluster_size && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                    lset groups $index [concat $group [list $sink]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $sink]
            }
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                incr sum_x [lindex $sink 0]
                incr sum_y [lindex $sink 1]
            }
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_sink_$sink_buffers]
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set leaf_net [odb::dbNet_create $block clknet_sink_$sink_buffers]
            $leaf_net setSigType CLOCK
            [$buffer findITerm X] connect $leaf_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $leaf_net
                incr moved_sinks
            }
            incr sink_buffers
        }
    }
}
puts "cts: $moved_sinks sinks moved off trunk nets onto $sink_buffers leaf buffers"

# Give each macro's clock pins a leaf buffer of their own beside them
# The tree builder clusters the macros' clock pins like any sinks. On route-3 one leaf net ran from u_rate0 in the west strip to u_param2 in the east, 1,350 um, and the extraction before its ECO read 246, 238 and 199 ps of slew at the typical corner on three macros' A_CLK. Sign-off's 150 ps bar counts registers' clock pins only, but a local net for each macro also halved the hold miss at global route on route-3's placement (grt-12).
set macro_buffers 0
foreach clock {core_clk port_clk spi_sck} {
    lassign [clock_nets $clock] trunks leaves
    foreach net [concat $trunks $leaves] {
        set by_macro [dict create]
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                dict lappend by_macro [$inst getName] $iterm
            } else {
                incr others
            }
        }
        if {[dict size $by_macro] + ($others > 0) < 2} continue
        dict for {name pins} $by_macro {
            lassign [[lindex $pins 0] getAvgXY] found x y
            if {!$found} {
                lassign [[$block findInst $name] getLocation] x y
            }
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$macro_buffers]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set macro_net [odb::dbNet_create $block clknet_macro_$macro_buffers]
            $macro_net setSigType CLOCK
            [$buffer findITerm X] connect $macro_net
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $macro_net
            }
            incr macro_buffers
        }
    }
}
puts "cts: $macro_buffers macros given a clock buffer of their own"

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_sdc sdc/func.sdc
estimate_parasitics -placement

# Repair slew and capacitance, setup, then hold at the fast corner, and legalize
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set cts_setup_margin 0.1
repair_setup -setup_margin $cts_setup_margin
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
