# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_PNR_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_design $::env(RESULTS)/4_2_clock_tree.odb
source $::env(RESULTS)/4_2_scan_chains.tcl
set block [ord::get_db_block]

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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set scan_flops {}
foreach chain $scan_chains {
    foreach name [lindex $chain 2] {
        dict set scan_flops $name 1
    }
}

# CHAIN ENDS
# Each chain keeps the net that its scan_in port reaches through the port's
# buffer, and the cells ahead of its scan_out port. Both are found from the
# ports.
proc head_net {index} {
    set net [[$::block findBTerm scan_in\[$index\]] getNet]
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $::scan_flops [$inst getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[llength [signal_inputs $inst]] == 1} {
                set next [output_net $inst]
            }
        }
        set net $next
    }
    error "scan_in\[$index\] reaches no scan input"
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

# The tail is the input of the cell nearest the last flop that serves the
# scan_out path alone. A buffer or inverter whose output has other loads is
# functional logic, and rewiring it would change the function: the first
# stitch can end a chain through such an inverter.
proc tail_pin {index} {
    set net [[$::block findBTerm scan_out\[$index\]] getNet]
    set pin NULL
    while {$net ne "NULL" && [driver $net] ne "NULL" && [load_count $net] == 1} {
        set inputs [signal_inputs [[driver $net] getInst]]
        if {[llength $inputs] != 1} {
            break
        }
        set pin [lindex $inputs 0]
        set source [driver [$pin getNet]]
        if {$source ne "NULL" && [dict exists $::scan_flops [[$source getInst] getName]]} {
            return $pin
        }
        set net [$pin getNet]
    }
    if {$pin eq "NULL"} {
        error "scan_out\[$index\] is driven through no cell of its own"
    }
    return $pin
}

set heads {}
set tails {}
foreach chain $scan_chains {
    set index [lindex $chain 0]
    dict set heads $index [head_net $index]
    dict set tails $index [tail_pin $index]
}

# RE-STITCH
# Every scan input is cut loose and joined again in the order of the chain
# list. A buffer that drove only scan inputs is then left without loads, and
# it goes, with any buffer before it that drove only it.
set old_nets {}
dict for {name found} $scan_flops {
    set pin [[$block findInst $name] findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
}
foreach chain $scan_chains {
    lassign $chain index clock flops
    set net [dict get $heads $index]
    foreach name $flops {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_scan]
            [$flop findITerm QN] connect $net
        }
    }
    set tail [dict get $tails $index]
    $tail disconnect
    $tail connect $net
    set last [$block findInst [lindex $flops end]]
    [$tail getInst] setLocation {*}[$last getLocation]
    puts "chain $index on $clock: [llength $flops] flops"
}

set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set loaded [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loaded
            }
        }
        if {$loaded > 0} {
            continue
        }
        set source [driver $net]
        if {$source ne "NULL" && ![dict exists $scan_flops [[$source getInst] getName]]} {
            set inst [$source getInst]
            foreach input [signal_inputs $inst] {
                if {[$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set nets [lsort -unique $next]
}
puts "re-stitched [dict size $scan_flops] flops, removed $removed buffers left without loads"
check_supplies

# LEGAL PLACES
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/4_2_scan_order_placement.rpt

write_db $::env(RESULTS)/4_2_scan_order.odb
write_def $::env(RESULTS)/4_2_scan_order.def
