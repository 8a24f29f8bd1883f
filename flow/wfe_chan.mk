include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/tools.mk)

CHAN_BUILD ?= $(PROJECT_ROOT)/build/wfe_chan
CHAN_FLOW := $(PROJECT_ROOT)/flow/wfe_chan
CHAN_CONSTRAINTS := $(PROJECT_ROOT)/constraints/wfe_chan
CHAN_MACROS := fakeregfile_128x64 fakeram7_64x256
CHAN_LANES ?= 32
CHAN_SOURCES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan/*.sv))
FLOW_LIBRARY := $(wildcard $(PROJECT_ROOT)/flow/lib/*.tcl)

.PHONY: chan-readme-picture chan-synth chan-floorplan chan-place chan-cts chan-route chan-final chan-views chan-abstract chan-clean \
	ci-chan-place wfe-synth

# SYNTHESIS
$(CHAN_BUILD)/synth.v: $(CHAN_SOURCES) $(CHAN_CONSTRAINTS)/func.sdc $(TOOLS_DIR)/synth.tcl
	$(call synthesize,wfe_chan,$@,$(CHAN_CONSTRAINTS)/func.sdc,$(CHAN_SOURCES),,$(CHAN_MACROS),LANES=$(CHAN_LANES))

chan-synth: $(CHAN_BUILD)/synth.v

# FLOORPLAN
$(CHAN_BUILD)/1_floorplan.odb: $(CHAN_BUILD)/synth.v $(CHAN_CONSTRAINTS)/func.sdc $(FLOW_LIBRARY) \
		$(addprefix $(CHAN_FLOW)/,setup.tcl floorplan.tcl macros.tcl pins.tcl power.tcl scan_swap.tcl)
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/floorplan.tcl,$(CHAN_BUILD)/logs/1_floorplan.log,BUILD_DIR=$(CHAN_BUILD))

chan-floorplan: $(CHAN_BUILD)/1_floorplan.odb

# PLACEMENT
$(CHAN_BUILD)/2_place.odb: $(CHAN_BUILD)/1_floorplan.odb $(FLOW_LIBRARY) \
		$(addprefix $(CHAN_FLOW)/,setup.tcl place.tcl scan_stitch.tcl)
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/place.tcl,$(CHAN_BUILD)/logs/2_place.log,BUILD_DIR=$(CHAN_BUILD))
	cat $(CHAN_BUILD)/reports/2_place/summary.txt

chan-place: $(CHAN_BUILD)/2_place.odb

# CLOCK TREE
# From here on a stage may take a step from the layout tool's own hooks.
CHAN_LAYOUT_ENV = BUILD_DIR=$(CHAN_BUILD) LAYOUT_HOOKS=$(TOOLS_DIR)/layout
CHAN_HOOKS = $(wildcard $(TOOLS_DIR)/layout/*.tcl)
CHAN_MODES := $(CHAN_CONSTRAINTS)/func.sdc $(CHAN_CONSTRAINTS)/shift.sdc

$(CHAN_BUILD)/3_cts.odb: $(CHAN_BUILD)/2_place.odb $(CHAN_MODES) $(FLOW_LIBRARY) $(CHAN_HOOKS) \
		$(addprefix $(CHAN_FLOW)/,setup.tcl cts.tcl)
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/cts.tcl,$(CHAN_BUILD)/logs/3_cts.log,$(CHAN_LAYOUT_ENV))
	cat $(CHAN_BUILD)/reports/3_cts/clocks.txt $(CHAN_BUILD)/reports/3_cts/scenes.txt

chan-cts: $(CHAN_BUILD)/3_cts.odb

# ROUTING AND FILL
$(CHAN_BUILD)/4_route.odb: $(CHAN_BUILD)/3_cts.odb $(CHAN_MODES) $(FLOW_LIBRARY) $(CHAN_HOOKS) \
		$(addprefix $(CHAN_FLOW)/,setup.tcl route.tcl)
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/route.tcl,$(CHAN_BUILD)/logs/4_route.log,$(CHAN_LAYOUT_ENV))
	cat $(CHAN_BUILD)/reports/4_route_global/scenes.txt

chan-route: $(CHAN_BUILD)/4_route.odb

# FINAL LAYOUT
# The DEF, netlist and SPEF come with the database. The cells' GDS is merged
# into the routed DEF, and the macros, which have no layout in the kit, stay
# empty cells.
CHAN_KIT := $(FLOW_HOME)/platforms/asap7
CHAN_LEFS := $(CHAN_KIT)/lef/asap7_tech_1x_201209.lef $(CHAN_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(CHAN_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(CHAN_MACROS),$(CHAN_KIT)/lef/$(macro).lef)
CHAN_CELL_GDS := $(CHAN_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(CHAN_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(addprefix $(CHAN_BUILD)/final.,odb def v spef) &: $(CHAN_BUILD)/4_route.odb $(CHAN_MODES) $(FLOW_LIBRARY) \
		$(addprefix $(CHAN_FLOW)/,setup.tcl final.tcl)
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/final.tcl,$(CHAN_BUILD)/logs/5_final.log,BUILD_DIR=$(CHAN_BUILD))
	cat $(CHAN_BUILD)/reports/5_final/clocks.txt $(CHAN_BUILD)/reports/5_final/scenes.txt

$(CHAN_BUILD)/final.gds: $(CHAN_BUILD)/final.def $(PROJECT_ROOT)/flow/lib/stream_gds.py
	klayout -b -r $(PROJECT_ROOT)/flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=wfe_chan \
		-rd technology_file=$(CHAN_KIT)/KLayout/asap7.lyt -rd lefs='$(CHAN_LEFS)' -rd cell_gds='$(CHAN_CELL_GDS)' \
		-rd allow_empty='fake.*' > $(CHAN_BUILD)/logs/5_gds.log 2>&1 || { tail -n 20 $(CHAN_BUILD)/logs/5_gds.log; exit 1; }
	tail -n 1 $(CHAN_BUILD)/logs/5_gds.log

# The router draws no pictures, so OpenROAD draws the routed DEF off screen.
$(CHAN_BUILD)/final.png: $(CHAN_BUILD)/final.def $(CHAN_FLOW)/image.tcl
	cd $(PROJECT_ROOT) && BLOCK=wfe_chan PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(CHAN_BUILD) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(CHAN_FLOW)/image.tcl \
		> $(CHAN_BUILD)/logs/5_image.log 2>&1 || { tail -n 20 $(CHAN_BUILD)/logs/5_image.log; exit 1; }

chan-final: $(CHAN_BUILD)/final.gds $(CHAN_BUILD)/final.png

# A small copy of the routed partition for the run records, committed in runs/.
CHAN_PICTURE_DEF ?= $(CHAN_BUILD)/final.def

chan-readme-picture: $(CHAN_PICTURE_DEF) $(CHAN_FLOW)/image.tcl
	cd $(PROJECT_ROOT) && BLOCK=wfe_chan PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(CHAN_BUILD) QT_QPA_PLATFORM=offscreen \
		IMAGE_DEF=$(CHAN_PICTURE_DEF) IMAGE_FILE=$(PROJECT_ROOT)/runs/wfe_chan_layout.png IMAGE_WIDTH=500 \
		openroad -no_init -no_splash -threads 2 -exit $(CHAN_FLOW)/image.tcl \
		> $(CHAN_BUILD)/logs/readme_picture.log 2>&1 || { tail -n 20 $(CHAN_BUILD)/logs/readme_picture.log; exit 1; }

# ABSTRACT
# Each corner's view is written in a session of its own, so that it takes no
# other corner's delays. The views come from the functional constraints less
# three kinds of line. The port drivers would add their delay to every arc,
# the top applies the 5% derates to the block's arcs itself, and the case on
# scan_en would leave the shift paths without arcs.
CHAN_ABSTRACT := $(CHAN_BUILD)/abstract
CHAN_CORNER_SS := slow
CHAN_CORNER_FF := fast
CHAN_CORNER_TT := typical

$(CHAN_ABSTRACT)/wfe_chan.sdc: $(CHAN_CONSTRAINTS)/func.sdc
	mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate .*[0-9]$$/d' -e '/^set_case_analysis.*scan_en/d' $< > $@

# The views come from the routed database once it exists, and from the
# placed one before that, so the top can start early.
CHAN_VIEW_STAGE := $(if $(wildcard $(CHAN_BUILD)/final.odb),final,2_place)
CHAN_VIEW_INPUTS := $(CHAN_BUILD)/$(CHAN_VIEW_STAGE).odb $(if $(filter final,$(CHAN_VIEW_STAGE)),$(CHAN_BUILD)/final.spef)

# Each session writes the corner's Liberty view and, beside it, the mean
# clock arrivals at the registers that the top's constraints count from.
$(CHAN_ABSTRACT)/wfe_chan_%.lib $(CHAN_ABSTRACT)/wfe_chan_%.arrivals: $(CHAN_VIEW_INPUTS) $(CHAN_ABSTRACT)/wfe_chan.sdc $(CHAN_FLOW)/abstract.tcl
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/abstract.tcl,$(CHAN_BUILD)/logs/6_abstract_$*.log,BUILD_DIR=$(CHAN_BUILD) CORNER=$(CHAN_CORNER_$*) VIEW_STAGE=$(CHAN_VIEW_STAGE))

$(CHAN_ABSTRACT)/wfe_chan.lef: $(CHAN_ABSTRACT)/wfe_chan_SS.lib

chan-abstract: $(foreach tag,SS FF TT,$(CHAN_ABSTRACT)/wfe_chan_$(tag).lib) $(CHAN_ABSTRACT)/wfe_chan.lef

# A second make sees the routed database and writes the views from it.
chan-views: $(CHAN_BUILD)/final.odb
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile chan-abstract

# TOP SYNTHESIS
# The top is built with the partition as a black box, which the layout
# replaces by the abstract views above.
TOP_BUILD ?= $(PROJECT_ROOT)/build/wfe
TOP_SOURCES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(PROJECT_ROOT)/rtl/chan/wfe_chan.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

$(TOP_BUILD)/synth.v: $(TOP_SOURCES) $(PROJECT_ROOT)/constraints/wfe/func.sdc $(TOOLS_DIR)/synth.tcl
	$(call synthesize,wfe,$@,$(PROJECT_ROOT)/constraints/wfe/func.sdc,$(TOP_SOURCES),wfe_chan,fakeram7_256x34,)

wfe-synth: $(TOP_BUILD)/synth.v

# CONTINUOUS INTEGRATION
# From the RTL through placement, redoing only what changed. The stages stop
# on an unconstrained endpoint, a constraint that matches nothing, a
# misplaced macro or an unconnected supply pin.
ci-chan-place: LAYOUT_THREADS = 4
ci-chan-place: SYNTH_THREADS = 4
ci-chan-place: chan-place

chan-clean:
	rm -rf $(CHAN_BUILD)
