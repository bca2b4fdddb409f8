# REFRESH_GAP resets to 3
# Bits 0 and 1 take their reset in the D logic and their clock gate opens in
# reset, so each D input becomes an OR of its present logic with the inverted
# core reset. The OR is an AO22 with both inputs of each pair joined.
set registers [lmap bit {0 1} {find_inst "u_registers.refresh_gap\[$bit\]\$_SDFF_PP0_"}]
set ::eco_ends [lmap register $registers {string cat [$register getName] /D}]
report_ends before

# copies of the core reset
# The reset register's QN is the inverted reset. Its inverter and the
# buffers behind it carry the reset itself.
set copies {}
set inverted {}
set front [list [[[find_inst {core_reset_n$_DFF_P_}] findITerm QN] getNet] 0]
while {[llength $front]} {
    set front [lassign $front net polarity]
    if {$polarity} {
        lappend copies $net
    } else {
        lappend inverted $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend front [$output getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]
            }
        }
    }
}

# the copy with a pin nearest the registers
lassign [centre [lindex $registers 0]] x y
set best ""
foreach net $copies {
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set reset $net
            set near [$iterm getInst]
        }
    }
}
puts [format "core reset copy %s, %d copies, %d inverted, %.1f um from the registers" [$reset getName] \
    [llength $copies] [llength $inverted] $best]

set inverter [take_spare inv1 [concat $registers [list $near]]]
connect $inverter [list A [$reset getName] Y eco_core_reset]

foreach register $registers bit {0 1} {
    set logic [[$register findITerm D] getNet]
    set gate [take_spare mux [list $register [driver $logic] $inverter]]
    connect $gate [list A1 [$logic getName] A2 [$logic getName] B1 eco_core_reset B2 eco_core_reset \
        Y eco_refresh_gap_$bit]
    connect $register [list D eco_refresh_gap_$bit]
}
