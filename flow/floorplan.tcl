source $::env(FLOW_DIR)/setup.tcl

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints
source $::env(RC_SETUP)
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
source $::env(PLAN)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(TRACKS_SETUP)
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# MACROS
# Each halo is also a placement blockage, so that global placement keeps
# cells out of it too, not only the rows that taps cut.
set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach place $macro_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set macro [$block findInst $name]
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
puts "placed [check_macros] macros"

# PINS
# Clock pins sit on the trunk layers, the others on the lowest free pair.
foreach pin $clock_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
foreach region $pin_regions {
    lassign $region interface span ports
    set_io_pin_constraint -pin_names $ports -region $span
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# POWER GRID
source $::env(FLOW_DIR)/power_grid.tcl
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(RESULTS)/1_power_grid_$net.rpt
}

# CHECKS
check_constraints $::env(RESULTS)/1_constraints.rpt
report_design_area

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
