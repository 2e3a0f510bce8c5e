# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk in the environment.

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(TOOL_THREADS)

# LIBRARIES
# The kit's cells come first, since the first library sets the units (ps, fF); the macros follow.
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN RULES
# Registers keep their names and their polarity, and none is joined to an equal one, so that the
# netlist pairs register by register with the RTL in equivalence and sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
# The macros are cells of their Liberty, so their models stay out of the source list.
read_rtl -top $top {*}[lmap dir $::env(SYNTH_INCLUDE) {list -include $dir}] {*}$::env(SYNTH_FILES)
link_design

# CLOCK GATES
# Every gate that the clock_gate wrapper instantiates stays, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# CONSTRAINTS
set ::env(GRADE_CORNER) $::env(SYNTH_CORNER)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat $out_dir/$top.v

# VT MIX
# SLVT may take at most the share of instances in SYNTH_SLVT_MAX_PCT, and registers and clock gates are LVT.
set total 0
set slvt 0
set sequential_slvt {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} { lappend sequential_slvt [get_full_name $cell] }
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [format "cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
puts "synth: $summary"
set summary_file [open $out_dir/vt_mix.rpt w]
puts $summary_file $summary
close $summary_file
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
    error "synth: SLVT is $share% of instances, over $::env(SYNTH_SLVT_MAX_PCT)%"
}
if {[llength $sequential_slvt]} {
    error "synth: SLVT registers or clock gates: [lrange $sequential_slvt 0 9]"
}
