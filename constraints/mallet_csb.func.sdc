source constraints/csb_period.tcl
set clk_period $func_clk_period
set ring_period $func_ring_period
source constraints/csb_clocks.tcl

# The scan multiplexers pass functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# event links
set inputs [get_ports {enq*_valid enq*_queue[*] enq*_delta[*] deq*_valid deq*_queue[*] deq*_delta[*]}]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core_min -min 0 $inputs
set outputs [get_ports {enq*_credit enq*_ready deq*_credit deq*_ready}]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core_min -min 0 $outputs

# update flits
set outputs [get_ports {upd*_valid upd*_flit[*]}]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core_min -min 0 $outputs

# core reset
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core_min -min 0 [get_ports rst_n]

# register ring
set inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 1600 $inputs
set_input_delay {*}$ring_min -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 1600 $outputs
set_output_delay {*}$ring_min -min 0 $outputs

# scan, the ring chains are bits 13, 27, 41 and 55 (banks), 63 (broadcaster) and 79 (top)
set ring_chains {13 27 41 55 63 79}
for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain in $ring_chains} {
        set clock $ring
        set clock_min $ring_min
        set budget 1600
    } else {
        set clock $core
        set clock_min $core_min
        set budget $scan_core_outside
    }
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock_min -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock_min -min 0 [get_ports "scan_out\[$chain\]"]
}
