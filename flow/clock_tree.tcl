# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_PNR_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_DIR)/setup.tcl
read_design $::env(RESULTS)/4_1_clock_trunk.odb
set block [ord::get_db_block]

# CLOCK WIRE ESTIMATE
# Leaf trees are routed on the middle layers, whose resistance is well under
# the platform's single figure for clock wire.
set_wire_rc -clock -layer M5

# LEAF NETS
# The tap nets and the output of every clock gate below them. A gated net
# that is left out would get no tree.
set register_masters [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::register_masters} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [$output getNet] {*}[gated_nets [$output getNet]]
            }
        }
    }
    return $found
}
set tap_nets {}
foreach inst [$block getInsts] {
    if {[string match *_tap* [$inst getName]] && [$inst isDoNotTouch]} {
        lappend tap_nets [[$inst findITerm Y] getNet]
    }
}
set gated_names {}
foreach net $tap_nets {
    lappend gated_names {*}[lmap gated [gated_nets $net] {$gated getName}]
}
set gated_names [lsort -unique $gated_names]
set tap_names [lmap net $tap_nets {$net getName}]

# A gate with no more registers than a leaf buffer takes drives them itself,
# as the gate copies do (flow/clock_gate_clones.tcl). A tree there would put a
# buffer below the gate, about 20 ps more insertion on every gated register and
# one more stage that neighbouring leaves do not share.
set own_gated {}
foreach name $gated_names {
    if {[llength [[$block findNet $name] getITerms]] - 1 > $::env(CLOCK_GATE_MAX_SINKS)} {
        lappend own_gated $name
    }
}
puts "leaf trees: [llength $tap_names] taps, [llength $gated_names] gated nets, [llength $own_gated] with a tree of their own"
set gated_names $own_gated

# LEAF TREES
# The trees behind the clock gates are built first. The trees below the taps
# then see the delay behind each gate and are balanced against it, which a
# single call over all nets does not do.
set tree_options [list -buf_list $::env(CLOCK_BUFFER_CELLS) -no_inverters -max_skew $::env(CLOCK_MAX_SKEW) \
    -apply_ndr none]
if {[llength $gated_names] > 0} {
    clock_tree_synthesis -clk_nets $gated_names {*}$tree_options
}
clock_tree_synthesis -clk_nets $tap_names {*}$tree_options

# TAP BALANCE
# Each tap tree is balanced in itself, but taps over a crowded grid cell end
# later than those over macros. The early taps get a chain of clock buffers
# behind them, sized from their registers' mean latency at the slow corner,
# so that all sixteen end together within about one buffer's delay.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
proc tap_of {pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[info exists ::tap_of_net($net)]} {
        return $::tap_of_net($net)
    }
    set tap ""
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^clk_tap_\d+_\d+$} [get_full_name $cell]]} {
            set tap [get_full_name $cell]
        } else {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[sta::is_clock $input]} {
                    set tap [tap_of $input]
                    break
                }
            }
        }
    }
    set ::tap_of_net($net) $tap
    return $tap
}
proc tap_means {{corner slow}} {
    array unset ::tap_of_net
    set latencies [dict get [::clock_arrival::sinks clk] $corner]
    set sums {}
    dict for {pin latency} $latencies {
        set tap [tap_of $pin]
        if {$tap ne ""} {
            dict lappend sums $tap $latency
        }
    }
    dict map {tap values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}
# The first buffer behind a tap drives the tap's whole tree, so it is a large
# one. The delay that each tap's buffers added is measured after each round
# and sizes its next round.
set load_cell [lindex $::env(CLOCK_BUFFER_CELLS) end-1]
set delay_cell [lindex $::env(CLOCK_BUFFER_CELLS) 0]
set steps {}
set added {}
set means [tap_means]
foreach round {1 2 3} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "tap balance, round %d: register latency %.1f to %.1f ps" $round \
        [tcl::mathfunc::min {*}[dict values $means]] $latest]
    set inserted {}
    dict for {tap mean} $means {
        set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : 30.0}]
        set count [expr {int(($latest - $mean) / $step)}]
        dict set inserted $tap $count
        set inst [$block findInst $tap]
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$inst findITerm Y] getAvgXY] found x y
        unset_dont_touch [get_cells $tap]
        for {set index 0} {$index < $count} {incr index} {
            set cell [expr {[dict exists $added $tap] ? $delay_cell : $load_cell}]
            insert_buffer -net [[[$inst findITerm Y] getNet] getName] -buffer_cell $cell \
                -buffer_name ${tap}_delay -net_name ${tap}_delay \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict incr added $tap
        }
        set_dont_touch [get_cells $tap]
    }
    detailed_placement
    estimate_parasitics -placement
    set before $means
    set means [tap_means]
    dict for {tap count} $inserted {
        if {$count > 0} {
            dict set steps $tap [expr {max(5.0, ([dict get $means $tap] - [dict get $before $tap]) / $count)}]
        }
    }
}
foreach corner {slow fast} {
    set means [tap_means $corner]
    puts [format "tap balance at the %s corner: register latency %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# MACRO CLOCK PINS
# A macro's clock pins load a leaf net far more than a register does, so each
# macro gets a clock buffer of its own: the largest, standing at the macro's
# clock pins. It is fed from a near net of its clock's ungated register tree,
# so that the macro is clocked with the registers around it rather than ahead
# of them. A feeding net takes at most two macros, so that the registers below
# it keep their edges.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc ungated_nets {net {depth 0}} {
    set found [list [list $net $depth]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(CLOCK_BUFFER_CELLS)} {
            lappend found {*}[ungated_nets [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFER_CELLS) end]]
set feed_uses {}
set tree_nets {}
foreach tap $tap_nets {
    regexp {^(.*)_tap} [[[driver_of $tap] getInst] getName] -> clock
    set nets [ungated_nets $tap]
    set deepest [tcl::mathfunc::max {*}[lmap entry $nets {lindex $entry 1}]]
    foreach entry $nets {
        lassign $entry net depth
        dict lappend tree_nets $clock [list $net [expr {$deepest - $depth}]]
    }
}
# The macro's buffer stands in parallel with a leaf buffer when it is fed from
# the level above the leaves. Each level away from that counts as this much
# more distance, since the macro would be clocked a buffer's delay off.
# MACRO_CLOCK_LEAD names masters that are fed that many levels higher, and so
# clocked about a buffer's delay earlier for each: the context banks need 50 ps
# of hold at their inputs and have over 90 ps of setup slack into them.
set level_distance [expr {15 * $dbu}]
set leads {}
foreach entry $::env(MACRO_CLOCK_LEAD) {
    lassign [split $entry =] name levels
    dict set leads $name $levels
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set buffers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst clock_pin_$pin]
        if {$property eq "NULL"} {
            continue
        }
        set clock [$property getValue]
        odb::dbProperty_destroy $property
        if {[dict exists $buffers $clock]} {
            $iterm connect [dict get $buffers $clock]
            continue
        }
        set feeds [dict get $tree_nets $clock]
        set lead [expr {[dict exists $leads [[$inst getMaster] getName]] ? [dict get $leads [[$inst getMaster] getName]] : 0}]
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach entry $feeds {
            lassign $entry feed height
            if {[$feed isDoNotTouch] || ([dict exists $feed_uses $feed] && [dict get $feed_uses $feed] >= 2)} {
                continue
            }
            lassign [[driver_of $feed] getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y) + abs($height - 1 - $lead) * $level_distance}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $feed]
            }
        }
        if {$best eq {}} {
            error "no leaf net of $clock reaches [$inst getName]/$pin"
        }
        set feed [lindex $best 1]
        dict incr feed_uses $feed
        set buffer [odb::dbInst_create $block $macro_buffer_master [$inst getName]_$clock]
        set net [odb::dbNet_create $block [$inst getName]_${clock}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm connect $net
        dict set buffers $clock $net
        puts [format "%s/%s is clocked from %s at a cost of %.1f um" [$inst getName] $pin [$feed getName] \
            [expr {double([lindex $best 0]) / $dbu}]]
    }
}
check_supplies

# LEGAL PLACES
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/4_2_placement.rpt

# REPORTS
# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $::env(RESULTS)/4_2_clock_tree.rpt
report_clock_latency >> $::env(RESULTS)/4_2_clock_tree.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $::env(RESULTS)/4_2_clock_tree.rpt
report_worst_slack -max > $::env(RESULTS)/4_2_summary.rpt
report_worst_slack -min >> $::env(RESULTS)/4_2_summary.rpt
report_tns >> $::env(RESULTS)/4_2_summary.rpt

write_db $::env(RESULTS)/4_2_clock_tree.odb
write_def $::env(RESULTS)/4_2_clock_tree.def
