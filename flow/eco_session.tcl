# Metal-only ECO sessions
# ECO_STEP is base (read the base DEF and write its netlist), route (rewire the spares as ECO_PATCH says and route the touched nets while every other net stands as special wiring) or save (the stage's final database, netlists and parasitics from the spliced DEF).

source flow/settings.tcl
source flow/blockages.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $thread_count}]
read_physical_views
set eco_dir $build_dir/eco
set step $::env(ECO_STEP)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Connect a pin to a net, leaving the net that it was on
proc eco_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_session: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco_session: no pin $inst_name/$pin or no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_create_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco_session: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Hold one rectangle as a special box that the router sees at its true size
# The router draws a special box as a path whose ends extend by half its width, so the box is given its direction and shortened by that much at both ends (as in flow/widen_session.tcl).
proc held_box {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx >= $dy} {
        set half [expr {$dy / 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 NONE 1
    } else {
        set half [expr {$dx / 2}]
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] NONE 2
    }
}

# Make every routed net but the touched ones special, its shapes becoming special wiring that the router keeps
# The router otherwise moves neighbours and clock trunks of a routed database as it routes the new connections.
proc hold_nets {touched patches} {
    global block
    set held 0
    set boxes 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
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
    set tech [ord::get_db_tech]
    set stream [open $patches]
    while {[gets $stream row] >= 0} {
        lassign [split $row " "] name layer x1 y1 x2 y2
        if {[dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_session: no net $name"
        }
        held_box [lindex [$net getSWires] end] [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr boxes
    }
    close $stream
    puts "eco_session: $held nets held as $boxes special shapes"
}

if {$step eq "base"} {
    # The base as a database too, for sign-off's frozen check, whose DEF reader knows neither the pad views nor the kit's top via rules
    write_verilog -remove_cells $physical_only_cells $eco_dir/base.v
    write_db $build_dir/base.odb
    puts "eco_session: wrote $eco_dir/base.v and $build_dir/base.odb"

    # Setup slack of every buffer's and register's output on placement estimates, so that the patch takes a register's value where a load costs least
    read_timing_views
    set ::clock_tree_built 1
    read_sdc sdc/func.sdc
    set_wire_parasitics
    estimate_parasitics -placement
    set stream [open $eco_dir/base_slack.txt w]
    set written 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|dlygate|s?dfrbp)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            puts $stream "[[$iterm getNet] getName] $slack"
            incr written
        }
    }
    close $stream
    puts "eco_session: setup slack of $written buffer and register outputs on placement estimates"
} elseif {$step eq "route"} {
    # Rewire the spares, and take the touched nets' wiring off
    source $::env(ECO_PATCH)
    set touched [dict create]
    set stream [open $eco_dir/touched.txt]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_session: touched net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
    }
    close $stream
    puts "eco_session: [dict size $touched] touched nets unrouted"
    write_def $eco_dir/patched.def

    # Route the touched nets alone, up to the ECO's top layer
    exec python3 flow/eco_def.py patches $::env(ECO_DEF) $eco_dir/patches.txt
    hold_nets $touched $eco_dir/patches.txt
    set top_layer $::env(ECO_TOP_LAYER)
    set_routing_layers -signal $min_routing_layer-$top_layer -clock $min_clock_layer-$top_layer
    set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0
    global_route -allow_congestion -verbose
    # A round that may end with held nets in its markers stops after the router's first passes, since their cure is to route those nets too
    set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)] : {}}]
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 {*}$iterations
    set antennas [check_antennas -report_file $eco_dir/route_antenna.rpt]
    puts "eco_session: $antennas nets over an antenna ratio after routing"
    write_def $eco_dir/routed.def
} elseif {$step eq "save"} {
    global_connect
    puts "eco_session: [soften_partial_blockages] partial placement blockages made soft again"

    # Set dont_touch again on the spare gates and their ties, which a DEF does not carry
    set kept 0
    foreach inst [$block getInsts] {
        if {[string match "spare_*" [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    foreach net [$block getNets] {
        if {[string match "spare_*_tie*" [$net getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "eco_session: dont_touch set on $kept spare instances and tie nets"
    check_placement -verbose
    write_db $::env(ECO_OUT)
    puts "eco_session: wrote $::env(ECO_OUT)"
} else {
    puts "eco_session: unknown step $step"
    exit 1
}
