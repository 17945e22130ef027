# Synchronizer flop ahead of a lockup latch

# Rename the scan flop that feeds scan_lockup_0, through any buffers, as a synchronizer's first stage
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
    error "sync_before_lockup: no scan_lockup_0"
}
set net [[$latch findITerm D] getNet]
while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "sync_before_lockup: no driver of [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        break
    }
    if {![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
        error "sync_before_lockup: [$driver getName] ($master) drives the lockup latch"
    }
    set net [[$driver findITerm A] getNet]
}
set old_name [$driver getName]
$driver rename ${old_name}_meta
puts "sync_before_lockup: renamed $old_name, which feeds scan_lockup_0, to [$driver getName]"
