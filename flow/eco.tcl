# MODES AND CORNERS
# The functional mode holds scan_en at 0, so hold from scan_en into the scan
# flops and clock gates is timed in the shift mode alone. The ECO loads both
# modes at both corners and repairs hold in either.
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_db $::env(ECO_INPUT)
read_corner_constraints {func shift}
set block [ord::get_db_block]
remove_fillers

# PARASITICS
# Sign-off's own extraction of the final layout, where a run has left one for
# each corner and the ECO restarts from that layout, else the router's
# extraction of this database.
set parasitics {slow {} fast {}}
set signoff_files [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : {}}]
foreach corner {slow fast} name {SS FF} {
    foreach file $signoff_files {
        if {[file rootname [file tail $file]] eq $name} {
            read_spef -name ${corner}_signoff $file
            dict set parasitics $corner [list -spef ${corner}_signoff]
        }
    }
}
set scenes [define_corner_scenes {func shift} $parasitics]
source $::env(RC_SETUP)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
if {[llength [dict get $parasitics slow]] == 0 || [llength [dict get $parasitics fast]] == 0} {
    puts "no parasitics from sign-off for both corners; extracting this layout"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
proc report_scenes {when} {
    foreach scene $::scenes {
        puts [format "%s: %s: setup slack %.1f ps, hold slack %.1f ps" $when $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}
report_scenes before

# PORT BUFFERS
# Every signal port must meet a buffer of its own, which the placement stage
# gives, but the router's sign-off aim leaves out a buffer that buys nothing
# (run R10: bs_data[31] met six gates). A port whose net reaches logic directly
# gets a buffer at its pin.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    # Buffers and delay cells alone, or the tie cell of a constant output, serve
    set logic 0
    foreach iterm $iterms {
        if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ safe
    insert_buffer -net [$net getName] -buffer_cell [$port_buffer_master getName] -buffer_name port_buffer_$safe \
        -net_name port_buffer_${safe}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "port buffer added at $name"
}
report_check_types -max_slew -max_fanout -max_capacitance -violators

# REPAIR
# Cells that change are routed again incrementally; the rest keeps its wire.
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
# Hold buffers go in after the electrical repair. In run R2 the inputs of 22 of
# them broke the 120 ps slew limit, so the repair runs again. Slew on global
# routes read up to 5% under sign-off's on the routed layout (R4: 125.8 ps on
# a hold delay cell and an output buffer), so it aims 10% under the limit.
repair_design -case_ports -slew_margin 10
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

# ELECTRICAL REPAIR ON THE ROUTED WIRES
# The repair above reads global routes, and detailed routing can make a net
# longer than its guide: in run R6 a BUFx2 into 18.8 fF of routed wire read
# 152 ps at one pin. The routed layout is extracted, and where a slew,
# capacitance or fanout limit is broken the repair and the route run again, up
# to three times, since a buffer that the repair adds has routed wires of its
# own (R6: the second round left 122.6 ps at the new buffer's input).
proc electrical_violations {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    puts "electrical violations on the routed wires: $count"
    return $count
}
set round 0
while {[electrical_violations] > 0 && $round < 3} {
    incr round
    global_route -start_incremental
    repair_design -case_ports -slew_margin 10
    detailed_placement
    global_route -end_incremental
    set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
    detailed_route -output_drc $::env(RESULTS)/5_3_route_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}
set route_drc_report $::env(RESULTS)/5_3_route_drc.rpt
source $::env(FLOW_DIR)/trunk_reroute.tcl
set antennas [check_antennas -report_file $::env(RESULTS)/5_3_antennas.rpt]
write_db $::env(RESULTS)/5_3_eco.odb

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set report $::env(RESULTS)/5_3_summary.rpt
set channel [open $report w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_scenes after
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_fanout -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 > $::env(RESULTS)/5_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS)/5_3_hold_paths.rpt
if {$violations > 0 || $antennas > 0} {
    error "the ECO route left $violations router violations and $antennas antenna violations"
}
