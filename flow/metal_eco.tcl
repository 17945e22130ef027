# Metal-only ECO on the committed base layout
# Rewires spare cells to the resynthesized logic and routes only the nets that change, while every other wire of the base stays as it is. The stage's database goes out under the clock-width stage's name, widen.odb, so that flow/final.tcl writes the final views from it as it does in the full flow.

source flow/settings.tcl
set start_time [clock seconds]
set work $build_dir/eco
file mkdir $work $report_dir
set base_def $build_dir/base.def

# Run one OpenROAD session of flow/eco_session.tcl or flow/widen_session.tcl with the given environment, and return its result lines
proc session {script log args} {
    set status [catch {exec env {*}$args openroad -no_init -exit $script > $log 2>@1} message]
    set stream [open $log]
    set lines [regexp -all -inline -line {^(?:eco_session|widen_session): .*$} [read $stream]]
    close $stream
    foreach line $lines {
        puts $line
    }
    if {$status} {
        puts [exec tail -20 $log]
        error "metal_eco: session $script failed (log $log)"
    }
    return $lines
}

# Base netlist, written from the base DEF
session flow/eco_session.tcl $work/base.log FLOW_BUILD=$build_dir ECO_STEP=base ECO_DEF=$base_def

# Difference of the resynthesized netlist from the base, built from spare cells
# A base net that the new logic reads must stay within the cells' Liberty fanout limit of 8.
set eco_max_fanout 8
set patch_args [list --base $work/base.v --new $build_dir/synth.v --def $base_def --work $work \
    --tcl $work/patch.tcl --touched $work/touched_0.txt --report $report_dir/eco_patch.txt --slack $work/base_slack.txt \
    --max-fanout $eco_max_fanout --hold scan_en=0 --hold scan_mode=0]
foreach lib [corner_libs typ] {
    lappend patch_args --liberty $lib
}
puts [exec python3 flow/eco_patch.py {*}$patch_args]

# Route the touched nets while the others stand as special wiring
# A held net that the router cannot pass (a spare's pin under another net's wire, for one) shows in its markers; it joins the touched nets and every touched net is routed again from the base.
set eco_rounds 3
set eco_route_iterations 10

# The touched nets stay below Metal5, so that Via4 and the layers above keep their masks (sign-off's frozen check holds their wires); a touched net that the base had above Metal4 would change them all the same
set eco_top_layer Metal4
set touched [split [string trim [exec cat $work/touched_0.txt]] \n]
set victims_all {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set stream [open $work/touched.txt w]
    puts $stream [join $touched \n]
    close $stream
    set limit [expr {$round < $eco_rounds ? [list ECO_ROUTE_ITERATIONS=$eco_route_iterations] : {}}]
    session flow/eco_session.tcl $work/route_$round.log FLOW_BUILD=$build_dir ECO_STEP=route ECO_DEF=$base_def \
        ECO_PATCH=$work/patch.tcl ECO_THREADS=$route_thread_count ECO_TOP_LAYER=$eco_top_layer {*}$limit
    file copy -force $work/routed.def $work/routed_$round.def
    file copy -force $work/route_drc.rpt $work/route_drc_$round.rpt
    set victims [exec python3 flow/eco_def.py victims $work/route_drc_$round.rpt $work/touched.txt]
    set markers [regexp -all -line {^\s*violation type} [exec cat $work/route_drc_$round.rpt]]
    puts "metal_eco: round $round, [llength $touched] nets routed, $markers markers, [llength $victims] held nets in them"
    if {$markers == 0} break
    if {[llength $victims] == 0} {
        error "metal_eco: $markers markers left on the touched nets alone (report $work/route_drc_$round.rpt)"
    }
    set touched [lsort -unique [concat $touched $victims]]
    set victims_all [lsort -unique [concat $victims_all $victims]]
}
if {$markers > 0} {
    error "metal_eco: $markers markers after $eco_rounds rounds (report $work/route_drc_$eco_rounds.rpt)"
}

# Splice the routed nets into the patched base, and check the whole layout with the router's checker
# The check reads a copy with each clock-net segment also drawn as a patch, as the clock-width stage judges its layout (flow/widen.tcl).
puts [exec python3 flow/eco_def.py splice $work/patched.def $work/routed.def $work/touched.txt $work/eco.def]
puts [exec python3 flow/widen.py flatten $work/eco.def $work/eco_flat.def]
set lines [session flow/widen_session.tcl $work/check.log WIDEN_THREADS=$route_thread_count WIDEN_STEP=check \
    WIDEN_DEF=$work/eco_flat.def WIDEN_OUT=$work/eco_drc.rpt]
regexp {(\d+) markers} [lindex $lines end] -> markers_after
file copy -force $work/eco_drc.rpt $report_dir/eco_drc.rpt
if {$markers_after != 0} {
    error "metal_eco: FAIL $markers_after markers in the spliced layout (report $report_dir/eco_drc.rpt)"
}

# The stage's database
session flow/eco_session.tcl $work/save.log FLOW_BUILD=$build_dir ECO_STEP=save ECO_DEF=$work/eco.def ECO_OUT=$build_dir/widen.odb
set figures [open $report_dir/eco_figures.txt w]
puts $figures "nets_routed [llength $touched]"
puts $figures "held_nets_rerouted [llength $victims_all]"
puts $figures "rounds [expr {min($round, $eco_rounds)}]"
puts $figures "markers_after $markers_after"
puts $figures "minutes [expr {([clock seconds] - $start_time) / 60}]"
close $figures
file copy -force $work/touched.txt $report_dir/eco_nets.txt
puts "metal_eco: [llength $touched] nets routed ([llength $victims_all] of them held nets that the router could not pass), $markers_after markers, [expr {([clock seconds] - $start_time) / 60}] minutes"
