proc give_up {message} {
    puts "SKEW ERROR $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
    foreach file $::env($name) {
        if {![file isfile $file]} {
            give_up "no $file"
        }
    }
    return $::env($name)
}

# DESIGN
# A DEF needs the LEF views. A database of the router's own carries them.
foreach lib [setting SKEW_LIBS] {
    read_liberty $lib
}
set layout [setting SKEW_LAYOUT]
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    read_def $layout
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    give_up "$layout has no routed net"
}

# CONSTRAINTS AND PARASITICS
# The tree is built, so every clock is propagated whatever the SDC says.
set ::clock_tree_built 1
foreach sdc [setting SKEW_SDC] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A SPEF is read where one is given, else the routed wires are extracted.
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef [setting SKEW_SPEF]
} else {
    extract_parasitics -ext_model_file [setting SKEW_RCX_RULES]
    set extracted [file join $::env(SKEW_WORK) extracted.spef]
    write_spef $extracted
    read_spef $extracted
}

# A driver without parasitics counts only where its net has a load: unused
# outputs and the tree's dummy loads have none.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        puts "SKEW UNANNOTATED $pin_name"
    }
}

# ARRIVALS
# One line a flop's clock pin, with the late arrival of the rising edge.
# Memories are left out, since the tree joins them apart from the flops.
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    puts "SKEW CLOCK $name [get_property $clock period]"
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        puts "SKEW SINK $name [get_property $pin arrival_max_rise] [get_full_name $pin]"
    }
}
puts "SKEW DONE"
