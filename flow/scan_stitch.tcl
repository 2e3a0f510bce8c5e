source $::env(FLOW_DIR)/setup.tcl
read_design $::env(RESULTS)/2_1_global_place.odb
source $::env(RESULTS)/2_2_scan_chains.tcl

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

# SCAN OUTPUTS
# The RTL ties the scan outputs low, and placement may have merged their tie
# cells onto one net. Each port is cut loose, and a driver that is left
# driving nothing is taken out, with any tie cell behind it.
foreach chain $scan_chains {
    set port [$block findBTerm scan_out\[[lindex $chain 0]\]]
    set old_net [$port getNet]
    if {$old_net eq "NULL"} {
        continue
    }
    $port disconnect
    if {[llength [$old_net getBTerms]] > 0} {
        continue
    }
    foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal] || [llength [$old_net getITerms]] > 1} {
            continue
        }
        set old_driver [$iterm getInst]
        set inputs {}
        foreach pin [$old_driver getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $old_driver
        foreach input $inputs {
            if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
                odb::dbNet_destroy $input
            }
        }
    }
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    } elseif {[string match scan_out* [$old_net getName]]} {
        $old_net rename [$old_net getName]_load
    }
}

# SCAN STITCH
# The scan flops have QN only, so every chain inverts at each stage. The last
# flop drives its port through a buffer of its own.
foreach chain $scan_chains {
    lassign $chain index clock flops
    set net [port_net $block scan_in\[$index\]]
    foreach name $flops {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${index}_[incr spare_nets]]
            [$flop findITerm QN] connect $net
        }
    }
    set out_net [port_net $block scan_out\[$index\]]
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    set last_flop [$block findInst [lindex $flops end]]
    $out_buffer setLocation {*}[$last_flop getLocation]
    $out_buffer setPlacementStatus PLACED
    puts "chain $index on $clock: [llength $flops] flops"
}
check_supplies

# LEGALIZATION
# The stitched database is the one that checks read, so it is made legal.
detailed_placement
check_placement -verbose -report_file_name $::env(RESULTS)/2_2_placement.rpt
check_macros

write_db $::env(RESULTS)/2_2_scan_stitch.odb
write_def $::env(RESULTS)/2_2_scan_stitch.def
write_verilog $::env(RESULTS)/2_2_scan_stitch.v
