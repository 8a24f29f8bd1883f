MUTANTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MUTANTS_BUILD = $(TB_BUILD)/mutants
MUTANTS_JOBS ?= 4

# The full benches are compiled without C++ optimization, which takes about
# a minute instead of ten and runs a few times slower.
MUTANTS_VERILATE = verilator --binary --timing -Wno-fatal -j $(MUTANTS_JOBS) --build-jobs $(MUTANTS_JOBS) -MAKEFLAGS OPT_FAST=-O0

# $(call mutant_copy,SOURCE,SCRIPT,COPY,CHANGED LINES)
define mutant_copy
mkdir -p $(dir $(3))
sed -f $(2) $(1) > $(3)
test $$(diff $(1) $(3) | grep -c '^<') -eq $(4) \
  || { echo "$(3): $(2) did not change exactly $(4) lines of $(1)"; exit 1; }
endef

.PHONY: check-mutants

# JOB_CYCLES SATURATION
# Bit 22 of the saturation test reads one, so the count stops early.
# The scheduler has one instance, so its module is mutated.
MUTANT_SCHEDULER := rtl/top/wfe_scheduler.sv
MUTANT_CYCLES_BENCH := $(MUTANTS_DIR)/wfe_job_cycles_tb.sv

$(MUTANTS_BUILD)/job_cycles/rtl: $(MUTANT_SCHEDULER) $(MUTANT_CYCLES_BENCH)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_job_cycles_tb -Mdir $@.obj -o ../rtl $^ > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

$(MUTANTS_BUILD)/job_cycles/mutant: $(MUTANT_SCHEDULER) $(MUTANT_CYCLES_BENCH) $(MUTANTS_DIR)/job_cycles/wfe_scheduler.sed
	$(call mutant_copy,$(MUTANT_SCHEDULER),$(MUTANTS_DIR)/job_cycles/wfe_scheduler.sed,$(MUTANTS_BUILD)/job_cycles/wfe_scheduler.sv,1)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_job_cycles_tb -Mdir $@.obj -o ../mutant \
	  $(MUTANTS_BUILD)/job_cycles/wfe_scheduler.sv $(MUTANT_CYCLES_BENCH) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

# EVEN SLOT FLAG
# Partition 1 alone gets a copy of the partition and of its response capture
# in which slot 26 is not cleared when the even head passes it.
MUTANT_SLOT_COPIES := $(MUTANTS_BUILD)/slot_clear/wfe.sv $(MUTANTS_BUILD)/slot_clear/wfe_chan_slot_clear.sv \
	$(MUTANTS_BUILD)/slot_clear/wfe_chan_response_slot_clear.sv

$(MUTANTS_BUILD)/slot_clear/rtl: $(TB_RTL) $(TB_FILES)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_tb -Mdir $@.obj -o ../rtl $(TB_RTL) $(TB_FILES) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

$(MUTANTS_BUILD)/slot_clear/mutant: $(TB_RTL) $(TB_FILES) $(wildcard $(MUTANTS_DIR)/slot_clear/*.sed)
	$(call mutant_copy,rtl/top/wfe.sv,$(MUTANTS_DIR)/slot_clear/wfe.sed,$(MUTANTS_BUILD)/slot_clear/wfe.sv,1)
	$(call mutant_copy,rtl/chan/wfe_chan.sv,$(MUTANTS_DIR)/slot_clear/wfe_chan.sed,$(MUTANTS_BUILD)/slot_clear/wfe_chan_slot_clear.sv,2)
	$(call mutant_copy,rtl/chan/wfe_chan_response.sv,$(MUTANTS_DIR)/slot_clear/wfe_chan_response.sed,$(MUTANTS_BUILD)/slot_clear/wfe_chan_response_slot_clear.sv,2)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_tb -Mdir $@.obj -o ../mutant \
	  $(filter-out rtl/top/wfe.sv,$(TB_RTL)) $(MUTANT_SLOT_COPIES) $(TB_FILES) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

# RESET SYNCHRONIZER FIRST STAGE
# The first stage loses its reset. The unit bench holds the module alone,
# so the module is mutated rather than the instance in partition 6.
MUTANT_RESET_SYNC := rtl/lib/wfe_reset_sync.sv
MUTANT_RESET_BENCH := $(MUTANTS_DIR)/wfe_reset_sync_tb.sv

$(MUTANTS_BUILD)/reset_first/rtl: $(MUTANT_RESET_SYNC) $(MUTANT_RESET_BENCH)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_reset_sync_tb -Mdir $@.obj -o ../rtl $^ > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

$(MUTANTS_BUILD)/reset_first/mutant: $(MUTANT_RESET_SYNC) $(MUTANT_RESET_BENCH) $(MUTANTS_DIR)/reset_first/wfe_reset_sync.sed
	$(call mutant_copy,$(MUTANT_RESET_SYNC),$(MUTANTS_DIR)/reset_first/wfe_reset_sync.sed,$(MUTANTS_BUILD)/reset_first/wfe_reset_sync.sv,1)
	mkdir -p $(dir $@)
	$(MUTANTS_VERILATE) --top-module wfe_reset_sync_tb -Mdir $@.obj -o ../mutant \
	  $(MUTANTS_BUILD)/reset_first/wfe_reset_sync.sv $(MUTANT_RESET_BENCH) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

# The same fault in partition 6 alone, against the bench with probes, which
# compares every partition's core reset with the top's. Power-on leaves the
# first stage low, so only a later core reset shows the fault.
MUTANT_RESET_COPIES := $(MUTANTS_BUILD)/reset_probe/wfe.sv $(MUTANTS_BUILD)/reset_probe/wfe_chan_reset_first.sv \
	$(MUTANTS_BUILD)/reset_probe/wfe_reset_sync_first.sv

$(MUTANTS_BUILD)/reset_probe/mutant: $(TB_RTL) $(TB_FILES) $(wildcard $(MUTANTS_DIR)/reset_probe/*.sed)
	$(call mutant_copy,rtl/top/wfe.sv,$(MUTANTS_DIR)/reset_probe/wfe.sed,$(MUTANTS_BUILD)/reset_probe/wfe.sv,1)
	$(call mutant_copy,rtl/chan/wfe_chan.sv,$(MUTANTS_DIR)/reset_probe/wfe_chan.sed,$(MUTANTS_BUILD)/reset_probe/wfe_chan_reset_first.sv,2)
	$(call mutant_copy,$(MUTANT_RESET_SYNC),$(MUTANTS_DIR)/reset_probe/wfe_reset_sync.sed,$(MUTANTS_BUILD)/reset_probe/wfe_reset_sync_first.sv,2)
	$(MUTANTS_VERILATE) -DWFE_PROBES --top-module wfe_tb -Mdir $@.obj -o ../mutant \
	  $(filter-out rtl/top/wfe.sv,$(TB_RTL)) $(MUTANT_RESET_COPIES) $(TB_FILES) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

$(MUTANTS_BUILD)/reset_probe/rtl: $(TB_PROBE_BINARY)
	mkdir -p $(dir $@)
	ln -sf $(abspath $(TB_PROBE_BINARY)) $@

# VERDICTS
# Every mutant is judged even after another has survived, and the target
# fails if any survived or could not be built or run.
MUTANT_NAMES := job_cycles slot_clear reset_first reset_probe
MUTANT_ARGS_slot_clear := +test=handshake +period_ns=1
MUTANT_ARGS_reset_probe := +test=reset_core +period_ns=1

check-mutants: cases-check $(foreach name,$(MUTANT_NAMES),$(MUTANTS_BUILD)/$(name)/rtl $(MUTANTS_BUILD)/$(name)/mutant)
	@failed=0; \
	$(foreach name,$(MUTANT_NAMES),$(MUTANTS_DIR)/judge.sh $(name) $(MUTANTS_BUILD)/$(name)/rtl \
	  $(MUTANTS_BUILD)/$(name)/mutant $(MUTANTS_BUILD)/$(name)/logs $(MUTANT_ARGS_$(name)) || failed=1;) \
	exit $$failed
