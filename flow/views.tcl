set views $::env(VIEWS_DIR)
file mkdir $views
set top $::env(TOP)

# Rectangles that cover the die less the given boxes, in bands from the bottom
proc gaps {boxes die} {
    lassign $die left bottom right top
    set edges [list $bottom $top]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend edges [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]
    }
    set edges [lsort -integer -unique $edges]
    set closed {}
    set open {}
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            if {[lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {
                lappend spans [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set free {}
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend free [list $x $right]
        }
        # Bands with the same gaps merge into taller rectangles.
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $y0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend closed [list [lindex $span 0] $start [lindex $span 1] $y0]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend closed [list [lindex $span 0] $start [lindex $span 1] $top]
    }
    return $closed
}

# LIBRARIES
# A timing model is written in a session that holds its own corner alone.
# With several corners loaded the fast model took the slow corner's clock to
# output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(RC_SETUP)

# CONSTRAINTS
# The timing model would count the driving cell of the clock port into every
# arc, so set_driving_cell is passed over while the constraints are read.
set ::env(GRADE_CORNER) $corner
set ::clock_tree_built 1
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The models are read as sign-off reads the layout, with the tools' setting for
# it, and not with the margins that the flow's repairs aim with.
if {[info exists ::env(PNR_VIEWS_TCL)]} {
    source $::env(PNR_VIEWS_TCL)
}

# TIMING MODEL
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# The layout views are the same at every corner, so one session writes them.
if {$corner eq $::env(LAYOUT_VIEW_CORNER)} {

    # SUPPLY PINS
    # The chip connects to the straps above the signal layers, so each supply
    # pin is made of all its straps there, in place of the pieces that the grid
    # generator marked at the die edge. The short fill patches beside the vias
    # stay under the obstruction. The database is not written back.
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set top_signal_level [[$tech findLayer $::env(MAX_SIGNAL_LAYER)] getRoutingLevel]
    set strap_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
            lappend strap_layers $layer
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [$box getTechLayer] in $strap_layers} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[llength $shapes] == 0} {
            error "supply net [$net getName] has no strap on [lmap layer $strap_layers {$layer getName}]"
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus FIRM
        }
        foreach shape $shapes {
            dict lappend straps [[lindex $shape 0] getName] [lrange $shape 1 end]
        }
    }

    # ABSTRACT
    # The abstract closes every layer in use over the die. On the strap layers
    # that would cover the supply pins, so there only the gaps between the
    # straps are closed.
    set lef $views/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [$block getDieArea]
    set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set written {}
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
            set skipping 0
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set skipping [dict exists $straps [lindex $words 1]]
            if {$skipping} {
                lappend written $line
                foreach gap [gaps [dict get $straps [lindex $words 1]] $die] {
                    set microns [lmap value $gap {format %.3f [expr {double($value) / $dbu}]}]
                    lappend written "     RECT [join $microns { }] ;"
                }
                continue
            }
        }
        if {!$skipping} {
            lappend written $line
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $written \n]
    close $channel

    # NETLIST
    write_verilog $views/$top.v

    # PARASITICS
    # Coupling capacitance is kept here. The make rule hands over sign-off's own
    # extraction instead where it is of this layout.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)
}
