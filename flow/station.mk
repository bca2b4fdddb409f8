# The ring station's core side must keep its result from the acknowledge until
# the ring side has taken it, across a core reset, at every phase of ring_clk.
# A copy whose core reset clears an acknowledged access must fail.
STATION_BUILD = build/station
STATION_SOURCES = rtl/csb_sync.v rtl/csb_ring_station.v tests/csb_station_tb.sv
STATION_BAD = $(STATION_BUILD)/bad/csb_ring_station.v

station-check:
	@mkdir -p $(STATION_BUILD)/good $(STATION_BUILD)/bad
	printf '%s\n' $(abspath $(STATION_SOURCES)) > $(STATION_BUILD)/good/sources.f
	cd $(STATION_BUILD)/good && $(CURDIR)/tools/simulate.sh csb_station_tb sources.f 2>&1 | tee simulation.log
	@grep -q '^PASS [0-9]* of [0-9]* cases$$' $(STATION_BUILD)/good/simulation.log || { echo "station: no PASS line"; exit 1; }
	sed -f tests/cases/station_bad.sed rtl/csb_ring_station.v > $(STATION_BAD)
	@! cmp -s rtl/csb_ring_station.v $(STATION_BAD) || { echo "station_bad: the edit changed nothing"; exit 1; }
	printf '%s\n' $(abspath $(filter-out rtl/csb_ring_station.v,$(STATION_SOURCES)) $(STATION_BAD)) > $(STATION_BUILD)/bad/sources.f
	@if (cd $(STATION_BUILD)/bad && $(CURDIR)/tools/simulate.sh csb_station_tb sources.f) > $(STATION_BUILD)/bad/simulation.log 2>&1; then \
	    cat $(STATION_BUILD)/bad/simulation.log; echo "station_bad: passed a bad station"; exit 1; fi
	@grep -h ' FAIL ' $(STATION_BUILD)/bad/simulation.log || { tail -n 20 $(STATION_BUILD)/bad/simulation.log; echo "station_bad: no case failed"; exit 1; }
	@grep -q 'FAIL [0-9]* of [0-9]* cases' $(STATION_BUILD)/bad/simulation.log || { echo "station_bad: the bench did not finish"; exit 1; }
	@echo "station_bad: failed as expected"

.PHONY: station-check
