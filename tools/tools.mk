ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)

# TOOLS
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# THREADS
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4

# SYNTHESIS
# $(call synthesize,TOP,NETLIST,SDC,SOURCES,BLACKBOXES,MACROS,PARAMETERS)
# The log goes next to the netlist; its last lines are shown when the run fails.
define synthesize
mkdir -p $(dir $(2))
cd $(PROJECT_ROOT) && \
  SYNTH_TOP='$(1)' SYNTH_NETLIST='$(abspath $(2))' SYNTH_SDC='$(3)' \
  SYNTH_SOURCES='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_MACROS='$(6)' \
  SYNTH_PARAMETERS='$(7)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(basename $(abspath $(2))).log 2>&1 \
  || { tail -n 40 $(basename $(abspath $(2))).log; exit 1; }
grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(basename $(abspath $(2))).log
endef

# LAYOUT
# $(call run_layout,BLOCK,SCRIPT,LOG[,EXTRA ENVIRONMENT])
# Each stage is a fresh session that reads the previous stage's database.
define run_layout
mkdir -p $(dir $(3))
cd $(PROJECT_ROOT) && \
  BLOCK='$(1)' PROJECT_ROOT='$(PROJECT_ROOT)' $(4) \
  $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -n 40 $(3); exit 1; }
endef

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,LOG)
define simulate
cd $(PROJECT_ROOT) && $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
  || { tail -n 40 $(4); exit 1; }
endef

# EQUIVALENCE
# $(call prove,JOB,LOG)
# The job file sets its own thread count and wall-clock budget. The checker
# refuses paths through a link and inputs in its working folder, so it runs
# in the job's real folder with the inputs one folder below.
define prove
cd $$(realpath $(dir $(1))) && $(EQUIV_EXE) --config $(notdir $(1)) > $(2) 2>&1 \
  || { tail -n 40 $(2); exit 1; }
endef

endif
