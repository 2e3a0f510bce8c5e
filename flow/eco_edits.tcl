# Shared by the steps of the functional ECO.

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc signal_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [$master getName]]} {
        return 0
    }
    return [expr {[llength [signal_outputs $inst]] > 0}]
}

proc point_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ENDPOINT INPUTS
# A register input or output port that is reached through buffers serving it
# alone (hold and port buffers) is changed at the first of them, so that they
# stay. Returns an iterm, or the port's bterm where no buffer stands in front.
proc endpoint_input {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL" || [load_count $net] != 1} {
            return $pin
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
            return $pin
        }
        set pin [lindex [signal_inputs [$source getInst]] 0]
    }
}

# SWEEP
# Logic left without loads goes, then the logic that fed only it. Registers,
# clock gates, macros and the clock network are never removed. Nets go by
# name, since a destroyed net leaves no handle to test.
proc sweep {net_names} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $net_names] > 0} {
        set next {}
        foreach name [lsort -unique $net_names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [load_count $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set source [driver $net]
            if {$source ne "NULL"} {
                set inst [$source getInst]
                if {![is_logic $inst]} {
                    continue
                }
                set loaded 0
                foreach output [signal_outputs $inst] {
                    if {[$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
                        set loaded 1
                    }
                }
                if {$loaded} {
                    continue
                }
                set outputs {}
                foreach output [signal_outputs $inst] {
                    if {[$output getNet] ne "NULL"} {
                        lappend outputs [[$output getNet] getName]
                    }
                }
                foreach input [signal_inputs $inst] {
                    if {[$input getNet] ne "NULL"} {
                        lappend next [[$input getNet] getName]
                    }
                }
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                foreach output $outputs {
                    set output_net [$block findNet $output]
                    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0
                        && [llength [$output_net getBTerms]] == 0} {
                        odb::dbNet_destroy $output_net
                    }
                }
                continue
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set net_names $next
    }
    return $removed
}

# SNAPSHOTS
# A step's changes are found against a snapshot taken at its start: cells by
# master and place, nets by their pins. A net whose pins changed, or whose
# cells moved or changed master, loses its wires.
proc take_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set sum 0
        foreach iterm [$net getITerms] {
            incr sum [$iterm getId]
        }
        dict set nets [$net getName] "[llength [$net getITerms]] $sum"
    }
    return [list $cells $nets]
}

proc changed_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]
            || [dict get $cells $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
            lappend changed $inst
        }
    }
    return $changed
}

proc touched_nets {snapshot} {
    set nets [lindex $snapshot 1]
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set sum 0
        foreach iterm [$net getITerms] {
            incr sum [$iterm getId]
        }
        if {![dict exists $nets $name] || [dict get $nets $name] ne "[llength [$net getITerms]] $sum"} {
            dict set touched $name 1
        }
    }
    foreach inst [changed_cells $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [dict keys $touched]
}

# Wires of the touched nets go, so that the router lays them anew.
proc clear_wires {net_names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# LEGAL PLACES
# Only the cells that a step added or changed may move: every other placed
# cell is locked while the placer runs.
proc place_changed {snapshot} {
    set movable {}
    foreach inst [changed_cells $snapshot] {
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "placed [dict size $movable] new or changed cells, [llength $locked] locked"
}

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}
