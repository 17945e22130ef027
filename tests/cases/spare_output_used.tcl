# Spare output in use

# Connect the output of one spare NAND gate to a new net, as an ECO would, without taking it off the list of spares
set block [ord::get_db_block]
set inst [$block findInst spare_00_nand2_1_0]
set net [odb::dbNet_create $block spare_case_net]
$inst setDoNotTouch 0
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1
puts "spare_output_used: spare_00_nand2_1_0/Y drives spare_case_net"
