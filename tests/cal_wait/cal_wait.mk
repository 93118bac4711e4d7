# Directed test of the calibration access wait with Verilator, outside sign-off. Include from the top
# Makefile or run with make -f.
# cal-wait runs the test on rtl/ and passes when no calibration access waits more than QUEUE_ENTRIES + 3
# cycles with the writer ready, and none more than the stall bound that the test derives (85 cycles here)
# after a writer stall. cal-wait-test runs it also on a copy of rtl/ whose register file answers a
# calibration command when the access starts and goes on performing writes, so that flushes act while the
# access waits, and passes only when the test fails there with a worst writer-ready wait above 11 cycles.

CAL_WAIT_ROOT ?= .
CAL_WAIT_BUILD ?= $(CAL_WAIT_ROOT)/build/cal_wait
CAL_WAIT_THREADS ?= 4
CAL_WAIT_PATCH := $(CAL_WAIT_ROOT)/tests/cal_wait/flush_while_waiting.patch
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

CAL_WAIT_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CAL_WAIT_ROOT)/design.json'))['files']))")
CAL_WAIT_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: cal-wait cal-wait-test

# cal_wait_build_and_run TAG,RTL_DIR: compiles the RTL files of design.json from RTL_DIR and runs the test
# into $(CAL_WAIT_BUILD)/TAG.log. The recipe fails on a missing verdict or figure line, not on the verdict.
# The run takes about 40 s.
define cal_wait_build_and_run
	rm -rf $(CAL_WAIT_BUILD)/$(1)/obj
	mkdir -p $(CAL_WAIT_BUILD)/$(1)
	verilator --binary --timing -j $(CAL_WAIT_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module cal_wait_tb -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique -Mdir $(CAL_WAIT_BUILD)/$(1)/obj -o Vcal_wait_tb \
		$(CAL_WAIT_SRAM) $(addprefix $(2)/,$(CAL_WAIT_FILES)) $(CAL_WAIT_ROOT)/tests/cal_wait/cal_wait_tb.sv \
		> $(CAL_WAIT_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -40 $(CAL_WAIT_BUILD)/$(1)/build.log; exit 1)
	$(CAL_WAIT_BUILD)/$(1)/obj/Vcal_wait_tb +verilator+rand+reset+2 +verilator+seed+7 \
		> $(CAL_WAIT_BUILD)/$(1).log 2>&1; \
	grep -q '^FIGURE worst_calibration_wait_cycles [0-9]*$$' $(CAL_WAIT_BUILD)/$(1).log \
		&& grep -q '^FIGURE worst_calibration_wait_after_stall_cycles [0-9]*$$' $(CAL_WAIT_BUILD)/$(1).log \
		&& grep -qE '^CAL WAIT (PASS|FAIL)$$' $(CAL_WAIT_BUILD)/$(1).log \
		|| { tail -20 $(CAL_WAIT_BUILD)/$(1).log; echo "$(1): no verdict or figure"; exit 1; }
endef

cal-wait:
	$(call cal_wait_build_and_run,rtl,$(CAL_WAIT_ROOT))
	@grep -E '^(sizer reads|idle|worst|[0-9]+ (stall )?cases|stall bound|FIGURE|CAL WAIT)' $(CAL_WAIT_BUILD)/rtl.log
	@grep -qx 'CAL WAIT PASS' $(CAL_WAIT_BUILD)/rtl.log

# The copy takes every file of design.json, and the patch must apply without offset or fuzz.
cal-wait-test: cal-wait
	rm -rf $(CAL_WAIT_BUILD)/flush_while_waiting_rtl
	mkdir -p $(CAL_WAIT_BUILD)/flush_while_waiting_rtl
	cd $(CAL_WAIT_ROOT) && cp --parents $(CAL_WAIT_FILES) $(abspath $(CAL_WAIT_BUILD))/flush_while_waiting_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(CAL_WAIT_BUILD)/flush_while_waiting_rtl < $(CAL_WAIT_PATCH) \
		> $(CAL_WAIT_BUILD)/flush_while_waiting_patch.log 2>&1 \
		|| { cat $(CAL_WAIT_BUILD)/flush_while_waiting_patch.log; echo "cal-wait-test: patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(CAL_WAIT_BUILD)/flush_while_waiting_patch.log; then \
		cat $(CAL_WAIT_BUILD)/flush_while_waiting_patch.log; echo "cal-wait-test: patch did not apply exactly"; exit 1; fi
	$(call cal_wait_build_and_run,flush_while_waiting,$(CAL_WAIT_BUILD)/flush_while_waiting_rtl)
	@grep -E '^(worst case|worst stall case|[0-9]+ (stall )?cases|stall bound|FIGURE|CAL WAIT)' $(CAL_WAIT_BUILD)/flush_while_waiting.log
	@base=$$(sed -n 's/^FIGURE worst_calibration_wait_cycles //p' $(CAL_WAIT_BUILD)/rtl.log); \
	stall=$$(sed -n 's/^FIGURE worst_calibration_wait_after_stall_cycles //p' $(CAL_WAIT_BUILD)/rtl.log); \
	late=$$(sed -n 's/^FIGURE worst_calibration_wait_cycles //p' $(CAL_WAIT_BUILD)/flush_while_waiting.log); \
	late_stall=$$(sed -n 's/^FIGURE worst_calibration_wait_after_stall_cycles //p' $(CAL_WAIT_BUILD)/flush_while_waiting.log); \
	if grep -qx 'CAL WAIT FAIL' $(CAL_WAIT_BUILD)/flush_while_waiting.log && [ "$$late" -gt 11 ]; then \
		echo "cal-wait-test PASS: rtl/ $$base cycles and $$stall after a stall, with flushes performed while the access waits $$late and $$late_stall cycles and FAIL"; \
	else \
		echo "cal-wait-test FAIL: rtl/ $$base cycles and $$stall after a stall, with flushes performed while the access waits $$late and $$late_stall cycles"; exit 1; \
	fi
