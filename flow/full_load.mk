# Events, level changes and staleness under full event load, from the
# bench's full_load test.
FULL_LOAD_DIR ?= build/full_load

full-load:
	scripts/full_load.py --work $(FULL_LOAD_DIR)

.PHONY: full-load
