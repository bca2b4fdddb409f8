source flow/libs.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 serve the top cells, and M8 and M9 carry
# the power of the whole block and are its supply pins. The top keeps off M6,
# where the partitions have their pins, and off M7, which it leaves to signals
# since the chip holds a third of it. Via stacks join the M5 straps to M8.
#
# The via stacks from M9 pass M7, so each pair of M9 straps runs in the middle
# of a free M7 stripe, on the pitch of the reserved stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pitch $::env(M7_RESERVED_PITCH)
set reserved $::env(M7_RESERVED_WIDTH)
set first_stripe [expr {fmod($die_width, $pitch) / 2}]
set offset [expr {$first_stripe + ($pitch + $reserved) / 2 - 2.4 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays set V6 cuts 34 nm apart and V8 cuts 58 nm apart,
# where the rules want 45 and 74 nm. The cut pitches below keep them there,
# with bars of 0.288 um on the M6 pins of the partitions.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: via stacks from the M9 straps down to the M6 supply pins.
define_pdn_grid -name partitions -macro -cells {csb_bank csb_bcast} -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.114}

pdngen

# Where an M5 strap runs within a track of a reserved M7 stripe, the long M7
# pads of its via stacks up to M8 break the spacing to the stripe. Those
# stacks are taken out, and the straps stay joined by their other stacks.
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getPitch]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
}
set crowded {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            foreach stripe $stripes {
                lassign $stripe left right
                if {[$sbox xMax] > $left && [$sbox xMin] < $right} {
                    dict set crowded [list [$sbox xCenter] [$sbox yCenter]] 1
                }
            }
        }
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[dict exists $crowded [list [$sbox xCenter] [$sbox yCenter]]]} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "removed $removed shapes of [dict size $crowded] via stacks beside the reserved M7 stripes"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
