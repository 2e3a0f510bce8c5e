foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(RC_SETUP)

# CONSTRAINTS
# The mode's constraints are read whole, drivers included, as sign-off reads
# them. Their port budgets do not move the clock arrival.
set ::env(GRADE_CORNER) $::env(VIEW_CORNER)
read_sdc $::env(ARRIVAL_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PARASITICS
# The make rule names sign-off's extraction of this corner where it is of this
# layout, as for the parasitics view.
if {$::env(ARRIVAL_SPEF) ne ""} {
    read_spef $::env(ARRIVAL_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# MEAN ARRIVAL
# The sign-off helper's own measure, which its port budgets count from
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} {
        error "clock $clock reaches no register of the tree"
    }
    lappend lines "$clock [format %.3f $arrival]"
    puts "ARRIVAL $::env(VIEW_CORNER) $clock [format %.3f $arrival]"
}
set channel [open $::env(ARRIVAL_FILE) w]
puts $channel [join $lines \n]
close $channel
