# One session of the clock-width stage, read from a DEF (flow/widen.tcl runs them)
# WIDEN_STEP is check (the router's checker on WIDEN_DEF, to WIDEN_OUT), route (reroute the nets that WIDEN_DEF leaves unrouted while the clock_double nets stand as special wiring, to WIDEN_OUT) or save (write WIDEN_DEF as the stage's database WIDEN_OUT).

source flow/settings.tcl
source flow/blockages.tcl
set_thread_count [expr {[info exists ::env(WIDEN_THREADS)] ? $::env(WIDEN_THREADS) : $route_thread_count}]
read_physical_views
set work_def $::env(WIDEN_DEF)
read_def $work_def
set block [ord::get_db_block]
set step $::env(WIDEN_STEP)
set out $::env(WIDEN_OUT)

# Hold one rectangle of a clock net as a special box that the router sees at its true size
# The router draws a special box as a path whose ends extend by half its width, so the box is given its direction and shortened by that much at both ends; drawn as they were, the held shapes stood longer than the layout's and left markers that no pass could clear (hx-1 to hx-4 in runs/clock_width.rst).
# A box of no width is an error: the router takes its width from an unset layer and crashes on it (widen-6, widen-7)
proc held_box {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx <= 0 || $dy <= 0} {
        error "widen_session: a shape of [[$swire getNet] getName] on [$layer getName] has no area ($x1 $y1 $x2 $y2)"
    }
    if {$dx >= $dy} {
        set half [expr {$dy / 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 NONE 1
    } else {
        set half [expr {$dx / 2}]
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] NONE 2
    }
}

# Make each clock_double net special, its wire's shapes becoming special wiring that the router keeps as it is
# The router otherwise reroutes a clock net beside a marker and draws its pin access at the minimum width again.
proc hold_clock_nets {} {
    global clock_ndr block
    set ndr [$block findNonDefaultRule $clock_ndr]
    set held 0
    set boxes 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $ndr} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set point [$piece cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    held_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    # The path iterator leaves out the patches (RECT) of a wire: take them from the DEF
    global work_def
    exec python3 flow/widen.py patches $work_def $work_def.patches
    set tech [ord::get_db_tech]
    set stream [open $work_def.patches]
    while {[gets $stream row] >= 0} {
        lassign [split $row " "] name layer x1 y1 x2 y2
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "widen_session: no net $name"
        }
        set swire [lindex [$net getSWires] 0]
        held_box $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr boxes
    }
    close $stream
    puts "widen_session: $held clock nets held as $boxes special shapes"
}

# Count the markers of a report
proc count_markers {report} {
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# Put diodes on the rerouted nets that break an antenna ratio, and route them again, as the ECO stage does (flow/eco.tcl)
# The rerouted nets take other layers and lengths than the router first gave them: widen-2 left one net at 212.33 against 200 on Metal3. The held clock nets are special wiring here and out of the check; the stage's last session checks them.
# Diodes need free sites, so the fillers go out while every placed cell is locked, and come back after.
# The router's passes: iterations 0 to widen_route_iterations after the rerouted nets lost their wiring, 0 to widen_antenna_route_iterations after diodes
# In widen-3 (both at 12), after each diode the router's count stood still from the first iteration on (129, 193 and 128 markers in its view, 13 passes of about 1.5 minutes each). Its first routes need their later passes: stopped after the fourth iteration (widen-4), they left shorts with VSS that three more rounds did not clear, where the later "stubborn tiles" passes of widen-3 (5 to 6 minutes each) had left none.
set widen_route_iterations 12
set widen_antenna_route_iterations 1
set widen_antenna_rounds 3
set widen_antenna_margin 30
proc repair_antenna_rounds {out} {
    global antenna_cell filler_cells widen_antenna_rounds widen_antenna_margin widen_antenna_route_iterations
    set rounds 0
    set antennas [check_antennas -report_file $out.antenna_before.rpt]
    puts "widen_session: $antennas nets over an antenna ratio after rerouting"
    if {$antennas == 0} {
        return
    }
    puts "widen_session: [soften_partial_blockages] partial placement blockages made soft again"
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    while {$antennas > 0 && $rounds < $widen_antenna_rounds} {
        repair_antennas $antenna_cell -iterations 1 -ratio_margin $widen_antenna_margin
        detailed_route -output_drc $out.drc.rpt -verbose 1 -droute_end_iter $widen_antenna_route_iterations
        incr rounds
        set antennas [check_antennas -report_file $out.antenna.rpt]
        puts "widen_session: antenna round $rounds, $antennas nets over an antenna ratio"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # No check_placement here: with the clock nets as special wiring over their sinks' pins, its blocked-layers check fails on 3,193 cells (trial on widen-2's first round); the final stage checks the placement of the stage's database
    filler_placement $filler_cells
}

if {$step eq "check"} {
    drt::check_drc -output_file $out -marker_name widen
    puts "widen_session: [count_markers $out] markers"
} elseif {$step eq "route"} {
    hold_clock_nets
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    # The standing wires take their tracks from the global router's view; no extra derating
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
    global_route -allow_congestion -verbose
    detailed_route -output_drc $out.drc.rpt -verbose 1 -droute_end_iter $widen_route_iterations
    repair_antenna_rounds $out
    puts "widen_session: [count_markers $out.drc.rpt] markers left by the router"
    write_def $out
} elseif {$step eq "save"} {
    global_connect
    # Set dont_touch again on what the ECO database had it on (flow/widen.tcl lists them), after global_connect, which leaves dont_touch cells unconnected
    set stream [open [file dirname $work_def]/dont_touch.txt]
    set kept 0
    foreach line [split [string trim [read $stream]] \n] {
        set space [string first " " $line]
        set kind [string range $line 0 [expr {$space - 1}]]
        set name [string range $line [expr {$space + 1}] end]
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            error "widen_session: $kind $name of the dont_touch list is not in $work_def"
        }
        $object setDoNotTouch 1
        incr kept
    }
    close $stream
    puts "widen_session: dont_touch set again on $kept instances and nets"
    write_db $out
    set antennas [check_antennas -report_file $out.antenna.rpt]
    set stream [open $out.antenna.txt w]
    puts $stream $antennas
    close $stream
    puts "widen_session: wrote $out, $antennas nets over an antenna ratio"
} else {
    puts "widen_session: unknown step $step"
    exit 1
}
