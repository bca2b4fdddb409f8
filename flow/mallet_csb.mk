# Threads of the layout tool, pinned so that a run repeats exactly.
THREADS = 8

# floorplan
export FLOORPLAN_TCL = flow/mallet_csb.floorplan.tcl
export CORE_ASPECT_RATIO = 0.769
export CORE_MARGIN = 0.54
export TOP_STRIP = 10.8
export TOP_CHANNEL = 10.8
export TOP_SPINE = 10.8
export TOP_EAST_COLUMN = 10.8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_WIDTH = 4.096
export M7_RESERVED_PITCH = 12.288

# power grid, derived in the plan
export PDN_TCL = flow/mallet_csb.pdn.tcl
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.4
export PDN_M8_WIDTH = 0.608
export PDN_M8_PITCH = 3.24
export PDN_M9_WIDTH = 1.8
export PDN_M9_PITCH = 5.64

# scan, chains 64 to 78 on clk and 79 on ring_clk
export SCAN_CORE_CHAINS = 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78
export SCAN_RING_CHAINS = 79

# No spare group stands over a partition or in a gap of 12 um or less
# between two of them, where the channels and the spine carry the feeds.
export SPARE_CHANNEL_WIDTH = 12

# placement
export PLACE_DENSITY = 0.40
export KEEP_PORT_BUFFERS = 1
# Setup repair aims 30 ps over the clock, and hold repair may spend setup
# down to the release margin of 15 ps.
export SETUP_SLACK_MARGIN = 30
export HOLD_SETUP_MARGIN = 15

# picture, one colour for each partition and for the channels and flit
# stages of the top
export PICTURE_MODULES = u_bank0 u_bank1 u_bank2 u_bank3 u_bcast u_channel u_flit u_upd

# clock tree, with the partitions balanced by the tree builder on the clock
# latency of their views
export LEAF_MACROS =
export CTS_MAX_SKEW = 40
# Only the root nets of the tree take the double-spacing rule. With it on the
# upper levels as well, clock nets crossing the band overflowed single global
# routing cells by one track.
export CTS_NDR = root_only
export HOLD_SLACK_MARGIN = 6

# Hold is repaired once more on the routed extraction, with the partitions'
# margin: the 5 ps that sign-off must show and 5 ps for the resistance of the
# vias, which the flow's extraction leaves out.
export ROUTED_HOLD_MARGIN = 10

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
