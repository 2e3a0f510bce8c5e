# CLOCK GATE CLONES
# A clock gate that drives more registers than one leaf buffer takes is cloned
# before the tree is built: its registers are split by place into groups of at
# most CLOCK_GATE_MAX_SINKS, and each group gets a copy of the gate at its
# centre, on the same clock, enable and scan enable. Each copy then drives its
# registers without a tree of its own, which took two buffer levels, about
# 40 ps at the slow corner, off every gated register's insertion and out of
# the clock path that its registers do not share with their neighbours.
proc split_by_place {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set points [lmap iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set first_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first_count / $count}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_by_place [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
set clones 0
set cloned_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set count [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
    if {$count <= 1} {
        continue
    }
    set groups [split_by_place $sinks $count]
    set inputs [lmap pin {CLK ENA SE} {[$inst findITerm $pin] getNet}]
    lassign [centre_of [lindex $groups 0]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    for {set index 1} {$index < $count} {incr index} {
        set group [lindex $groups $index]
        set name [$inst getName]_clone$index
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} net $inputs {
            [$clone findITerm $pin] connect $net
        }
        set output [odb::dbNet_create $block ${name}_gclk]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        lassign [centre_of $group] x y
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    incr cloned_gates
}
puts "clock gates: $cloned_gates cloned into $clones more, at most $max_sinks registers each"
