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

# DOT PRODUCT OPERAND STAGE
# The condition that picks the multi-cycle operand stage is inverted. At 32
# lanes the two stages give the same outputs; at 16 lanes the single-cycle
# one never marks a row's last beat, so no partial sum leaves. It is judged
# against the bench with the partitions at 16 lanes.
MUTANT_DOT_PRODUCT := rtl/chan/wfe_chan_dot_product.sv

$(MUTANTS_BUILD)/beat_cycles/rtl: $(TB_LANES_BINARY)
	mkdir -p $(dir $@)
	ln -sf $(abspath $(TB_LANES_BINARY)) $@

$(MUTANTS_BUILD)/beat_cycles/mutant: $(TB_RTL) $(TB_FILES) $(TB_LANES_COPY) $(MUTANTS_DIR)/beat_cycles/wfe_chan_dot_product.sed
	$(call mutant_copy,$(MUTANT_DOT_PRODUCT),$(MUTANTS_DIR)/beat_cycles/wfe_chan_dot_product.sed,$(MUTANTS_BUILD)/beat_cycles/wfe_chan_dot_product.sv,1)
	$(MUTANTS_VERILATE) --top-module wfe_tb -Mdir $@.obj -o ../mutant \
	  $(filter-out rtl/chan/wfe_chan.sv $(MUTANT_DOT_PRODUCT),$(TB_RTL)) $(TB_LANES_COPY) \
	  $(MUTANTS_BUILD)/beat_cycles/wfe_chan_dot_product.sv $(TB_FILES) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

# MERGE GATHER STAGE
# A core reset or a flush sets the gather stage's valid instead of clearing
# it, so the sweep's first cycles carry an operation with no partial sum on
# bank 0's first entry. It releases a row when that entry holds seven of its
# eight partial sums, and the packer then holds that row in front of the
# next job's first. It is judged against the bench of rows one partial sum
# short.
MUTANT_MERGE := rtl/top/wfe_merge.sv

$(MUTANTS_BUILD)/gather_valid/rtl: $(TB_SHORT_BINARY)
	mkdir -p $(dir $@)
	ln -sf $(abspath $(TB_SHORT_BINARY)) $@

$(MUTANTS_BUILD)/gather_valid/mutant: $(TB_RTL) $(TB_SHORT_FILES) $(MUTANTS_DIR)/gather_valid/wfe_merge.sed
	$(call mutant_copy,$(MUTANT_MERGE),$(MUTANTS_DIR)/gather_valid/wfe_merge.sed,$(MUTANTS_BUILD)/gather_valid/wfe_merge.sv,1)
	$(MUTANTS_VERILATE) --top-module wfe_row_short_tb -Mdir $@.obj -o ../mutant \
	  $(filter-out $(MUTANT_MERGE),$(TB_RTL)) $(MUTANTS_BUILD)/gather_valid/wfe_merge.sv $(TB_SHORT_FILES) > $@.build.log 2>&1 \
	  || { tail -n 30 $@.build.log; exit 1; }

# VERDICTS
# Every mutant is judged even after another has survived, and the target
# fails if any survived or could not be built or run. check-mutants-ports
# judges the two that the ports show, and runs in CI.
MUTANT_NAMES := job_cycles slot_clear reset_first reset_probe beat_cycles gather_valid
MUTANT_PORT_NAMES := beat_cycles gather_valid
MUTANT_ARGS_slot_clear := +test=handshake +period_ns=1
MUTANT_ARGS_reset_probe := +test=reset_core +period_ns=1
MUTANT_ARGS_beat_cycles := +test=slices +period_ns=1
MUTANT_ARGS_gather_valid := +stop=both +period_ns=1

.PHONY: check-mutants-ports

# $(call judge_mutants,NAMES)
define judge_mutants
@failed=0; \
$(foreach name,$(1),$(MUTANTS_DIR)/judge.sh $(name) $(MUTANTS_BUILD)/$(name)/rtl \
  $(MUTANTS_BUILD)/$(name)/mutant $(MUTANTS_BUILD)/$(name)/logs $(MUTANT_ARGS_$(name)) || failed=1;) \
exit $$failed
endef

check-mutants: cases-check $(foreach name,$(MUTANT_NAMES),$(MUTANTS_BUILD)/$(name)/rtl $(MUTANTS_BUILD)/$(name)/mutant)
	$(call judge_mutants,$(MUTANT_NAMES))

check-mutants-ports: cases-check $(foreach name,$(MUTANT_PORT_NAMES),$(MUTANTS_BUILD)/$(name)/rtl $(MUTANTS_BUILD)/$(name)/mutant)
	$(call judge_mutants,$(MUTANT_PORT_NAMES))
