PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL := /bin/bash

# KIT
# The flow scripts find the ASAP7 platform through FLOW_HOME.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help

# CONTENT TIMES
# Unchanged sources keep the time at which their content was first seen, so a
# new checkout over a kept build folder redoes only the stages whose inputs
# changed in content.
CONTENT_TIMES := $(shell mkdir -p build && python3 scripts/content_times.py build/content-times.json)

include tools/tools.mk
include flow/wfe_chan.mk
include tools/equiv.mk
include flow/wfe.mk
include flow/handoff.mk
include tb/tb.mk
include tests/mutants/mutants.mk
include model/model.mk
include tests/checks.mk
include scripts/timing/timing.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

.PHONY: help test ci ci-reset ci-function ci-flow ci-equiv ci-early ci-floorplan

help:
	@echo "make test        the checks that CI runs (about 20 minutes)"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make chan-place  the partition through placement"
	@echo "make top-place   the top through placement"

test: ci

ci: ci-function ci-reset ci-flow ci-equiv ci-early ci-floorplan

# FUNCTION
# The bench at 16 lanes, the bench of rows one partial sum short and the own
# mutants that the ports show come first.
ci-function: bench-lanes16 bench-row-short check-mutants-ports
	$(SIGNOFF) run signoff/wfe_chan.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/wfe_chan-function
	$(SIGNOFF) run signoff/wfe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/wfe-function

# FOUR-STATE RESET
ci-reset: check-reset

# FLOW
ci-flow: ci-chan-place

# EQUIVALENCE
ci-equiv: ci-chan-equiv

# EARLY SIGN-OFF
ci-early: ci-chan-place chan-abstract wfe-synth
	$(SIGNOFF) run signoff/wfe_chan.toml --early build/wfe_chan/2_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/wfe_chan-early
	$(SIGNOFF) run signoff/wfe.toml --early build/wfe/synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/wfe-early

# FLOORPLAN RULES
ci-floorplan: ci-chan-place check-floorplan-case
	python3 scripts/check_floorplan.py --level wfe_chan --def build/wfe_chan/2_place.def \
		--lef $(KIT_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram7_64x256.lef \
		--settings flow/lib/settings.tcl flow/wfe_chan/setup.tcl \
		--limits signoff/wfe_chan.limits.toml

# SIGN-OFF
# Every level from its sources to GDS, then each level's sign-off and the
# project's own checks on the final layouts. It runs outside CI. The top's
# sign-off runs beside the own checks, which only read the final layouts.
# Both runs record their figures in runs/signoff.csv. Every step runs even
# after one fails, and the target fails if any did.
SIGNOFF_LOG := build/signoff-wfe.log
SIGNOFF_CHECKS := \
	"check-reset" \
	"check-scan SCAN_CHAN_DB=$(PROJECT_ROOT)/build/wfe_chan/final.odb SCAN_TOP_DB=$(PROJECT_ROOT)/build/wfe/final.odb" \
	"check-gray" \
	"check-gray-case" \
	"check-clocks" \
	"check-vt" \
	"check-flat" \
	"check-flat-reference-case" \
	"ci-floorplan" \
	"top-check-floorplan" \
	"chan-equiv-final" \
	"chan-equiv-final-case"

.PHONY: signoff layouts

layouts: chan-final chan-views top-final

signoff: layouts
	@failed=0; \
	echo "== signoff wfe_chan"; \
	$(SIGNOFF) run signoff/wfe_chan.toml -j $(SIGNOFF_CORES) --record --out build/signoff/wfe_chan || { echo "FAILED: signoff wfe_chan"; failed=1; }; \
	echo "== signoff wfe (log in $(SIGNOFF_LOG))"; \
	$(SIGNOFF) run signoff/wfe.toml -j $(SIGNOFF_CORES) --record --out build/signoff/wfe > $(SIGNOFF_LOG) 2>&1 & top=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: make $$check"; failed=1; }; \
	done; \
	wait $$top || { failed=1; }; \
	cat $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "FAILED: signoff wfe"; failed=1; }; \
	exit $$failed
