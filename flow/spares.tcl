# Spare cells

# Spare clusters go where the logic is densest, so that a metal-only fix finds spares beside the logic it changes.
# flow/place.tcl creates them after global placement and before the scan chains are stitched, since the spare flops are scan flops on core_clk that join the chains; it ties their inputs after the tie cells have been spread, and fixes them after the first legalization.

# One cluster: master and count, in the proportions of the synthesized netlist (flops, muxes and AND-OR-invert gates first), with inverters, buffers and one clock buffer
set spare_cluster {
    sg13g2_sdfrbpq_1 3
    sg13g2_inv_1 2
    sg13g2_buf_2 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1
    sg13g2_buf_8 1
}
set spare_flop_master sg13g2_sdfrbpq_1

# Spare cells as a share of the synthesized logic cells, the bin over which logic is counted, and the most inputs on one tie cell (the Liberty fanout limit)
set spare_fraction 0.02
set spare_bin_um 350
set spare_tie_fanout 8

# Regions named after the modules whose named cells lie nearest a cluster
set spare_regions {
    u_rate_engine "rate engine" u_state_access "rate engine" u_rate0 "rate engine" u_rate1 "rate engine"
    u_rate2 "rate engine" u_rate3 "rate engine" u_param0 "rate engine" u_param1 "rate engine"
    u_param2 "rate engine" u_param3 "rate engine"
    u_calendar "calendar and token buffer"
    u_rx_fifo "receive" u_utopia_rx "receive" u_rx_dispatch "receive"
    u_tx_fifo "transmit" u_tx_builder "transmit" u_utopia_tx "transmit"
    u_host_regs "host registers" u_spi_slave "host registers" u_spi_bridge "host registers" u_monitor_ctrl "host registers"
    u_mem_bist "BIST controller"
}
set spare_region_radius_um 100

# Logic cells of the placed block: no pad, macro, cover, tie, buffer or spare
# Buffers are left out because the timing-driven placer adds and removes them, and synthesis gives none.
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isCover] || [$master isBlock]} continue
        if {[string match "sg13g2_tie*" [$master getName]] || [string match "sg13g2_buf_*" [$master getName]]} continue
        if {[string match "spare_*" [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# Name the region of a point by the module most frequent among the named cells within the radius
proc spare_region {named x y} {
    global spare_regions spare_region_radius_um
    set radius [expr {$spare_region_radius_um * 1000}]
    array set votes {}
    foreach item $named {
        lassign $item cx cy module
        if {abs($cx - $x) > $radius || abs($cy - $y) > $radius} continue
        if {![dict exists $spare_regions $module]} continue
        incr votes([dict get $spare_regions $module])
    }
    set best "core top level"
    set most 0
    foreach {region count} [array get votes] {
        if {$count > $most || ($count == $most && $region < $best)} {
            set best $region
            set most $count
        }
    }
    return $best
}

# Create the clusters at their points, placed for legalization, with the flops on core_clk and the scan enable; returns the new flops
proc spare_create {block clock_net scan_enable} {
    global spare_cluster spare_fraction spare_bin_um spare_flop_master spare_points spare_region_of
    set db [ord::get_db]
    set cells [spare_logic_cells $block]
    set core [$block getCoreArea]
    set bin [expr {$spare_bin_um * 1000}]

    # Count logic cells per bin, keep their points, and collect the named cells' modules
    array set bin_cells {}
    set named {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
        lappend bin_cells($key) [list $x $y]
        if {[regexp {^u_core\.(u_[a-z0-9_]+)\.} [$inst getName] -> module]} {
            lappend named [list $x $y $module]
        }
    }

    # Share the clusters among the bins in proportion to their logic, largest remainders first
    set cluster_cells 0
    foreach {master count} $spare_cluster {
        incr cluster_cells $count
    }
    set logic_count [llength $cells]
    set clusters [expr {int(round($spare_fraction * $logic_count / $cluster_cells))}]
    set remainders {}
    set given 0
    foreach key [array names bin_cells] {
        set share [expr {double($clusters) * [llength $bin_cells($key)] / $logic_count}]
        set share_of($key) [expr {int($share)}]
        incr given $share_of($key)
        lappend remainders [list $key [expr {$share - int($share)}]]
    }
    foreach item [lsort -real -decreasing -index 1 [lsort -index 0 $remainders]] {
        if {$given >= $clusters} break
        incr share_of([lindex $item 0])
        incr given
    }

    # Within a bin, split its cells by x into as many groups as it has clusters, and put each cluster at the logic cell nearest its group's centroid
    set spare_points {}
    foreach key [lsort [array names bin_cells]] {
        set count $share_of($key)
        if {$count == 0} continue
        set points [lsort -integer -index 0 $bin_cells($key)]
        set size [expr {double([llength $points]) / $count}]
        for {set group 0} {$group < $count} {incr group} {
            set members [lrange $points [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
            set sx 0
            set sy 0
            foreach point $members {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            # Take the member nearest the centroid, because a bin's centroid can fall on a macro between two groups of logic
            set cx [expr {$sx / [llength $members]}]
            set cy [expr {$sy / [llength $members]}]
            set nearest [lindex $members 0]
            set best_distance 1e30
            foreach point $members {
                set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set nearest $point
                }
            }
            lappend spare_points $nearest
        }
    }
    # Number the clusters from south-west to north-east
    set spare_points [lsort -integer -index 1 [lsort -integer -index 0 $spare_points]]

    # Create each cluster's cells at its point
    set flops {}
    set index 0
    foreach point $spare_points {
        lassign $point x y
        set cluster [format "spare_%02d" $index]
        set spare_region_of($cluster) [spare_region $named $x $y]
        foreach {master_name count} $spare_cluster {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set base [string map {sg13g2_ ""} $master_name]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master ${cluster}_${base}_$n]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$master_name eq $spare_flop_master} {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $scan_enable
                    lappend flops $inst
                }
            }
        }
        incr index
    }
    puts "spares: $index clusters of $cluster_cells cells for $logic_count logic cells, [llength $flops] spare flops on [$clock_net getName]"
    return $flops
}

# Tie every open input of each cluster through tie cells of its own, at most spare_tie_fanout inputs each: the flops' resets high, everything else low
proc spare_tie {block} {
    global spare_points tie_high tie_low spare_tie_fanout spare_flop_master
    set db [ord::get_db]
    set ties 0
    set index 0
    foreach point $spare_points {
        lassign $point x y
        set cluster [format "spare_%02d" $index]
        set low {}
        set high {}
        foreach inst [$block getInsts] {
            if {![string match "${cluster}_*" [$inst getName]] || [string match "${cluster}_tie*" [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
        foreach {pins tie kind} [list $low $tie_low lo $high $tie_high hi] {
            lassign $tie master_name port
            set master [$db findMaster $master_name]
            for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
                set name ${cluster}_tie${kind}_[expr {$first / $spare_tie_fanout}]
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_net]
                [$inst findITerm $port] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
                incr ties
            }
        }
        incr index
    }

    # Keep repair off the spare gates and ties once they and their supply pins are connected; the flops stay free, because a dont_touch flop stops the tree builder
    global_connect
    foreach inst [$block getInsts] {
        if {[string match "spare_*" [$inst getName]] && [[$inst getMaster] getName] ne $spare_flop_master} {
            $inst setDoNotTouch 1
        }
    }
    puts "spares: $ties tie cells"
}

# After legalization: fix every spare in place, and report count and area per region
proc spare_fix {block path} {
    global spare_points spare_region_of
    set figures [open $path w]
    array set count {}
    array set area {}
    set total 0
    set total_area 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
        $inst setPlacementStatus FIRM
        set master [$inst getMaster]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set region $spare_region_of($cluster)
        incr count($region)
        set area($region) [expr {[info exists area($region)] ? $area($region) + $cell_area : $cell_area}]
        incr total
        set total_area [expr {$total_area + $cell_area}]
    }
    foreach region [lsort [array names count]] {
        set clusters 0
        foreach name [array names spare_region_of] {
            if {$spare_region_of($name) eq $region} {
                incr clusters
            }
        }
        set key [string map {" " _} $region]
        puts $figures [format "spare_region_%s %d clusters %d cells %.1f um2" $key $clusters $count($region) $area($region)]
        puts [format "spares: %s, %d clusters, %d cells, %.1f um2" $region $clusters $count($region) $area($region)]
    }
    puts $figures "spare_cells $total"
    puts $figures [format "spare_area_um2 %.1f" $total_area]
    close $figures
    puts [format "spares: %d cells with their tie cells, %.1f um2, fixed in place" $total $total_area]
}

# A list of every spare, its master, place and cluster's region, for the picture and for a later ECO
proc spare_list {block path} {
    global spare_region_of
    set stream [open $path w]
    puts $stream "# name master x_um y_um width_um height_um region"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        puts $stream [format "%s %s %.2f %.2f %.2f %.2f {%s}" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}] $spare_region_of($cluster)]
    }
    close $stream
}
