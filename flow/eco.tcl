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
read_design $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

# PARASITICS
# Sign-off's own extraction of the last final layout where a run has left
# one for each corner, else the router's extraction of this database.
set read_files 0
foreach corner {slow fast} names {{slow SS} {fast FF}} {
    foreach file $::env(SIGNOFF_PARASITICS) {
        if {[lsearch -exact $names [file rootname [file tail $file]]] >= 0} {
            read_spef -corner $corner $file
            incr read_files
        }
    }
}
if {$read_files < 2} {
    puts "no parasitics from sign-off for both corners; extracting this layout"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
foreach corner {slow fast} {
    puts [format "before: %s corner: setup slack %.1f ps, hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_fanout -max_capacitance -violators

# REPAIR
# Cells that change are routed again incrementally; the rest keeps its wire.
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ROUTE
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
detailed_route -output_drc $::env(RESULTS)/5_3_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(RESULTS)/5_3_antennas.rpt]
write_db $::env(RESULTS)/5_3_eco.odb

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set report $::env(RESULTS)/5_3_summary.rpt
set channel [open $report w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
foreach corner {slow fast} {
    puts [format "after: %s corner: setup slack %.1f ps, hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/5_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/5_3_hold_paths.rpt
if {$violations > 0 || $antennas > 0} {
    error "the ECO route left $violations router violations and $antennas antenna violations"
}
