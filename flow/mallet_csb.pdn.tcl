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
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: via stacks from the M9 straps down to the M6 supply pins.
define_pdn_grid -name partitions -macro -cells {csb_bank csb_bcast} -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
