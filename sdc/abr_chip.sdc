# ABR chip constraints

if {![info exists sdc_mode]} {
    set sdc_mode func
}

# Clocks
set core_period [dict get {func 8.573 bist 8.573 shift 40.0} $sdc_mode]
set port_period [dict get {func 20.0 bist 20.0 shift 40.0} $sdc_mode]
set spi_period [dict get {func 100.0 bist 100.0 shift 40.0} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks port_clk]
set_clock_uncertainty -setup 2.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk port_clk spi_sck}]

# Propagate the clocks once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# The tester holds the test pins static in each mode, so case analysis fixes the mode's logic.
switch $sdc_mode {
    func {
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_mode]
    }
    bist {
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports bist_mode]
    }
}

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# UTOPIA receive and transmit ports
# Board budgets are set against the clock at its pin, as the board sees it.
# In shift, rx_data[5:0] and tx_data[5:0] carry the scan chains and are timed on their chains' clocks below.
if {$sdc_mode eq "shift"} {
    set utopia_inputs [get_ports {rx_data[15] rx_data[14] rx_data[13] rx_data[12] rx_data[11] rx_data[10] rx_data[9] rx_data[8] rx_data[7] rx_data[6] rx_soc rx_enb_n rx_addr[*] tx_clav}]
    set utopia_outputs [get_ports {rx_clav tx_data[15] tx_data[14] tx_data[13] tx_data[12] tx_data[11] tx_data[10] tx_data[9] tx_data[8] tx_data[7] tx_data[6] tx_soc tx_enb_n tx_addr[*]}]
} else {
    set utopia_inputs [get_ports {rx_data[*] rx_soc rx_enb_n rx_addr[*] tx_clav}]
    set utopia_outputs [get_ports {rx_clav tx_data[*] tx_soc tx_enb_n tx_addr[*]}]
}
set port_outside {-clock port_clk}
set_input_delay {*}$port_outside -max 9.0 $utopia_inputs
set_input_delay {*}$port_outside -min 2.0 $utopia_inputs
set_output_delay {*}$port_outside -max 8.0 $utopia_outputs
set_output_delay {*}$port_outside -min 0.0 $utopia_outputs

# Scan chains in shift, each end on the clock of the flop that it meets
if {$sdc_mode eq "shift"} {
    source sdc/scan_chains.sdc
    foreach chain {0 1 2 3 4 5} first $scan_chain_first_clocks last $scan_chain_last_clocks {
        set chain_inside [list -clock $first]
        set_input_delay {*}$chain_inside -max 9.0 [get_ports rx_data[$chain]]
        set_input_delay {*}$chain_inside -min 2.0 [get_ports rx_data[$chain]]
        set chain_outside [list -clock $last]
        set_output_delay {*}$chain_outside -max 8.0 [get_ports tx_data[$chain]]
        set_output_delay {*}$chain_outside -min 0.0 [get_ports tx_data[$chain]]
    }
}

# SPI port
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_outputs [get_ports spi_miso]
set spi_outside {-clock spi_sck}
if {$sdc_mode eq "shift"} {
    set spi_input_range {2.0 9.0}
    set spi_output_range {0.0 8.0}
} else {
    set spi_input_range {0.0 40.0}
    set spi_output_range {0.0 40.0}
}
# The host changes spi_mosi and spi_cs_n on the falling edge of spi_sck (mode 0), so their delays count from it
set_input_delay {*}$spi_outside -clock_fall -min [lindex $spi_input_range 0] $spi_inputs
set_input_delay {*}$spi_outside -clock_fall -max [lindex $spi_input_range 1] $spi_inputs
set_output_delay {*}$spi_outside -min [lindex $spi_output_range 0] $spi_outputs
set_output_delay {*}$spi_outside -max [lindex $spi_output_range 1] $spi_outputs

# Resets
# The resets are asserted asynchronously and released through synchronizers, so they get a one-period bound and no hold check.
# A zero input delay on each reset's own clock only gives the timer a start point, so that the synchronizers' first stages count as constrained.
set reset_ports [get_ports {core_rst_n port_rst_n spi_rst_n}]
if {$sdc_mode eq "shift"} {
    # The tester holds every reset released while it shifts.
    set_case_analysis 1 $reset_ports
} else {
    foreach {reset clock} {core_rst_n core_clk port_rst_n port_clk spi_rst_n spi_sck} {
        set_input_delay 0.0 -clock $clock [get_ports $reset]
    }
    set_max_delay 8.573 -from $reset_ports
    set_false_path -hold -from $reset_ports
}

# Clock domain crossings
# The three clocks come from unrelated sources. Every crossing passes a synchronizer or a Gray-coded FIFO pointer, so its delay is bounded by one core period and hold is not checked.
foreach launch {core_clk port_clk spi_sck} {
    foreach capture {core_clk port_clk spi_sck} {
        if {$launch eq $capture} continue
        set_max_delay 8.573 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
