# CORNERS
# Each corner's scene takes its own libraries from these.
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set scenes [read_corners $::env(RESULTS)/4_3_post_tree_repair.odb {func shift}]
set block [ord::get_db_block]

# LAYERS
# Every layer keeps a share of its tracks back for the detailed router. The
# clock trunk, known by its routing rule, stays on the trunk layers.
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) $::env(ROUTING_ADJUSTMENT)
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
puts "[llength $trunk_nets] clock trunk nets on $::env(TRUNK_LAYERS)"

# GLOBAL ROUTE
# The route stops on overflow, and the congestion report then shows where.
global_route -congestion_report_file $::env(RESULTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair on global routes"
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/vt_limit.tcl
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
set report $::env(RESULTS)/5_1_summary.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach scene $scenes {
    puts [format "%s: setup slack %.1f ps, hold slack %.1f ps" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/5_1_hold_paths.rpt
puts "antenna violations on global routes: [check_antennas -report_file $::env(RESULTS)/5_1_antennas.rpt]"
write_db $::env(RESULTS)/5_1_global_route.odb
write_def $::env(RESULTS)/5_1_global_route.def

# DETAILED ROUTING GATE
# Detailed routing is the longest step, so it starts only once timing on the
# global routes is within reach of what the last repairs can still close.
set worst [worst_slack -max]
if {$worst < $::env(DETAIL_ROUTE_MIN_SLACK)} {
    error [format "setup slack on global routes is %.1f ps, under the %s ps that detailed routing needs" \
        $worst $::env(DETAIL_ROUTE_MIN_SLACK)]
}
