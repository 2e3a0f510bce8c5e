# CORNERS AS MODES
# Each corner is timed in a mode of its own, whose constraints take the
# grade's derates for that corner, as sign-off reads them. With one set of
# constraints for both corners the fast corner took the slow corner's aged
# late derate, which doubled the hold misses there that repair padded.
# Modes are func and shift; a scene is named after its corner, and after its
# mode too outside func (shift_fast).
proc scene_name {mode corner} {
    return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

proc read_corner_constraints {{modes func}} {
    foreach mode $modes {
        foreach corner {slow fast} {
            set_mode [scene_name $mode $corner]
            set ::env(GRADE_CORNER) $corner
            if {$mode eq "func"} {
                read_constraints
            } else {
                read_sdc $::env([string toupper $mode]_SDC)
            }
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                set_propagated_clock [all_clocks]
            }
        }
    }
}

# parasitics: optional {corner {-spef NAME}} for each corner
proc define_corner_scenes {{modes func} {parasitics {}}} {
    set scenes {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene [scene_name $mode $corner]
            set options [expr {[dict exists $parasitics $corner] ? [dict get $parasitics $corner] : {}}]
            define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_PNR_LIBS) {*}$options
            lappend scenes $scene
        }
    }
    return $scenes
}

proc read_corners {odb {modes func}} {
    read_db $odb
    read_corner_constraints $modes
    set scenes [define_corner_scenes $modes]
    source $::env(RC_SETUP)
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
    return $scenes
}

# HOLD REPAIR
# Hold repair may use the kit's delay cells, which the cell exclusions bar
# from every other step for their weak drive. At the fast corner one
# HB4xp67 gives about 30 ps for 1.4 times the area of a BUFx2, which gives 11.
proc repair_hold {} {
    set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : {}}]
    if {[llength $delay_cells] > 0} {
        unset_dont_use [get_lib_cells $delay_cells]
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {[llength $delay_cells] > 0} {
        set_dont_use [get_lib_cells $delay_cells]
    }
}
