# Put the first input of the first spare that the ECO used back on a tie net of its cluster, as if the rewiring had missed it

set name [lindex [lsort [array names used]] 0]
if {$name eq ""} {
    error "spare_used_miswired: the ECO's report lists no used spare"
}
set inst [$block findInst $name]
regexp {^(spare_\d+)_} $name -> cluster
lassign [split [lindex [lindex $used($name) 3] 0] =] pin
set tie ""
foreach net [$block getNets] {
    if {[string match "${cluster}_tielo*" [$net getName]]} {
        set tie $net
        break
    }
}
set iterm [$inst findITerm $pin]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
$tie setDoNotTouch 1
$inst setDoNotTouch 1
puts "spare_used_miswired: $name/$pin moved to [$tie getName]"
