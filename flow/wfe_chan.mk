include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/tools.mk)

CHAN_BUILD ?= $(PROJECT_ROOT)/build/wfe_chan
CHAN_FLOW := $(PROJECT_ROOT)/flow/wfe_chan
CHAN_CONSTRAINTS := $(PROJECT_ROOT)/constraints/wfe_chan
CHAN_MACROS := fakeregfile_128x64 fakeram7_64x256
CHAN_LANES ?= 32
CHAN_SOURCES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan/*.sv))
FLOW_LIBRARY := $(wildcard $(PROJECT_ROOT)/flow/lib/*.tcl)

.PHONY: chan-synth chan-floorplan chan-place chan-abstract chan-clean ci-chan-place wfe-synth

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

$(CHAN_ABSTRACT)/wfe_chan_%.lib: $(CHAN_BUILD)/2_place.odb $(CHAN_ABSTRACT)/wfe_chan.sdc $(CHAN_FLOW)/abstract.tcl
	$(call run_layout,wfe_chan,$(CHAN_FLOW)/abstract.tcl,$(CHAN_BUILD)/logs/3_abstract_$*.log,BUILD_DIR=$(CHAN_BUILD) CORNER=$(CHAN_CORNER_$*))

$(CHAN_ABSTRACT)/wfe_chan.lef: $(CHAN_ABSTRACT)/wfe_chan_SS.lib

chan-abstract: $(foreach tag,SS FF TT,$(CHAN_ABSTRACT)/wfe_chan_$(tag).lib) $(CHAN_ABSTRACT)/wfe_chan.lef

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
