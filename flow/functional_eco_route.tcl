# CORNERS
foreach lib [lsort -unique [concat $::env(SLOW_PNR_LIBS) $::env(FAST_PNR_LIBS)]] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corners $::env(ECO_RESULTS)/7_3_repair.odb
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)

# CLOCK TRUNK LAYERS
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]

# DETAILED ROUTE
# The router lays the nets whose wires the patch and the repair cleared, and
# mends what they disturb.
detailed_route -output_drc $results/7_4_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/7_4_antennas.rpt]
puts "router violations $violations, antenna violations $antennas"
write_db $results/7_4_route.odb
if {$violations > 0 || $antennas > 0} {
    error "the ECO route left $violations router violations and $antennas antenna violations"
}
