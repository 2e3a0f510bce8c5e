set_thread_count $::env(TOOL_THREADS)

# LIBRARIES
foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
}

proc read_design {odb} {
    read_db $odb
    read_constraints
    source $::env(RC_SETUP)
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
}

# A constraint that names nothing is only a warning in the timer, so its
# output is caught and the stage stops on it.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        utl::teeStringBegin
        read_sdc $sdc
        set messages [utl::teeStringEnd]
        set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
        if {[llength $unmatched] > 0} {
            error "$sdc: constraints that match nothing:\n[join $unmatched \n]"
        }
    }
    if {[info exists ::env(PNR_SETUP_TCL)]} {
        source $::env(PNR_SETUP_TCL)
    }
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set channel [open $report]
    set findings [string trim [read $channel]]
    close $channel
    if {$findings ne ""} {
        error "constraints leave gaps (see $report):\n[string range $findings 0 2000]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    return [llength $macros]
}

proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}
