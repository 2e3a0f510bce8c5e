# CORNERS
# Each corner's scene takes its own libraries from these.
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corners $::env(RESULTS)/5_1_global_route.odb
set block [ord::get_db_block]

# CLOCK TRUNK LAYERS
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

set route_drc_report $::env(RESULTS)/5_2_route_drc.rpt
source $::env(FLOW_DIR)/trunk_reroute.tcl

# ANTENNAS
# The kit has no antenna rules, so any finding here is a fault of the set-up.
set antennas [check_antennas -report_file $::env(RESULTS)/5_2_antennas.rpt]
puts "antenna violations: $antennas"

# The router's patches live only until extraction, so the database is
# written first.
write_db $::env(RESULTS)/5_2_detail_route.odb
write_def $::env(RESULTS)/5_2_detail_route.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set report $::env(RESULTS)/5_2_summary.rpt
set channel [open $report w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
foreach corner {slow fast} {
    puts [format "%s corner: setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
set length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr length [[$net getWire] getLength]
    }
}
set channel [open $report a]
puts $channel [format "signal wire length %.0f um" [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
close $channel
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/5_2_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/5_2_hold_paths.rpt
# Router violations that are left are routed again in the ECO stage, and the
# final stage stops on any that remain.
if {$antennas > 0} {
    error "detailed route left $antennas antenna violations"
}
