# Spare flop clocked off the clock tree

# Put one spare flop's clock pin on the output of a spare inverter whose input is tied low, a net that no core_clk tree net drives
set block [ord::get_db_block]
set inverter [$block findInst spare_00_inv_1_0]
set flop [$block findInst spare_00_sdfrbpq_1_0]
set net [odb::dbNet_create $block spare_case_clock]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $net
$inverter setDoNotTouch 1
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $net
puts "spare_clock_off_tree: spare_00_sdfrbpq_1_0/CLK on spare_case_clock, driven by spare_00_inv_1_0"
