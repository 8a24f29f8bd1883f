PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TIMING_SCRIPTS := $(PROJECT_ROOT)/scripts/timing
TIMING_OUT ?= $(PROJECT_ROOT)/build/checks-sta
TIMING_THREADS ?= 4
TIMING_ARGS ?=

.PHONY: check-gray check-gray-case check-clocks check-vt check-flat check-flat-reference-case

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

# BAD CASE
# The top's channel reference taken as the pin edge, through a partition
# arrival of zero, must fail the comparison with the flat mean. One session,
# the functional mode at FF, serves; the check must fail on the reference
# alone.
check-flat-reference-case:
	mkdir -p $(TIMING_OUT)
	cd $(PROJECT_ROOT) && { python3 -B $(TIMING_SCRIPTS)/check_flat.py --out $(TIMING_OUT)/flat-reference-case \
		--threads $(TIMING_THREADS) --modes func --corners fast \
		--partition-views $(PROJECT_ROOT)/tests/cases/flat_reference $(TIMING_ARGS) \
		> $(TIMING_OUT)/flat-reference-case.txt 2>&1; status=$$?; }; \
	grep '^FAIL' $(TIMING_OUT)/flat-reference-case.txt; \
	test $$status -eq 1 && test $$(grep -c '^FAIL: .* ps apart$$' $(TIMING_OUT)/flat-reference-case.txt) -eq 8 \
	  && test $$(grep -c '^FAIL' $(TIMING_OUT)/flat-reference-case.txt) -eq 8

# The skew of a Gray pointer is its latest late delay less its earliest early
# one. With the limit set at 30 ps, above the spread of every pointer's late
# delays at FF and below its skew, the partition alone at FF must fail on the
# skew of all four pointers: a check of the late delays alone would pass it.
check-gray-case:
	mkdir -p $(TIMING_OUT)
	cd $(PROJECT_ROOT) && { python3 -B $(TIMING_SCRIPTS)/check_gray.py --out $(TIMING_OUT)/gray-case \
		--threads $(TIMING_THREADS) --partition-only --corners fast --max-skew 30 $(TIMING_ARGS) \
		> $(TIMING_OUT)/gray-case.txt 2>&1; status=$$?; }; \
	grep '^FAIL' $(TIMING_OUT)/gray-case.txt; \
	test $$status -eq 1 && test $$(grep -c '^FAIL: FF wfe_chan [a-z_]*: skew [0-9.]* ps above 30$$' $(TIMING_OUT)/gray-case.txt) -eq 4 \
	  && test $$(grep -c '^FAIL' $(TIMING_OUT)/gray-case.txt) -eq 4 \
	  && test $$(awk '$$1 == "FF" && $$2 == "wfe_chan" && $$NF + 0 < 30 {n++} END {print n + 0}' $(TIMING_OUT)/gray-case.txt) -eq 4
