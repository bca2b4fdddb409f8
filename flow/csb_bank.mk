# Threads of the layout tool, pinned so that a run repeats exactly: 8 for
# the larger partition.
THREADS = 8

# floorplan
export FLOORPLAN_TCL = flow/floorplan.tcl
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 0.54
# The outline stays that of release 1.1, which the top's floorplan holds.
export CORE_WIDTH = 132.408
export CORE_HEIGHT = 66.420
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

# placement, with the scan snake cut into bands at the macros and a strip kept
# clear in front of their pin edges
export PLACE_DENSITY = 0.62
export SCAN_BAND_MACROS = fakeregfile_*
export PIN_STRIP_MACROS = fakeregfile_*
export PIN_STRIP_WIDTH = 3.0

# Setup repair aims 35 ps over the clock. At 833 ps an aim of 20 ps left the
# lanes' level loops and the input ports under the release margin after the
# global route. Hold repair may spend setup down to 20 ps, the release margin
# and 5 ps for the extraction: the input ports carry both the worst setup and
# the worst hold paths, since their registers are clocked about 30 ps before
# the mean arrival at the slow corner and after it at the fast one.
export SETUP_SLACK_MARGIN = 35
export HOLD_SETUP_MARGIN = 20

# picture, one colour for each module
export PICTURE_MODULES = lanes[0] lanes[1] lanes[2] lanes[3] sources u_profiles u_ring_station u_registers

# clock tree, with the register file macros on the register tree
export LEAF_MACROS = fakeregfile_*
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 6

# Hold is repaired once more on the routed extraction. The margin is the 5 ps
# that sign-off must show, 5 ps for the resistance of the vias, which the
# flow's extraction leaves out, and 2 ps for the registers that the flow and
# sign-off take as the mean clock arrival on their own extractions.
export ROUTED_HOLD_MARGIN = 12

# routing
# M6 is derated by 0.10 only. Over the register files M6 is the only free
# horizontal layer, and every net between the lanes west of the macros and the
# arbiter east of them crosses there; it holds no cell pins to reserve room
# for. The congestion map put the last tracks over at 0.25 and at 0.20 (7) in
# the gcells at the register files' edges in the middle third of their height;
# at 0.10 one track is left there.
export ROUTING_LAYER_ADJUSTMENT = 0.25
export TOP_LAYER_ADJUSTMENT = 0.10
