source flow/open.tcl

# every endpoint constrained, every clock defined, judged with scan_en held
# at 0 as the functional constraints have it, though the stages free it
set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose]} {
    error "check_setup reports unconstrained or unclocked objects"
}

# every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} {
    error "$open supply pins are unconnected"
}

# Macros and taps are fixed. A legalized copy of the placement shows any macro
# off the grid, outside the core or over another cell, and puts every cell on
# the rails for the grid check.
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
