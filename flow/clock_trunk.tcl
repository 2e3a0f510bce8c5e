# CORNERS
# Setup is repaired at the slow corner and hold at the slow and fast ones, so
# both are loaded from here on. The shared set-up reads no library itself.
define_corners slow fast
foreach lib $::env(SLOW_PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_PNR_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_DIR)/setup.tcl
read_design $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER_CELL)]
set trunk_layers $::env(TRUNK_LAYERS)

# KEEP-OUTS
# Macros grown by their halo, which is also a placement blockage
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A buffer whose ideal place falls on a macro or its halo takes the nearest
# place clear of every keep-out, found among the lines through their sides,
# so that the trunk keeps its shape.
proc clear_of_macros {x y} {
    set cell_width [$::trunk_master getWidth]
    set cell_height [$::trunk_master getHeight]
    set xs [list $x]
    set ys [list $y]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {$x0 - $cell_width}] [expr {$x1 + $cell_width}]
        lappend ys [expr {$y0 - $cell_height}] [expr {$y1 + $cell_height}]
    }
    set best {}
    foreach candidate_x $xs {
        foreach candidate_y $ys {
            set clear 1
            foreach box $::keepouts {
                lassign $box x0 y0 x1 y1
                if {$candidate_x > $x0 - $cell_width && $candidate_x < $x1 + $cell_width
                    && $candidate_y > $y0 - $cell_height && $candidate_y < $y1 + $cell_height} {
                    set clear 0
                    break
                }
            }
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$clear && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance $candidate_x $candidate_y]
            }
        }
    }
    return [lrange $best 1 2]
}

# A buffer inside a placement region joins its group, or legalization would
# push it out of the region.
proc join_region {inst x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst $inst
                }
                return
            }
        }
    }
}

# A trunk buffer centred on (x, y) that drives a new net named after it. The
# net takes a suffix because a netlist reader rejects a cell and a signal of
# one name.
proc add_trunk_buffer {name x y input} {
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x - [$::trunk_master getWidth] / 2)}] \
        [expr {round($y - [$::trunk_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    join_region $inst $x $y
    lappend ::trunk_buffers $inst
    return $output
}

# Detaches the clock pins of a net, keeping only the port
proc detach_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        lappend sinks $iterm
        $iterm disconnect
    }
    return $sinks
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock port's pin, moved into the core by a few rows, where the entry
# buffer takes the port's weak outside driver off the long trunk wire
proc port_entry {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set inset [expr {4 * [$::trunk_master getHeight]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

set trunk_buffers {}

source $::env(FLOW_DIR)/clock_gate_clones.tcl

# CLK H-TREE
# The trunk enters at the south pin, where an entry buffer drives it up on M7
# to a root buffer at the die centre. Two levels of H follow, each an
# east-west bar on M6 with a north-south bar on M7 at either end, and each
# driven from its centre by one buffer: the root drives four buffers at the
# centres of the die's quarters, and each of these drives four taps at the
# centres of its quarter's quarters, sixteen in a 4 x 4 grid. A buffer at
# every H rather than at every bar keeps the trunk four buffers deep.
set clk [$block findNet clk]
set clk_sinks [detach_sinks $clk]
set width [$die dx]
set height [$die dy]
set centre_x [expr {[$die xMin] + $width / 2}]
set centre_y [expr {[$die yMin] + $height / 2}]
set entry [add_trunk_buffer clk_trunk_entry {*}[port_entry clk] $clk]
set root [add_trunk_buffer clk_trunk_root $centre_x $centre_y $entry]

set branches [list [list $root $centre_x $centre_y $width $height]]
foreach level {1 2} {
    set next {}
    foreach branch $branches {
        lassign $branch net x y span_x span_y
        set span_x [expr {$span_x / 2}]
        set span_y [expr {$span_y / 2}]
        foreach step_x {-1 1} {
            foreach step_y {-1 1} {
                set child_x [expr {$x + $step_x * $span_x / 2}]
                set child_y [expr {$y + $step_y * $span_y / 2}]
                set column [expr {int(($child_x - [$die xMin]) / $span_x)}]
                set row [expr {int(($child_y - [$die yMin]) / $span_y)}]
                set name [expr {$level == 2 ? "clk_tap_${column}_${row}" : "clk_trunk_${column}_${row}"}]
                lappend next [list [add_trunk_buffer $name $child_x $child_y $net] $child_x $child_y $span_x $span_y]
            }
        }
    }
    set branches $next
}

# CLK SINKS
# Each register and clock gate joins a near tap, and every tap gets about a
# sixteenth of the registers, counting those behind a gate, with a quarter
# more allowed. Taps over the macros then serve registers next to them, and
# the sixteen trees come out alike in depth, so they end close together at
# every corner. Pairs of sink and tap are taken nearest first, while the tap
# has room. The macros' clock pins stay open until the register tree is
# built, and keep the name of their clock for that.
proc register_count {inst} {
    set count 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getSigType] eq "CLOCK"} {
                incr count [register_count [$load getInst]]
            }
        }
    }
    return [expr {max(1, $count)}]
}
set taps [lmap branch $branches {lindex $branch 0}]
set weights {}
set pairs {}
set macro_pins 0
foreach iterm $clk_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        odb::dbStringProperty_create $inst clock_pin_[[$iterm getMTerm] getName] clk
        incr macro_pins
        continue
    }
    dict set weights $iterm [register_count $inst]
    lassign [pin_centre $iterm] x y
    foreach tap $taps {
        lassign [pin_centre [lindex [$tap getITerms] 0]] tap_x tap_y
        lappend pairs [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $iterm $tap]
    }
}
set room {}
set share [expr {1.25 * [tcl::mathop::+ {*}[dict values $weights]] / [llength $taps]}]
foreach tap $taps {
    dict set room $tap $share
}
set joined {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance iterm tap
    if {[dict exists $joined $iterm] || [dict get $room $tap] < [dict get $weights $iterm]} {
        continue
    }
    $iterm connect $tap
    dict set joined $iterm $tap
    dict set room $tap [expr {[dict get $room $tap] - [dict get $weights $iterm]}]
}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance iterm tap
    if {![dict exists $joined $iterm]} {
        $iterm connect $tap
        dict set joined $iterm $tap
    }
}
puts "clk: [dict size $joined] sinks on [llength $taps] taps, $macro_pins macro clock pins held open"

# HCLK TRUNK
# An entry buffer at the west pin, and one tap at the centre of the AHB
# registers, reached on M6 and M7
set hclk [$block findNet hclk]
set hclk_sinks [detach_sinks $hclk]
set sum_x 0
set sum_y 0
foreach iterm $hclk_sinks {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $hclk_sinks]
set hclk_entry [add_trunk_buffer hclk_trunk_entry {*}[port_entry hclk] $hclk]
set hclk_tap [add_trunk_buffer hclk_tap [expr {$sum_x / $count}] [expr {$sum_y / $count}] $hclk_entry]
foreach iterm $hclk_sinks {
    $iterm connect $hclk_tap
}
puts "hclk: $count sinks on one tap"

# LEGAL PLACES
# The trunk buffers are legalized first and then held, so that later
# placement and repair leave them where the H-tree put them.
check_supplies
detailed_placement
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}

# TRUNK ROUTING RULE
# The trunk nets are those into the trunk buffers, from the clock ports down
# to the taps. The kit's width table on M6 and M7 has no double width, and its
# next width up (0.16 um) cannot pass between the grid's via stacks on M6, so
# that the router drops such a wire to M4 there. The trunk therefore keeps the
# single width and takes double spacing on the trunk layers.
set first_layer [lindex [split $trunk_layers -] 0]
set last_layer [lindex [split $trunk_layers -] 1]
set trunk_nets [lsort -unique [lmap inst $trunk_buffers {[[$inst findITerm A] getNet] getName}]]
create_ndr -name clock_trunk -spacing [list $first_layer:$last_layer *2]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
    set_dont_touch [get_nets $net]
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]

# REPORT
set channel [open $::env(RESULTS)/4_1_clock_trunk.rpt w]
foreach inst $trunk_buffers {
    set box [$inst getBBox]
    puts $channel [format "%-20s %8.3f %8.3f %4d loads" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]]
}
close $channel

write_db $::env(RESULTS)/4_1_clock_trunk.odb
