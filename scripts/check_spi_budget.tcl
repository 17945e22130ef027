# SPI input budget check

source flow/settings.tcl
set sdc_dir [expr {[info exists ::env(SPI_SDC_DIR)] ? $::env(SPI_SDC_DIR) : "sdc"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0

proc fail {message} {
    global failures
    puts "check_spi_budget: FAIL $message"
    incr failures
}

# Read the placed design at the slow corner with the mode's constraints
read_physical_views
define_corners slow
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_db $build_dir/place.odb
set sdc_mode $mode
source $sdc_dir/abr_chip.sdc
set spi_period [dict get {func 100.0 bist 100.0 shift 40.0} $mode]
puts "check_spi_budget: $mode mode, constraints from $sdc_dir/abr_chip.sdc"

# Each SPI input must be launched by the falling edge of spi_sck, with the host's 40 ns counted from it
# OpenSTA names the inverted clock of a falling-edge register spi_sck', whose rising edge is the falling edge of spi_sck.
proc edge_of {clock edge} {
    if {[string index $clock end] eq "'"} {
        return [dict get {rise fall fall rise} $edge]
    }
    return $edge
}
foreach port {spi_mosi spi_cs_n} {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max -digits 3
    set text [sta::redirect_string_end]
    set clock_lines [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock (spi_sck'?) \((rise|fall) edge\)} $text]
    if {[llength $clock_lines] != 8} {
        fail "$port: no path to a spi_sck register found"
        continue
    }
    lassign $clock_lines - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
    set launch [edge_of $launch_clock $launch_edge]
    set capture [edge_of $capture_clock $capture_edge]
    if {![regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+[v^]?\s*input external delay} $text -> input_delay]} {
        fail "$port: no input external delay in the report"
        continue
    }
    set line [format "%s: launched by the %s edge at %.3f ns, input delay %.3f ns, captured by the %s edge at %.3f ns" \
        $port $launch $launch_time $input_delay $capture $capture_time]
    if {$launch ne "fall" || abs($launch_time - $spi_period / 2) > 0.001 || $input_delay > 40.0} {
        fail $line
    } elseif {$port eq "spi_mosi" && ($capture ne "rise" || abs($capture_time - $spi_period) > 0.001)} {
        fail $line
    } else {
        puts "check_spi_budget: ok   $line"
    }
}

if {$failures > 0} {
    puts "check_spi_budget: $failures failures"
    exit 1
}
puts "check_spi_budget: all checks passed"
