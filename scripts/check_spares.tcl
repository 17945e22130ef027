# Spare cells

source flow/settings.tcl
source flow/spares.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
puts "check_spares: reading $database"
read_physical_views
read_db $database
set block [ord::get_db_block]

# Spares that a metal-only ECO used, with the net on each pin, from the ECO's patch report (flow/eco_patch.py)
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : "$report_dir/eco_patch.txt"}]
array set used {}
if {[file exists $used_file]} {
    set stream [open $used_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^spare: (\S+) (\S+) (\S+) \S+ \S+ (\S+) (.*)$} $line -> name master cluster distance pins]} {
            set used($name) [list $master $cluster $distance $pins]
        }
    }
    close $stream
    puts "check_spares: [array size used] spares used by the ECO, from $used_file"
}

# Apply a deliberate fault for the negative test
if {[info exists ::env(CHECK_CASE)]} {
    puts "check_spares: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Count the clusters and cells that the placement stage creates
set per_cluster 0
foreach {master count} $spare_cluster {
    incr per_cluster $count
    set expected($master) $count
}

# Whether a clock net lies on the core_clk tree: its drivers, followed back through single-input buffers and inverters, reach a net named after core_clk
# The tree's own nets carry the clock's name, but the clock-tree stage moves some sinks onto leaf nets of its own (clknet_sink_*, flow/cts.tcl), so the name of the net at the pin alone does not tell.
proc on_core_clk_tree {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[string match "*core_clk*" [$net getName]]} {
            return 1
        }
        set inputs {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [lindex $inputs 0]
    }
    return 0
}

# Judge every spare: fixed in place, gates dont_touch with every output open, every input on a tie net of its own cluster, flops on core_clk
set faults {}
set used_seen 0
set cells 0
set ties 0
array set found {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr cells
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {[string match "sg13g2_tie*" $master]} {
        incr ties
        if {![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        continue
    }
    incr found($cluster,$master)
    set flop [expr {$master eq $spare_flop_master}]

    # A used spare must be fixed, dont_touch and wired exactly as the ECO lists it
    if {[info exists used($name)]} {
        lassign $used($name) listed_master listed_cluster distance pins
        if {$listed_master ne $master} {
            lappend faults "$name is $master, listed as $listed_master"
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        foreach item $pins {
            lassign [split $item =] pin net_name
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set have [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
            if {$have ne $net_name} {
                lappend faults "$name/$pin is on $have, listed on $net_name"
            }
        }
        puts "check_spares: used $name $master in $cluster, $distance um from its logic: $pins"
        incr used_seen
        continue
    }
    if {!$flop && ![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} {
                lappend faults "$name/$pin has no supply"
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {!$flop && $net ne "NULL"} {
                lappend faults "$name/$pin drives [$net getName]"
            }
            continue
        }
        if {$flop && $pin in {CLK SCD SCE}} {
            if {$net eq "NULL"} {
                lappend faults "$name/$pin is open"
            } elseif {$pin eq "CLK" && ![on_core_clk_tree $net]} {
                lappend faults "$name/CLK is on [$net getName], not on the core_clk tree"
            }
            continue
        }
        if {$net eq "NULL" || ![string match "${cluster}_tie*" [$net getName]]} {
            lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie of $cluster"
        }
    }
}

# Every cluster holds the whole mix
set clusters [lsort -unique [lmap key [array names found] {lindex [split $key ,] 0}]]
foreach cluster $clusters {
    foreach {master count} $spare_cluster {
        set have [expr {[info exists found($cluster,$master)] ? $found($cluster,$master) : 0}]
        if {$have != $count} {
            lappend faults "$cluster has $have $master, not $count"
        }
    }
}
if {$used_seen != [array size used]} {
    lappend faults "[expr {[array size used] - $used_seen}] listed spares are not in the database"
}
puts "check_spares: [llength $clusters] clusters, $cells cells of which $ties tie cells, $used_seen used by the ECO"
if {[llength $clusters] == 0} {
    puts "check_spares: FAIL no spare cell found"
    exit 1
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "check_spares: $fault"
    }
    puts "check_spares: FAIL [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
if {$used_seen} {
    puts "check_spares: PASS the $used_seen spares that the ECO used are wired as listed, and every other spare is fixed, tied within its cluster and unused"
} else {
    puts "check_spares: PASS every spare is fixed, tied within its cluster and unused"
}
