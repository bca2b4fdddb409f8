LEVEL ?= csb_bank

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(firstword \
    $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))))) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
SLOW_LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
export LIB_FILES = $(SLOW_LIB_FILES)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export CTS_BUFFER = BUFx12f_ASAP7_75t_L
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Flip-flops are DFFHQNx1 to x3 only, the cells with a scan twin. Sequential
# cells come from the LVT library alone, so registers and clock gates are LVT.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR*

# Synthesis maps to LVT alone, the first lever on every path. The layout's
# timing repair may then take SLVT where LVT does not suffice, and the hold
# repairs take slower flavours.
export SYNTH_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL

# Delay cells that only the hold repairs may take.
export HOLD_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

include flow/spares.mk
include flow/station.mk
include flow/full_load.mk

# design
RTL_SHARED = rtl/csb_ring_station.v rtl/csb_sync.v rtl/csb_clock_gate.v
RTL_csb_bank = $(sort $(wildcard rtl/csb_bank*.v)) $(RTL_SHARED) rtl/csb_sram_128x64.v
RTL_csb_bcast = $(sort $(wildcard rtl/csb_bcast*.v)) $(RTL_SHARED) rtl/csb_sram_64x64.v
RTL_mallet_csb = rtl/mallet_csb.v $(sort $(wildcard rtl/csb_top_*.v)) $(RTL_SHARED)
RTL = $(RTL_$(LEVEL))

# The top takes its partitions as the LEF and timing views of their routed
# databases.
PARTITIONS_mallet_csb = csb_bank csb_bcast
PARTITIONS = $(PARTITIONS_$(LEVEL))
PARTITION_VIEWS = $(foreach part,$(PARTITIONS),$(foreach corner,slow fast typical,build/$(part)/$(part)_$(corner).lib) build/$(part)/$(part).lef)
ADDITIONAL_LIBS += $(filter %_slow.lib,$(PARTITION_VIEWS))
ADDITIONAL_LEFS += $(filter %.lef,$(PARTITION_VIEWS))

# From the clock tree on, the slow and the fast corner are loaded together.
CORNERS = slow fast
export SLOW_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(filter %_slow.lib,$(PARTITION_VIEWS))
export FAST_LIBS = $(FAST_LIB_FILES) $(MACRO_LIBS) $(filter %_fast.lib,$(PARTITION_VIEWS))
export TYPICAL_LIBS = $(TYPICAL_LIB_FILES) $(MACRO_LIBS) $(filter %_typical.lib,$(PARTITION_VIEWS))

BUILD = build/$(LEVEL)
ECO = build/eco
ECO_SRC = $(ECO)/src
export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
export SDC_FILE = constraints/$(LEVEL).func.sdc
SDC = $(SDC_FILE) constraints/csb_clocks.tcl constraints/csb_period.tcl

# A level's own make runs with none of the calling level's settings in its
# environment. The make files export their settings, and a partition built
# from the top took the top's port holds and clock rules otherwise.
LEVEL_MAKE = env -i PATH="$$PATH" HOME="$$HOME" TERM="$$TERM" MAKEFLAGS="$$MAKEFLAGS" $(MAKE)

include flow/$(LEVEL).mk
include tools/tools.mk

# A stage runs again only when the content of one of its inputs or settings
# changes. Each stamp holds a sum over them and is rewritten only when the sum
# moves, so make compares the stage's result with the stamp's time.
KIT = $(LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LIBS) $(DONT_USE_CELLS) $(SYNTH_DONT_USE) $(HOLD_CELLS)
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS_DIR)
	@{ sha1sum $(sort $(filter-out FORCE,$^)); echo '$(KIT)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/libs.tcl flow/$(LEVEL).mk tools/tools.mk $(LAYOUT_SETUP) $(SDC) $(PARTITION_VIEWS)

$(BUILD)/synth.stamp: $(RTL) $(SDC) tools/synth.tcl $(PARTITION_VIEWS) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(LEVEL) $(BUILD) $(RTL) 2>&1 | tee $(LOGS)/synth.log

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(FLOORPLAN_TCL) flow/pins.tcl $(MACRO_PLACEMENT_TCL) $(IO_CONSTRAINTS) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT) $(FLOORPLAN_TCL) 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb $(PDN_TCL) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(LAYOUT) $(PDN_TCL) 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/scan.stamp: $(BUILD)/pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(LAYOUT) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/spares.stamp: $(BUILD)/scan.odb flow/spares.tcl flow/spares.mk $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/spares.odb $(BUILD)/spares.def &: $(BUILD)/spares.stamp
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOGS)/spares.log

$(BUILD)/gplace.stamp: $(BUILD)/spares.odb flow/gplace.tcl flow/open.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/gplace.odb $(BUILD)/gplace.v &: $(BUILD)/gplace.stamp
	PREVIOUS_STAGE=spares $(LAYOUT) flow/gplace.tcl 2>&1 | tee $(LOGS)/gplace.log

$(BUILD)/place.stamp: $(BUILD)/gplace.odb flow/place.tcl flow/open.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.stamp
	PREVIOUS_STAGE=gplace $(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/cts.stamp: $(BUILD)/place.odb flow/cts.tcl flow/open.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	CORNERS="$(CORNERS)" PREVIOUS_STAGE=place $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/grt.stamp: $(BUILD)/cts.odb flow/grt.tcl flow/recover.tcl $(LAYOUT_TRIAL) flow/open.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	CORNERS="$(CORNERS)" PREVIOUS_STAGE=cts $(LAYOUT) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

$(BUILD)/route.stamp: $(BUILD)/grt.odb flow/route.tcl flow/open.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.stamp
	CORNERS="$(CORNERS)" PREVIOUS_STAGE=grt $(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

$(BUILD)/final.stamp: $(BUILD)/route.odb flow/final.tcl flow/mend_hold.tcl flow/incremental.tcl $(LAYOUT_TRIAL) flow/open.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef &: $(BUILD)/final.stamp
	CORNERS="$(CORNERS)" PREVIOUS_STAGE=route $(LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# The layout merged with the cells' and partitions' own layouts. The register
# file macros have none and stay empty cells.
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS = $(foreach part,$(PARTITIONS),build/$(part)/final.gds)
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py $(PARTITION_GDS)
	klayout -zz -rd design=$(BUILD)/final.def -rd output=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(realpath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
	    -rd layouts="$(CELL_GDS) $(PARTITION_GDS)" \
	    -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log

# ECO of the routed top, read from the final database and its parasitics.
# Its GDS is streamed like the final one.
ifeq ($(LEVEL),mallet_csb)
$(BUILD)/eco.stamp: $(BUILD)/final.odb $(BUILD)/final.spef flow/eco.tcl flow/incremental.tcl flow/open.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.spef &: $(BUILD)/eco.stamp
	CORNERS="$(CORNERS)" PREVIOUS_STAGE=final $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
$(BUILD)/eco.gds: $(BUILD)/eco.def flow/gds.py $(PARTITION_GDS)
	klayout -zz -rd design=$(BUILD)/eco.def -rd output=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(realpath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
	    -rd layouts="$(CELL_GDS) $(PARTITION_GDS)" \
	    -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(LOGS)/eco_gds.log

eco: $(BUILD)/eco.odb
eco-gds: $(BUILD)/eco.gds

.PHONY: eco eco-gds
endif

# The partitions' own make builds their views and layouts. An error or a
# stop in there must leave the views of the last good run in place.
build/%/final.gds: FORCE
	$(LEVEL_MAKE) LEVEL=$* gds

build/%_slow.lib build/%_fast.lib build/%_typical.lib build/%.lef: FORCE
	$(LEVEL_MAKE) LEVEL=$(word 1,$(subst /, ,$*)) abstract

# The partitions' hand-off views are written by their own hand-off, ahead of
# the top's, which only reads them.
build/handoff/%.lib build/handoff/%.lef: ;

.PRECIOUS: $(PARTITION_VIEWS) $(PARTITION_GDS)

# Timing views of a routed level, one corner a session, and its LEF, from its
# last stage (the ECO at the top). The views are written without the driving
# cells, which would count the slow library's buffer into every arc, and with
# the exceptions that the level keeps for its views alone.
VIEWS_STAGE = $(if $(filter mallet_csb,$(LEVEL)),eco,final)
VIEWS_SDC = $(wildcard constraints/$(LEVEL).views.sdc)

$(BUILD)/abstract.sdc: $(SDC) $(VIEWS_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_FILE) > $@
	$(if $(VIEWS_SDC),cat $(VIEWS_SDC) >> $@)

define write_view
	CORNERS=$(1) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(2) $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/$(3)_$(1).log
endef

$(BUILD)/views.stamp: $(BUILD)/$(VIEWS_STAGE).odb $(BUILD)/$(VIEWS_STAGE).spef $(BUILD)/abstract.sdc $(SDC) \
    flow/abstract.tcl flow/libs.tcl $(PARTITION_VIEWS) FORCE
	$(stamp)
$(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL).lef &: $(BUILD)/views.stamp
	$(call write_view,slow,$(BUILD),abstract)
$(BUILD)/$(LEVEL)_fast.lib: $(BUILD)/views.stamp
	$(call write_view,fast,$(BUILD),abstract)
$(BUILD)/$(LEVEL)_typical.lib: $(BUILD)/views.stamp
	$(call write_view,typical,$(BUILD),abstract)

# Pictures come from the DEF of a stage, since OpenROAD draws them and can't
# read the layout tool's database.
PICTURE_STAGE ?= final
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
doc/images/$(LEVEL).png: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl flow/$(LEVEL).mk
	@mkdir -p $(@D) $(LOGS)
	PICTURE=$@ PICTURE_STAGE=$(PICTURE_STAGE) $(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
spares: $(BUILD)/spares.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: doc/images/$(LEVEL).png

# The spare cells of every level's layout, with their places and the ones in
# use.
SPARE_TABLE ?= build/spare_cells.rst
spare-table:
	python3 scripts/spare_cells.py $(addprefix --lef ,$(SC_LEF)) -o $(SPARE_TABLE) \
	    csb_bank=build/csb_bank/final.def csb_bcast=build/csb_bcast/final.def mallet_csb=build/mallet_csb/eco.def
abstract views: $(foreach corner,slow fast typical,$(BUILD)/$(LEVEL)_$(corner).lib) $(BUILD)/$(LEVEL).lef

# CI runs the bank through global placement and fails on a warning of
# synthesis or of the constraints, an unconstrained endpoint, an illegal macro
# or tap, or an unconnected supply, then proves the netlist equal to the RTL.
ci:
	scripts/ci.sh

# The bank is laid out in a folder of its own, so that a full build in
# build/csb_bank is left as it is.
CI_FLOW = LEVEL=csb_bank BUILD=build/ci/csb_bank

ci-flow:
	$(LEVEL_MAKE) $(CI_FLOW) gplace
	$(LEVEL_MAKE) $(CI_FLOW) check-gplace
	$(LEVEL_MAKE) $(CI_FLOW) equivalence

check-gplace: $(BUILD)/gplace.odb
	PREVIOUS_STAGE=gplace $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/checks.log
	$(CHECK_LOGS) $(LOGS)/synth.log $(LOGS)/floorplan.log $(LOGS)/pdn.log \
	    $(LOGS)/scan.log $(LOGS)/spares.log $(LOGS)/gplace.log $(LOGS)/checks.log

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: spare-table synth floorplan pdn scan spares gplace place cts grt route final finish gds picture abstract views ci-flow check-gplace clean FORCE

# Scan chains of the level's netlist are shifted in simulation. A copy with
# chains cut and inverted on purpose must then fail on exactly those chains.
SCAN_STAGE ?= place
SCAN_NETLISTS =
SCAN_NETLIST_ARGS = $(addprefix --netlist ,$(filter $(LEVEL)=% $(addsuffix =%,$(PARTITIONS)),$(SCAN_NETLISTS)))
SCAN_WORK = $(if $(SCAN_NETLISTS),$(ECO)/$(LEVEL),$(BUILD))
scan-check: $(BUILD)/$(SCAN_STAGE).odb
	scripts/scan_shift.py $(LEVEL) --stage $(SCAN_STAGE) --build $(dir $(BUILD)) $(SCAN_NETLIST_ARGS) --work $(SCAN_WORK)/scan_shift
	scripts/scan_shift.py $(LEVEL) --stage $(SCAN_STAGE) --build $(dir $(BUILD)) $(SCAN_NETLIST_ARGS) \
	    --case tests/cases/scan_shift_bad.txt --work $(SCAN_WORK)/scan_shift_bad

# No control output of the top may be unknown after both resets, in the RTL
# and in a copy in which one register lost its reset. RESET_STAGE=place adds
# the netlists of that stage.
RESET_SOURCES = $(sort $(RTL_csb_bank) $(RTL_csb_bcast) $(RTL_mallet_csb))
RESET_RTL =
RESET_NETLISTS =
RESET_WORK = $(if $(RESET_RTL),$(ECO)/mallet_csb,build/mallet_csb)
RESET_INPUTS = $(if $(RESET_RTL),$(addprefix $(ECO_SRC)/,$(RESET_SOURCES)),$(RESET_SOURCES))

reset-check: $(if $(RESET_RTL),$(ECO_SRC)/applied)
	scripts/reset_xcheck.py $(RESET_INPUTS) --work $(RESET_WORK)/reset_xcheck
	scripts/reset_xcheck.py $(RESET_INPUTS) --case tests/cases/reset_xcheck_bad.txt --work $(RESET_WORK)/reset_xcheck_bad
	$(if $(RESET_STAGE),scripts/reset_xcheck.py --netlist $(RESET_STAGE) $(addprefix --file ,$(RESET_NETLISTS)) \
	    --work $(RESET_WORK)/reset_xcheck_$(RESET_STAGE))

.PHONY: scan-check reset-check

# Flat timing, clock arrival at port and partition registers, SLVT share,
# summed static drop, and latency and staleness from the sign-off runs. The
# flat session links the netlists of every level, so it gets the kit's views
# without those of the partitions.
MEASURE_DIR = build/measure
FLAT_TIMING = $(LAYOUT) scripts/flat_timing.tcl
FLAT_VIEWS = SLOW_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIB_FILES) $(MACRO_LIBS)" \
    ADDITIONAL_LEFS="$(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LEFS))"


measure:
	@mkdir -p $(MEASURE_DIR)
	@failed=0; \
	$(FLAT_VIEWS) scripts/flat_timing.py $(MEASURE_DIR) --signoff build/signoff/mallet_csb/timing --run '$(FLAT_TIMING)' \
	    | tee $(MEASURE_DIR)/flat_timing.log || failed=1; \
	scripts/clock_arrival.py $(MEASURE_DIR)/clock_arrivals_slow.tsv $(MEASURE_DIR)/clock_arrivals_fast.tsv \
	    | tee $(MEASURE_DIR)/clock_arrival.log || failed=1; \
	scripts/slvt_share.py | tee $(MEASURE_DIR)/slvt_share.log || failed=1; \
	scripts/ir_sum.py | tee $(MEASURE_DIR)/ir_sum.log || failed=1; \
	scripts/bench_figures.py | tee $(MEASURE_DIR)/bench_figures.log || failed=1; \
	exit $$failed

# Each measurement must fail on its bad case, with every failure that the
# case lists in its .expected file.
define measure_case
	@if $(2) > $(MEASURE_DIR)/cases/$(1).log 2>&1; then \
	    cat $(MEASURE_DIR)/cases/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@while read -r name; do \
	    grep -q "^FAIL $$name:" $(MEASURE_DIR)/cases/$(1).log || { echo "$(1): did not fail $$name"; exit 1; }; \
	done < tests/cases/$(1).expected
	@echo "$(1): failed as expected"
endef

measure-cases:
	@mkdir -p $(MEASURE_DIR)/cases
	$(call measure_case,flat_timing_bad,EXTRA_SDC=tests/cases/flat_timing_bad.sdc $(FLAT_VIEWS) scripts/flat_timing.py $(MEASURE_DIR)/cases/flat_timing_bad \
	    --signoff build/signoff/mallet_csb/timing --run '$(FLAT_TIMING)')
	$(call measure_case,clock_arrival_bad,scripts/clock_arrival.py tests/cases/clock_arrival_bad.tsv)
	$(call measure_case,slvt_share_bad,scripts/slvt_share.py --build tests/cases/slvt_share_bad)
	$(call measure_case,ir_sum_bad,scripts/ir_sum.py --signoff tests/cases/ir_sum_bad)
	$(call measure_case,bench_figures_bad,scripts/bench_figures.py --signoff tests/cases/bench_figures_bad)

.PHONY: measure measure-cases

# Setup at the slow corner in mode func of release 1.3's routed layouts,
# against the constraints of this tree, by path group, unit and stage. The
# layouts, their sign-off parasitics and the partitions' views come from
# the build folder of that release (GAP_FROM). The bank is also timed at the
# sign-off's 941 ps, where it must match that sign-off run.
GAP_FROM ?= build
GAP_DIR = build/gap
GAP_TABLE = scripts/gap_table.py --run '$(LAYOUT) scripts/gap_table.tcl'
GAP_KIT = SLOW_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS)"
GAP_VIEWS = $(GAP_FROM)/csb_bank/csb_bank_slow.lib $(GAP_FROM)/eco/csb_bcast/csb_bcast_slow.lib
GAP_csb_bank = --layout $(GAP_FROM)/csb_bank/final.odb --spef $(GAP_FROM)/signoff/csb_bank/parasitics/SS.spef
GAP_csb_bcast = --layout $(GAP_FROM)/eco/csb_bcast/metal.odb --spef $(GAP_FROM)/signoff/csb_bcast_eco/parasitics/SS.spef
GAP_mallet_csb = --layout $(GAP_FROM)/eco/mallet_csb/metal.odb --spef $(GAP_FROM)/signoff/mallet_csb_eco/parasitics/SS.spef

gap-table:
	@mkdir -p $(GAP_DIR)
	@failed=0; \
	$(GAP_KIT) $(GAP_TABLE) csb_bank $(GAP_csb_bank) --work $(GAP_DIR)/csb_bank || failed=1; \
	$(GAP_KIT) $(GAP_TABLE) csb_bcast $(GAP_csb_bcast) --work $(GAP_DIR)/csb_bcast || failed=1; \
	SLOW_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS) $(GAP_VIEWS)" $(GAP_TABLE) mallet_csb $(GAP_mallet_csb) \
	    --work $(GAP_DIR)/mallet_csb || failed=1; \
	$(GAP_KIT) $(GAP_TABLE) csb_bank $(GAP_csb_bank) --work $(GAP_DIR)/csb_bank_941 --period 941 \
	    --signoff $(GAP_FROM)/signoff/csb_bank || failed=1; \
	exit $$failed

# A timing table that lacks its stage rows must fail, not give empty tables.
gap-cases:
	@mkdir -p $(MEASURE_DIR)/cases
	$(call measure_case,gap_table_bad,scripts/gap_table.py csb_bank --timing tests/cases/gap_table_bad.tsv \
	    --work $(MEASURE_DIR)/cases/gap_table_bad)

.PHONY: gap-table gap-cases

# The masks of a metal-only change: the layers of a level's ECO layout that
# differ from the layout it was laid into, which must be metal and via layers
# alone. The comparison must fail on a copy of the layout with one cell moved,
# on every base layer that the case lists.
MASKS = build/masks

masks:
	@mkdir -p $(MASKS)/cases $(MEASURE_DIR)/cases
	python3 scripts/gds_layers.py -o $(MASKS)/$(LEVEL).rst $(BUILD)/$(ECO_FROM_$(LEVEL)).gds $(ECO)/$(LEVEL)/metal.gds \
	    | tee $(MASKS)/$(LEVEL).log
	python3 scripts/gds_layers.py --move-one-cell build/csb_bcast/final.gds $(MASKS)/cases/moved.gds
	$(call measure_case,gds_layers_bad,python3 scripts/gds_layers.py build/csb_bcast/final.gds $(MASKS)/cases/moved.gds)

.PHONY: masks

# Every level to GDS and views, the sign-off command at every
# level (partitions first, since the top's run needs their passing runs), the
# own checks on the final netlists, and the hand-off views. A failure of one
# step does not stop the others, and the target fails if any step failed.
LEVELS = csb_bank csb_bcast mallet_csb

# The partitions are laid out side by side, each on the threads that its make
# file pins, and their sign-off runs too, each in its own folder. The top's
# run follows them, since it takes each partition's power and verdict from its
# run. A release run records with SIGNOFF_ARGS=--record, and its release bars
# follow on the same databases in runs of their own (signoff run
# signoff/LEVEL.toml --release --out build/signoff_release/LEVEL), since the
# command refuses to record and judge release bars in one run.
SIGNOFF_ARGS =
SIGNOFF_JOBS = 7
SIGNOFF_JOBS_TOP = 14

partitions:
	@status=0; pids=; \
	for level in $(PARTITIONS_mallet_csb); do $(LEVEL_MAKE) LEVEL=$$level gds abstract & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

signoff:
	$(LEVEL_MAKE) partitions
	$(LEVEL_MAKE) LEVEL=mallet_csb views eco-gds
	scripts/bump_sources.py build/mallet_csb/eco.def signoff/mallet_csb.power.toml
	@mkdir -p build/signoff; status=0; pids=; \
	for level in $(PARTITIONS_mallet_csb); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	signoff run signoff/mallet_csb.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_ARGS) > build/signoff/mallet_csb.log 2>&1 || status=1; \
	for level in $(LEVELS); do tail -n 1 build/signoff/$$level.log; done; \
	for level in $(LEVELS); do $(LEVEL_MAKE) LEVEL=$$level SCAN_STAGE=final scan-check || status=1; done; \
	$(LEVEL_MAKE) RESET_STAGE=final reset-check || status=1; \
	$(LEVEL_MAKE) period-check || status=1; \
	$(LEVEL_MAKE) release-rtl || status=1; \
	$(LEVEL_MAKE) station-check || status=1; \
	$(LEVEL_MAKE) full-load || status=1; \
	$(LEVEL_MAKE) top-pins || status=1; \
	$(LEVEL_MAKE) floorplan-check || status=1; \
	$(LEVEL_MAKE) measure || status=1; \
	$(LEVEL_MAKE) measure-cases || status=1; \
	$(LEVEL_MAKE) spare-table || status=1; \
	$(LEVEL_MAKE) handoff || status=1; \
	$(LEVEL_MAKE) LEVEL=csb_bank picture || status=1; \
	$(LEVEL_MAKE) LEVEL=csb_bcast picture || status=1; \
	$(LEVEL_MAKE) LEVEL=mallet_csb PICTURE_STAGE=eco picture || status=1; \
	exit $$status

# The RTL against release 1.4's, file by file, with the files that release 1.5
# changes named, and its bad case: a copy with REFRESH_GAP resetting to release
# 1.2's value, in a file that release 1.5 leaves alone.
release-rtl:
	@mkdir -p $(MEASURE_DIR)/cases/release_rtl_bad
	python3 scripts/release_rtl.py
	cp rtl/*.v $(MEASURE_DIR)/cases/release_rtl_bad/
	sed -i "s/refresh_gap <= 8'd3;/refresh_gap <= 8'd0;/" $(MEASURE_DIR)/cases/release_rtl_bad/csb_bcast_registers.v
	$(call measure_case,release_rtl_bad,python3 scripts/release_rtl.py --rtl $(MEASURE_DIR)/cases/release_rtl_bad)

.PHONY: release-rtl

# The partitions' floorplans on release 1.3's outlines, with their starting
# utilization, from the globally placed layouts.
floorplan-check:
	@status=0; \
	for level in $(PARTITIONS_mallet_csb); do \
	    python3 scripts/check_floorplan.py $$level build/$$level/gplace.def flow/$$level.mk || status=1; \
	done; \
	exit $$status

.PHONY: floorplan-check

# The top's LEF pins and outline against release 1.3's, since the chip takes
# the new views in place, and the bad case: a copy with one pin moved.
TOP_LEF = build/mallet_csb/mallet_csb.lef
top-pins: $(TOP_LEF)
	@mkdir -p $(MEASURE_DIR)/cases
	python3 scripts/lef_pins.py $(TOP_LEF) tests/release_1_3_pins_mallet_csb.txt | tee $(MEASURE_DIR)/top_pins.log
	python3 scripts/lef_pins.py $(TOP_LEF) --shift-pin enq0_valid $(MEASURE_DIR)/cases/top_pins_bad.lef
	$(call measure_case,top_pins_bad,python3 scripts/lef_pins.py $(MEASURE_DIR)/cases/top_pins_bad.lef tests/release_1_3_pins_mallet_csb.txt)

.PHONY: top-pins

# The periods of the design files against the period file, and the check's
# bad case, whose limits and design file give release 1.3's period.
period:
	python3 scripts/period.py

period-check:
	@mkdir -p $(MEASURE_DIR)/cases
	python3 scripts/period.py --check
	$(call measure_case,period_bad,python3 scripts/period.py --check --root tests/cases/period_bad)

.PHONY: partitions period period-check

# Views a chip team takes for each level, in build/handoff/<level>, as the
# manifest there lists them. They are written from the databases as they
# stand in HANDOFF_FROM/<level> and from the sign-off runs in
# HANDOFF_FROM/signoff, so a missing or empty one stops the hand-off and no
# stage of the flow is started. Liberty, LEF and SDC are written again,
# everything else is copied. The files of each level must then time to the
# slack of its sign-off run, and the check of that must fail on its bad case.
HANDOFF = build/handoff
HANDOFF_FROM = build
HANDOFF_SIGNOFF = $(HANDOFF_FROM)/signoff
HANDOFF_DIR = $(HANDOFF)/$(LEVEL)
HANDOFF_RUN = $(LEVEL)
HANDOFF_PARTITION_GDS = $(foreach part,$(PARTITIONS),$(HANDOFF_FROM)/$(part)/final.gds)

HANDOFF_RELEASE = These files are those of release 1.4, the 1.2 GHz grade, laid out from its sources.

handoff:
	@status=0; \
	for level in $(LEVELS); do \
	    $(LEVEL_MAKE) LEVEL=$$level BUILD=$(HANDOFF_FROM)/$$level handoff-level || status=1; \
	done; \
	$(LEVEL_MAKE) LEVEL=csb_bank handoff-cases || status=1; \
	exit $$status

define handoff_stamp
	@mkdir -p $(@D) $(LOGS)
	@missing=$$(for file in $(1); do [ -s $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "hand-off of $(LEVEL): missing or empty:" $$missing; exit 1; fi
	@{ sha1sum $(sort $(1)); echo '$(KIT)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The top's views are written on the partitions' views of the hand-off.
handoff_libs = $(foreach part,$(PARTITIONS),$(HANDOFF)/$(part)/$(part)_$(1).lib)
HANDOFF_VIEWS = $(foreach corner,slow fast typical,$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/$(LEVEL).lef
$(HANDOFF_VIEWS): SLOW_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(call handoff_libs,slow)
$(HANDOFF_VIEWS): FAST_LIBS = $(FAST_LIB_FILES) $(MACRO_LIBS) $(call handoff_libs,fast)
$(HANDOFF_VIEWS): TYPICAL_LIBS = $(TYPICAL_LIB_FILES) $(MACRO_LIBS) $(call handoff_libs,typical)

$(BUILD)/handoff_views.stamp: $(BUILD)/abstract.sdc FORCE
	$(call handoff_stamp,$(BUILD)/$(VIEWS_STAGE).odb $(BUILD)/$(VIEWS_STAGE).spef $(BUILD)/abstract.sdc $(SDC) \
	    flow/abstract.tcl flow/libs.tcl $(foreach corner,slow fast typical,$(call handoff_libs,$(corner))))
$(HANDOFF_DIR)/$(LEVEL)_slow.lib $(HANDOFF_DIR)/$(LEVEL).lef &: $(BUILD)/handoff_views.stamp
	$(call write_view,slow,$(HANDOFF_DIR),handoff)
$(HANDOFF_DIR)/$(LEVEL)_fast.lib: $(BUILD)/handoff_views.stamp
	$(call write_view,fast,$(HANDOFF_DIR),handoff)
$(HANDOFF_DIR)/$(LEVEL)_typical.lib: $(BUILD)/handoff_views.stamp
	$(call write_view,typical,$(HANDOFF_DIR),handoff)

# The layout was merged by the gds or eco-gds step. One older than its DEF or
# than a partition's layout is stale. The parasitics are those that the
# sign-off run extracted and timed, which count the resistance of the vias,
# unlike the flow's own extraction. They are stale if older than the DEF.
HANDOFF_GDS = $(BUILD)/$(VIEWS_STAGE).gds
HANDOFF_PARASITICS = $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN)/parasitics
HANDOFF_COPIES = $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL)_slow.spef $(HANDOFF_DIR)/$(LEVEL)_fast.spef \
    $(HANDOFF_DIR)/pin_order.txt

$(BUILD)/handoff_files.stamp: FORCE
	@for file in $(BUILD)/$(VIEWS_STAGE).def $(HANDOFF_PARTITION_GDS); do \
	    if [ -e $$file ] && [ $$file -nt $(HANDOFF_GDS) ]; then echo "$(HANDOFF_GDS) is older than $$file"; exit 1; fi; \
	done
	@for file in $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef; do \
	    if [ -e $$file ] && [ $(BUILD)/$(VIEWS_STAGE).def -nt $$file ]; then echo "$$file is older than $(BUILD)/$(VIEWS_STAGE).def"; exit 1; fi; \
	done
	$(call handoff_stamp,$(HANDOFF_GDS) $(BUILD)/$(VIEWS_STAGE).v $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef \
	    $(BUILD)/pin_order.txt)
$(HANDOFF_COPIES) &: $(BUILD)/handoff_files.stamp
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD)/$(VIEWS_STAGE).v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_DIR)/$(LEVEL)_slow.spef
	cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_DIR)/$(LEVEL)_fast.spef
	cp $(BUILD)/pin_order.txt $(HANDOFF_DIR)/

# The constraints of each corner and mode, one self-contained file each. The
# port delays take in the clock's arrival at the register that the sign-off
# run counted each clock's budgets from at that corner. The sessions read the
# kit and the hand-off's own files, the partitions' views among them.
HANDOFF_SDCS = $(foreach corner,slow fast,$(foreach mode,func shift,$(HANDOFF_DIR)/constraints/$(LEVEL)_$(corner).$(mode).sdc))
HANDOFF_TIMING = $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN)/timing
HANDOFF_KIT = SLOW_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIB_FILES) $(MACRO_LIBS)" \
    ADDITIONAL_LEFS="$(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LEFS))"
HANDOFF_SDC_INPUTS = $(HANDOFF_COPIES) $(BUILD)/handoff_signoff.stamp $(SDC) constraints/$(LEVEL).shift.sdc \
    scripts/handoff_sdc.tcl $(foreach part,$(PARTITIONS),$(HANDOFF)/$(part)/$(part).lef)
handoff_sdc = $(HANDOFF_KIT) LEVEL=$(LEVEL) CORNER=$(1) HANDOFF=$(HANDOFF) PARTITIONS="$(PARTITIONS)" \
    SIGNOFF_TIMING=$(HANDOFF_TIMING) $(LAYOUT) scripts/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$(1).log

$(BUILD)/handoff_signoff.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_SIGNOFF)/$(HANDOFF_RUN)/report.json $(foreach mode,func shift,$(foreach corner,SS FF, \
	    $(addprefix $(HANDOFF_TIMING)/$(mode)/$(corner)/,effective.sdc setup.rpt hold.rpt))))
$(HANDOFF_DIR)/constraints/$(LEVEL)_slow.func.sdc $(HANDOFF_DIR)/constraints/$(LEVEL)_slow.shift.sdc &: \
    $(HANDOFF_SDC_INPUTS) $(call handoff_libs,slow)
	$(call handoff_sdc,slow)
$(HANDOFF_DIR)/constraints/$(LEVEL)_fast.func.sdc $(HANDOFF_DIR)/constraints/$(LEVEL)_fast.shift.sdc &: \
    $(HANDOFF_SDC_INPUTS) $(call handoff_libs,fast)
	$(call handoff_sdc,fast)

# The hand-off's own files must time to the sign-off run's worst slack of each
# mode, corner, check and path group.
HANDOFF_CHECK = $(BUILD)/handoff_timing
HANDOFF_TIMING_RUN = --signoff $(HANDOFF_SIGNOFF) --handoff $(HANDOFF) --run '$(LAYOUT) scripts/handoff_timing.tcl'

$(HANDOFF_CHECK)/handoff_timing.tsv: $(HANDOFF_SDCS) $(BUILD)/handoff_signoff.stamp scripts/handoff_timing.py scripts/handoff_timing.tcl \
    $(TIMER_SETUP)
	$(HANDOFF_KIT) scripts/handoff_timing.py $(LEVEL) --work $(@D) $(addprefix --partition ,$(PARTITIONS)) $(HANDOFF_TIMING_RUN) \
	    --signoff-run $(HANDOFF_RUN) \
	    2>&1 | tee $(LOGS)/handoff_timing.log

# The check must fail on the bank's hand-off read with one uncertainty
# changed, with every failure that the case lists.
handoff-cases:
	@mkdir -p $(MEASURE_DIR)/cases
	$(call measure_case,handoff_timing_bad,$(HANDOFF_KIT) scripts/handoff_timing.py csb_bank \
	    --work $(MEASURE_DIR)/cases/handoff_timing_bad --extra-sdc tests/cases/handoff_timing_bad.sdc $(HANDOFF_TIMING_RUN))

$(HANDOFF_DIR)/manifest.rst: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_CHECK)/handoff_timing.tsv \
    scripts/handoff_manifest.py
	scripts/handoff_manifest.py $(LEVEL) --stage $(VIEWS_STAGE) --build $(BUILD) --handoff $(HANDOFF) \
	    --signoff $(HANDOFF_SIGNOFF) --signoff-run $(HANDOFF_RUN) --release "$(HANDOFF_RELEASE)" \
	    --timing $(HANDOFF_CHECK)/handoff_timing.tsv \
	    $(addprefix --partition ,$(PARTITIONS)) $(addprefix --macro ,$(basename $(notdir $(MACRO_LIBS))))

# Files that an earlier hand-off left in constraints/, such as the project's
# SDC and the clocks they source, are removed.
handoff-level: $(HANDOFF_DIR)/manifest.rst
	@for file in $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_SDCS) $<; do \
	    [ -s $$file ] || { echo "hand-off of $(LEVEL): $$file is missing or empty"; exit 1; }; \
	done
	@rm -f $(filter-out $(HANDOFF_SDCS),$(wildcard $(HANDOFF_DIR)/constraints/*))
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

.PHONY: signoff handoff handoff-level handoff-cases

# A metal-only change of the broadcaster or the top, as release 1.3 was of
# release 1.2, takes its RTL and testbench as copies of rtl/ and tb/ with the
# patches in eco/ applied, so that the tree itself still builds the layout
# that the change is laid into.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/applied: $(wildcard rtl/*.v tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources

# The ECO of a level is laid into its routed database and writes only
# build/eco/<level>, under names of its own, since every stage of the top is
# keyed on the broadcaster's files in build/csb_bcast. The top's ECO reads the
# broadcaster's ECO views and layout, and flow/<level>.metal.tcl gives the
# edits of the change.
# The hand-off reads an ECO folder as its BUILD, and must not see these rules
# there, or its prerequisites would reach the flow's stages in that folder.
ifeq ($(BUILD),build/$(LEVEL))
ECO_FROM_csb_bcast = final
ECO_FROM_mallet_csb = eco
ECO_FROM = $(ECO_FROM_$(LEVEL))
ECO_BUILD = $(ECO)/$(LEVEL)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_PARTITION_VIEWS = $(subst build/csb_bcast/,$(ECO)/csb_bcast/,$(PARTITION_VIEWS))
ECO_PARTITION_GDS = $(subst build/csb_bcast/final.gds,$(ECO)/csb_bcast/metal.gds,$(PARTITION_GDS))
ECO_LIBS = SLOW_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS) $(filter %_slow.lib,$(ECO_PARTITION_VIEWS))" \
    FAST_LIBS="$(FAST_LIB_FILES) $(MACRO_LIBS) $(filter %_fast.lib,$(ECO_PARTITION_VIEWS))" \
    TYPICAL_LIBS="$(TYPICAL_LIB_FILES) $(MACRO_LIBS) $(filter %_typical.lib,$(ECO_PARTITION_VIEWS))"
ECO_COMMON = flow/libs.tcl flow/$(LEVEL).mk tools/tools.mk $(LAYOUT_SETUP) $(SDC) $(ECO_PARTITION_VIEWS)

$(ECO_RTL): $(ECO_SRC)/applied ;

# the patched RTL, synthesized as the layout's own
$(ECO_BUILD)/synth.stamp: $(ECO_RTL) $(SDC) tools/synth.tcl $(ECO_PARTITION_VIEWS) FORCE
	$(stamp)
$(ECO_BUILD)/synth.v: ADDITIONAL_LIBS = $(MACRO_LIBS) $(filter %_slow.lib,$(ECO_PARTITION_VIEWS))
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	$(SYNTHESIS) $(LEVEL) $(ECO_BUILD) $(ECO_RTL) 2>&1 | tee $(ECO_BUILD)/logs/synth.log

# The sign-off's frozen start is the DEF taken before the ECO. The pins stand
# as before the change, and so does their order.
$(ECO_BUILD)/start.def $(ECO_BUILD)/pin_order.txt &: $(BUILD)/$(ECO_FROM).def $(BUILD)/pin_order.txt
	@mkdir -p $(@D)
	cp $(BUILD)/$(ECO_FROM).def $(ECO_BUILD)/start.def
	cp $(BUILD)/pin_order.txt $(ECO_BUILD)/pin_order.txt

$(ECO_BUILD)/metal.stamp: $(BUILD)/$(ECO_FROM).odb $(BUILD)/$(ECO_FROM).spef $(ECO_BUILD)/start.def flow/metal.tcl \
    flow/$(LEVEL).metal.tcl flow/open.tcl flow/report.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_BUILD)/metal.odb $(ECO_BUILD)/metal.def $(ECO_BUILD)/metal.v $(ECO_BUILD)/metal.spef &: $(ECO_BUILD)/metal.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_LIBS) CORNERS="$(CORNERS)" PREVIOUS_STAGE=$(ECO_FROM) ECO_DIR=$(ECO_BUILD) ECO_EDITS=flow/$(LEVEL).metal.tcl \
	    REPORTS_DIR=$(ECO_BUILD)/reports $(LAYOUT) flow/metal.tcl 2>&1 | tee $(ECO_BUILD)/logs/metal.log

$(ECO_BUILD)/metal.gds: $(ECO_BUILD)/metal.def flow/gds.py $(ECO_PARTITION_GDS)
	klayout -zz -rd design=$(ECO_BUILD)/metal.def -rd output=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(realpath $(TECH_LEF) $(SC_LEF) $(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LEFS)) $(filter %.lef,$(ECO_PARTITION_VIEWS)))" \
	    -rd layouts="$(CELL_GDS) $(ECO_PARTITION_GDS)" \
	    -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(ECO_BUILD)/logs/metal_gds.log

$(ECO_BUILD)/abstract.sdc: $(SDC) $(VIEWS_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_FILE) > $@
	$(if $(VIEWS_SDC),cat $(VIEWS_SDC) >> $@)

define write_eco_view
	$(ECO_LIBS) RESULTS_DIR=$(ECO_BUILD) CORNERS=$(1) VIEWS_STAGE=metal VIEWS_DIR=$(ECO_BUILD) $(LAYOUT) flow/abstract.tcl \
	    2>&1 | tee $(ECO_BUILD)/logs/abstract_$(1).log
endef

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/metal.odb $(ECO_BUILD)/metal.spef $(ECO_BUILD)/abstract.sdc $(SDC) \
    flow/abstract.tcl flow/libs.tcl $(ECO_PARTITION_VIEWS) FORCE
	$(stamp)
$(ECO_BUILD)/$(LEVEL)_slow.lib $(ECO_BUILD)/$(LEVEL).lef &: $(ECO_BUILD)/views.stamp
	$(call write_eco_view,slow)
$(ECO_BUILD)/$(LEVEL)_fast.lib: $(ECO_BUILD)/views.stamp
	$(call write_eco_view,fast)
$(ECO_BUILD)/$(LEVEL)_typical.lib: $(ECO_BUILD)/views.stamp
	$(call write_eco_view,typical)

# At the top, the broadcaster's ECO views and layout come from its own make.
ifeq ($(LEVEL),mallet_csb)
$(ECO)/csb_bcast/csb_bcast_slow.lib $(ECO)/csb_bcast/csb_bcast_fast.lib $(ECO)/csb_bcast/csb_bcast_typical.lib \
    $(ECO)/csb_bcast/csb_bcast.lef: FORCE
	$(LEVEL_MAKE) LEVEL=csb_bcast metal-views
$(ECO)/csb_bcast/metal.gds: FORCE
	$(LEVEL_MAKE) LEVEL=csb_bcast metal-gds
endif

.PRECIOUS: $(ECO_PARTITION_VIEWS) $(ECO_PARTITION_GDS)

# The picture of the ECO layout replaces the level's own.
metal-picture: $(ECO_BUILD)/metal.odb flow/picture.tcl flow/$(LEVEL).mk
	@mkdir -p doc/images $(ECO_BUILD)/logs
	RESULTS_DIR=$(ECO_BUILD) PICTURE=doc/images/$(LEVEL).png PICTURE_STAGE=metal $(PICTURE) flow/picture.tcl \
	    2>&1 | tee $(ECO_BUILD)/logs/picture.log

metal-synth: $(ECO_BUILD)/synth.v
metal: $(ECO_BUILD)/metal.odb $(ECO_BUILD)/pin_order.txt
metal-gds: $(ECO_BUILD)/metal.gds
metal-views: $(foreach corner,slow fast typical,$(ECO_BUILD)/$(LEVEL)_$(corner).lib) $(ECO_BUILD)/$(LEVEL).lef
endif

.PHONY: metal-synth metal metal-gds metal-views metal-picture
