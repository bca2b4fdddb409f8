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
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H

# Flip-flops are DFFHQNx1 to x3 only, the cells with a scan twin. Sequential
# cells come from the LVT library alone, so registers and clock gates are LVT.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR*

# design
RTL_SHARED = rtl/csb_ring_station.v rtl/csb_sync.v rtl/csb_clock_gate.v
RTL_csb_bank = $(sort $(wildcard rtl/csb_bank*.v)) $(RTL_SHARED) rtl/csb_sram_128x64.v
RTL_csb_bcast = $(sort $(wildcard rtl/csb_bcast*.v)) $(RTL_SHARED) rtl/csb_sram_64x64.v
RTL_mallet_csb = rtl/mallet_csb.v $(sort $(wildcard rtl/csb_top_*.v)) $(RTL_SHARED)
RTL = $(RTL_$(LEVEL))

# The top takes its partitions as the LEF and timing views of their placed
# databases.
PARTITIONS_mallet_csb = csb_bank csb_bcast
PARTITIONS = $(PARTITIONS_$(LEVEL))
PARTITION_VIEWS = $(foreach part,$(PARTITIONS),build/$(part)/$(part)_slow.lib build/$(part)/$(part).lef)
ADDITIONAL_LIBS += $(filter %.lib,$(PARTITION_VIEWS))
ADDITIONAL_LEFS += $(filter %.lef,$(PARTITION_VIEWS))

BUILD = build/$(LEVEL)
export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
export SDC_FILE = constraints/$(LEVEL).func.sdc
SDC = $(SDC_FILE) constraints/csb_clocks.tcl

include flow/$(LEVEL).mk
include tools/tools.mk

# A stage runs again only when the content of one of its inputs or settings
# changes. Each stamp holds a sum over them and is rewritten only when the sum
# moves, so make compares the stage's result with the stamp's time.
KIT = $(LIB_FILES) $(ADDITIONAL_LIBS) $(DONT_USE_CELLS)
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS_DIR)
	@{ sha1sum $(sort $(filter-out FORCE,$^)); echo '$(KIT)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/libs.tcl flow/$(LEVEL).mk $(SDC) $(PARTITION_VIEWS)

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

$(BUILD)/gplace.stamp: $(BUILD)/scan.odb flow/gplace.tcl flow/open.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/gplace.odb $(BUILD)/gplace.v &: $(BUILD)/gplace.stamp
	PREVIOUS_STAGE=scan $(LAYOUT) flow/gplace.tcl 2>&1 | tee $(LOGS)/gplace.log

$(BUILD)/place.stamp: $(BUILD)/gplace.odb flow/place.tcl flow/open.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.stamp
	PREVIOUS_STAGE=gplace $(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

build/%_slow.lib build/%.lef: FORCE
	$(MAKE) LEVEL=$(word 1,$(subst /, ,$*)) abstract

# Timing views of a placed partition, one corner a session, and its LEF.
# The views are written without the driving cells, which would count the
# slow library's buffer into every arc.
$(BUILD)/abstract.sdc: $(BUILD)/place.odb $(SDC)
	grep -v set_driving_cell $(SDC_FILE) > $@
$(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL).lef &: $(BUILD)/abstract.sdc flow/abstract.tcl
	CORNER=slow $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract_slow.log
$(BUILD)/$(LEVEL)_fast.lib: $(BUILD)/abstract.sdc flow/abstract.tcl
	CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract_fast.log
$(BUILD)/$(LEVEL)_typical.lib: $(BUILD)/abstract.sdc flow/abstract.tcl
	CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)" $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract_typical.log

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb
abstract: $(foreach corner,slow fast typical,$(BUILD)/$(LEVEL)_$(corner).lib) $(BUILD)/$(LEVEL).lef

# CI runs the bank through global placement and fails on a warning of
# synthesis or of the constraints, an unconstrained endpoint, an illegal macro
# or tap, or an unconnected supply, then proves the netlist equal to the RTL.
ci:
	scripts/ci.sh

ci-flow:
	$(MAKE) LEVEL=csb_bank gplace
	$(MAKE) LEVEL=csb_bank check-gplace
	$(MAKE) LEVEL=csb_bank equivalence

check-gplace: $(BUILD)/gplace.odb
	PREVIOUS_STAGE=gplace $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/checks.log
	$(CHECK_LOGS) $(LOGS)/synth.log $(LOGS)/floorplan.log $(LOGS)/pdn.log \
	    $(LOGS)/scan.log $(LOGS)/gplace.log $(LOGS)/checks.log

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: synth floorplan pdn scan gplace place abstract ci-flow check-gplace clean FORCE
