# TRUNK WIRE OFF ITS LAYERS
# The router may leave a trunk net's layers where the double spacing does not
# fit, as over a bank's M6 straps: in run R7 the hclk trunk dropped to M3 to M5
# for 0.3 um at a bend over a context bank. Such a net loses its wire and is
# routed again from fresh guides, up to three times, and the routed database's
# trunk check judges the result. The including stage names trunk_nets and
# route_drc_report.
proc trunk_strays {block trunk_nets layers} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set strays {}
    foreach name $trunk_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} {
                continue
            }
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend strays $name
                break
            }
        }
    }
    return $strays
}
set trunk_layer_names {}
set layer_range [split $::env(TRUNK_LAYERS) -]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] >= [[[[ord::get_db] getTech] findLayer [lindex $layer_range 0]] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer [lindex $layer_range 1]] getRoutingLevel]
        && [$layer getType] eq "ROUTING"} {
        lappend trunk_layer_names [$layer getName]
    }
}
for {set round 1} {$round <= 3} {incr round} {
    set strays [trunk_strays $block $trunk_nets $trunk_layer_names]
    puts "trunk nets with wire off [join $trunk_layer_names /]: [llength $strays] [join $strays { }]"
    if {[llength $strays] == 0} {
        break
    }
    global_route -start_incremental
    foreach name $strays {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
    detailed_route -output_drc $route_drc_report -verbose 1
    set violations [detailed_route_num_drvs]
}
