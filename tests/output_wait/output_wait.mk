# Directed test of the output path wait with Verilator, outside sign-off. Include from the top Makefile or
# run with make -f.
# output-wait runs the test on rtl/ with QUEUE_ENTRIES 8 and 16 and passes when every record is on
# defect_valid from the cycle after its entry into the output FIFO or after the previous record's
# handshake, whichever is later. output-wait-test runs it also on a copy of rtl/ patched so that only a
# record taking the bypass leaves on time, and a record that waited in the FIFO reaches the output register
# late, and passes only when the test fails there with records shown late.

OUTPUT_WAIT_ROOT ?= .
OUTPUT_WAIT_BUILD ?= $(OUTPUT_WAIT_ROOT)/build/output_wait
OUTPUT_WAIT_THREADS ?= 4
OUTPUT_WAIT_PATCH := $(OUTPUT_WAIT_ROOT)/tests/output_wait/bypass_only.patch
OUTPUT_WAIT_SURVIVOR_PATCH := $(OUTPUT_WAIT_ROOT)/tests/output_wait/read_issue_stuck.patch
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

OUTPUT_WAIT_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(OUTPUT_WAIT_ROOT)/design.json'))['files']))")
OUTPUT_WAIT_SOURCES := $(OUTPUT_WAIT_ROOT)/model/scatter_fusion_model.sv $(OUTPUT_WAIT_ROOT)/tests/output_wait/output_wait_tb.sv
OUTPUT_WAIT_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: output-wait output-wait-test

# output_wait_one TAG,RTL_DIR,ENTRIES: one build and run with QUEUE_ENTRIES set to ENTRIES, into
# $(OUTPUT_WAIT_BUILD)/TAG_qENTRIES.log. Fails on a missing verdict or figure line, not on the verdict.
define output_wait_one
	rm -rf $(OUTPUT_WAIT_BUILD)/$(1)/obj_q$(3)
	mkdir -p $(OUTPUT_WAIT_BUILD)/$(1)
	verilator --binary --timing -j $(OUTPUT_WAIT_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module output_wait_tb -GQUEUE_ENTRIES=$(3) -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique -Mdir $(OUTPUT_WAIT_BUILD)/$(1)/obj_q$(3) -o Voutput_wait_tb \
		$(OUTPUT_WAIT_SRAM) $(addprefix $(2)/,$(OUTPUT_WAIT_FILES)) $(OUTPUT_WAIT_SOURCES) \
		> $(OUTPUT_WAIT_BUILD)/$(1)/build_q$(3).log 2>&1 \
		|| (tail -40 $(OUTPUT_WAIT_BUILD)/$(1)/build_q$(3).log; exit 1)
	$(OUTPUT_WAIT_BUILD)/$(1)/obj_q$(3)/Voutput_wait_tb +verilator+rand+reset+2 +verilator+seed+7 \
		> $(OUTPUT_WAIT_BUILD)/$(1)_q$(3).log 2>&1; \
	for figure in two_cluster_second_record_cycles records_checked worst_wait_beyond_ideal_cycles \
		worst_retire_to_output_cycles records_late idle_cycles_with_record_waiting $(4); do \
		grep -q "^FIGURE $$figure -\?[0-9]\+$$" $(OUTPUT_WAIT_BUILD)/$(1)_q$(3).log \
			|| { tail -20 $(OUTPUT_WAIT_BUILD)/$(1)_q$(3).log; echo "$(1) q$(3): no figure $$figure"; exit 1; }; \
	done; \
	grep -qE '^OUTPUT WAIT (PASS|FAIL)$$' $(OUTPUT_WAIT_BUILD)/$(1)_q$(3).log \
		|| { tail -20 $(OUTPUT_WAIT_BUILD)/$(1)_q$(3).log; echo "$(1) q$(3): no verdict"; exit 1; }
endef

# output_wait_build_and_run TAG,RTL_DIR: builds and runs the test from the RTL files of design.json in
# RTL_DIR with QUEUE_ENTRIES 8 and 16, and writes both logs and a last verdict line into
# $(OUTPUT_WAIT_BUILD)/TAG.log, PASS only when both runs pass. The two builds and runs take about 35 s.
define output_wait_build_and_run
	$(call output_wait_one,$(1),$(2),8,)
	$(call output_wait_one,$(1),$(2),16,worst_expiry_to_output_cycles_q16)
	cat $(OUTPUT_WAIT_BUILD)/$(1)_q8.log $(OUTPUT_WAIT_BUILD)/$(1)_q16.log > $(OUTPUT_WAIT_BUILD)/$(1).log
	if grep -qx 'OUTPUT WAIT PASS' $(OUTPUT_WAIT_BUILD)/$(1)_q8.log \
		&& grep -qx 'OUTPUT WAIT PASS' $(OUTPUT_WAIT_BUILD)/$(1)_q16.log; then \
		echo 'OUTPUT WAIT PASS' >> $(OUTPUT_WAIT_BUILD)/$(1).log; \
	else \
		echo 'OUTPUT WAIT FAIL' >> $(OUTPUT_WAIT_BUILD)/$(1).log; \
	fi
endef

output-wait:
	$(call output_wait_build_and_run,rtl,$(OUTPUT_WAIT_ROOT))
	@grep -E '^(two clusters|QUEUE_ENTRIES|settled|FIGURE|OUTPUT WAIT)' $(OUTPUT_WAIT_BUILD)/rtl.log
	@tail -n 1 $(OUTPUT_WAIT_BUILD)/rtl.log | grep -qx 'OUTPUT WAIT PASS'

# The copy takes every file of design.json, and the patch must apply without offset or fuzz.
output-wait-test: output-wait
	rm -rf $(OUTPUT_WAIT_BUILD)/bypass_only_rtl
	mkdir -p $(OUTPUT_WAIT_BUILD)/bypass_only_rtl
	cd $(OUTPUT_WAIT_ROOT) && cp --parents $(OUTPUT_WAIT_FILES) $(abspath $(OUTPUT_WAIT_BUILD))/bypass_only_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(OUTPUT_WAIT_BUILD)/bypass_only_rtl < $(OUTPUT_WAIT_PATCH) \
		> $(OUTPUT_WAIT_BUILD)/bypass_only_patch.log 2>&1 \
		|| { cat $(OUTPUT_WAIT_BUILD)/bypass_only_patch.log; echo "output-wait-test: patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(OUTPUT_WAIT_BUILD)/bypass_only_patch.log; then \
		cat $(OUTPUT_WAIT_BUILD)/bypass_only_patch.log; echo "output-wait-test: patch did not apply exactly"; exit 1; fi
	$(call output_wait_build_and_run,bypass_only,$(OUTPUT_WAIT_BUILD)/bypass_only_rtl)
	@grep -E '^(two clusters|QUEUE_ENTRIES|settled|FIGURE|OUTPUT WAIT)' $(OUTPUT_WAIT_BUILD)/bypass_only.log
	@base=$$(sed -n 's/^FIGURE worst_wait_beyond_ideal_cycles //p' $(OUTPUT_WAIT_BUILD)/rtl.log | sort -n | tail -n 1); \
	late=$$(sed -n 's/^FIGURE worst_wait_beyond_ideal_cycles //p' $(OUTPUT_WAIT_BUILD)/bypass_only.log | sort -n | tail -n 1); \
	if tail -n 1 $(OUTPUT_WAIT_BUILD)/bypass_only.log | grep -qx 'OUTPUT WAIT FAIL' && [ "$$late" -gt 0 ]; then \
		echo "output-wait-test PASS: rtl/ worst wait beyond the ideal cycle $$base, with the bypass only $$late and FAIL"; \
	else \
		echo "output-wait-test FAIL: rtl/ worst wait beyond the ideal cycle $$base, with the bypass only $$late"; exit 1; \
	fi
	rm -rf $(OUTPUT_WAIT_BUILD)/read_issue_stuck_rtl
	mkdir -p $(OUTPUT_WAIT_BUILD)/read_issue_stuck_rtl
	cd $(OUTPUT_WAIT_ROOT) && cp --parents $(OUTPUT_WAIT_FILES) $(abspath $(OUTPUT_WAIT_BUILD))/read_issue_stuck_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(OUTPUT_WAIT_BUILD)/read_issue_stuck_rtl < $(OUTPUT_WAIT_SURVIVOR_PATCH) \
		> $(OUTPUT_WAIT_BUILD)/read_issue_stuck_patch.log 2>&1 \
		|| { cat $(OUTPUT_WAIT_BUILD)/read_issue_stuck_patch.log; echo "output-wait-test: survivor patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(OUTPUT_WAIT_BUILD)/read_issue_stuck_patch.log; then \
		cat $(OUTPUT_WAIT_BUILD)/read_issue_stuck_patch.log; echo "output-wait-test: survivor patch did not apply exactly"; exit 1; fi
	$(call output_wait_build_and_run,read_issue_stuck,$(OUTPUT_WAIT_BUILD)/read_issue_stuck_rtl)
	@grep -E '^(FIGURE worst_wait|FIGURE records_late|OUTPUT WAIT)' $(OUTPUT_WAIT_BUILD)/read_issue_stuck.log
	@late=$$(sed -n 's/^FIGURE worst_wait_beyond_ideal_cycles //p' $(OUTPUT_WAIT_BUILD)/read_issue_stuck.log | sort -n | tail -n 1); \
	if tail -n 1 $(OUTPUT_WAIT_BUILD)/read_issue_stuck.log | grep -qx 'OUTPUT WAIT FAIL' && [ "$$late" -gt 0 ]; then \
		echo "output-wait-test PASS: survivor 6 (no read in a cycle with a handshake) $$late cycles beyond the ideal and FAIL"; \
	else \
		echo "output-wait-test FAIL: survivor 6 (no read in a cycle with a handshake) not caught, $$late cycles beyond the ideal"; exit 1; \
	fi
