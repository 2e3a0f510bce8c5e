set views $::env(RESULTS)/views
file mkdir $views
set top $::env(TOP)

# LIBRARIES
# A timing model is written in a session that holds its own corner alone.
# With several corners loaded the fast model took the slow corner's clock to
# output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(RC_SETUP)

# CONSTRAINTS
# The timing model would count the driving cell of the clock port into every
# arc, so set_driving_cell is passed over while the constraints are read.
set ::env(GRADE_CORNER) $corner
set ::clock_tree_built 1
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
    write_sdc $views/$top.sdc
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/$top.spef
}
