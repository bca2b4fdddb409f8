SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -threads 8 -exit
CHECK_LOGS = tools/check_logs.sh

# equivalence of the globally placed netlist with the RTL
equivalence: $(BUILD)/gplace.v
	tools/equivalence.sh $(LEVEL) $(BUILD) $(RTL)

eqcheck: equivalence

.PHONY: equivalence eqcheck
