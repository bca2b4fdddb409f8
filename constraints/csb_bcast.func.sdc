source constraints/csb_period.tcl
set clk_period $func_clk_period
set ring_period $func_ring_period
source constraints/csb_clocks.tcl

# The scan multiplexers pass functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is registered at both ends, so the partition keeps 30% of the
# period on each side and the rest is outside (csb_period.tcl).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# With both corners loaded, as in the layout flow, one reference register
# must serve both corners and can stand several ps from the mean at either,
# while sign-off times one corner at a time. The flow then gives the register
# nearest the mean at the slow corner for maximum delays and the one nearest
# the mean at the fast corner for minimum delays.
set core_min $core
set ring_min $ring
if {[info commands corner_references] ne ""} {
    lassign [corner_references clk] core core_min
    lassign [corner_references ring_clk] ring ring_min
}

# level changes from the banks
set inputs [get_ports {chg*_valid chg*_queue[*] chg*_level[*]}]
set_input_delay {*}$core -max $partition_core_outside $inputs
set_input_delay {*}$core_min -min 0 $inputs
set_output_delay {*}$core -max $partition_core_outside [get_ports chg*_credit]
set_output_delay {*}$core_min -min 0 [get_ports chg*_credit]

# update flits
set outputs [get_ports {flit_valid flit_data[*] ready}]
set_output_delay {*}$core -max $partition_core_outside $outputs
set_output_delay {*}$core_min -min 0 $outputs

# core reset
set_input_delay {*}$core -max $partition_reset_outside [get_ports rst_n]
set_input_delay {*}$core_min -min 0 [get_ports rst_n]

# register ring
set inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max $partition_ring_outside $inputs
set_input_delay {*}$ring_min -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max $partition_ring_outside $outputs
set_output_delay {*}$ring_min -min 0 $outputs

# scan, chains 0 to 6 on clk and chain 7 on ring_clk
for {set chain 0} {$chain < 7} {incr chain} {
    set_input_delay {*}$core -max $scan_core_outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_min -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max $scan_core_outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_min -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring -max $partition_ring_outside [get_ports {scan_in[7]}]
set_input_delay {*}$ring_min -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $partition_ring_outside [get_ports {scan_out[7]}]
set_output_delay {*}$ring_min -min 0 [get_ports {scan_out[7]}]
