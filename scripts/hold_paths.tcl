proc give_up {message} {
    puts "HOLD ERROR $message"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_PNR_LIBS FAST_PNR_LIBS SDC_FILES RC_SETUP HOLD_LAYOUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_PNR_LIBS) {
    read_liberty -corner fast $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HOLD_LAYOUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(RC_SETUP)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# WORST HOLD PATH OF EVERY ENDPOINT
# One line for each endpoint: its worst hold slack over both corners and
# where that path starts (a port, or a register or macro output).
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set kind [expr {[string first / [get_full_name $start]] < 0 ? "port" : "register"}]
    puts [format "HOLD END %.3f %s %s %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
        [get_full_name $start] $kind]
}
puts "HOLD DONE"
