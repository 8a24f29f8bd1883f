include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/tools.mk)

WFE_BUILD ?= $(PROJECT_ROOT)/build/wfe
WFE_FLOW := $(PROJECT_ROOT)/flow/wfe
WFE_SDC ?= $(PROJECT_ROOT)/constraints/wfe/func.sdc
WFE_PARTITION_VIEWS := $(PROJECT_ROOT)/build/wfe_chan/abstract
WFE_ENV = BUILD_DIR=$(WFE_BUILD) WFE_SDC=$(WFE_SDC)
FLOW_LIBRARY ?= $(wildcard $(PROJECT_ROOT)/flow/lib/*.tcl)

.PHONY: top-floorplan top-place top-image top-check-floorplan check-floorplan-case ci-top-place \
	top-cts top-route top-eco top-final top-power-sources

# FLOORPLAN
# The outline, partitions, merge banks, pins, taps and power grid in one
# session, from the partition's LEF and slow view and the top's netlist.
$(WFE_BUILD)/1_floorplan.odb: $(WFE_BUILD)/synth.v $(WFE_SDC) $(FLOW_LIBRARY) \
		$(WFE_PARTITION_VIEWS)/wfe_chan.lef $(WFE_PARTITION_VIEWS)/wfe_chan_SS.lib \
		$(addprefix $(WFE_FLOW)/,setup.tcl floorplan.tcl partitions.tcl pins.tcl pdn.tcl)
	$(call run_layout,wfe,$(WFE_FLOW)/floorplan.tcl,$(WFE_BUILD)/logs/1_floorplan.log,$(WFE_ENV))
	grep -E '^(outline|bumps):' $(WFE_BUILD)/logs/1_floorplan.log

top-floorplan: $(WFE_BUILD)/1_floorplan.odb

# PLACEMENT
$(WFE_BUILD)/2_place.odb: $(WFE_BUILD)/1_floorplan.odb $(FLOW_LIBRARY) $(WFE_FLOW)/setup.tcl $(WFE_FLOW)/place.tcl
	$(call run_layout,wfe,$(WFE_FLOW)/place.tcl,$(WFE_BUILD)/logs/2_place.log,$(WFE_ENV))
	cat $(WFE_BUILD)/reports/2_place/summary.txt
	grep -A1 'Worstcase IR drop' $(WFE_BUILD)/logs/2_place.log

$(WFE_BUILD)/2_place.def: $(WFE_BUILD)/2_place.odb

top-place: $(WFE_BUILD)/2_place.odb

# CLOCK TREE
# From here on a stage may take a step from the layout tool's own hooks, and
# every stage runs on eight threads.
WFE_LAYOUT_ENV = $(WFE_ENV) LAYOUT_HOOKS=$(TOOLS_DIR)/layout/wfe
WFE_HOOKS = $(wildcard $(TOOLS_DIR)/layout/wfe/*.tcl)
WFE_MODES := $(WFE_SDC) $(PROJECT_ROOT)/constraints/wfe/shift.sdc
WFE_ROUTED := $(WFE_BUILD)/3_cts.odb $(WFE_BUILD)/4_route.odb $(WFE_BUILD)/5_eco.odb \
	$(addprefix $(WFE_BUILD)/final.,odb def v spef)

$(WFE_ROUTED): LAYOUT_THREADS = 8

# The timing stages read every corner's partition view and its clock
# arrivals, which set the channel budgets once the tree is built.
WFE_PARTITION_TIMING := $(foreach tag,SS FF,$(addprefix $(WFE_PARTITION_VIEWS)/wfe_chan_$(tag).,lib arrivals))

$(WFE_BUILD)/3_cts.odb: $(WFE_BUILD)/2_place.odb $(WFE_MODES) $(WFE_PARTITION_TIMING) $(FLOW_LIBRARY) $(WFE_HOOKS) \
		$(addprefix $(WFE_FLOW)/,setup.tcl clocks.tcl cts.tcl)
	$(call run_layout,wfe,$(WFE_FLOW)/cts.tcl,$(WFE_BUILD)/logs/3_cts.log,$(WFE_LAYOUT_ENV))
	grep '^clock balance' $(WFE_BUILD)/logs/3_cts.log
	cat $(WFE_BUILD)/reports/3_cts/clock_levels.txt $(WFE_BUILD)/reports/3_cts/scenes.txt

top-cts: $(WFE_BUILD)/3_cts.odb

# ROUTING AND FILL
$(WFE_BUILD)/4_route.odb: $(WFE_BUILD)/3_cts.odb $(WFE_MODES) $(FLOW_LIBRARY) $(WFE_HOOKS) \
		$(addprefix $(WFE_FLOW)/,setup.tcl checks.tcl route.tcl)
	$(call run_layout,wfe,$(WFE_FLOW)/route.tcl,$(WFE_BUILD)/logs/4_route.log,$(WFE_LAYOUT_ENV))
	cat $(WFE_BUILD)/reports/4_route_global/scenes.txt

top-route: $(WFE_BUILD)/4_route.odb

# ECO
# Setup and hold are repaired once more on the extracted routed database.
# Where nothing is under the margins the database passes unchanged.
$(WFE_BUILD)/5_eco.odb: $(WFE_BUILD)/4_route.odb $(WFE_MODES) $(FLOW_LIBRARY) $(WFE_HOOKS) \
		$(addprefix $(WFE_FLOW)/,setup.tcl checks.tcl eco.tcl)
	$(call run_layout,wfe,$(WFE_FLOW)/eco.tcl,$(WFE_BUILD)/logs/5_eco.log,$(WFE_LAYOUT_ENV))
	grep '^eco:' $(WFE_BUILD)/logs/5_eco.log
	cat $(WFE_BUILD)/reports/5_eco/scenes.txt

$(WFE_BUILD)/5_eco.def: $(WFE_BUILD)/5_eco.odb

top-eco: $(WFE_BUILD)/5_eco.odb

# FINAL LAYOUT
# The top's GDS is streamed with the partition as an empty cell, which the
# partition's own routed GDS then fills. The merge banks, which the kit
# draws nowhere, stay empty.
$(addprefix $(WFE_BUILD)/final.,odb def v spef) &: $(WFE_BUILD)/5_eco.odb $(WFE_MODES) $(FLOW_LIBRARY) \
		$(addprefix $(WFE_FLOW)/,setup.tcl clocks.tcl final.tcl)
	$(call run_layout,wfe,$(WFE_FLOW)/final.tcl,$(WFE_BUILD)/logs/5_final.log,$(WFE_ENV))
	cat $(WFE_BUILD)/reports/5_final/clock_levels.txt $(WFE_BUILD)/reports/5_final/scenes.txt

WFE_LEFS = $(KIT_LEFS) $(KIT_LEF)/fakeram7_256x34.lef $(WFE_PARTITION_VIEWS)/wfe_chan.lef
WFE_CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(WFE_BUILD)/final.gds: $(WFE_BUILD)/final.def $(PROJECT_ROOT)/build/wfe_chan/final.gds \
		$(PROJECT_ROOT)/flow/lib/stream_gds.py $(WFE_FLOW)/merge_blocks.py
	klayout -b -r $(PROJECT_ROOT)/flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$(WFE_BUILD)/final_top.gds \
		-rd top=wfe -rd technology_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs='$(WFE_LEFS)' \
		-rd cell_gds='$(WFE_CELL_GDS)' -rd allow_empty='fake.*|wfe_chan' \
		> $(WFE_BUILD)/logs/5_gds.log 2>&1 || { tail -n 20 $(WFE_BUILD)/logs/5_gds.log; exit 1; }
	klayout -b -r $(WFE_FLOW)/merge_blocks.py -rd gds_file=$(WFE_BUILD)/final_top.gds \
		-rd block_gds='$(PROJECT_ROOT)/build/wfe_chan/final.gds' -rd out_file=$@ \
		>> $(WFE_BUILD)/logs/5_gds.log 2>&1 || { tail -n 20 $(WFE_BUILD)/logs/5_gds.log; exit 1; }
	tail -n 2 $(WFE_BUILD)/logs/5_gds.log

$(WFE_BUILD)/final.png: $(WFE_BUILD)/final.def $(WFE_FLOW)/image.tcl
	cd $(PROJECT_ROOT) && BLOCK=wfe PROJECT_ROOT=$(PROJECT_ROOT) $(WFE_ENV) QT_QPA_PLATFORM=offscreen \
		IMAGE_DEF=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads 8 -exit $(WFE_FLOW)/image.tcl \
		> $(WFE_BUILD)/logs/5_image.log 2>&1 || { tail -n 20 $(WFE_BUILD)/logs/5_image.log; exit 1; }

top-final: $(WFE_BUILD)/final.gds $(WFE_BUILD)/final.png

# SIGN-OFF POWER SOURCES
# Sign-off feeds the grid at the bump points that the floorplan derives. The
# committed copy is written here, so that the sign-off configuration names
# a file that exists in a fresh checkout.
WFE_POWER_SOURCES := $(PROJECT_ROOT)/signoff/wfe_power_sources.toml

top-power-sources: $(WFE_BUILD)/1_floorplan.odb
	{ echo '# Written by make top-power-sources from the bumps of the top floorplan.'; \
		cat $(WFE_BUILD)/power_sources.toml; } > $(WFE_POWER_SOURCES)

# PICTURE
# The router draws no pictures, so OpenROAD draws the placed DEF off screen.
$(WFE_BUILD)/2_place.png: $(WFE_BUILD)/2_place.def $(WFE_FLOW)/image.tcl
	cd $(PROJECT_ROOT) && BLOCK=wfe PROJECT_ROOT=$(PROJECT_ROOT) $(WFE_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(WFE_FLOW)/image.tcl \
		> $(WFE_BUILD)/logs/2_place_image.log 2>&1 || { tail -n 20 $(WFE_BUILD)/logs/2_place_image.log; exit 1; }

top-image: $(WFE_BUILD)/2_place.png

# FLOORPLAN RULES
# The same check runs on the bad case under tests/cases/floorplan, where it
# must fail with exactly the violations listed there.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
FLOORPLAN_CASE := $(PROJECT_ROOT)/tests/cases/floorplan

top-check-floorplan: $(WFE_BUILD)/2_place.def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level wfe --def $< \
		--lef $(KIT_LEFS) $(KIT_LEF)/fakeram7_256x34.lef $(WFE_PARTITION_VIEWS)/wfe_chan.lef \
		--settings $(PROJECT_ROOT)/flow/lib/settings.tcl $(WFE_FLOW)/setup.tcl \
		--limits $(PROJECT_ROOT)/signoff/wfe.limits.toml

check-floorplan-case:
	mkdir -p $(WFE_BUILD)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level wfe_chan --def $(FLOORPLAN_CASE)/bad_partition.def \
		--lef $(KIT_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef --settings $(FLOORPLAN_CASE)/settings.tcl \
		--limits $(PROJECT_ROOT)/signoff/wfe_chan.limits.toml > $(WFE_BUILD)/check_floorplan_case.txt; \
		test $$? -eq 1
	grep -v -e '^note:' -e '^check_floorplan:' $(WFE_BUILD)/check_floorplan_case.txt | diff - $(FLOORPLAN_CASE)/expected.txt

# CONTINUOUS INTEGRATION
ci-top-place:
	$(MAKE) --no-print-directory check-floorplan-case top-place top-check-floorplan LAYOUT_THREADS=4 SYNTH_THREADS=4

# README PICTURE
# A small copy of the latest top layout for the README, committed in runs/.
README_PICTURE_DEF ?= $(WFE_BUILD)/2_place.def

readme-picture: $(README_PICTURE_DEF) $(WFE_FLOW)/image.tcl
	cd $(PROJECT_ROOT) && BLOCK=wfe PROJECT_ROOT=$(PROJECT_ROOT) $(WFE_ENV) QT_QPA_PLATFORM=offscreen \
		IMAGE_DEF=$(README_PICTURE_DEF) IMAGE_FILE=$(PROJECT_ROOT)/runs/wfe_layout.png IMAGE_WIDTH=1200 \
		openroad -no_init -no_splash -threads 2 -exit $(WFE_FLOW)/image.tcl \
		> $(WFE_BUILD)/logs/readme_picture.log 2>&1 || { tail -n 20 $(WFE_BUILD)/logs/readme_picture.log; exit 1; }
