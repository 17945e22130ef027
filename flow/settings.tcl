# Flow settings

# Design and kit
set design_name abr_chip
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set sram_wide sg13g2_sram/RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_narrow sg13g2_sram/RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs [list \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    views/pvt_monitor.lef]

# The kit ships no bond pad view, so the one beside its OpenROAD platform is read in place.
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set bondpad_master bondpad_70x70

# Corner views by role
proc corner_libs {corner} {
    global kit_dir
    set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set io [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
    set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    return [list \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_$io.lib \
        $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib \
        $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram.lib \
        views/pvt_monitor_$corner.lib]
}

# Read the physical views, technology first
proc read_physical_views {} {
    global tech_lef cell_lef pad_lef bondpad_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $pad_lef
    read_lef $bondpad_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Read the slow and fast timing views
proc read_timing_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire parasitics for estimates, in kohm/um and pF/um at the slow corner
# The technology LEF's Metal3 values gave 2.4 times less wire capacitance than sign-off's slow-corner extraction of the routed chip, which hid 3.9 ns of setup until routing. These values are fitted to that extraction, the clock values to the double-width trunk nets.
set layer_rc {
    Metal1 8.5e-03 2.1e-04
    Metal2 2.5e-03 2.1e-04
    Metal3 1.5e-03 2.3e-04
    Metal4 6.3e-04 2.1e-04
    Metal5 6.8e-04 1.1e-04
}
set via_resistance {Via1 2.0e-02 Via2 2.0e-02 Via3 2.0e-02 Via4 2.0e-02 TopVia1 4.0e-03 TopVia2 2.2e-03}
set signal_rc {2.1e-03 2.2e-04}
set clock_rc {1.4e-03 1.4e-04}

# Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast one at 0.88.
set corner_cap_scale {slow 1.12 fast 0.88}

proc set_wire_parasitics {} {
    global layer_rc via_resistance signal_rc clock_rc corner_cap_scale
    foreach corner {slow fast} {
        set scale [expr {[dict get $corner_cap_scale $corner] / [dict get $corner_cap_scale slow]}]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $via_resistance {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
        set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $scale}]
    }
}

# Synthesis
set synth_corner slow
set core_period_ps 8573
set dont_use_cells {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set target_utilization 0.52
set utilization_band {0.49 0.55}
set site CoreSite
set row_height 3.78
set site_width 0.48
set pad_depth 180.0
set bondpad_size 70.0
set seal_ring_offset 70.0

# The ring, its spacing and the clearance to the pads take this much between the pad row and the core.
set core_to_pad 60.0

# Pad order, south to north on the west and east sides and west to east on the north and south sides
set pads_west {
    rx_data_0 rx_data_1 rx_data_2 rx_data_3 vdd_w0 vss_w0
    rx_data_4 rx_data_5 rx_data_6 rx_data_7 iovdd_w0 iovss_w0
    rx_data_8 rx_data_9 rx_data_10 vdd_w1 vss_w1
    rx_data_11 rx_data_12 rx_data_13 rx_data_14
}
set pads_north {
    rx_data_15 rx_soc rx_enb_n rx_addr_0 rx_addr_1 rx_addr_2 rx_addr_3 rx_addr_4 rx_clav
    vdd_n0 vss_n0
    tx_addr_0 tx_addr_1 tx_addr_2 tx_addr_3 tx_addr_4 iovdd_n0 iovss_n0
    tx_enb_n tx_soc tx_clav
}
set pads_east {
    tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5 vdd_e0 vss_e0
    tx_data_6 tx_data_7 tx_data_8 tx_data_9 tx_data_10 iovdd_e0 iovss_e0
    tx_data_11 tx_data_12 tx_data_13 tx_data_14 tx_data_15
}
set pads_south {
    scan_en scan_mode bist_mode vdd_s0 vss_s0
    core_rst_n port_clk port_rst_n core_clk iovdd_s0 iovss_s0
    spi_sck spi_cs_n spi_mosi spi_miso spi_rst_n vdd_s1 vss_s1
}
set pad_prefix u_pad_
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros by instance, bottom to top in each strip
set macro_west {u_rate0 u_param0 u_rate1 u_param1}
set macro_east {u_rate2 u_param2 u_rate3 u_param3 u_cal_head u_cal_tail}
set monitor_instance u_pvt_monitor
set pin_channel 100.0
set bank_gap 40.0
set macro_halo 10.0
set monitor_halo 10.0

# Scan chains, entering on rx_data and leaving on tx_data of the same index
source sdc/scan_chains.sdc
set scan_lockup_cell sg13g2_dllrq_1
set synchronizer_pattern {sync|meta}

# Flops that stay out of the scan chains
set scan_exempt {}

# Tracks and routing layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer Metal3

# Global routing
# Metal2 gives up most of its tracks to pin access beside the Metal1 rails, so it is derated hardest.
# Metal3 at 0.3 left 5 overflows in the corner where the u_rate3 pin channel opens into the central band, once the trees' stage buffered every wire over 500 um.
set routing_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Detailed routing and the ECO stage's routing and extraction use 12 of the machine's 15 cores; the router's result repeats only at this count
set route_thread_count 12
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set physical_only_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Power grid, widths and pitches in um
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 5.0
set stripe_tm1_width 10.0
set stripe_tm1_pitch 120.0
set stripe_tm2_width 10.0
set stripe_tm2_pitch 120.0
set strap_m5_width 4.0
set strap_m5_pitch 22.5
set rail_width 0.44

# Clock trunk rule
set clock_ndr clock_double

# Placement
set place_density 0.62

# Slew and capacitance repair margins after the clock trees, in percent
# Global-route parasitics showed 1,298 slew and capacitance misses where the placement estimates had none, mostly single-strength flops and buffers on long wires. Placement repairs without them, since the floorplan's utilization band is judged on the placed design. A 500 um wire limit as well put buffers inside the pin channels and made the global route detour through their mouths.
set repair_slew_margin 20
set repair_cap_margin 20
set thread_count 4
set core_wns_floor_ns -0.43

# Clock nets of one clock from its pad, as a list of trunk nets and a list of leaf nets
# A leaf net drives only clock pins of registers, latches and macros. A trunk net drives a buffer, an inverter or a clock gate, and the tree builder's dummy loads, whose outputs drive nothing, do not count.
proc clock_nets {clock} {
    global pad_prefix
    set block [ord::get_db_block]
    set trunks {}
    set leaves {}
    set pending [list [[$block findITerm ${pad_prefix}$clock/p2c] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
                lappend pending $output
                set trunk 1
            } elseif {[string match "sg13g2_*lgcp*" $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
                set trunk 1
            }
        }
        if {$trunk} {
            lappend trunks $net
        } else {
            lappend leaves $net
        }
    }
    return [list $trunks $leaves]
}

# Clock tree stage
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_8


# Repair setup, then take out chains of rebuffers and repair again without buffering
# repair_timing can string dozens of single-load buffers on one path and then fail on it. Such a chain of 30 buffers took 3.4 ns on the worst path of a placement.
proc repair_setup {args} {
    repair_timing -setup -repair_tns 100 {*}$args
    set chained {}
    foreach cell [get_cells -quiet rebuffer*] {
        set inst [sta::sta_to_db_inst $cell]
        set input [[[$inst findITerm A] getNet] getFirstOutput]
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {$iterm getInst}]
        set neighbours [concat [expr {$input eq "NULL" ? {} : [list [$input getInst]]}] $loads]
        foreach neighbour $neighbours {
            if {$neighbour ne $inst && [string match "rebuffer*" [$neighbour getName]]} {
                lappend chained [$inst getName]
                break
            }
        }
    }
    puts "repair_setup: [llength $chained] chained rebuffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -repair_tns 100 -skip_buffering {*}$args
    }
}
