# Clock-net width: the clock trunk nets' pin access drawn at the rule's width, after the ECO
# The detailed router draws every clock_double net at the minimum width within three pitches of an instance pin (its automatic taper of non-default-rule nets, which the installed OpenROAD has no command to turn off). This stage draws those pieces at the rule's width on the routed database, reroutes the other nets that then break a spacing rule while the clock nets stand as special wiring, and takes the rerouted nets back into the layout.
# Each session reads a DEF, since wires that pass through an extraction or an .odb holding special clock wiring are not what the router drew (flow/eco.tcl, flow/widen_session.tcl).

source flow/settings.tcl
set start_time [clock seconds]
read_physical_views
read_db $build_dir/eco.odb
set work $build_dir/widen
file mkdir $work $report_dir
write_def $work/eco.def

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
# The plain check treats the clock nets as regular wiring of a non-default-rule net, and so passes their pieces within the router's taper boxes; the held check, with the clock nets as special wiring, does not (runs/clock_width.rst). The plain check finds the gaps that widening leaves between a clock net's own shapes; the held check judges spacing to the other nets.
python_step clean $work/eco.def $work/in.def
python_step widen $work/in.def $work/wide.def
lassign [sessions [list [list check $work/in.def $work/base_plain.rpt] [list check $work/wide.def $work/wide_plain.rpt]]] \
    markers_plain_base markers_plain_wide
python_step fill $work/wide.def $work/wide_plain.rpt $work/base_plain.rpt $work/filled.def
lassign [sessions [list [list held $work/in.def $work/base.rpt] [list held $work/filled.def $work/wide.rpt]]] \
    markers_base markers_wide

# Rounds: reroute the nets other than the clock nets that the new markers name, with the clock nets held, and splice them back; judge the result with both checks
# From the second round on, a widened piece near a marker that survived the rerouting moves away from it first, and gaps between a clock net's own shapes are filled.
# A trial on the release build of 78ce2a9 left one marker after rerouting: a pin of the rerouted net lay 0.2 um from the widened pin access of a clock gate's output (runs/clock_width.rst).
set widen_rounds 3
set layout $work/filled.def
set held $work/wide.rpt
set plain $work/wide_plain.rpt
set rerouted {}
set markers_router {}
for {set round 1} {$round <= $widen_rounds} {incr round} {
    if {$round > 1} {
        python_step shift $layout $work/in.def $held $work/base.rpt $work/shifted_$round.def
        python_step fill $work/shifted_$round.def $plain $work/base_plain.rpt $work/filled_$round.def
        set layout $work/filled_$round.def
    }
    python_step victims $layout $held $work/base.rpt $work/victims_$round.txt
    set victims [split [string trim [exec cat $work/victims_$round.txt]] \n]
    if {[llength $victims]} {
        set rerouted [lsort -unique [concat $rerouted $victims]]
        python_step hold $layout $work/victims_$round.txt $work/hold_$round.def
        lappend markers_router [sessions [list [list route $work/hold_$round.def $work/routed_$round.def]] $route_thread_count]
        python_step splice $layout $work/routed_$round.def $work/victims_$round.txt $work/widen_$round.def
        set layout $work/widen_$round.def
    }
    set held $work/after_$round.rpt
    set plain $work/after_plain_$round.rpt
    lassign [sessions [list [list held $layout $held] [list check $layout $plain]]] markers_after markers_plain_after
    set added [exec python3 flow/widen.py count $held $work/base.rpt]
    set added_plain [exec python3 flow/widen.py count $plain $work/base_plain.rpt]
    puts "widen: round $round, $added held and $added_plain plain markers not in the unchanged layout"
    if {$added == 0 && $added_plain == 0} break
}
file copy -force $layout $work/widen.def
file copy -force $held $work/after.rpt
file copy -force $work/after.rpt $report_dir/widen_drc.rpt
sessions [list [list save $work/widen.def $build_dir/widen.odb]]
set figures [open $report_dir/widen_figures.txt w]
puts $figures "plain_markers_before $markers_plain_base"
puts $figures "plain_markers_widened $markers_plain_wide"
puts $figures "markers_before $markers_base"
puts $figures "markers_widened $markers_wide"
puts $figures "nets_rerouted [llength $rerouted]"
puts $figures "rounds [expr {min($round, $widen_rounds)}]"
puts $figures "router_markers $markers_router"
puts $figures "markers_after $markers_after"
puts $figures "markers_added $added"
puts $figures "plain_markers_after $markers_plain_after"
puts $figures "plain_markers_added $added_plain"
puts $figures "antenna_nets [string trim [exec cat $build_dir/widen.odb.antenna.txt]]"
puts $figures "minutes [expr {([clock seconds] - $start_time) / 60}]"
close $figures
puts "widen: $markers_base held markers before, $markers_wide after widening, $markers_after after rerouting ($added not in the unchanged layout, $added_plain in the plain check)"
if {$added > 0 || $added_plain > 0} {
    puts "widen: FAIL markers added (reports $report_dir/widen_drc.rpt, $work/after_plain_*.rpt)"
    exit 1
}
