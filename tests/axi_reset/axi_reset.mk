# Directed test of the AXI4-Lite reset with Verilator, outside sign-off. Include from the top Makefile or
# run with make -f.
# axi-reset runs the test on rtl/ and passes when BVALID, RVALID, AWREADY, WREADY and ARREADY are low from
# the first s_axi_aclk edge that samples s_axi_aresetn low until the slave leaves reset, and the slave
# answers a write and a read presented in the first cycle after it. axi-reset-test runs it also on a copy
# of rtl/ patched so that the slave clears its outputs one s_axi_aclk edge later, and passes only when
# the test fails there with a response valid high in reset.

AXI_RESET_ROOT ?= .
AXI_RESET_BUILD ?= $(AXI_RESET_ROOT)/build/axi_reset
AXI_RESET_THREADS ?= 4
AXI_RESET_PATCH := $(AXI_RESET_ROOT)/tests/axi_reset/timed_clear_only.patch
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

AXI_RESET_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(AXI_RESET_ROOT)/design.json'))['files']))")
AXI_RESET_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: axi-reset axi-reset-test

# axi_reset_build_and_run TAG,RTL_DIR: compiles the RTL files of design.json from RTL_DIR and runs the test
# into $(AXI_RESET_BUILD)/TAG.log. The recipe fails on a missing verdict or figure line, not on the
# verdict. The build and run take about 15 s.
define axi_reset_build_and_run
	rm -rf $(AXI_RESET_BUILD)/$(1)/obj
	mkdir -p $(AXI_RESET_BUILD)/$(1)
	verilator --binary --timing -j $(AXI_RESET_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module axi_reset_tb -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique -Mdir $(AXI_RESET_BUILD)/$(1)/obj -o Vaxi_reset_tb \
		$(AXI_RESET_SRAM) $(addprefix $(2)/,$(AXI_RESET_FILES)) $(AXI_RESET_ROOT)/tests/axi_reset/axi_reset_tb.sv \
		> $(AXI_RESET_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -40 $(AXI_RESET_BUILD)/$(1)/build.log; exit 1)
	$(AXI_RESET_BUILD)/$(1)/obj/Vaxi_reset_tb +verilator+rand+reset+2 +verilator+seed+7 \
		> $(AXI_RESET_BUILD)/$(1).log 2>&1; \
	grep -q '^FIGURE resets_checked [0-9]\+$$' $(AXI_RESET_BUILD)/$(1).log \
		&& grep -q '^FIGURE worst_cycles_valid_high_in_reset [0-9]\+$$' $(AXI_RESET_BUILD)/$(1).log \
		&& grep -q '^FIGURE worst_cycles_ready_high_in_reset [0-9]\+$$' $(AXI_RESET_BUILD)/$(1).log \
		&& grep -qE '^AXI RESET (PASS|FAIL)$$' $(AXI_RESET_BUILD)/$(1).log \
		|| { tail -20 $(AXI_RESET_BUILD)/$(1).log; echo "$(1): no verdict or figure"; exit 1; }
endef

axi-reset:
	$(call axi_reset_build_and_run,rtl,$(AXI_RESET_ROOT))
	@grep -E '^(ERROR|[0-9]+ resets|FIGURE|AXI RESET)' $(AXI_RESET_BUILD)/rtl.log | head -50
	@grep -qx 'AXI RESET PASS' $(AXI_RESET_BUILD)/rtl.log

# The copy takes every file of design.json, and the patch must apply without offset or fuzz.
axi-reset-test: axi-reset
	rm -rf $(AXI_RESET_BUILD)/timed_clear_only_rtl
	mkdir -p $(AXI_RESET_BUILD)/timed_clear_only_rtl
	cd $(AXI_RESET_ROOT) && cp --parents $(AXI_RESET_FILES) $(abspath $(AXI_RESET_BUILD))/timed_clear_only_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(AXI_RESET_BUILD)/timed_clear_only_rtl < $(AXI_RESET_PATCH) \
		> $(AXI_RESET_BUILD)/timed_clear_only_patch.log 2>&1 \
		|| { cat $(AXI_RESET_BUILD)/timed_clear_only_patch.log; echo "axi-reset-test: patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(AXI_RESET_BUILD)/timed_clear_only_patch.log; then \
		cat $(AXI_RESET_BUILD)/timed_clear_only_patch.log; echo "axi-reset-test: patch did not apply exactly"; exit 1; fi
	$(call axi_reset_build_and_run,timed_clear_only,$(AXI_RESET_BUILD)/timed_clear_only_rtl)
	@grep -E '^([0-9]+ resets|FIGURE|AXI RESET)' $(AXI_RESET_BUILD)/timed_clear_only.log
	@base=$$(sed -n 's/^FIGURE worst_cycles_valid_high_in_reset //p' $(AXI_RESET_BUILD)/rtl.log); \
	late=$$(sed -n 's/^FIGURE worst_cycles_valid_high_in_reset //p' $(AXI_RESET_BUILD)/timed_clear_only.log); \
	if grep -qx 'AXI RESET FAIL' $(AXI_RESET_BUILD)/timed_clear_only.log && [ "$$late" -gt 0 ]; then \
		echo "axi-reset-test PASS: rtl/ $$base cycles with a response valid high in reset, with the timed clear only $$late and FAIL"; \
	else \
		echo "axi-reset-test FAIL: rtl/ $$base cycles with a response valid high in reset, with the timed clear only $$late"; exit 1; \
	fi
