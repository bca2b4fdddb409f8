source flow/libs.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins
# of the block, which the top reaches with via stacks from M7. The straps are
# twice as dense as the platform default to keep the drop inside the block
# within its 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width [expr {[info exists ::env(PDN_M5_WIDTH)] ? $::env(PDN_M5_WIDTH) : 0.12}]
set m6_width [expr {[info exists ::env(PDN_M6_WIDTH)] ? $::env(PDN_M6_WIDTH) : 0.288}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply rails on M4, joined to the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
