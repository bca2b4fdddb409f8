# floorplan
export FLOORPLAN_TCL = flow/floorplan.tcl
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = flow/csb_bank.macros.tcl
export IO_CONSTRAINTS = flow/csb_bank.pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = flow/pdn.tcl
# The top feeds each bank through via stacks onto these M6 straps, its supply
# pins. At 0.288 um the top's drop reached 2.27% at the banks against a share
# of 2.0%.
export PDN_M6_WIDTH = 0.576

# scan, chains 0 to 12 on clk and 13 on ring_clk
export SCAN_CORE_CHAINS = 0 1 2 3 4 5 6 7 8 9 10 11 12
export SCAN_RING_CHAINS = 13

# placement
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 20

# picture, one colour for each module
export PICTURE_MODULES = lanes[0] lanes[1] lanes[2] lanes[3] sources u_profiles u_ring_station u_registers

# clock tree, with the register file macros on the register tree
export LEAF_MACROS = fakeregfile_*
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 6

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
