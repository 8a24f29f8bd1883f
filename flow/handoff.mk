include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/tools.mk)

CHAN_BUILD ?= $(PROJECT_ROOT)/build/wfe_chan
WFE_BUILD ?= $(PROJECT_ROOT)/build/wfe
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git -C $(PROJECT_ROOT) rev-parse HEAD)
HANDOFF_FLOW := $(PROJECT_ROOT)/flow/handoff
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/scripts/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_CHAN := $(HANDOFF_DIR)/wfe_chan
HANDOFF_TOP := $(HANDOFF_DIR)/wfe
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CORNER_SS := slow
HANDOFF_CORNER_TT := typical
HANDOFF_CORNER_FF := fast

# The sign-off runs whose layouts are handed off. Their own extraction of
# each level is the SPEF that was signed off.
HANDOFF_SIGNOFF_DIR ?= $(PROJECT_ROOT)/build/signoff

# The manifest names the run, which make cannot know.
ifneq ($(filter handoff handoff-views,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error name the run, as in make handoff HANDOFF_RUN=R11)
endif
endif

.PHONY: handoff handoff-views handoff-check handoff-check-timing handoff-check-standalone-case handoff-check-gds handoff-check-lef \
	handoff-figures FORCE

# INPUTS
# The views come from the final databases as they stand. A missing one
# stops the hand-off, which never builds it. The list of their sizes and
# times changes only when a database does, and then every view is redone.
HANDOFF_INPUTS := $(foreach level,$(CHAN_BUILD) $(WFE_BUILD),$(addprefix $(level)/final.,odb def spef gds)) \
	$(CHAN_BUILD)/abstract/wfe_chan.lef \
	$(foreach level,wfe_chan wfe,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_DIR)/$(level)/parasitics/$(corner).spef))

$(HANDOFF_LOGS)/inputs.txt: FORCE
	mkdir -p $(HANDOFF_LOGS)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; test $$missing -eq 0
	ls -l --time-style=+%F.%T $(HANDOFF_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# NETLISTS AND TOP LEF
$(HANDOFF_CHAN)/wfe_chan.v $(HANDOFF_CHAN)/wfe_chan_physical.v &: $(HANDOFF_LOGS)/inputs.txt $(HANDOFF_FLOW)/views.tcl
	mkdir -p $(HANDOFF_CHAN)
	$(call run_layout,wfe_chan,$(HANDOFF_FLOW)/views.tcl,$(HANDOFF_LOGS)/views_wfe_chan.log,\
		BUILD_DIR=$(HANDOFF_LOGS)/wfe_chan HANDOFF_DB=$(CHAN_BUILD)/final.odb HANDOFF_OUT=$(HANDOFF_CHAN)) \
		|| { rm -f $(HANDOFF_CHAN)/wfe_chan.v $(HANDOFF_CHAN)/wfe_chan_physical.v; exit 1; }

$(HANDOFF_TOP)/wfe.v $(HANDOFF_TOP)/wfe_physical.v $(HANDOFF_LOGS)/wfe_abstract.lef &: $(HANDOFF_LOGS)/inputs.txt \
		$(HANDOFF_FLOW)/views.tcl
	mkdir -p $(HANDOFF_TOP)
	$(call run_layout,wfe,$(HANDOFF_FLOW)/views.tcl,$(HANDOFF_LOGS)/views_wfe.log,\
		BUILD_DIR=$(HANDOFF_LOGS)/wfe WFE_SDC=$(PROJECT_ROOT)/constraints/wfe/func.sdc \
		HANDOFF_DB=$(WFE_BUILD)/final.odb HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_LEF=$(HANDOFF_LOGS)/wfe_abstract.lef) \
		|| { rm -f $(HANDOFF_TOP)/wfe.v $(HANDOFF_TOP)/wfe_physical.v $(HANDOFF_LOGS)/wfe_abstract.lef; exit 1; }

# The abstract obstructs the whole bounding box on every layer, the notch
# included, which the chip's router must have free. Its obstructions are cut
# back to the L, and a pin shape outside the L stops the hand-off.
$(HANDOFF_TOP)/wfe.lef: $(HANDOFF_LOGS)/wfe_abstract.lef $(HANDOFF_SCRIPTS)/clip_lef.py
	python3 $(HANDOFF_SCRIPTS)/clip_lef.py --lef $< --def $(WFE_BUILD)/final.def --out $@ || { rm -f $@; exit 1; }

# COPIES
# Each level's SPEF is the extraction that its sign-off run timed it with.
# The flow's own extraction of the top read up to 34% more capacitance on a
# net, which took 43.5 ps from the reset into the partitions at SS (R11).
# The kit has one set of extraction rules, so each corner's file is one
# extraction under its corner's name. The partition's timing models stay
# with the flow's extraction, as the top was built and signed off with them.
$(HANDOFF_CHAN)/wfe_chan.lef: $(HANDOFF_LOGS)/inputs.txt
	mkdir -p $(dir $@)
	cp $(CHAN_BUILD)/abstract/wfe_chan.lef $@

$(HANDOFF_CHAN)/wfe_chan.gds: $(HANDOFF_LOGS)/inputs.txt
	mkdir -p $(dir $@)
	cp $(CHAN_BUILD)/final.gds $@

$(HANDOFF_TOP)/wfe.gds: $(HANDOFF_LOGS)/inputs.txt
	mkdir -p $(dir $@)
	cp $(WFE_BUILD)/final.gds $@

$(HANDOFF_CHAN)/wfe_chan_%.spef: $(HANDOFF_LOGS)/inputs.txt
	mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_DIR)/wfe_chan/parasitics/$*.spef $@

$(HANDOFF_TOP)/wfe_%.spef: $(HANDOFF_LOGS)/inputs.txt
	mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_DIR)/wfe/parasitics/$*.spef $@

# PARTITION TIMING MODELS
# One session for each mode and corner, from the mode's constraints less
# the port drivers, the global derates and the case on scan_en, as for the
# views that the top is built with.
$(HANDOFF_LOGS)/wfe_chan_func.sdc: $(PROJECT_ROOT)/constraints/wfe_chan/func.sdc
	mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate .*[0-9]$$/d' -e '/^set_case_analysis.*scan_en/d' $< > $@

# In shift mode one clock enters at both clock pins. A model relates each of
# its checks to one pin of its clock, so with a single scan_clk every check
# would hang on core_clk, channel-side registers included. The model's
# session gives each pin a clock of its own, with the same period and
# uncertainty, so that every check stays on the pin that clocks its register.
$(HANDOFF_LOGS)/wfe_chan_shift.sdc: $(PROJECT_ROOT)/constraints/wfe_chan/shift.sdc
	mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate .*[0-9]$$/d' -e '/^set_case_analysis.*scan_en/d' \
		-e 's/^create_clock -name scan_clk -period \([0-9.]*\) \[get_ports {core_clk ch_clk}\]$$/create_clock -name scan_clk -period \1 [get_ports core_clk]\ncreate_clock -name scan_clk_channel -period \1 [get_ports ch_clk]/' \
		-e 's/\[get_clocks scan_clk\]/[get_clocks {scan_clk scan_clk_channel}]/' $< > $@
	@test $$(grep -c 'scan_clk_channel' $@) -eq 3 || { echo "$@: the scan clock was not split into one clock a pin"; rm -f $@; exit 1; }

define partition_model
$(HANDOFF_CHAN)/wfe_chan_$(1)_$(2).lib $(if $(filter func,$(1)),$(HANDOFF_CHAN)/wfe_chan_$(1)_$(2).arrivals) &: $(HANDOFF_LOGS)/inputs.txt $(HANDOFF_LOGS)/wfe_chan_$(1).sdc $(HANDOFF_FLOW)/liberty.tcl
	mkdir -p $(HANDOFF_CHAN)
	$$(call run_layout,wfe_chan,$(HANDOFF_FLOW)/liberty.tcl,$(HANDOFF_LOGS)/liberty_$(1)_$(2).log,\
		BUILD_DIR=$(HANDOFF_LOGS)/wfe_chan_$(1)_$(2) CORNER=$(HANDOFF_CORNER_$(2)) MODE=$(1) \
		HANDOFF_DB=$(CHAN_BUILD)/final.odb HANDOFF_SPEF=$(CHAN_BUILD)/final.spef \
		HANDOFF_SDC=$(HANDOFF_LOGS)/wfe_chan_$(1).sdc HANDOFF_LIBERTY=$$@) \
		|| { rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call partition_model,$(mode),$(corner)))))

# The functional session writes the clock arrivals past each partition pin;
# the tree past a pin is the same in shift mode, which drives both pins
# from scan_clk.
$(HANDOFF_CHAN)/wfe_chan_shift_%.arrivals: $(HANDOFF_CHAN)/wfe_chan_func_%.arrivals
	{ echo "# A copy of wfe_chan_func_$*.arrivals: the tree past each clock pin is the same in shift mode."; cat $<; } > $@

# STAND-ALONE CONSTRAINTS
# Each level's constraints for each mode and corner, as the timer read them
# on the delivered netlist and parasitics, written back with every clock
# reference resolved. The top's channel budgets take the partition's clock
# arrivals from beside its model of the same mode and corner.
define level_sdc
$(HANDOFF_DIR)/$(1)/$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
		$(PROJECT_ROOT)/constraints/$(1)/$(2).sdc $(HANDOFF_FLOW)/sdc.tcl \
		$(if $(filter wfe,$(1)),$(HANDOFF_CHAN)/wfe_chan_$(2)_$(3).lib $(HANDOFF_CHAN)/wfe_chan_$(2)_$(3).arrivals)
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) WFE_SDC=$(PROJECT_ROOT)/constraints/wfe/func.sdc \
		LEVEL=$(1) MODE=$(2) CORNER=$(HANDOFF_CORNER_$(3)) HANDOFF_SDC_OUT=$$@ \
		openroad -no_init -no_splash -exit $(HANDOFF_FLOW)/sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@; tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; exit 1; }
	grep -E '^(sdc|reference) ' $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log
endef
$(foreach level,wfe_chan wfe,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call level_sdc,$(level),$(mode),$(corner))))))

# VIEWS AND MANIFEST
HANDOFF_LEVEL_VIEWS = $(1).gds $(1).v $(1)_physical.v $(1).lef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_CHAN)/,$(call HANDOFF_LEVEL_VIEWS,wfe_chan)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAN)/wfe_chan_$(mode)_$(corner).lib)) \
	$(addprefix $(HANDOFF_TOP)/,$(call HANDOFF_LEVEL_VIEWS,wfe))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS)/manifest.py FORCE
	python3 $(HANDOFF_SCRIPTS)/manifest.py --dir $(HANDOFF_DIR) --levels wfe_chan wfe \
		--run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --root $(PROJECT_ROOT) --out $@ \
		--note "Each level's SPEF is the extraction of its sign-off run. SS, TT and FF are one extraction under three names, because the kit has a single set of extraction rules." \
		--note "The partition's Liberty comes from the flow's own extraction, the one the top was built and signed off with." \
		--note "The partition's Liberty is written for each mode and corner in a session of its own, without port drivers or global derates." \
		--note "The physical netlists keep fill and tap cells with supply pins. The others leave them out." \
		--note "Each MODE_CORNER.sdc is plain SDC: the project's constraints as the timer read them on the delivered netlist and parasitics, with every clock reference resolved for that corner." 

handoff-views: $(HANDOFF_DIR)/MANIFEST.txt

# READ-BACK
# The top is timed again from the delivered files alone, setup at SS and
# hold at FF in each mode, and compared with its sign-off figures. The
# report must have judged this very layout. Figures given as NAME=NS in
# HANDOFF_SIGNOFF_FIGURES take the place of the report's, or stand alone
# with HANDOFF_SIGNOFF_REPORT left empty.
HANDOFF_SIGNOFF_REPORT ?= $(PROJECT_ROOT)/build/signoff/wfe/report.json
HANDOFF_SIGNOFF_FIGURES ?=
HANDOFF_TOLERANCE ?= 10
HANDOFF_PORT_FAMILIES := pc*_rsp_* pc*_req_ready act_* res_ready axil_* scan_*
HANDOFF_CLOCK_PAIRS := core_clk:cfg_clk cfg_clk:core_clk
HANDOFF_READBACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(HANDOFF_LOGS)/readback_$(mode)_$(corner)/slack.txt))

define top_readback
$(HANDOFF_LOGS)/readback_$(1)_$(2)/slack.txt: $(HANDOFF_TOP)/wfe.v $(HANDOFF_TOP)/wfe_$(2).spef $(HANDOFF_TOP)/$(1)_$(2).sdc \
		$(HANDOFF_CHAN)/wfe_chan_$(1)_$(2).lib $(HANDOFF_FLOW)/timing.tcl
	mkdir -p $(HANDOFF_LOGS)/readback_$(1)_$(2)
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) BUILD_DIR=$(HANDOFF_LOGS)/readback_$(1)_$(2) \
		WFE_SDC=$(HANDOFF_TOP)/func_$(2).sdc MODE=$(1) CORNER=$(HANDOFF_CORNER_$(2)) PORT_FAMILIES='$(HANDOFF_PORT_FAMILIES)' \
		$(if $(filter func,$(1)),CLOCK_PAIRS='$(HANDOFF_CLOCK_PAIRS)') \
		sta -no_init -no_splash -exit $(HANDOFF_FLOW)/timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/timing_$(1)_$(2).log; exit 1; }
	grep -E '^readback' $(HANDOFF_LOGS)/timing_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(eval $(call top_readback,$(mode),$(corner)))))

# The notch is the chip's, and no shape of the top may reach into it.
HANDOFF_NOTCH := 248.022,129.06,992.088,258.12

handoff-check: handoff-check-timing handoff-check-standalone-case handoff-check-gds handoff-check-lef

handoff-check-timing: $(HANDOFF_READBACK)
	python3 $(HANDOFF_SCRIPTS)/compare.py $(HANDOFF_READBACK) --tolerance $(HANDOFF_TOLERANCE) \
		$(if $(wildcard $(HANDOFF_SIGNOFF_REPORT)),--report $(HANDOFF_SIGNOFF_REPORT) \
		  --judged build/wfe/final.def=$(WFE_BUILD)/final.def --judged build/wfe/final.gds=$(HANDOFF_TOP)/wfe.gds) \
		$(foreach figure,$(HANDOFF_SIGNOFF_FIGURES),--figure $(figure))

# BAD CASE
# The read-back must refuse constraints that still need the sign-off helper:
# the project's own functional constraints in place of the delivered SS file.
HANDOFF_CASE := $(HANDOFF_LOGS)/standalone_case

handoff-check-standalone-case: $(HANDOFF_TOP)/wfe.v $(HANDOFF_TOP)/wfe_SS.spef $(HANDOFF_CHAN)/wfe_chan_func_SS.lib
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/wfe $(HANDOFF_CASE)/wfe_chan $(HANDOFF_CASE)/run
	ln -s $(HANDOFF_TOP)/wfe.v $(HANDOFF_TOP)/wfe_SS.spef $(HANDOFF_CASE)/wfe/
	ln -s $(HANDOFF_CHAN)/wfe_chan_func_SS.lib $(HANDOFF_CASE)/wfe_chan/
	cp $(PROJECT_ROOT)/constraints/wfe/func.sdc $(HANDOFF_CASE)/wfe/func_SS.sdc
	@cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DIR=$(HANDOFF_CASE) BUILD_DIR=$(HANDOFF_CASE)/run \
		WFE_SDC=$(HANDOFF_CASE)/wfe/func_SS.sdc MODE=func CORNER=slow \
		sta -no_init -no_splash -exit $(HANDOFF_FLOW)/timing.tcl > $(HANDOFF_CASE)/timing.log 2>&1; \
	status=$$?; grep -h 'sources a file' $(HANDOFF_CASE)/timing.log; \
	if [ $$status -ne 0 ] && grep -q 'sources a file' $(HANDOFF_CASE)/timing.log; then \
	  echo "handoff-check-standalone-case: refused as it must"; \
	else echo "handoff-check-standalone-case: constraints that source the helper were not refused"; exit 1; fi

handoff-check-gds: $(HANDOFF_TOP)/wfe.gds $(HANDOFF_CHAN)/wfe_chan.gds
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_check.py $(HANDOFF_CHAN)/wfe_chan.gds=wfe_chan $(HANDOFF_TOP)/wfe.gds=wfe \
		--filled wfe_chan --free wfe:$(HANDOFF_NOTCH)

handoff-check-lef: $(HANDOFF_TOP)/wfe.lef $(HANDOFF_CHAN)/wfe_chan.lef
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) \
		KIT_MACROS='fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256' \
		openroad -no_init -no_splash -exit $(HANDOFF_FLOW)/lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	grep -E '^lef ' $(HANDOFF_LOGS)/lef.log

# INTEGRATION FIGURES
# The pin summary and the count of delay cells behind each input family,
# for the integration notes, from the same databases as the views.
HANDOFF_KIT_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*LVT_TT_*.lib*)

$(HANDOFF_LOGS)/pins.rst: $(HANDOFF_LOGS)/inputs.txt $(HANDOFF_SCRIPTS)/pin_table.py
	python3 $(HANDOFF_SCRIPTS)/pin_table.py $(WFE_BUILD)/final.def > $@ || { rm -f $@; exit 1; }

$(HANDOFF_LOGS)/delay_cells.txt: $(HANDOFF_TOP)/wfe.v $(HANDOFF_SCRIPTS)/delay_cells.py
	python3 $(HANDOFF_SCRIPTS)/delay_cells.py --def $(WFE_BUILD)/final.def --netlist $(HANDOFF_TOP)/wfe.v \
		--liberty $(HANDOFF_KIT_LIBERTY) > $@ || { rm -f $@; exit 1; }
	cat $@

handoff-figures: $(HANDOFF_LOGS)/pins.rst $(HANDOFF_LOGS)/delay_cells.txt

# HAND-OFF
handoff: handoff-views handoff-check handoff-figures

FORCE:
