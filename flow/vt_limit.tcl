# SLVT LIMIT
# Setup repair swaps cells to SLVT wherever that gains, and on the respin's
# layout (run R12) it took SLVT from 29.6% to 35.4% of the instances, over the
# 35% limit. The SLVT cells with the most setup slack go back to their LVT twin,
# which has the same footprint, until the share is at VT_SLVT_TARGET_PCT. A
# cell is swapped only if its worst setup slack is above VT_SWAP_MIN_SLACK, and
# the slack is read again after each swap.
set block [ord::get_db_block]
set counted 0
set slvt_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master] && ![$inst isDoNotTouch]} {
        lappend slvt_cells [$inst getName]
    }
}
proc cell_setup_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set excess [expr {[llength $slvt_cells] - int($::env(VT_SLVT_TARGET_PCT) / 100.0 * $counted)}]
puts [format "SLVT %d of %d instances, %d over the target of %s%%" [llength $slvt_cells] $counted $excess \
    $::env(VT_SLVT_TARGET_PCT)]
set ranked [lsort -real -decreasing -index 0 [lmap name $slvt_cells {list [cell_setup_slack $name] $name}]]
set swapped 0
foreach entry $ranked {
    if {$swapped >= $excess} {
        break
    }
    set name [lindex $entry 1]
    if {[cell_setup_slack $name] <= $::env(VT_SWAP_MIN_SLACK)} {
        continue
    }
    set cell [get_cells $name]
    set lvt [regsub {_SL$} [get_property $cell ref_name] {_L}]
    replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
    if {[cell_setup_slack $name] <= 0} {
        replace_cell $cell [lindex [get_lib_cells */[regsub {_L$} $lvt {_SL}]] 0]
        continue
    }
    incr swapped
}
puts "swapped $swapped SLVT cells to LVT"
report_worst_slack -max
