TB_BUILD ?= build/tb
TB_JOBS ?= 4
TB_RUNS ?= workload reset_core reset_cfg reset_channel clock_stop abort handshake window slices status registers

TB_RTL = $(wildcard rtl/lib/*.sv) $(wildcard rtl/lib/model/*.sv) $(wildcard rtl/chan/*.sv) $(wildcard rtl/top/*.sv)
TB_FILES = tb/wfe_tb_channel.sv tb/wfe_tb.sv
TB_BINARY = $(TB_BUILD)/Vwfe_tb

.PHONY: cases cases-check bench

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
