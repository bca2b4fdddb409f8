# floorplan
export FLOORPLAN_TCL = flow/mallet_csb.floorplan.tcl
export CORE_ASPECT_RATIO = 0.769
export CORE_MARGIN = 0.54
export TOP_STRIP = 10.8
export TOP_CHANNEL = 6.48
export TOP_SPINE = 10.8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_WIDTH = 4.096
export M7_RESERVED_PITCH = 12.288

# power grid
export PDN_TCL = flow/mallet_csb.pdn.tcl

# scan, chains 64 to 78 on clk and 79 on ring_clk
export SCAN_CORE_CHAINS = 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78
export SCAN_RING_CHAINS = 79

# placement
export PLACE_DENSITY = 0.40
export SETUP_SLACK_MARGIN = 0
