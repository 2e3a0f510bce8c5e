source $::env(FLOW_DIR)/setup.tcl
read_design $::env(RESULTS)/1_floorplan.odb

# SCAN SWAP
# The scan flops have other pins than the plain ones, so each flop is made
# anew under its own name. Flops with an asynchronous reset have no scan twin
# and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops"
check_supplies

# BIN-LOOP GROUP
source $::env(PLAN)
if {[llength $bin_loop_region] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block bin_loop]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $bin_loop_region {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region bin_loop]
    foreach inst [$block getInsts] {
        foreach prefix [split $::env(BIN_LOOP_CELLS)] {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                break
            }
        }
    }
    if {[llength [$group getInsts]] == 0} {
        error "no cell of the bin-loop group starts with $::env(BIN_LOOP_CELLS)"
    }
    puts "bin-loop group: [llength [$group getInsts]] cells in {$bin_loop_region}"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

write_db $::env(RESULTS)/2_1_global_place.odb
write_def $::env(RESULTS)/2_1_global_place.def
