# Directed test of requests held behind a waiting response across an AXI reset with Verilator, outside
# sign-off. Include from the top Makefile or run with make -f.
# axi-held runs the test on rtl/ with QUEUE_ENTRIES 8 and 16. It passes when the waiting B or R response is
# shown at G and at no later edge of the reset, and a write or read held behind it reaches the register file
# at the edge at which the master saw that response's handshake, or is forgotten when the master raised
# BREADY or RREADY only after G. axi-held-test runs it also on a copy of rtl/ patched back to the slave whose
# ports clear straight from the pin while it still counts BREADY and RREADY at G, and passes only when the
# test fails there with a held request passed without a handshake.

AXI_HELD_ROOT ?= .
AXI_HELD_BUILD ?= $(AXI_HELD_ROOT)/build/axi_held
AXI_HELD_THREADS ?= 4
AXI_HELD_PATCH := $(AXI_HELD_ROOT)/tests/axi_held/pass_on_reset.patch
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

AXI_HELD_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(AXI_HELD_ROOT)/design.json'))['files']))")
AXI_HELD_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
AXI_HELD_FIGURES := resets_checked held_requests held_passed_at_handshake held_forgotten \
	held_passed_without_handshake held_not_passed_at_handshake responses_at_g_off_spec \
	responses_seen_after_g cycles_output_high_in_reset

.PHONY: axi-held axi-held-test

# axi_held_one TAG,RTL_DIR,ENTRIES: one build and run with QUEUE_ENTRIES set to ENTRIES, into
# $(AXI_HELD_BUILD)/TAG_qENTRIES.log. Fails on a missing verdict or figure line, not on the verdict.
define axi_held_one
	rm -rf $(AXI_HELD_BUILD)/$(1)/obj_q$(3)
	mkdir -p $(AXI_HELD_BUILD)/$(1)
	verilator --binary --timing -j $(AXI_HELD_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module axi_held_tb -GQUEUE_ENTRIES=$(3) -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique -Mdir $(AXI_HELD_BUILD)/$(1)/obj_q$(3) -o Vaxi_held_tb \
		$(AXI_HELD_SRAM) $(addprefix $(2)/,$(AXI_HELD_FILES)) $(AXI_HELD_ROOT)/tests/axi_held/axi_held_tb.sv \
		> $(AXI_HELD_BUILD)/$(1)/build_q$(3).log 2>&1 \
		|| (tail -40 $(AXI_HELD_BUILD)/$(1)/build_q$(3).log; exit 1)
	$(AXI_HELD_BUILD)/$(1)/obj_q$(3)/Vaxi_held_tb +verilator+rand+reset+2 +verilator+seed+7 \
		> $(AXI_HELD_BUILD)/$(1)_q$(3).log 2>&1; \
	for figure in $(AXI_HELD_FIGURES); do \
		grep -q "^FIGURE $$figure [0-9]\+$$" $(AXI_HELD_BUILD)/$(1)_q$(3).log \
			|| { tail -20 $(AXI_HELD_BUILD)/$(1)_q$(3).log; echo "$(1) q$(3): no figure $$figure"; exit 1; }; \
	done; \
	grep -qE '^AXI HELD (PASS|FAIL)$$' $(AXI_HELD_BUILD)/$(1)_q$(3).log \
		|| { tail -20 $(AXI_HELD_BUILD)/$(1)_q$(3).log; echo "$(1) q$(3): no verdict"; exit 1; }
endef

# axi_held_build_and_run TAG,RTL_DIR: builds and runs the test from the RTL files of design.json in RTL_DIR
# with QUEUE_ENTRIES 8 and 16, and writes both logs and a last verdict line into $(AXI_HELD_BUILD)/TAG.log,
# PASS only when both runs pass.
define axi_held_build_and_run
	$(call axi_held_one,$(1),$(2),8)
	$(call axi_held_one,$(1),$(2),16)
	cat $(AXI_HELD_BUILD)/$(1)_q8.log $(AXI_HELD_BUILD)/$(1)_q16.log > $(AXI_HELD_BUILD)/$(1).log
	if grep -qx 'AXI HELD PASS' $(AXI_HELD_BUILD)/$(1)_q8.log \
		&& grep -qx 'AXI HELD PASS' $(AXI_HELD_BUILD)/$(1)_q16.log; then \
		echo 'AXI HELD PASS' >> $(AXI_HELD_BUILD)/$(1).log; \
	else \
		echo 'AXI HELD FAIL' >> $(AXI_HELD_BUILD)/$(1).log; \
	fi
endef

axi-held:
	$(call axi_held_build_and_run,rtl,$(AXI_HELD_ROOT))
	@grep -E '^(ERROR|QUEUE_ENTRIES|FIGURE|AXI HELD)' $(AXI_HELD_BUILD)/rtl.log | head -60
	@tail -n 1 $(AXI_HELD_BUILD)/rtl.log | grep -qx 'AXI HELD PASS'

# The copy takes every file of design.json, and the patch must apply without offset or fuzz.
axi-held-test: axi-held
	rm -rf $(AXI_HELD_BUILD)/pass_on_reset_rtl
	mkdir -p $(AXI_HELD_BUILD)/pass_on_reset_rtl
	cd $(AXI_HELD_ROOT) && cp --parents $(AXI_HELD_FILES) $(abspath $(AXI_HELD_BUILD))/pass_on_reset_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(AXI_HELD_BUILD)/pass_on_reset_rtl < $(AXI_HELD_PATCH) \
		> $(AXI_HELD_BUILD)/pass_on_reset_patch.log 2>&1 \
		|| { cat $(AXI_HELD_BUILD)/pass_on_reset_patch.log; echo "axi-held-test: patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(AXI_HELD_BUILD)/pass_on_reset_patch.log; then \
		cat $(AXI_HELD_BUILD)/pass_on_reset_patch.log; echo "axi-held-test: patch did not apply exactly"; exit 1; fi
	$(call axi_held_build_and_run,pass_on_reset,$(AXI_HELD_BUILD)/pass_on_reset_rtl)
	@grep -E '^(QUEUE_ENTRIES|FIGURE|AXI HELD)' $(AXI_HELD_BUILD)/pass_on_reset.log
	@base=$$(sed -n 's/^FIGURE held_passed_without_handshake //p' $(AXI_HELD_BUILD)/rtl.log | awk '{ s += $$1 } END { print s + 0 }'); \
	early=$$(sed -n 's/^FIGURE held_passed_without_handshake //p' $(AXI_HELD_BUILD)/pass_on_reset.log | awk '{ s += $$1 } END { print s + 0 }'); \
	if tail -n 1 $(AXI_HELD_BUILD)/pass_on_reset.log | grep -qx 'AXI HELD FAIL' && [ "$$early" -gt 0 ]; then \
		echo "axi-held-test PASS: rtl/ $$base held requests passed without a handshake, with the pass on reset $$early and FAIL"; \
	else \
		echo "axi-held-test FAIL: rtl/ $$base held requests passed without a handshake, with the pass on reset $$early"; exit 1; \
	fi
