# CORNERS
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
set ::clock_tree_built 1
set scenes [read_corners $::env(ECO_START) {func shift}]
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(ECO_RESULTS)

# TIMING BEFORE
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set channel [open $results/7_2_timing_before.rpt w]
foreach scene $scenes {
    puts $channel [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
close $channel

# PATCH
remove_fillers
set snapshot [take_snapshot]
global_route -start_incremental
source $::env(ECO_EDITS)
source $::env(ECO_SCAN_CHAINS)

foreach cell $eco_cells {
    lassign $cell name master
    odb::dbInst_create $block [$db findMaster $master] $name
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach register $eco_added_registers {
    lassign $register name master
    odb::dbInst_create $block [$db findMaster $master] $name
}

# A register output that already has a net keeps it, and the patch's net for
# it stands for that one.
set alias {}
foreach entry $eco_pin_nets {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set alias $net_name [$iterm getNet]
        odb::dbNet_destroy [$block findNet $net_name]
    } else {
        $iterm connect [$block findNet $net_name]
    }
}

proc patch_net {name} {
    if {[dict exists $::alias $name]} {
        return [dict get $::alias $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the layout has no net $name"
    }
    return $net
}

foreach connection $eco_connections {
    lassign $connection name pin net_name
    [[$block findInst $name] findITerm $pin] connect [patch_net $net_name]
}

# REMOVED REGISTERS
# A removed scan flop is taken out of its chain: what fed its scan input now
# feeds the next flop's, or the chain's output.
set seeds {}
set chains {}
foreach chain $scan_chains {
    lassign $chain index clock flops
    dict set chains $index [list $clock $flops]
}
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    foreach index [dict keys $chains] {
        lassign [dict get $chains $index] clock flops
        set position [lsearch -exact $flops $name]
        if {$position < 0} {
            continue
        }
        if {$position + 1 < [llength $flops]} {
            set next [endpoint_input [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SI]]
        } else {
            set next [endpoint_input [$block findBTerm scan_out\[$index\]]]
        }
        lappend seeds [[$next getNet] getName]
        $next disconnect
        $next connect [$scan_input getNet]
        dict set chains $index [list $clock [lreplace $flops $position $position]]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        } elseif {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SE CLK}} {
            lappend seeds [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# ENDPOINTS
set added {}
foreach register $eco_added_registers {
    dict set added [lindex $register 0] 1
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net_name
    set net [patch_net $net_name]
    if {$name eq "port"} {
        set target [endpoint_input [$block findBTerm $pin]]
    } elseif {[dict exists $added $name]} {
        [[$block findInst $name] findITerm $pin] connect $net
        continue
    } else {
        set target [endpoint_input [[$block findInst $name] findITerm $pin]]
    }
    if {[$target getNet] ne "NULL"} {
        lappend seeds [[$target getNet] getName]
    }
    $target disconnect
    $target connect $net
}

# DEAD LOGIC
set swept [sweep $seeds]
puts "patch: [llength $eco_cells] cells copied, [llength $eco_endpoints] endpoints reconnected,\
    [llength $swept] dead cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells and ports that it connects
# to, new cells included once they have a place; the placer then makes the
# places legal.
set new_cells {}
foreach cell $eco_cells {
    lappend new_cells [$block findInst [lindex $cell 0]]
}
foreach register $eco_added_registers {
    lappend new_cells [$block findInst [lindex $register 0]]
}
# Nets of over 50 pins count only in the last rounds, for cells that have
# no other neighbour.
set placed {}
for {set round 0} {$round < 8} {incr round} {
    set fanout_limit [expr {$round < 6 ? 50 : 1000000}]
    foreach inst $new_cells {
        if {$round >= 6 && [dict exists $placed [$inst getName]]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$other_inst getPlacementStatus] ne "NONE" || [dict exists $placed [$other_inst getName]]} {
                    lappend points [point_of $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend points [point_of $bterm]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] connects to nothing placed"
    }
    $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register, or one that changes clock, takes the nearest leaf net of
# the clock tree behind its clock gate.
foreach entry $eco_clock_pins {
    lassign $entry name pin leaves
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [point_of [$block findInst $name]] x y
    set best NULL
    foreach leaf $leaves {
        set net [$block findNet $leaf]
        set source [driver $net]
        lassign [point_of [$source getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $best
    puts "clock: $name from [$best getName]"
}

# SCAN
# A new scan flop goes into the chain of its clock just ahead of the nearest
# chained flop, and takes that flop's scan enable.
set unscanned {}
foreach register $eco_added_registers {
    lassign $register name master scan root
    set inst [$block findInst $name]
    if {$scan eq "clock_gate"} {
        continue
    }
    if {$scan ne "scan"} {
        lappend unscanned "$name: $scan"
        continue
    }
    lassign [point_of $inst] x y
    set best {}
    dict for {index entry} $chains {
        lassign $entry clock flops
        if {$clock ne $root} {
            continue
        }
        foreach flop_name $flops {
            lassign [point_of [$block findInst $flop_name]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $index $flop_name]
            }
        }
    }
    if {$best eq {}} {
        error "no scan chain on $root for $name"
    }
    lassign $best distance index follower
    set follower_inst [$block findInst $follower]
    [$inst findITerm SE] connect [[$follower_inst findITerm SE] getNet]
    set target [endpoint_input [$follower_inst findITerm SI]]
    [$inst findITerm SI] connect [$target getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$inst findITerm QN] connect $output
    }
    $target disconnect
    $target connect $output
    lassign [dict get $chains $index] clock flops
    set position [lsearch -exact $flops $follower]
    dict set chains $index [list $clock [linsert $flops $position $name]]
    puts "scan: $name into chain $index ahead of $follower"
}
set channel [open $results/7_scan_chains.tcl w]
puts $channel "set scan_chains \{"
dict for {index entry} $chains {
    lassign $entry clock flops
    puts $channel "    \{$index $clock \{"
    foreach flop $flops {
        puts $channel "        \{$flop\}"
    }
    puts $channel "    \}\}"
}
puts $channel "\}"
close $channel
write_list $results/7_2_unscanned.txt $unscanned
check_supplies

# LEGAL PLACES AND ROUTES
place_changed $snapshot
set touched [touched_nets $snapshot]
puts "wires cleared on [clear_wires $touched] of [llength $touched] touched nets"
global_route -end_incremental
write_list $results/7_2_touched_nets.txt $touched
write_db $results/7_2_edit.odb
