# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_PNR_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_DIR)/setup.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
read_design $::env(RESULTS)/4_2_scan_order.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design -case_ports

# SETUP AND HOLD
# Setup binds at the slow corner, and hold is repaired at both.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/4_3_placement.rpt

# REPORTS
estimate_parasitics -placement
set report $::env(RESULTS)/4_3_summary.rpt
foreach corner {slow fast} {
    puts [format "%s corner: setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/4_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/4_3_hold_paths.rpt

write_db $::env(RESULTS)/4_3_post_tree_repair.odb
write_def $::env(RESULTS)/4_3_post_tree_repair.def
