include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/sim_checks.mk)

CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks-sim
CHECKS_TESTS := $(PROJECT_ROOT)/tests

.PHONY: check-reset check-scan

# RESET CHECK
# The bench runs on the RTL, then on a copy whose result packer lacks the
# reset of res_valid. The copy must fail on res_valid, or the bench has lost
# its grip on the outputs.
RESET_BUILD := $(CHECKS_BUILD)/reset
RESET_RTL = $(foreach folder,lib lib/model chan top,$(sort $(wildcard $(PROJECT_ROOT)/rtl/$(folder)/*.sv)))
RESET_BENCH := $(CHECKS_TESTS)/reset/wfe_reset_tb.sv
RESET_BAD_SOURCE := $(PROJECT_ROOT)/rtl/top/wfe_result_packer.sv
RESET_BAD_COPY := $(RESET_BUILD)/bad/wfe_result_packer.sv

check-reset:
	rm -rf $(RESET_BUILD)
	mkdir -p $(RESET_BUILD)/bad
	$(call sim_check_files,$(RESET_BUILD)/rtl.f,$(RESET_RTL) $(RESET_BENCH))
	$(call sim_check,$(RESET_BUILD)/rtl.f,wfe_reset_tb,,$(RESET_BUILD)/rtl.log) \
	  || { tail -n 30 $(RESET_BUILD)/rtl.log; exit 1; }
	grep -q '^RESET PASS' $(RESET_BUILD)/rtl.log || { tail -n 30 $(RESET_BUILD)/rtl.log; exit 1; }
	grep '^reset:' $(RESET_BUILD)/rtl.log
	sed "/^      res_valid <= 1'b0;/d" $(RESET_BAD_SOURCE) > $(RESET_BAD_COPY)
	test $$(( $$(wc -l < $(RESET_BAD_SOURCE)) - $$(wc -l < $(RESET_BAD_COPY)) )) -eq 1 \
	  || { echo "reset: the bad copy does not differ from the RTL by one line"; exit 1; }
	$(call sim_check_files,$(RESET_BUILD)/bad.f,$(filter-out $(RESET_BAD_SOURCE),$(RESET_RTL)) $(RESET_BAD_COPY) $(RESET_BENCH))
	if $(call sim_check,$(RESET_BUILD)/bad.f,wfe_reset_tb,,$(RESET_BUILD)/bad.log); then \
	  echo "reset: the bad copy passed"; exit 1; fi
	grep -m 1 'reset: res_valid is' $(RESET_BUILD)/bad.log || { tail -n 30 $(RESET_BUILD)/bad.log; exit 1; }
	@echo "check-reset: RTL passes, bad copy fails"

# SCAN CHECK
# Both netlists are written afresh from the placed databases on every run,
# so that a stale copy is never checked, and no database is rebuilt here.
# The top runs with the partition netlist bound into all eight instances.
# The bad copy is the partition netlist with its first scan input left
# open, and the chain through that flop must then give no known bit.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_CHAN_DB ?= $(PROJECT_ROOT)/build/wfe_chan/2_place.odb
SCAN_TOP_DB ?= $(PROJECT_ROOT)/build/wfe/2_place.odb
SCAN_NETLIST_SCRIPT := $(PROJECT_ROOT)/flow/wfe_chan/netlist.tcl
SCAN_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach group,SEQ INVBUF AO OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(SCAN_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L
SCAN_MACROS := $(addprefix $(PROJECT_ROOT)/rtl/lib/model/,fakeregfile_128x64.sv fakeram7_64x256.sv fakeram7_256x34.sv)
SCAN_FLUSH := $(CHECKS_TESTS)/scan/scan_flush.sv
SCAN_CHAN_FILES = $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(SCAN_BUILD)/wfe_chan/netlist.v $(SCAN_FLUSH) $(CHECKS_TESTS)/scan/wfe_chan_scan_tb.sv
SCAN_TOP_FILES = $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(SCAN_BUILD)/wfe_chan/netlist.v $(SCAN_BUILD)/wfe/netlist.v \
	$(SCAN_FLUSH) $(CHECKS_TESTS)/scan/wfe_scan_tb.sv
SCAN_BAD_FILES = $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(SCAN_BUILD)/bad/netlist.v $(SCAN_FLUSH) $(CHECKS_TESTS)/scan/wfe_chan_scan_tb.sv

check-scan:
	test -f $(SCAN_CHAN_DB) || { echo "scan: $(SCAN_CHAN_DB) is missing"; exit 1; }
	test -f $(SCAN_TOP_DB) || { echo "scan: $(SCAN_TOP_DB) is missing"; exit 1; }
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)/wfe_chan $(SCAN_BUILD)/wfe $(SCAN_BUILD)/bad

	$(call run_layout,wfe_chan,$(SCAN_NETLIST_SCRIPT),$(SCAN_BUILD)/wfe_chan/netlist.log,\
	  PLACED_DB='$(SCAN_CHAN_DB)' NETLIST='$(SCAN_BUILD)/wfe_chan/netlist.v' FUNCTIONAL_NETLIST='$(SCAN_BUILD)/wfe_chan/functional.v')
	$(call run_layout,wfe,$(SCAN_NETLIST_SCRIPT),$(SCAN_BUILD)/wfe/netlist.log,\
	  PLACED_DB='$(SCAN_TOP_DB)' NETLIST='$(SCAN_BUILD)/wfe/netlist.v' FUNCTIONAL_NETLIST='$(SCAN_BUILD)/wfe/functional.v')
	python3 $(PROJECT_ROOT)/scripts/liberty_models.py --liberty $(SCAN_LIBERTY) \
	  --netlists $(SCAN_BUILD)/wfe_chan/netlist.v $(SCAN_BUILD)/wfe/netlist.v \
	  --empty $(SCAN_PHYSICAL_CELLS) --out $(SCAN_BUILD)/cells.v
	grep -c '^ SDFH' $(SCAN_BUILD)/wfe_chan/netlist.v > $(SCAN_BUILD)/wfe_chan/flops
	echo $$(( 8 * $$(cat $(SCAN_BUILD)/wfe_chan/flops) + $$(grep -c '^ SDFH' $(SCAN_BUILD)/wfe/netlist.v) )) > $(SCAN_BUILD)/wfe/flops

	$(call sim_check_files,$(SCAN_BUILD)/wfe_chan.f,$(SCAN_CHAN_FILES))
	$(call sim_check,$(SCAN_BUILD)/wfe_chan.f,wfe_chan_scan_tb,FLOPS=$$(<$(SCAN_BUILD)/wfe_chan/flops),$(SCAN_BUILD)/wfe_chan.log) \
	  || { tail -n 30 $(SCAN_BUILD)/wfe_chan.log; exit 1; }
	grep -q '^SCAN PASS' $(SCAN_BUILD)/wfe_chan.log || { tail -n 30 $(SCAN_BUILD)/wfe_chan.log; exit 1; }
	grep '^scan:' $(SCAN_BUILD)/wfe_chan.log

	$(call sim_check_files,$(SCAN_BUILD)/wfe.f,$(SCAN_TOP_FILES))
	$(call sim_check,$(SCAN_BUILD)/wfe.f,wfe_scan_tb,FLOPS=$$(<$(SCAN_BUILD)/wfe/flops),$(SCAN_BUILD)/wfe.log) \
	  || { tail -n 30 $(SCAN_BUILD)/wfe.log; exit 1; }
	grep -q '^SCAN PASS' $(SCAN_BUILD)/wfe.log || { tail -n 30 $(SCAN_BUILD)/wfe.log; exit 1; }
	grep '^scan:' $(SCAN_BUILD)/wfe.log

	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_BUILD)/wfe_chan/netlist.v > $(SCAN_BUILD)/bad/netlist.v
	test $$(diff $(SCAN_BUILD)/wfe_chan/netlist.v $(SCAN_BUILD)/bad/netlist.v | grep -c '^>') -eq 1 \
	  || { echo "scan: the bad copy does not differ from the netlist by one connection"; exit 1; }
	$(call sim_check_files,$(SCAN_BUILD)/bad.f,$(SCAN_BAD_FILES))
	if $(call sim_check,$(SCAN_BUILD)/bad.f,wfe_chan_scan_tb,,$(SCAN_BUILD)/bad.log); then \
	  echo "scan: the bad copy passed"; exit 1; fi
	grep -m 1 'gave no known bit' $(SCAN_BUILD)/bad.log || { tail -n 30 $(SCAN_BUILD)/bad.log; exit 1; }
	@echo "check-scan: both netlists pass, bad copy fails"
