PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TIMING_SCRIPTS := $(PROJECT_ROOT)/scripts/timing
TIMING_OUT ?= $(PROJECT_ROOT)/build/checks-sta
TIMING_THREADS ?= 4
TIMING_ARGS ?=

.PHONY: check-gray check-clocks check-vt check-flat

# Each check reads the newest layout of each level unless TIMING_ARGS names
# another, and exits non-zero on a miss or on an input it cannot read.
check-gray:
	cd $(PROJECT_ROOT) && python3 -B $(TIMING_SCRIPTS)/check_gray.py --out $(TIMING_OUT)/gray --threads $(TIMING_THREADS) $(TIMING_ARGS)

check-clocks:
	cd $(PROJECT_ROOT) && python3 -B $(TIMING_SCRIPTS)/check_clocks.py --out $(TIMING_OUT)/clocks --threads $(TIMING_THREADS) $(TIMING_ARGS)

check-vt:
	cd $(PROJECT_ROOT) && python3 -B $(TIMING_SCRIPTS)/check_vt.py $(TIMING_ARGS)

check-flat:
	cd $(PROJECT_ROOT) && python3 -B $(TIMING_SCRIPTS)/check_flat.py --out $(TIMING_OUT)/flat --threads $(TIMING_THREADS) $(TIMING_ARGS)
