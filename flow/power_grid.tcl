add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals stop at M7, so the grid is the cell rails on M1 and M2 and straps on
# M8 and M9. Every rail crossing of an M9 strap gets one stacked via, which
# keeps the stacks narrow on the signal layers and clear of the V6 spacing
# rule that wider arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -pitch $::env(M9_STRAP_PITCH) \
    -offset [expr {$::env(M9_STRAP_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# BANK GRID
# Each bank's M4 supply lines are crossed by M5 straps, and those by M6 straps,
# which reach the M9 straps above through single-cut stacks like the rails'.
# The M5 and M6 straps cover about a third of the tracks over a bank.
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_stripe -grid banks -layer M5 -width $::env(BANK_M5_WIDTH) -pitch $::env(BANK_STRAP_PITCH) -offset 0.5
add_pdn_stripe -grid banks -layer M6 -width $::env(BANK_M6_WIDTH) -pitch $::env(BANK_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M9} -fixed_vias {VIA67 VIA78 VIA89} -max_rows 1 -max_columns 1

pdngen

# M8 STRAPS
# A wide M8 strap would cut the stacks of every rail beneath it, which the grid
# generator reports as a channel it cannot repair. So the M8 straps are drawn
# over the rails instead, each on its rail's net and narrow enough to clear the
# stacks on the neighbouring rails. Each is joined to M9 through the stacks that
# its rail already has. Where a rail ends under an M9 strap of its
# own net, the M8 strap runs on across that strap, so that the stack's M8 pad
# leaves no short step at the strap's end.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set half_width [expr {round($::env(M8_STRAP_WIDTH) * [$block getDbUnitsPerMicron] / 2)}]
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set columns {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m2} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {round(double($y - $core_y0) / $row_height) % $::env(M8_STRAP_ROWS) != 0} {
                continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach column $columns {
                lassign $column left right
                if {$left <= $x0 && $x0 <= $right} {
                    set x0 $left
                }
                if {$left <= $x1 && $x1 <= $right} {
                    set x1 $right
                }
            }
            odb::dbSBox_create [lindex $swires 0] $m8 $x0 [expr {$y - $half_width}] $x1 \
                [expr {$y + $half_width}] STRIPE
        }
    }
}
