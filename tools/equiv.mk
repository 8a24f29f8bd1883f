EQUIV_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv
include $(EQUIV_DIR)/../tools.mk
ifndef CHAN_FLOW
include $(PROJECT_ROOT)/flow/wfe_chan.mk
endif

CHAN_EQUIV ?= $(CHAN_BUILD)/equiv
CHAN_EQUIV_DB ?= $(CHAN_BUILD)/2_place.odb
CHAN_EQUIV_INPUTS = $(CHAN_EQUIV)/in
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 900

# LIBRARIES
# The macros' views have no function, so the proof compares them at their pins.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := \
  $(foreach group,SEQ INVBUF AO OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)) \
  $(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*)) \
  $(foreach macro,$(CHAN_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

.PHONY: chan-equiv ci-chan-equiv

# REFERENCE
$(CHAN_EQUIV_INPUTS)/wfe_chan.ref.v: $(CHAN_SOURCES) $(EQUIV_LIBERTY)
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) ref --top wfe_chan $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  -G LANES=$(CHAN_LANES) --remove-port scan_out --threads $(SYNTH_THREADS) \
	  --findings $(CHAN_EQUIV)/reference.findings -o $@ $(CHAN_SOURCES) > $(CHAN_EQUIV)/reference.log 2>&1 \
	  || { tail -n 40 $(CHAN_EQUIV)/reference.log; exit 1; }

# SYNTHESIS STAGES
# A second run of the same synthesis writes the stages that guide the proof.
# Its netlist must match the placed one byte for byte, or the stages would
# describe another design.
$(CHAN_EQUIV)/synth/synth.v: $(CHAN_BUILD)/synth.v $(EQUIV_DIR)/synth_stages.tcl
	rm -rf $(CHAN_EQUIV_INPUTS)/stages
	mkdir -p $(dir $@) $(CHAN_EQUIV_INPUTS)
	cd $(PROJECT_ROOT) && \
	  SYNTH_TOP=wfe_chan SYNTH_NETLIST='$@' SYNTH_SDC='$(CHAN_CONSTRAINTS)/func.sdc' \
	  SYNTH_SOURCES='$(CHAN_SOURCES)' SYNTH_BLACKBOXES= SYNTH_MACROS='$(CHAN_MACROS)' \
	  SYNTH_PARAMETERS='LANES=$(CHAN_LANES)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	  SYNTH_STAGES='$(CHAN_EQUIV_INPUTS)/stages' \
	  $(SYNTH_EXE) $(EQUIV_DIR)/synth_stages.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 40 $(basename $@).log; exit 1; }
	cmp -s $@ $(CHAN_BUILD)/synth.v \
	  || { echo "synthesis with stages gave a netlist other than $(CHAN_BUILD)/synth.v"; rm -f $@; exit 1; }

# PLACED NETLIST
EQUIV_NETLIST_ENVIRONMENT = PLACED_DB='$<' NETLIST='$(CHAN_EQUIV)/netlist/wfe_chan.v' FUNCTIONAL_NETLIST='$@'

$(CHAN_EQUIV_INPUTS)/wfe_chan.v: $(CHAN_EQUIV_DB) $(PROJECT_ROOT)/flow/wfe_chan/netlist.tcl
	mkdir -p $(dir $@) $(CHAN_EQUIV)/netlist
	$(call run_layout,wfe_chan,$(PROJECT_ROOT)/flow/wfe_chan/netlist.tcl,$(CHAN_EQUIV)/netlist.log,$(EQUIV_NETLIST_ENVIRONMENT))

# PROOF
# Only exit 0 passes. No answer within the budget (exit 2) fails as a
# difference does.
chan-equiv: $(CHAN_EQUIV_INPUTS)/wfe_chan.ref.v $(CHAN_EQUIV)/synth/synth.v $(CHAN_EQUIV_INPUTS)/wfe_chan.v
	rm -f $(CHAN_EQUIV)/report.json $(CHAN_EQUIV)/difference.vcd
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  $(EQUIV_DIR)/wfe_chan.yaml.in > $(CHAN_EQUIV)/wfe_chan.yaml
	$(call prove,$(CHAN_EQUIV)/wfe_chan.yaml,$(CHAN_EQUIV)/eqcheck.log)
	grep -h 'Verdict' $(CHAN_EQUIV)/eqcheck.log

# CONTINUOUS INTEGRATION
ci-chan-equiv: LAYOUT_THREADS = 4
ci-chan-equiv: SYNTH_THREADS = 4
ci-chan-equiv: EQUIV_THREADS = 4
ci-chan-equiv: ci-chan-place chan-equiv

# ROUTED PARTITION
# The same proof on the routed partition's netlist, which adds the clock
# tree, the hold buffers and every repair after placement. It needs the final
# database, so it runs outside CI.
CHAN_EQUIV_FINAL := $(CHAN_BUILD)/equiv-final
CHAN_EQUIV_CASE := $(CHAN_BUILD)/equiv-final-case

.PHONY: chan-equiv-final chan-equiv-final-case

chan-equiv-final: $(CHAN_BUILD)/final.odb
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile chan-equiv \
	  CHAN_EQUIV_DB=$(CHAN_BUILD)/final.odb CHAN_EQUIV=$(CHAN_EQUIV_FINAL)

# BAD CASE
# The same job on a copy of the routed netlist in which the first NAND2 is a
# NOR2 must not pass: any exit but 0 counts as caught.
chan-equiv-final-case: chan-equiv-final
	rm -rf $(CHAN_EQUIV_CASE)
	mkdir -p $(CHAN_EQUIV_CASE)/in
	cp -r $(CHAN_EQUIV_FINAL)/in/stages $(CHAN_EQUIV_FINAL)/in/wfe_chan.ref.v \
	  $(CHAN_EQUIV_FINAL)/in/wfe_chan.ref.v.boxes $(CHAN_EQUIV_CASE)/in/
	cp $(CHAN_EQUIV_FINAL)/wfe_chan.yaml $(CHAN_EQUIV_CASE)/
	sed '0,/^\( *\)NAND2xp33_ASAP7_75t_L /s//\1NOR2xp33_ASAP7_75t_L /' \
	  $(CHAN_EQUIV_FINAL)/in/wfe_chan.v > $(CHAN_EQUIV_CASE)/in/wfe_chan.v
	@if cmp -s $(CHAN_EQUIV_FINAL)/in/wfe_chan.v $(CHAN_EQUIV_CASE)/in/wfe_chan.v; then \
	  echo "chan-equiv-final-case: no NAND2 found to alter"; exit 1; fi
	@cd $$(realpath $(CHAN_EQUIV_CASE)) && { $(EQUIV_EXE) --config wfe_chan.yaml > eqcheck.log 2>&1; status=$$?; }; \
	grep -h 'Verdict' $(CHAN_EQUIV_CASE)/eqcheck.log; \
	if [ $$status -eq 0 ]; then echo "chan-equiv-final-case: the altered netlist passed"; exit 1; fi; \
	echo "chan-equiv-final-case: the altered netlist fails the proof (exit $$status), as it must"
