# floorplan
export FLOORPLAN_TCL = flow/floorplan.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = flow/csb_bcast.macros.tcl
export IO_CONSTRAINTS = flow/csb_bcast.pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = flow/pdn.tcl
# The mirror macros draw their current through the straps above them, and
# the plain grid left 0.509% of drop on VDD there against a share of 0.5%.
export PDN_M5_WIDTH = 0.216
export PDN_M6_WIDTH = 0.576

# scan, chains 0 to 6 on clk and 7 on ring_clk
export SCAN_CORE_CHAINS = 0 1 2 3 4 5 6
export SCAN_RING_CHAINS = 7

# placement
export PLACE_DENSITY = 0.64
export SETUP_SLACK_MARGIN = 20

# picture, one colour for each module
export PICTURE_MODULES = port u_scanner u_packer u_framer u_station u_registers

# clock tree, with the register file macros on the register tree
export LEAF_MACROS = fakeregfile_*
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 6

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
