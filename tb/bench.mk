# Testbench build and runs with Verilator, outside sign-off. Include from the top Makefile or run with make -f.

BENCH_ROOT ?= .
BENCH_BUILD ?= $(BENCH_ROOT)/build/verif
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 8.333
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_RTL := $(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(BENCH_ROOT)/design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard $(BENCH_ROOT)/rtl/*.sv)
endif

BENCH_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

BENCH_SOURCES := $(BENCH_ROOT)/model/scatter_fusion_model.sv $(BENCH_ROOT)/tb/scatter_fusion_tb.sv

BENCH_RUNS := \
	"+test=workload +seed=1" \
	"+test=flush_burst +seed=2" \
	"+test=coexpiry +seed=3" \
	"+test=coincidence +seed=4" \
	"+test=segments +seed=5" \
	"+test=ready_toggle +seed=6" \
	"+test=writer_stall +seed=7" \
	"+test=stall_calibration +seed=8" \
	"+test=registers +seed=9" \
	"+test=resets +seed=10" \
	"+test=long_stall +seed=11" \
	"+test=reset_sweep +seed=12"

BENCH_BINARY := $(BENCH_BUILD)/obj/Vscatter_fusion_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_ROOT)/tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module scatter_fusion_tb -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique --output-split 20000 --output-split-cfuncs 2000 \
		-Mdir $(BENCH_BUILD)/obj -o Vscatter_fusion_tb \
		$(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# Each run from the project root, +period_ns last. Verilator's own closing lines start with "- " and are skipped.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$run +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_BUILD)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$name.log | tail -n 1); \
		printf '%-32s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
