# CORNERS
# Each corner's scene takes its own libraries from these.
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints measure once the tree is built. The shift mode is loaded too:
# with scan_en free, it holds every scan flop's D pin to the Liberty's
# unconditional hold arc, about 9 ps over the functional one at the fast
# corner, and left to the ECO alone that took a thousand buffers on routed
# wires.
set ::clock_tree_built 1
set scenes [read_corners $::env(RESULTS)/4_2_scan_order.odb {func shift}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_corner_constraints {func shift}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design -case_ports

# SETUP AND HOLD
# Setup binds at the slow corner, and hold is repaired in every scene.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/4_3_placement.rpt

# REPORTS
estimate_parasitics -placement
set report $::env(RESULTS)/4_3_summary.rpt
foreach scene $scenes {
    puts [format "%s: setup slack %.1f ps, hold slack %.1f ps" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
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
