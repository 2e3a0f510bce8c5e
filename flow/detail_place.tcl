source $::env(FLOW_DIR)/setup.tcl
read_design $::env(RESULTS)/2_2_scan_stitch.odb

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that its
# load and slew do not depend on where the port register is placed.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# The grade's transition and fanout limits come from the constraints. Ports
# under case analysis (scan_en in functional mode) get their own buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# TIMING REPAIR
# Timing repair can leave a few nets over the limits, so the electrical
# repair runs once more behind it.
estimate_parasitics -placement
repair_timing -setup
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/3_placement.rpt

# CHECKS
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/3_power_grid_$net.rpt
}
check_constraints $::env(RESULTS)/3_constraints.rpt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $::env(RESULTS)/3_summary.rpt
report_tns >> $::env(RESULTS)/3_summary.rpt
report_design_area >> $::env(RESULTS)/3_summary.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $::env(RESULTS)/3_summary.rpt
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/3_setup_paths.rpt

# VT MIX
set slvt 0
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set vt_mix [format "SLVT %d of %d instances (%.1f%%)" $slvt $counted [expr {100.0 * $slvt / $counted}]]
puts $vt_mix
set channel [open $::env(RESULTS)/3_summary.rpt a]
puts $channel $vt_mix
close $channel

write_db $::env(RESULTS)/3_detail_place.odb
write_def $::env(RESULTS)/3_detail_place.def
write_verilog $::env(RESULTS)/3_detail_place.v
