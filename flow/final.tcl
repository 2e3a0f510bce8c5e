# CORNERS
# Each corner's scene takes its own libraries from these.
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corners $::env(RESULTS)/5_3_eco.odb

# FILL
# Every gap in the rows takes a filler or decap cell, and the router then
# checks the fill against the wires that are already there.
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(RESULTS)/6_placement.rpt
check_supplies
detailed_route -check_only -output_drc $::env(RESULTS)/6_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations after fill: $violations"
if {$violations > 0} {
    error "fill left $violations router violations (see $::env(RESULTS)/6_route_drc.rpt)"
}

# FINAL LAYOUT
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
# The constraints are written as the slow corner reads them, with the aged derate.
set_mode [scene_name func slow]
write_sdc $::env(RESULTS)/6_final.sdc

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set report $::env(RESULTS)/6_summary.rpt
foreach corner {slow fast} {
    puts [format "%s corner: setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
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
