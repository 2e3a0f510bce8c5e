# A session with a window stays open after an error, so every error ends it.
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(RESULTS)/7_eco.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # CHANGED CELLS
    # Added, resized and moved cells are highlighted; the second picture is
    # framed on them.
    set channel [open $::env(ECO_CELLS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set box {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no cell $name in the ECO layout"
        }
        gui::highlight_inst $name 0
        set cell [$inst getBBox]
        if {$box eq {}} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }

    # An offscreen window loses its first picture and writes only to a full
    # path, so the picture is taken again once the view is fitted.
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    set picture [file normalize $::env(RESULTS)/7_eco.png]
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
    file delete $picture
    save_image $picture
    gui::fit
    save_image -area $area -width 1400 {*}$options $picture
    if {![file exists $picture]} {
        error "no picture written"
    }
    if {$box ne {}} {
        set margin [expr {5.0 * $dbu}]
        lassign $box x0 y0 x1 y1
        set zoom [list [expr {max([$die xMin], $x0 - $margin) / $dbu}] [expr {max([$die yMin], $y0 - $margin) / $dbu}] \
            [expr {min([$die xMax], $x1 + $margin) / $dbu}] [expr {min([$die yMax], $y1 + $margin) / $dbu}]]
        save_image -area $zoom -width 1400 {*}$options [file normalize $::env(RESULTS)/7_eco_changed.png]
    }
} message]} {
    puts "Error: $message"
    exit 1
}
exit
