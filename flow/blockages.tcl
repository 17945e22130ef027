# Make the partial placement blockages soft again, after a DEF round trip (flow/widen_session.tcl, flow/final.tcl)
# A DEF blockage cannot be both soft and partial (OpenROAD writes both, and its reader refuses them; flow/widen.py clean keeps the partial). Left hard, the partial blockages along the macro channels made check_placement find 23,729 cells outside the rows (run signoff-7a, runs/clock_width.rst); every partial blockage that the floorplan makes is soft.
proc soften_partial_blockages {} {
    set softened 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
            $blockage setSoft
            incr softened
        }
    }
    return $softened
}
