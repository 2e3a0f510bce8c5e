# A session with a window stays open after an error, so every error ends it.
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    # The placed stage unless another is named
    set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_detail_place"}]
    read_def $::env(RESULTS)/$stage.def

    # An offscreen window loses its first picture and writes only to a full
    # path, so the picture is taken again once the view is fitted. The supply
    # straps would hide the cells.
    set picture [file normalize $::env(RESULTS)/$stage.png]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    file delete $picture
    save_image $picture
    gui::fit
    save_image -area $area -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $picture
    if {![file exists $picture]} {
        error "no picture written"
    }
} message]} {
    puts "Error: $message"
    exit 1
}
exit
