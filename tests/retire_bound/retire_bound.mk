# Directed test of the retire-to-output bound with Verilator, outside sign-off. Include from the top
# Makefile or run with make -f.
# retire-bound runs the test on rtl/ and passes when every record meets the bound.
# retire-bound-test runs it also on a copy of rtl/ with one more sizer stage, and passes only when the
# test fails there with a worst figure one cycle above that of rtl/.

RETIRE_ROOT ?= .
RETIRE_BUILD ?= $(RETIRE_ROOT)/build/retire_bound
RETIRE_THREADS ?= 4
RETIRE_PATCH := $(RETIRE_ROOT)/tests/retire_bound/sizer_extra_stage.patch
SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RETIRE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(RETIRE_ROOT)/design.json'))['files']))")
RETIRE_SOURCES := $(RETIRE_ROOT)/model/scatter_fusion_model.sv $(RETIRE_ROOT)/tests/retire_bound/retire_bound_tb.sv
RETIRE_SRAM := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: retire-bound retire-bound-test retire-bound-flush

# build_and_run TAG,RTL_DIR: compiles the RTL files of design.json from RTL_DIR and runs the test into
# $(RETIRE_BUILD)/TAG.log. The recipe fails on a missing verdict or figure line, not on the verdict.
define retire_build_and_run
	rm -rf $(RETIRE_BUILD)/$(1)/obj
	mkdir -p $(RETIRE_BUILD)/$(1)
	verilator --binary --timing -j $(RETIRE_THREADS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module retire_bound_tb -DFUNCTIONAL --timescale 1ns/1ps --quiet-stats \
		--x-assign unique --x-initial unique -Mdir $(RETIRE_BUILD)/$(1)/obj -o Vretire_bound_tb \
		$(RETIRE_SRAM) $(addprefix $(2)/,$(RETIRE_FILES)) $(RETIRE_SOURCES) > $(RETIRE_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -40 $(RETIRE_BUILD)/$(1)/build.log; exit 1)
	$(RETIRE_BUILD)/$(1)/obj/Vretire_bound_tb +verilator+rand+reset+2 +verilator+seed+7 \
		> $(RETIRE_BUILD)/$(1).log 2>&1; \
	grep -q '^FIGURE worst_retire_to_output_cycles [0-9]*$$' $(RETIRE_BUILD)/$(1).log \
		&& grep -qE '^RETIRE BOUND (PASS|FAIL)$$' $(RETIRE_BUILD)/$(1).log \
		|| { tail -20 $(RETIRE_BUILD)/$(1).log; echo "$(1): no verdict or figure"; exit 1; }
endef

retire-bound:
	$(call retire_build_and_run,rtl,$(RETIRE_ROOT))
	@grep -E '^(round|FIGURE|RETIRE BOUND)' $(RETIRE_BUILD)/rtl.log
	@grep -qx 'RETIRE BOUND PASS' $(RETIRE_BUILD)/rtl.log

# The copy takes every file of design.json, and the patch must apply without offset or fuzz.
retire-bound-test: retire-bound
	rm -rf $(RETIRE_BUILD)/extra_stage_rtl
	mkdir -p $(RETIRE_BUILD)/extra_stage_rtl
	cd $(RETIRE_ROOT) && cp --parents $(RETIRE_FILES) $(abspath $(RETIRE_BUILD))/extra_stage_rtl/
	patch --batch --forward --fuzz=0 -p1 -d $(RETIRE_BUILD)/extra_stage_rtl < $(RETIRE_PATCH) \
		> $(RETIRE_BUILD)/extra_stage_patch.log 2>&1 \
		|| { cat $(RETIRE_BUILD)/extra_stage_patch.log; echo "retire-bound-test: patch failed"; exit 1; }
	@if grep -qi 'offset\|fuzz' $(RETIRE_BUILD)/extra_stage_patch.log; then \
		cat $(RETIRE_BUILD)/extra_stage_patch.log; echo "retire-bound-test: patch did not apply exactly"; exit 1; fi
	$(call retire_build_and_run,extra_stage,$(RETIRE_BUILD)/extra_stage_rtl)
	@grep -E '^(FIGURE|RETIRE BOUND)' $(RETIRE_BUILD)/extra_stage.log
	@base=$$(sed -n 's/^FIGURE worst_retire_to_output_cycles //p' $(RETIRE_BUILD)/rtl.log); \
	late=$$(sed -n 's/^FIGURE worst_retire_to_output_cycles //p' $(RETIRE_BUILD)/extra_stage.log); \
	if grep -qx 'RETIRE BOUND FAIL' $(RETIRE_BUILD)/extra_stage.log && [ "$$late" -eq $$((base + 1)) ]; then \
		echo "retire-bound-test PASS: rtl/ $$base cycles, with one more sizer stage $$late cycles and FAIL"; \
	else \
		echo "retire-bound-test FAIL: rtl/ $$base cycles, with one more sizer stage $$late cycles"; exit 1; \
	fi

# Flush rounds with the flush in each cycle from E - 2 to E + 4 around the age expiry E of six clusters.
# Every cluster that its age expires must meet the bound, and the run prints the worst figure per flush
# cycle. The retire order of release 2.0, lowest number first, gives 15 cycles in the flush cycles E - 1
# to E + 4.
retire-bound-flush: retire-bound
	$(RETIRE_BUILD)/rtl/obj/Vretire_bound_tb +verilator+rand+reset+2 +verilator+seed+7 +flush_round \
		> $(RETIRE_BUILD)/flush.log 2>&1; \
	grep -q '^FIGURE worst_retire_to_output_cycles [0-9]*$$' $(RETIRE_BUILD)/flush.log \
		&& grep -qE '^RETIRE BOUND (PASS|FAIL)$$' $(RETIRE_BUILD)/flush.log \
		&& [ $$(grep -cE '^PHASE E[-+0-9]* (none expired by age|worst_retire_to_output_cycles [0-9]+)$$' \
			$(RETIRE_BUILD)/flush.log) -eq 7 ] \
		|| { tail -20 $(RETIRE_BUILD)/flush.log; echo "flush: no verdict, figure or phase line"; exit 1; }
	@grep -E '^(round|PHASE|FIGURE|RETIRE BOUND)' $(RETIRE_BUILD)/flush.log
	@grep -qx 'RETIRE BOUND PASS' $(RETIRE_BUILD)/flush.log
