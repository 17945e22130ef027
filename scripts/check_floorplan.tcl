# Floorplan and scan check

source flow/settings.tcl
read_db $build_dir/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

# Apply a deliberate fault for the negative test
if {[info exists ::env(CHECK_CASE)]} {
    puts "check_floorplan: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization counts cells, macros and the monitor over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
} else {
    pass [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
}

# Monitor in the northeast corner, a fifth of the core width on a side
set monitor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvt_monitor"} {
        lappend monitor $inst
    }
}
if {[llength $monitor] != 1} {
    fail "[llength $monitor] monitor instances"
} else {
    set box [[lindex $monitor 0] getBBox]
    set gap_x [expr {([$core xMax] - [$box xMax]) / double($dbu)}]
    set gap_y [expr {([$core yMax] - [$box yMax]) / double($dbu)}]
    if {$gap_x < 0 || $gap_y < 0 || $gap_x > $site_width || $gap_y > $row_height} {
        fail "monitor is $gap_x um from the east and $gap_y um from the north core edge"
    } else {
        pass "monitor in the northeast corner"
    }
    # The keep-out may exceed a fifth by up to 0.02 of the core width, since the view is drawn before the core is sized
    set ratio [expr {double([$box getDX]) / [$core dx]}]
    if {5 * [$box getDX] < [$core dx] || $ratio > 0.22 || [$box getDX] != [$box getDY]} {
        fail [format "monitor is %.1f x %.1f um, %.3f of the core width" [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] $ratio]
    } else {
        pass [format "monitor square, %.3f of the core width" $ratio]
    }

    # Keep-out: Metal1 to Metal5 obstructed over the whole monitor, and no cell on it
    set master [[lindex $monitor 0] getMaster]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set covered 0.0
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer} {
                set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
            }
        }
        if {$covered < 0.99 * [$master getWidth] * [$master getHeight]} {
            fail "monitor view leaves [format %.0f%% [expr {100 - 100 * $covered / ([$master getWidth] * [$master getHeight])}]] of $layer open"
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [[$inst getMaster] isCover]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells lie on the monitor"
    } else {
        pass "monitor keep-out holds Metal1 to Metal5 and no cells"
    }
}

# Every pad on its side, in the listed order
foreach {side names} [list west $pads_west north $pads_north east $pads_east south $pads_south] {
    set previous -1
    set wrong {}
    foreach name $names {
        set inst [$block findInst $pad_prefix$name]
        if {$inst eq "NULL"} {
            lappend wrong "$name missing"
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        if {$nearest ne $side} {
            lappend wrong "$name on the $nearest side"
        }
        set position [expr {$side in {west east} ? $y : $x}]
        if {$position <= $previous} {
            lappend wrong "$name out of order"
        }
        set previous $position
    }
    if {[llength $wrong]} {
        fail "$side pads: [join $wrong {, }]"
    } else {
        pass "[llength $names] $side pads in order"
    }
}

# Macros unturned
set turned {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
if {[llength $turned]} {
    fail "turned macros: [join $turned {, }]"
} else {
    pass "$macros macros in R0 or MX"
}

# Signal routing on Metal1 to Metal5
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$max_routing_layer ne "Metal5" || $top ne "Metal5"} {
    fail "signal routing ends on $top, settings say $max_routing_layer"
} else {
    pass "signal routing ends on Metal5"
}

# Every flop a scan flop with its enable and data connected
set plain {}
set open {}
set scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match "sg13g2_*lgcp*" [$master getName]]} continue
    if {[$inst getName] in $scan_exempt || [string match "scan_lockup_*" [$inst getName]]} continue
    if {![string match "sg13g2_sdf*" [$master getName]]} {
        lappend plain [$inst getName]
        continue
    }
    incr scan
    foreach pin {SCE SCD} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend open [$inst getName]/$pin
        }
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops without scan, first [lindex $plain 0]"
} elseif {[llength $open]} {
    fail "[llength $open] scan pins unconnected, first [lindex $open 0]"
} else {
    pass "$scan scan flops, [llength $scan_exempt] exempt"
}

# Find the clock pad behind a clock pin through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source none
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_IOPad*" $master]} {
            regsub {^u_pad_} [$inst getName] {} source
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        }
    }
    set clock_of_net($net) $source
    return $source
}

# Tell a falling-edge flop by an odd count of inverters on its clock path
proc clock_inverted {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
        return [expr {![clock_inverted [[$inst findITerm A] getNet]]}]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
        return [clock_inverted [[$inst findITerm A] getNet]]
    } elseif {[string match "sg13g2_*lgcp*" $master]} {
        return [clock_inverted [[$inst findITerm CLK] getNet]]
    }
    return 0
}

# Follow a net through buffers to the scan inputs, latch inputs and mux inputs that it reaches
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match "scan_lockup_*" [$inst getName]])
            || ($pin eq "A1" && [string match "*u_scan_mux" [$inst getName]])} {
            lappend loads $iterm
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set loads [concat $loads [scan_loads [[$inst findITerm X] getNet]]]
        }
    }
    return $loads
}

# Trace each chain from its rx_data pad to its tx_data mux
set chain_lengths {}
set on_chain 0
set lockups_found 0
set chain_faults {}
for {set chain 0} {$chain < [llength $scan_chain_first_clocks]} {incr chain} {
    set net [[$block findITerm ${pad_prefix}rx_data_$chain/p2c] getNet]
    set length 0
    set last {}
    set last_clock {}
    set ended 0
    while {!$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain has [llength $loads] scan loads after $length flops"
            break
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A1"} {
            if {![regexp {g_scan_mux\\?\[(\d+)\\?\]} [$inst getName] -> index] || $index != $chain} {
                lappend chain_faults "chain $chain ends on [$inst getName]"
            }
            set ended 1
            continue
        }
        if {$pin eq "D"} {
            incr lockups_found
            # A lockup latch's data input is not turned off by any case analysis, so a synchronizer's first stage ahead of it feeds a second cell
            if {$last ne "" && [regexp $synchronizer_pattern [$last getName]]} {
                lappend chain_faults "chain $chain has synchronizer flop [$last getName] ahead of lockup [$inst getName]"
            }
            set latch_clock [clock_source [[$inst findITerm GATE_N] getNet]]
            if {$latch_clock ne $last_clock} {
                lappend chain_faults "chain $chain lockup [$inst getName] on $latch_clock after a $last_clock flop"
            }
            set net [[$inst findITerm Q] getNet]
            set after_lockup 1
            continue
        }
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$last_clock ne "" && $clock ne $last_clock && ![info exists after_lockup] && ![clock_inverted [[$inst findITerm CLK] getNet]]} {
            lappend chain_faults "chain $chain changes from $last_clock to $clock at [$inst getName] without a lockup latch"
        }
        unset -nocomplain after_lockup
        set last $inst
        set last_clock $clock
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$length > 20000} {
            lappend chain_faults "chain $chain does not end"
            break
        }
    }
    lappend chain_lengths $length
    incr on_chain $length
    if {$last ne "" && [regexp $synchronizer_pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer flop [$last getName]"
    }
    puts "check_floorplan: chain $chain has $length flops, ends on $last_clock"
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {[llength $chain_faults]} {
    foreach fault $chain_faults {
        fail $fault
    }
} elseif {$on_chain != $scan} {
    fail "[expr {$scan - $on_chain}] scan flops are on no chain"
} elseif {$longest - $shortest > [llength $scan_chain_first_clocks]} {
    fail "chains are unbalanced, $shortest to $longest flops"
} else {
    pass "[llength $chain_lengths] chains of $shortest to $longest flops, $lockups_found lockup latches, none ending on a synchronizer or with one ahead of a lockup"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
