# Short monitor keep-out case

# Shrink the monitor to 426 um, 1.68 um short of a fifth of a 2,138.4 um core, and keep it in the northeast corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set side 426000
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "pvt_monitor"} {
        $master setWidth $side
        $master setHeight $side
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}]
        puts "monitor_short: pvt_monitor is now [expr {$side / 1000}] um on a side"
    }
}
