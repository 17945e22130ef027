# Final database, parasitics and netlist

source flow/settings.tcl
source flow/blockages.tcl
set_thread_count $thread_count

# Read views and the database after the ECO and the clock-width stage
read_physical_views
read_timing_views
read_db $build_dir/widen.odb
global_connect

# Make the partial placement blockages soft again (the clock-width stage reads its result from a DEF)
puts "final: [soften_partial_blockages] partial placement blockages made soft again"
check_placement -verbose

# Write the database, the DEF and the netlists before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract parasitics with the OpenRCX rules of the kit's OpenROAD platform
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

# Report functional timing from the extracted parasitics
# The shift and BIST modes are timed by sign-off, one session a mode, since port delays set against a reference pin cannot be replaced in a session.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
read_spef $build_dir/final.spef
file mkdir $report_dir
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 3 -digits 3 \
        > $report_dir/final_func_${corner}.txt
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [open $report_dir/final_figures.txt w]
puts $figures "func_wns_ns $setup"
puts $figures "func_tns_ns $tns"
puts $figures "func_hold_ns $hold"
close $figures
puts "final: func worst setup slack $setup ns, total $tns ns, worst hold slack $hold ns"
