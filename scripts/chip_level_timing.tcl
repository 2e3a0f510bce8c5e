proc give_up {message} {
    puts "CHIP ERROR $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc view {path} {
    if {![file isfile $path]} {
        give_up "no view $path"
    }
    return $path
}

suppress_message STA 1212
set top [setting DESIGN_TOP]
set views [setting CHIP_VIEWS]
set work [setting CHIP_WORK]
set corner [setting CHIP_CORNER]
file mkdir $work

# KIT AND VIEWS
# Only the kit's LEF and Liberty and the block's hand-off views are read. The
# kit's macro Liberty is read too, because the grade file names the macros.
foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS]] {
    read_lef $lef
}
read_lef [view $views/$top.lef]
foreach lib [setting CHIP_LIBS] {
    read_liberty $lib
}
set model [view $views/${top}_$corner.lib]
read_liberty $model

# BLOCK PINS
# Every signal pin of the abstract must be a pin of the timing model, and the
# other way round, with the same direction.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    give_up "$views/$top.lef has no macro $top"
}
set lib_cell [get_lib_cells -quiet */$top]
if {[llength $lib_cell] != 1} {
    give_up "$model has no cell $top"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[llength $supplies] == 0} {
    give_up "$views/$top.lef has no supply pin"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $lib_pins] {
    if {[dict exists $lib_pins "$name\[0\]"]} {
        dict unset lib_pins $name
    }
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {![dict exists $lib_pins $name]} {
        give_up "pin $name of the abstract is not in the timing model"
    }
    if {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
        give_up "pin $name is [dict get $lef_pins $name] in the abstract\
            and [dict get $lib_pins $name] in the timing model"
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
        give_up "pin $name of the timing model is not in the abstract"
    }
}
puts "CHIP PINS [dict size $lef_pins] signal, supply [join $supplies { }]"

# TOP
# One instance of the block, each pin on a top port of its own name.
set buses {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set direction [dict get $lef_pins $name]
        if {![dict exists $buses $base] || $bit > [lindex [dict get $buses $base] 1]} {
            dict set buses $base [list $direction $bit]
        }
    } else {
        dict set buses $name [list [dict get $lef_pins $name] -1]
    }
}
set netlist $work/chip_top.v
set channel [open $netlist w]
puts $channel "module chip_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
    lassign $shape direction msb
    puts $channel "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
}
puts $channel "  $top u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design chip_top

# CONSTRAINTS
# The block's functional constraints apply at the top as they stand, since the
# top's ports carry the block's pin names: clocks, drivers, loads, external
# delays and the grade.
set ::env(GRADE_CORNER) $corner
read_sdc [view $views/constraints/[setting CHIP_MODE].sdc]

# PORT PATHS
# Worst setup and hold slack of every block pin: at the block's input pins,
# where the model's checks are, and at the top's outputs. The clocks are read
# first as the constraints leave them, ideal, and then propagated, as after a
# clock tree at the top.
foreach clocks {ideal propagated} {
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    report_worst_slack -max
    report_worst_slack -min
    foreach name [lsort -dictionary [dict keys $lef_pins]] {
        set direction [dict get $lef_pins $name]
        if {$direction eq "input"} {
            set object [get_pins u_block/$name]
        } else {
            set object [get_ports $name]
        }
        puts "CHIP PORT $clocks $name $direction [get_property $object slack_max] [get_property $object slack_min]"
    }
}
puts "CHIP DONE"
