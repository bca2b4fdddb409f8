SYNTHESIS = gatesyn tools/synth.tcl
THREADS ?= 8
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
CHECK_LOGS = tools/check_logs.sh

# options and settings of the layout tool beyond OpenROAD's
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) $(if $(CTS_NDR),-apply_ndr $(CTS_NDR))
export ECO_HOLD_REPAIR_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again
export LAYOUT_SETUP = tools/layout_setup.tcl
export LAYOUT_TRIAL = tools/trial.tcl
export TIMER_SETUP = tools/timer_setup.tcl

# equivalence of the globally placed netlist with the RTL
equivalence: $(BUILD)/gplace.v
	tools/equivalence.sh $(LEVEL) $(BUILD) $(RTL)

eqcheck: equivalence

.PHONY: equivalence eqcheck
