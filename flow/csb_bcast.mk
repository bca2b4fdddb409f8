# Threads of the layout tool, pinned so that a run repeats exactly: 4 for
# the smaller partition, laid out beside the bank.
THREADS = 4

# floorplan
export FLOORPLAN_TCL = flow/floorplan.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.54
# The outline stays that of release 1.1, which the top's floorplan holds.
export CORE_WIDTH = 67.284
export CORE_HEIGHT = 67.500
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

# placement, with the scan snake cut into bands at the macros
export PLACE_DENSITY = 0.64
export SCAN_BAND_MACROS = fakeregfile_*

# Setup repair aims 35 ps over the clock. At 833 ps an aim of 20 ps left the
# lanes' level loops and the input ports under the release margin after the
# global route. Hold repair may spend setup down to 20 ps, the release margin
# and 5 ps for the extraction: the input ports carry both the worst setup and
# the worst hold paths, since their registers are clocked about 30 ps before
# the mean arrival at the slow corner and after it at the fast one.
export SETUP_SLACK_MARGIN = 35
export HOLD_SETUP_MARGIN = 20

# picture, one colour for each module
export PICTURE_MODULES = port u_scanner u_packer u_framer u_station u_registers

# clock tree, with the register file macros on the register tree
export LEAF_MACROS = fakeregfile_*
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export CTS_MAX_SKEW = 40
# The mirror macros' gates hang on a BUFx12f of their own beside the root,
# which brought the macro clocks from 17 ps after the registers' mean to 34
# to 47 ps ahead of it at SS, and the hold cells from 749 to 289. The first
# release run of release 1.2 (run 13) gave the macros' input paths 417 ps of
# setup or more at SS and their read data 172 ps of hold or more at FF, so
# the earlier clocks cost no repair there.
export MACRO_CLOCK_DRIVER = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 6

# Hold is repaired once more on the routed extraction. The margin is the 5 ps
# that sign-off must show, 5 ps for the resistance of the vias, which the
# flow's extraction leaves out, and 2 ps for the registers that the flow and
# sign-off take as the mean clock arrival on their own extractions.
export ROUTED_HOLD_MARGIN = 12

# routing
# M6 is derated by 0.10 only, as in the bank: over a register file it is the
# only free horizontal layer and holds no cell pins. The last track over sat
# in the top row of gcells at the pin edge of the north-east register file,
# where the flit outputs' pins stand on M5 over the macro and their nets meet
# the macro's own pin nets. A strip kept clear in front of the pin edges, as
# in the bank, moved the congestion to the strips' ends (7 tracks over).
export ROUTING_LAYER_ADJUSTMENT = 0.25
export TOP_LAYER_ADJUSTMENT = 0.10
