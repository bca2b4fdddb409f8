source flow/libs.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# The reserved M7 stripes are lifted while the grid is built and put back
# after it. With them in place the grid builder takes the top's M5 straps under
# them for unconnected channels and stops.
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

# Rails on M1 and M2 and straps on M5 serve the top's cells. M8 and M9 carry
# the power of the whole block, and M9 holds its supply pins. M8 straps stay
# within 0.64 um, the widest M6 and M7 that the stacks from M5 may land.
# Outside the partitions only every other pair of M8 straps runs, since each
# stack from M5 leaves an M6 pad that blocks the top's M6 tracks.
set m8_width $::env(PDN_M8_WIDTH)
set m8_pitch $::env(PDN_M8_PITCH)
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m8_offset 1.0
set m9_width $::env(PDN_M9_WIDTH)
set m9_pitch $::env(PDN_M9_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch [expr {2 * $m8_pitch}] \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays set V6 cuts 34 nm apart and V8 cuts 58 nm apart,
# where the rules want 45 and 74 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each partition the top's M8 straps run on, in line with the core's, and
# M7 stripes join them to the partition's M6 supply straps at every crossing.
# A pair of stripes stands at each edge of every free M7 band, so that no
# point of a partition's straps lies more than half a reserved stripe from a
# joint of each rail.
set m7_width $::env(PDN_M7_WIDTH)
set m7_spacing $::env(PDN_M7_SPACING)
set m7_gap 0.2
set pitch $::env(M7_RESERVED_PITCH)
set stripe $::env(M7_RESERVED_WIDTH)
set first [expr {double([lindex [lsort -integer -index 0 $reserved] 0 0]) / $dbu}]
set band [expr {$pitch - $stripe}]
set pair [expr {2 * $m7_width + $m7_spacing}]
# The grid builder counts a stripe's offset to its centre.
set joints [list [expr {$first + $stripe + $m7_gap}] [expr {$first + $stripe + $band - $m7_gap - $pair}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -halo {0 0 0 0}
    foreach joint $joints {
        add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
            -offset [expr {fmod($joint + $m7_width / 2 - $left + 100 * $pitch, $pitch)}]
    }
    add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
        -offset [expr {fmod($core_bottom + $m8_offset - $bottom + 100 * $m8_pitch, $m8_pitch)}]
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Stacks from M5 to M8 whose M7 pad falls on or beside a reserved stripe are
# taken out, since the chip's wires own those tracks. The straps stay joined
# by their other stacks. A stack is its vias and its M6 and M7 pads, found by
# their common centre; a strap whose centre falls there stays.
set spacing [$m7 getPitch]
set crowded {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            foreach box $reserved {
                lassign $box left bottom right top
                if {[$sbox xMax] > $left - $spacing && [$sbox xMin] < $right + $spacing} {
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
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {M6 M7}} continue
            if {[dict exists $crowded [list [$sbox xCenter] [$sbox yCenter]]]} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "removed $removed shapes of [dict size $crowded] via stacks on or beside the reserved M7 stripes"

foreach box $reserved {
    odb::dbObstruction_create $block $m7 {*}$box
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
