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
# The tree is built: the SDC's port budgets count from the clock arrival,
# and every clock is propagated whatever the SDC says.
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
report_worst_slack -max

# PORT REGISTERS
# Ports under case analysis, and asynchronous ones whose bound ignores clock
# latency, are left out by name.
set skipped [expr {[info exists ::env(SKEW_SKIP_PORTS)] ? $::env(SKEW_SKIP_PORTS) : ""}]
set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skipped $name] >= 0 || [lsearch -exact $clock_ports $name] >= 0} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $reached {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set port_registers [get_full_name $clock_pin] 1
        }
    }
}

# ARRIVALS
# One line a flop's clock pin: clock, late arrival of the rising edge and
# whether the flop is on a port path. Memories are left out, since the tree
# joins them apart from the flops.
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    puts "SKEW CLOCK $name [get_property $clock period]"
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        set pin_name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        set on_port [dict exists $port_registers $pin_name]
        puts "SKEW SINK $name $arrival $on_port $pin_name"
    }
}
puts "SKEW DONE"
