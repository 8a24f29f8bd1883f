ifndef SIM_CHECKS_MK
SIM_CHECKS_MK := 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk

SIM_CHECK_THREADS ?= 4
SIM_CHECK_SEED ?= 1

# FILE LISTS
# $(call sim_check_files,LIST,FILES)
# Files without a timescale of their own run in ns.
define sim_check_files
mkdir -p $(dir $(1))
printf '%s\n' -timescale 1ns/1ps $(2) > $(1)
endef

# FOUR-STATE RUN
# $(call sim_check,LIST,TOP,PARAMETERS,LOG)
# Netlists run on the Liberty-derived cell models, which carry no timing.
define sim_check
cd $(PROJECT_ROOT) && $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_CHECK_SEED) \
  --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) $(addprefix -G,$(3)) > $(4) 2>&1
endef

endif
