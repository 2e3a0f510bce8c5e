# CORNERS
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
set ::clock_tree_built 1
set scenes [read_corners $::env(ECO_RESULTS)/7_2_edit.odb {func shift}]
set results $::env(ECO_RESULTS)

# PARASITICS
# Routed nets are extracted. The patch's nets have no wires yet, so the
# timer reads them from their global routes.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
proc report_scenes {when} {
    foreach scene $::scenes {
        puts [format "%s: %s: setup slack %.1f ps, hold slack %.1f ps" $when $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}
report_scenes "after the patch"
report_check_types -max_slew -max_fanout -max_capacitance -violators

# REPAIR
# As in the timing ECO: both modes at both corners, hold with the delay
# cells, and slew aimed 10% under the limit once hold buffers are in.
# Registers keep their size and place, so that the release's registers stand
# as they were. Repair makes room for its buffers by moving cells, so the
# registers are locked as well as kept from sizing.
set registers [all_registers]
set_dont_touch $registers
set locked_registers {}
foreach register $registers {
    set inst [[ord::get_db_block] findInst [get_full_name $register]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_registers $inst
    }
}
set snapshot [take_snapshot]
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
repair_design -case_ports -slew_margin 10
unset_dont_touch $registers
foreach inst $locked_registers {
    $inst setPlacementStatus PLACED
}
place_changed $snapshot
set touched [touched_nets $snapshot]
puts "wires cleared on [clear_wires $touched] of [llength $touched] touched nets"
global_route -end_incremental
report_scenes "after repair"
write_list $results/7_3_touched_nets.txt $touched
write_db $results/7_3_repair.odb
