# Clock-net width: the clock trunk nets' pin access drawn at the rule's width, after the ECO
# The detailed router draws every clock_double net at the minimum width within three pitches of an instance pin (its automatic taper of non-default-rule nets, which the installed OpenROAD has no command to turn off). This stage draws those pieces at the rule's width on the routed database, reroutes the other nets that then break a spacing rule while the clock nets stand as special wiring, and takes the rerouted nets back into the layout.
# Each session reads a DEF, because a routed database that has passed through an extraction no longer holds the router's patches (flow/eco.tcl), and making nets special in a session read from an .odb crashes.

source flow/settings.tcl
set start_time [clock seconds]
read_physical_views
read_db $build_dir/eco.odb
set work $build_dir/widen
file mkdir $work $report_dir
write_def $work/eco.def

# A DEF carries no dont_touch, so the names of the dont_touch instances and nets go beside it, and the saving session sets them again
# Without this the spare gates and ties reached the final database free of dont_touch (check-spares on release-3c's final.odb: 713 spare cells).
set block [ord::get_db_block]
set stream [open $work/dont_touch.txt w]
set kept 0
foreach kind {inst net} objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            puts $stream "$kind [$object getName]"
            incr kept
        }
    }
}
close $stream
puts "widen: $kept dont_touch instances and nets listed for the saving session"

# Run one step of flow/widen.py, echoing its result line
proc python_step {args} {
    set result [exec python3 flow/widen.py {*}$args]
    puts $result
}

# Run sessions of flow/widen_session.tcl side by side, each job a list {step def out}, and return the marker count that each reports last
# Checks run on widen_check_threads threads each; the rerouting session runs alone on the router's thread count.
set widen_check_threads 6
proc sessions {jobs {threads ""}} {
    global work widen_check_threads
    if {$threads eq ""} {
        set threads $widen_check_threads
    }
    set commands {}
    set logs {}
    foreach job $jobs {
        lassign $job step def out
        set log $work/$step.[file rootname [file tail $def]].log
        file delete $log.failed
        lappend logs $log
        lappend commands "( env WIDEN_THREADS=$threads WIDEN_STEP=$step WIDEN_DEF=$def WIDEN_OUT=$out openroad -no_init -exit flow/widen_session.tcl > $log 2>&1 || touch $log.failed ) &"
    }
    exec sh -c "[join $commands { }] wait"
    set counts {}
    foreach log $logs {
        if {[file exists $log.failed]} {
            puts [exec tail -20 $log]
            error "widen: a session failed (log $log)"
        }
        set stream [open $log]
        set lines [regexp -all -inline -line {^widen_session: .*$} [read $stream]]
        close $stream
        foreach line $lines {
            puts $line
        }
        if {![regexp {(\d+) markers} [lindex $lines end] -> count]} {
            set count ""
        }
        lappend counts $count
    }
    return $counts
}

# Draw the tapered pieces at the rule's width, and judge the layout before and after with the router's checker
# The checks read a copy of each DEF in which every segment of a clock net also stands as a patch of its full size (flow/widen.py flatten), as sign-off's routing check draws them: read as a non-default-rule net's wiring, the pieces inside the router's taper boxes pass unjudged (runs/clock_width.rst).
proc flat_check {def report} {
    global work
    set flat $work/[file rootname [file tail $def]]_flat.def
    python_step flatten $def $flat
    return [list check $flat $report]
}
python_step clean $work/eco.def $work/in.def
python_step widen $work/in.def $work/widened.def
# A clock net's piece that ends on a pad's pin goes to the pin's shape on the layer above, where the pad's obstruction leaves room for the rule's width
python_step lift $work/in.def $work/widened.def $pad_lef $work/wide.def
lassign [sessions [list [flat_check $work/in.def $work/base.rpt] [flat_check $work/wide.def $work/wide.rpt]]] markers_base markers_wide

# Rounds: move the widened pieces that meet a supply net or an instance, fill the gaps between a clock net's own shapes, reroute the other regular nets that the new markers name while the clock nets are held as special wiring, splice them back, and judge again
# From the second round on, every widened piece beside a marker that outlived a rerouting moves as well.
set widen_rounds 4
set layout $work/wide.def
set markers $work/wide.rpt
set rerouted {}
set markers_router {}
for {set round 1} {$round <= $widen_rounds} {incr round} {
    python_step shift $layout $work/in.def $markers $work/base.rpt $work/shifted_$round.def [expr {$round == 1 ? "fixed" : "all"}]
    python_step fill $work/shifted_$round.def $markers $work/base.rpt $work/filled_$round.def
    set layout $work/filled_$round.def
    python_step victims $layout $markers $work/base.rpt $work/victims_$round.txt
    set victims [split [string trim [exec cat $work/victims_$round.txt]] \n]
    if {[llength $victims]} {
        set rerouted [lsort -unique [concat $rerouted $victims]]
        python_step hold $layout $work/victims_$round.txt $work/hold_$round.def
        lappend markers_router [sessions [list [list route $work/hold_$round.def $work/routed_$round.def]] $route_thread_count]
        python_step splice $layout $work/routed_$round.def $work/victims_$round.txt $work/widen_$round.def
        set layout $work/widen_$round.def
    }
    set markers $work/after_$round.rpt
    set markers_after [sessions [list [flat_check $layout $markers]]]
    set added [exec python3 flow/widen.py count $markers $work/base.rpt]
    puts "widen: round $round, $added markers not in the unchanged layout"
    if {$added == 0} break
}
file copy -force $layout $work/widen.def
file copy -force $markers $work/after.rpt
file copy -force $work/after.rpt $report_dir/widen_drc.rpt
sessions [list [list save $work/widen.def $build_dir/widen.odb]]
set figures [open $report_dir/widen_figures.txt w]
puts $figures "markers_before $markers_base"
puts $figures "markers_widened $markers_wide"
puts $figures "nets_rerouted [llength $rerouted]"
puts $figures "rounds [expr {min($round, $widen_rounds)}]"
puts $figures "router_markers $markers_router"
puts $figures "markers_after $markers_after"
puts $figures "markers_added $added"
puts $figures "antenna_nets [string trim [exec cat $build_dir/widen.odb.antenna.txt]]"
puts $figures "minutes [expr {([clock seconds] - $start_time) / 60}]"
close $figures
puts "widen: $markers_base markers before, $markers_wide after widening, $markers_after after the last round ($added not in the unchanged layout)"
if {$added > 0} {
    puts "widen: FAIL markers added (report $report_dir/widen_drc.rpt)"
    exit 1
}
