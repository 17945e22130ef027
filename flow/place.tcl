# Placement

source flow/settings.tcl
set_thread_count $thread_count

# Read views and the grid
read_physical_views
read_timing_views
read_db $build_dir/pdn.odb

# Read constraints and stop on a name that matches nothing
with_output_to_variable sdc_log {
    read_sdc sdc/func.sdc
}
puts $sdc_log
if {[regexp {not found|no valid objects} $sdc_log]} {
    error "place: the SDC names an object that does not exist"
}

# Estimate wires from the fitted parasitics
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Tie every scan flop's enable to the scan_en pad, leaving the clock gates' test enables on scan_mode
set block [ord::get_db_block]
set scan_enable [[$block findITerm ${pad_prefix}scan_en/p2c] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || ![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $scan_exempt} continue
    $enable connect $scan_enable
    lappend scan_flops $inst
    set is_scan($inst) 1
}
puts "place: [llength $scan_flops] scan flops"

# Place globally, timing-driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb

# Add the spare clusters where the logic is densest; their flops are scan flops on core_clk and join the chains below
source flow/spares.tcl
set core_clock_net [[$block findITerm ${pad_prefix}core_clk/p2c] getNet]
foreach inst [spare_create $block $core_clock_net $scan_enable] {
    lappend scan_flops $inst
    set is_scan($inst) 1
}

# Order flops by location in bands of 100 um, alternating direction
proc by_location {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 100000}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Sort scan flops by clock, falling-edge flops ahead of rising-edge ones
# A falling-edge flop must come first within a clock, because its value would otherwise copy the rising-edge flop ahead of it in every shift cycle.
set by_clock {}
foreach clock {core_clk port_clk spi_sck} {
    set rising {}
    set falling {}
    foreach cell [all_registers -rise_clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[info exists is_scan($inst)]} {
            lappend rising $inst
        }
    }
    foreach cell [all_registers -fall_clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[info exists is_scan($inst)]} {
            lappend falling $inst
        }
    }
    dict set by_clock $clock [concat [by_location $falling] [by_location $rising]]
    foreach inst $falling {
        set scan_clock($inst) $clock
        set scan_edge($inst) fall
    }
    foreach inst $rising {
        set scan_clock($inst) $clock
        set scan_edge($inst) rise
    }
    puts "place: $clock has [llength $falling] falling-edge and [llength $rising] rising-edge scan flops"
}

# Head every chain that would start on another clock with a port_clk flop
# The scan inputs are UTOPIA pins timed on port_clk, and a path from them straight into a core_clk flop's scan input would break the crossing bound in the functional modes.
set chain_count [llength $scan_chain_first_clocks]
set port_flops [dict get $by_clock port_clk]
set sequence [concat [dict get $by_clock core_clk] $port_flops [dict get $by_clock spi_sck]]
set length [expr {int(ceil(double([llength $sequence]) / $chain_count))}]
set head_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$scan_clock([lindex $sequence [expr {$chain * $length}]]) ne "port_clk"} {
        incr head_count
    }
}
# A head hands over to another clock through a lockup latch, so no head is a synchronizer's flop (see below)
set heads {}
set port_rest {}
foreach inst $port_flops {
    if {[llength $heads] < $head_count && ![regexp $synchronizer_pattern [$inst getName]]} {
        lappend heads $inst
    } else {
        lappend port_rest $inst
    }
}
set sequence [concat [dict get $by_clock core_clk] $port_rest [dict get $by_clock spi_sck]]
if {[llength $sequence] + [llength $heads] != [llength $scan_flops]} {
    error "place: [expr {[llength $scan_flops] - [llength $sequence] - [llength $heads]}] scan flops are on no chain's clock"
}

# Find the scan output muxes at the tx_data pads, one for each chain
set scan_output_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {g_scan_mux\\?\[(\d+)\\?\]\.u_scan_mux$} [$inst getName] -> index]} {
        dict set scan_output_muxes $index $inst
    }
}
if {[dict size $scan_output_muxes] != $chain_count} {
    error "place: found [dict size $scan_output_muxes] scan output muxes for $chain_count chains"
}

# Split the sequence into chains of equal length
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set lockups 0
set length [expr {int(ceil(double([llength $sequence] + $head_count) / $chain_count))}]
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set taken $length
    if {$scan_clock([lindex $sequence $next]) ne "port_clk"} {
        set members [lrange $heads 0 0]
        set heads [lrange $heads 1 end]
        incr taken -1
    }
    set members [concat $members [lrange $sequence $next [expr {$next + $taken - 1}]]]
    incr next $taken

    # Keep every synchronizer's flop off the end of a chain and off the place before a change of clock
    # A chain must not end on a first stage, and at a change of clock the flop's output drives a lockup latch's data input, which no case analysis turns off: sign-off's crossings check then finds the first stage feeding a second cell (u_core.u_clav_reset.meta_n ahead of scan_lockup_0 on the development build of ed7956b). A flop of the same clock and edge from earlier in the run takes its place.
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        if {![regexp $synchronizer_pattern [$inst getName]]} continue
        set next_inst [lindex $members [expr {$index + 1}]]
        if {$next_inst ne "" && $scan_clock($next_inst) eq $scan_clock($inst)} continue
        set moved 0
        for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
            set candidate [lindex $members $earlier]
            if {$scan_clock($candidate) ne $scan_clock($inst) || $scan_edge($candidate) ne $scan_edge($inst)} break
            if {![regexp $synchronizer_pattern [$candidate getName]]} {
                set members [concat [lrange $members 0 [expr {$earlier - 1}]] [lrange $members [expr {$earlier + 1}] $index] \
                    [list $candidate] [lrange $members [expr {$index + 1}] end]]
                set moved 1
                break
            }
        }
        if {!$moved} {
            error "place: chain $chain has synchronizer flop [$inst getName] ahead of a change of clock, and no other flop of its clock and edge to put there"
        }
    }
    set first [lindex $members 0]
    set last [lindex $members end]
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        set next_inst [lindex $members [expr {$index + 1}]]
        if {[regexp $synchronizer_pattern [$inst getName]] && ($next_inst eq "" || $scan_clock($next_inst) ne $scan_clock($inst))} {
            error "place: chain $chain has synchronizer flop [$inst getName] at its end or ahead of a change of clock"
        }
    }
    if {$scan_clock($first) ne [lindex $scan_chain_first_clocks $chain] || $scan_clock($last) ne [lindex $scan_chain_last_clocks $chain]} {
        error "place: chain $chain runs from $scan_clock($first) to $scan_clock($last), but the SDC times it from [lindex $scan_chain_first_clocks $chain] to [lindex $scan_chain_last_clocks $chain]"
    }

    # Stitch from the rx_data pad through every member
    set previous [[$block findITerm ${pad_prefix}rx_data_$chain/p2c] getNet]
    set previous_inst {}
    foreach inst $members {
        # Put a lockup latch where a rising-edge flop hands over to a rising-edge flop of another clock
        # The latch holds the bit through the launching clock's high phase, so that skew between the two trees cannot cause a hold race.
        if {$previous_inst ne "" && $scan_clock($previous_inst) ne $scan_clock($inst)
            && $scan_edge($previous_inst) eq "rise" && $scan_edge($inst) eq "rise"} {
            set name scan_lockup_$lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lassign [$previous_inst getLocation] x y
            foreach new [list $latch $tie] {
                $new setLocation $x $y
                $new setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            incr lockups
            puts "place: chain $chain lockup latch from $scan_clock($previous_inst) to $scan_clock($inst)"
        }
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
        set previous_inst $inst
    }

    # End the chain on the scan input of its output pad's mux
    set chain_end [dict get $scan_output_muxes $chain]
    set end_pin [$chain_end findITerm A1]
    set tied [$end_pin getNet]
    $end_pin disconnect
    $end_pin connect $previous

    # Remove the tie cell that held the mux input low in the RTL
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    puts "place: chain $chain, [llength $members] flops, $scan_clock($first) to $scan_clock($last), ends on [$last getName]"
}
puts "place: $lockups lockup latches"

# Give every tied pin its own tie cell beside it
# Synthesis leaves one tie-high cell on the reset pins of all flops that have no reset, over 5,000 pins across the die.
set tie_separation 1.0
repair_tie_fanout -separation $tie_separation [join $tie_high /]
repair_tie_fanout -separation $tie_separation [join $tie_low /]

# Tie the spares' inputs through tie cells of their own clusters, which repair leaves alone
spare_tie $block

# Repair slew, capacitance and fanout, then legalize
# Case analysis holds the test pins constant, which hides their nets from repair_design, so it is lifted while the nets are buffered.
unset_case_analysis [get_ports {scan_en scan_mode bist_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode bist_mode}]

# Allow long moves, because cells pulled toward the east and west pads can land over a macro's halo
detailed_placement -max_displacement {1000 200}

# Fix the spares where they were legalized, and report them per region
file mkdir $report_dir
spare_fix $block $report_dir/spare_figures.txt
spare_list $block $report_dir/spares.txt

# Repair setup on every failing path, then legalize again
repair_setup
detailed_placement -max_displacement {1000 200}
check_placement -verbose
optimize_mirroring

# Check that every supply pin is on a net and every supply net reaches the grid
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr floating
        }
    }
}
if {$floating} {
    error "place: $floating supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Stop on an unconstrained endpoint
estimate_parasitics -placement
with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
}
if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "place: check_setup reports unconstrained endpoints, loops or clock faults"
}

# Report timing at the slow corner
file mkdir $report_dir
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/place_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/place_timing.txt
set figures [open $report_dir/place_figures.txt w]
foreach clock {core_clk port_clk spi_sck} {
    set paths [find_timing_paths -path_group $clock -path_delay max -corner slow -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts $figures "wns_${clock}_ns $slack"
    set worst($clock) $slack
    puts "place: $clock worst setup slack $slack ns"
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $figures "wns_ns $wns"
puts $figures "tns_ns $tns"

# Report utilization counting cells, macros and the monitor over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
        incr cells
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts $figures [format "utilization_pct %.1f" $utilization]
puts $figures "placed_cells $cells"
close $figures
puts [format "place: utilization %.1f%%, %d cells, WNS %s ns, TNS %s ns" $utilization $cells $wns $tns]
if {$worst(core_clk) ne "none" && $worst(core_clk) < $core_wns_floor_ns} {
    puts "place: core_clk WNS misses the target of $core_wns_floor_ns ns"
}

write_db $build_dir/place.odb
write_def $build_dir/place.def
