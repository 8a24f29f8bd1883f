TB_BUILD ?= build/tb
TB_JOBS ?= 4
TB_RUNS ?= workload reset_core reset_cfg reset_channel clock_stop abort handshake window slices status registers

TB_RTL = $(wildcard rtl/lib/*.sv) $(wildcard rtl/lib/model/*.sv) $(wildcard rtl/chan/*.sv) $(wildcard rtl/top/*.sv)
TB_FILES = tb/wfe_tb_channel.sv tb/wfe_tb.sv
TB_BINARY = $(TB_BUILD)/Vwfe_tb

.PHONY: cases cases-check bench bench-probes

cases:
	python3 model/reference.py --out tests/cases

cases-check:
	python3 model/reference.py --out tests/cases --check

$(TB_BINARY): $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) --build-jobs $(TB_JOBS) \
	  --top-module wfe_tb -Mdir $(TB_BUILD)/obj -o ../Vwfe_tb $(TB_RTL) $(TB_FILES)

# A run passes when its last verdict is BENCH PASS and it printed no BENCH FAIL.
bench: cases-check $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TB_BINARY) +test=$$run +period_ns=1 > $(TB_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_BUILD)/$$run.log | tail -1); \
	  if grep -q "BENCH FAIL" $(TB_BUILD)/$$run.log || [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	  printf "%-14s %6d ms  %s\n" $$run $$milliseconds "$${verdict:-no verdict}"; \
	done; \
	exit $$failed

# PROBES
# The bench with WFE_PROBES defined, which adds checks on signals inside the
# design. Its C++ is compiled without optimization, which takes about a
# minute instead of ten. TB_PROBE_ARGS passes plusargs to every run, such as
# +use_limit_ns=N to lower the landing-to-use limit.
TB_PROBE_RUNS ?= workload reset_core handshake slices window status registers
TB_PROBE_ARGS ?=
TB_PROBE_BINARY = $(TB_BUILD)/probes/Vwfe_tb

$(TB_PROBE_BINARY): $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)/probes
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) --build-jobs $(TB_JOBS) -MAKEFLAGS OPT_FAST=-O0 -DWFE_PROBES \
	  --top-module wfe_tb -Mdir $(TB_BUILD)/probes/obj -o ../Vwfe_tb $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/probes/build.log 2>&1 || { tail -n 30 $(TB_BUILD)/probes/build.log; exit 1; }

# A run passes as in the bench, and only if it reports the beats it checked.
bench-probes: cases-check $(TB_PROBE_BINARY)
	@failed=0; \
	for run in $(TB_PROBE_RUNS); do \
	  log=$(TB_BUILD)/probes/$$run.log; \
	  $(TB_PROBE_BINARY) +test=$$run +period_ns=1 $(TB_PROBE_ARGS) > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  summary=$$(grep "^landing to use:" $$log | tail -1); \
	  if grep -q "BENCH FAIL" $$log || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$summary" ]; then failed=1; fi; \
	  printf "%-10s %s\n           %s\n" $$run "$${verdict:-no verdict}" "$${summary:-no landing-to-use report}"; \
	done; \
	exit $$failed

# SIXTEEN LANES
# The partitions at LANES = 16, the bottom of the accepted range, where the
# dot product takes each weight beat in two core cycles. The partition's top
# module is copied with the default of LANES set to 16, its only change, as
# the partition's synthesis sets it through CHAN_LANES; the rest is the RTL
# itself. Every bench run but the workload, whose rate target is that of 32
# lanes: at 16 lanes the dot product's own rate is 128 GB/s. The C++ is
# compiled without optimization, and TB_JOBS runs go side by side.
TB_LANES_BUILD = $(TB_BUILD)/lanes16
TB_LANES_COPY = $(TB_LANES_BUILD)/wfe_chan.sv
TB_LANES_BINARY = $(TB_LANES_BUILD)/Vwfe_tb
TB_LANES_RUNS ?= $(filter-out workload,$(TB_RUNS))

.PHONY: bench-lanes16 bench-row-short

$(TB_LANES_COPY): rtl/chan/wfe_chan.sv
	mkdir -p $(dir $@)
	sed 's/^  parameter int LANES = 32$$/  parameter int LANES = 16/' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1 || { echo "$@: LANES not set to 16 on exactly one line"; exit 1; }

$(TB_LANES_BINARY): $(TB_RTL) $(TB_FILES) $(TB_LANES_COPY)
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) --build-jobs $(TB_JOBS) -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module wfe_tb -Mdir $(TB_LANES_BUILD)/obj -o ../Vwfe_tb \
	  $(filter-out rtl/chan/wfe_chan.sv,$(TB_RTL)) $(TB_LANES_COPY) $(TB_FILES) \
	  > $(TB_LANES_BUILD)/build.log 2>&1 || { tail -n 30 $(TB_LANES_BUILD)/build.log; exit 1; }

# A run passes as in the bench. A run that ends by its time-out, or without
# a verdict, fails.
bench-lanes16: cases-check $(TB_LANES_BINARY)
	@rm -f $(TB_LANES_BUILD)/*.log.status
	@printf '%s\n' $(TB_LANES_RUNS) | xargs -P $(TB_JOBS) -I RUN sh -c \
	  'timeout 600 $(TB_LANES_BINARY) +test=RUN +period_ns=1 > $(TB_LANES_BUILD)/RUN.log 2>&1; echo $$? > $(TB_LANES_BUILD)/RUN.log.status'
	@failed=0; \
	for run in $(TB_LANES_RUNS); do \
	  log=$(TB_LANES_BUILD)/$$run.log; \
	  status=$$(cat $$log.status 2>/dev/null || echo missing); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log 2>/dev/null | tail -1); \
	  if [ "$$status" != 0 ] || grep -q "BENCH FAIL" $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=1; verdict="$$(grep -m 1 "BENCH FAIL" $$log | cut -c 1-120)"; fi; \
	  printf "%-14s 16 lanes  exit %-7s %s\n" $$run "$$status" "$${verdict:-no verdict}"; \
	done; \
	exit $$failed

# ROWS ONE PARTIAL SUM SHORT
# A bench of its own at the top's ports, beside the main one, with its
# channel model: a job stopped by an abort and by a core reset while its
# first rows each wait for their eighth partial sum, then a job whose first
# result beat must hold its own rows alone. Sign-off runs it too, as an
# extra bench of the top.
TB_SHORT_BUILD = $(TB_BUILD)/row_short
TB_SHORT_FILES = tb/wfe_tb_channel.sv tests/row_short/wfe_row_short_tb.sv
TB_SHORT_BINARY = $(TB_SHORT_BUILD)/Vwfe_row_short_tb

$(TB_SHORT_BINARY): $(TB_RTL) $(TB_SHORT_FILES)
	mkdir -p $(TB_SHORT_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) --build-jobs $(TB_JOBS) -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module wfe_row_short_tb -Mdir $(TB_SHORT_BUILD)/obj -o ../Vwfe_row_short_tb $(TB_RTL) $(TB_SHORT_FILES) \
	  > $(TB_SHORT_BUILD)/build.log 2>&1 || { tail -n 30 $(TB_SHORT_BUILD)/build.log; exit 1; }

bench-row-short: cases-check $(TB_SHORT_BINARY)
	@log=$(TB_SHORT_BUILD)/both.log; \
	timeout 300 $(TB_SHORT_BINARY) +stop=both +period_ns=1 > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	grep -E "done after|BENCH FAIL" $$log; \
	if [ $$status != 0 ] || grep -q "BENCH FAIL" $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "row_short: exit $$status, $${verdict:-no verdict}"; exit 1; fi; \
	echo "row_short: BENCH PASS"
