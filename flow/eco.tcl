# Timing ECO on the routed database

source flow/settings.tcl
set_thread_count $route_thread_count
set start_time [clock seconds]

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

# Extract a routed database in a session of its own and time both corners on it
# OpenRCX rewrites the wires of the database that it extracts, dropping patches and extended points. The detailed router then reads other shapes than it drew and stops on DRT-1010 or meets hundreds of thousands of markers, so no wire that it keeps may pass through an extraction.
proc extract_and_read {database name} {
    global build_dir corner_cap_scale
    set spef $build_dir/$name.spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        set scaled $build_dir/${name}_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $corner_cap_scale $corner] PF/" $spef > $scaled
        read_spef -corner $corner $scaled
    }
}

# Write timing, electrical and antenna figures of one state
proc report_figures {stage} {
    global figures report_dir
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set antennas [check_antennas -report_file $report_dir/eco_${stage}_antenna.rpt]
    foreach {key value} [list wns_ns $setup tns_ns $tns hold_ns $hold slew_pins $slew capacitance_pins $capacitance \
                             antenna_nets $antennas] {
        puts $figures "${stage}_$key $value"
    }
    flush $figures
    puts "eco: $stage, setup $setup ns (total $tns ns), hold $hold ns, $slew slew and $capacitance capacitance pins, $antennas antenna nets"
}
set figures [open $report_dir/eco_figures.txt w]

extract_and_read $build_dir/route.odb eco_before
report_figures before
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/eco_before_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/eco_before_timing.txt

# Record each instance's master and each net's pins, to find what a repair round touches
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
proc snapshot {} {
    global master_before pins_before
    array unset master_before
    array unset pins_before
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Take the fillers out and lock every placed cell, so that legalization and diodes move only what the ECO adds
proc lock_placed {} {
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
snapshot
set locked [lock_placed]

# Clear the derating that the global route stage stored in the database
# The derating reserves tracks for a first route. Left in force beside the standing wires, it made the earlier full global route of the changed nets overflow.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0

# Put diodes on the nets that break antenna ratios on the standing wires
set eco_antenna_margin 30
repair_antennas $antenna_cell -iterations 1 -ratio_margin $eco_antenna_margin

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

# Unroute every wire with an extended point, keeping its guides
# The detailed router reads such wires back with other ends than it drew. On route-2 that gave 2,667 false spacing markers, mostly at the double-width clock nets, before any change.
set extended 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![has_extension $wire]} continue
    odb::dbWire_destroy $wire
    incr extended
}
puts "eco: $extended wires with extended points to route again"
puts $figures "extended_wires_removed $extended"

# Pins over their slew or capacitance limit at the slow corner, read from the checker's report
proc limit_violators {} {
    global report_dir
    set report $report_dir/eco_limits.txt
    report_check_types -max_slew -max_capacitance -violators -corner slow > $report
    set stream [open $report]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $stream
    return [lsort -unique $pins]
}

# The same without the pads, whose board load stands apart
proc core_limit_violators {} {
    global pad_prefix
    set pins {}
    foreach name [limit_violators] {
        if {![string match ${pad_prefix}* $name]} {
            lappend pins $name
        }
    }
    return $pins
}

# Driver pin of a net, or nothing for a port or a pad
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                return ""
            }
            return $iterm
        }
    }
    return ""
}

# Width and height of the box around a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Give the repair's own buffers on long nets a strong drive
# The resizer times the nets that it creates here without wire: an estimate of every net ahead of the extraction stops the incremental global route with EST-0104. Its buffers were sg13g2_buf_1 driving eight loads over up to 600 um on route-2, which the extraction read at up to 2.44 ns, and the routed nets that cross the central band between the macro strips were 3 to 3.7 times their pin box (u_core.rate_rdata[113]: 681 um box, 2,492 um routed).
set long_net_um 300
proc resize_long_buffers {known strong_buffer} {
    global long_net_um figures
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $strong_buffer]
    set resized 0
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        if {![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [net_span $net] <= $long_net_um} continue
        $inst swapMaster $master
        incr resized
    }
    puts "eco: $resized new buffers on nets over $long_net_um um given $strong_buffer"
    puts $figures "long_buffers_resized $resized"
}

# Give the driver of each net that the extraction reads over its limit a strong buffer
# The resizer leaves these nets alone, since its Steiner estimate of them is within the limit. A buffer is resized in place; any other driver gets the strong buffer beside it, which then drives the whole net. An SRAM's read data pin gets the buffer at the pin: its limit is 60 fF, and three of them read up to 110 fF on route-2 after the repair.
set strong_count 0
proc next_strong_name {} {
    global strong_count
    set block [ord::get_db_block]
    while {[$block findInst eco_strong_$strong_count] ne "NULL" || [$block findNet eco_strong_net_$strong_count] ne "NULL"} {
        incr strong_count
    }
    return $strong_count
}
proc strengthen_violators {strong_buffer} {
    global figures strong_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $strong_buffer]
    set done [dict create]
    set resized 0
    set inserted 0
    set pins_buffered 0
    set names [core_limit_violators]
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            # An SRAM input over its limit gets the strong buffer at the pin, driving that pin alone
            lassign [$iterm getAvgXY] found x y
            next_strong_name
            set buffer [odb::dbInst_create $block $master eco_strong_$strong_count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set stub [odb::dbNet_create $block eco_strong_net_$strong_count]
            set net [$iterm getNet]
            [$buffer findITerm A] connect $net
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm X] connect $stub
            incr inserted
            incr strong_count
            incr pins_buffered
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[124]$} $cell]} {
            $inst swapMaster $master
            incr resized
            continue
        }
        if {$cell eq $strong_buffer} continue
        next_strong_name
        set buffer [odb::dbInst_create $block $master eco_strong_$strong_count]
        if {[[$inst getMaster] isBlock]} {
            lassign [$driver getAvgXY] found x y
        } else {
            lassign [$inst getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set stub [odb::dbNet_create $block eco_strong_net_$strong_count]
        $driver disconnect
        $driver connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm X] connect $net
        incr inserted
        incr strong_count
    }
    puts "eco: [llength $names] pins over their limits, $resized drivers resized, [expr {$inserted - $pins_buffered}] drivers and $pins_buffered SRAM pins buffered with $strong_buffer"
    puts $figures "limit_pins [llength $names]"
    puts $figures "limit_drivers_resized $resized"
    puts $figures "limit_drivers_buffered [expr {$inserted - $pins_buffered}]"
    puts $figures "limit_sram_pins_buffered $pins_buffered"
}

# Open the global routes for incremental changes
# Nets that keep their wires keep their stored guides, and only the nets that the repair touches get new ones.
global_route -start_incremental
set fresh_before [dict create]
foreach inst [$block getInsts] {
    dict set fresh_before [$inst getName] 1
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
# The resizer times each changed net by estimate and every other net by the extraction.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set strong_buffer sg13g2_buf_8
resize_long_buffers $fresh_before $strong_buffer
strengthen_violators $strong_buffer
repair_timing -setup -repair_tns 100
set eco_hold_margin 0.05
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells only
# repair_antennas leaves the gates of the nets that it repairs FIRM, and a resized one at a row's end then overhangs the row (place20377 on release-3 stopped the stage with DPL-0033), so resized FIRM cells are legalized too; spares are fixed again afterwards.
proc legalize_changed {} {
    global master_before
    set fresh 0
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
            if {[string match "spare_*" $name] && [$inst getPlacementStatus] eq "FIRM"} {
                lappend spares $inst
            }
            $inst setPlacementStatus PLACED
        }
        incr fresh
    }
    detailed_placement
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
    return $fresh
}
set fresh [legalize_changed]
puts "eco: $fresh new or resized cells"
puts $figures "cells_changed $fresh"

# Unroute every net whose pins changed, moved or were resized
proc unroute_changed {} {
    global pins_before
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    return $rerouted
}

# Drop guides that a net holds twice
# After repair_antennas, the incremental global route writes the stored guides of nearly every net a second time (147,162 guides on route-2).
proc remove_repeated_guides {} {
    set repeated 0
    foreach net [[ord::get_db_block] getNets] {
        set seen [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set key [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $seen $key]} {
                odb::dbGuide_destroy $guide
                incr repeated
            } else {
                dict set seen $key 1
            }
        }
    }
    puts "eco: $repeated repeated guides removed"
}

# Route the changed nets globally inside the standing routes, then in detail, then repair antennas on the routed wires; release the locks, fill the rows again and connect the supplies
set eco_antenna_rounds 3
proc route_changed {locked round} {
    global report_dir figures antenna_cell eco_antenna_margin eco_antenna_rounds filler_cells
    set rerouted [unroute_changed]
    puts "eco: $rerouted nets to route again"
    puts $figures "${round}_nets_rerouted $rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt -verbose
    remove_repeated_guides
    detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1
    set rounds 0
    while {[check_antennas -report_file $report_dir/eco_antenna.rpt] && $rounds < $eco_antenna_rounds} {
        repair_antennas $antenna_cell -iterations 1 -ratio_margin $eco_antenna_margin
        remove_repeated_guides
        detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1
        incr rounds
    }
    puts $figures "${round}_antenna_rounds $rounds"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Count what the router left
    set violations 0
    if {[file exists $report_dir/eco_drc.rpt]} {
        set stream [open $report_dir/eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $stream]]
        close $stream
    }
    puts $figures "${round}_router_violations $violations"
    return $violations
}
set violations [route_changed $locked repair]

# Report the result from a fresh extraction of the written database
set routed $build_dir/eco_routed.odb
write_db $routed
extract_and_read $routed eco_after
report_figures after

# A timing round on the fresh extraction, while setup or hold is missed or a pin other than a pad's is over its slew or capacitance limit
# The repair round reroutes the clock nets whose wires had extended points, so the clocks arrive otherwise than the repair saw. On route-3 the repair round ended with hold at -0.185 ns on six SRAM data inputs of u_rate1 and u_param0, whose shared leaf clock net had been rerouted, and setup at -0.072 ns.
# Two rounds at most: on release-3b the repair round ended at setup -0.307 ns (u_cal_head A_BIST_DIN) and hold -0.145 ns after its 382 hold buffers and the reroute,
# so one timing round may not be enough. A second round runs only while the first leaves a miss, and the router must end each round clean.
set eco_timing_rounds 2
set timing_round 0
while {$violations == 0 && $timing_round < $eco_timing_rounds &&
       ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [llength [core_limit_violators]] > 0)} {
    incr timing_round
    snapshot
    set locked [lock_placed]
    global_route -start_incremental
    strengthen_violators $strong_buffer
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    set fresh [legalize_changed]
    puts "eco: timing round $timing_round, $fresh new or resized cells"
    puts $figures "timing${timing_round}_cells_changed $fresh"
    set violations [route_changed $locked timing$timing_round]
    write_db $routed
    extract_and_read $routed eco_after
    report_figures after_timing$timing_round
}
puts $figures "timing_rounds $timing_round"

report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $report_dir/eco_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report_dir/eco_timing.txt
set minutes [expr {([clock seconds] - $start_time) / 60}]
puts $figures "run_minutes $minutes"
close $figures
puts "eco: $violations violations left by the router after $minutes minutes"

# Keep a database with router violations out of the build
if {$violations > 0} {
    file rename -force $routed $build_dir/eco_rejected.odb
    error "eco: $violations router violations, database kept as eco_rejected.odb"
}
file rename -force $routed $build_dir/eco.odb
