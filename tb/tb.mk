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
