# CORNERS
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set scenes [read_corners $::env(ECO_RESULTS)/7_4_route.odb {func shift}]
set results $::env(ECO_RESULTS)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $results/7_placement.rpt
check_supplies
detailed_route -check_only -output_drc $results/7_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations after fill: $violations"
if {$violations > 0} {
    error "fill left $violations router violations (see $results/7_route_drc.rpt)"
}

# ECO LAYOUT
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
# The constraints are written as the slow corner reads them in the functional
# mode, with the aged derate. Its mode is named after the corner alone.
set_mode [scene_name func slow]
write_sdc $results/7_eco.sdc

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set channel [open $results/7_timing_after.rpt w]
foreach scene $scenes {
    puts $channel [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
close $channel
set report $results/7_summary.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 > $results/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/7_hold_paths.rpt
