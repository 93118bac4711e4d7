# Mutant proofs with SymbiYosys, outside sign-off. Include from the top Makefile or run with make -f.
# mutant-proofs proves that no port can see the four mutants that the bench does not catch.
# mutant-proofs-selftest runs each harness on a mutant that ports do see, and passes only when
# the proof fails there and a counterexample is found.

FORMAL_ROOT ?= .
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_TIMEOUT ?= 1800

# harness:mutant, named as in formal/mutate.py
MUTANT_PROOFS := \
	sizer:cal_read_enable_high \
	channel:delay_enable_no_reset \
	channel:delay_enable_high \
	axi_read:read_request_guard

MUTANT_SELFTESTS := \
	sizer:cal_read_enable_low \
	channel:delay_enable_low \
	axi_read:read_request_response_guard

.PHONY: mutant-proofs mutant-proofs-selftest

# The runs of a list go in parallel, one solver each; every run's line is printed and any failure fails the target.
define run_mutant_list
	@mkdir -p $(FORMAL_BUILD); \
	pids=""; \
	for pair in $(1); do \
		harness=$${pair%%:*}; mutant=$${pair#*:}; \
		$(FORMAL_ROOT)/formal/run_proof.sh $(FORMAL_ROOT) $$harness $$mutant $(2) \
			$(FORMAL_BUILD)/$(2)/$$harness.$$mutant $(FORMAL_TIMEOUT) > $(FORMAL_BUILD)/$$harness.$$mutant.$(2).txt 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for pair in $(1); do \
		harness=$${pair%%:*}; mutant=$${pair#*:}; \
		cat $(FORMAL_BUILD)/$$harness.$$mutant.$(2).txt; \
	done; \
	exit $$status
endef

mutant-proofs:
	$(call run_mutant_list,$(MUTANT_PROOFS),proved)

mutant-proofs-selftest:
	$(call run_mutant_list,$(MUTANT_SELFTESTS),visible)

# The RTL against release 2.0's (commit b5bc389), with the matching queue's flush input held at 0 in both
# designs, the output FIFO a black box in both and the AXI slave's port reset joined to its timed reset.
# The retire order after a flush, the output FIFO's staging and the port reset's assertion differ from
# release 2.0 and are left to the directed tests. The test target breaks the slave's answer in reset in a
# copy and passes only when the proof fails there.
EQUIV_REFERENCE ?= b5bc389
.PHONY: equiv-release equiv-release-test
equiv-release:
	$(FORMAL_ROOT)/formal/equiv_release.sh $(FORMAL_ROOT) $(EQUIV_REFERENCE) $(FORMAL_ROOT) $(FORMAL_BUILD)/equiv_release

equiv-release-test:
	rm -rf $(FORMAL_BUILD)/equiv_broken_rtl
	mkdir -p $(FORMAL_BUILD)/equiv_broken_rtl
	cp -r $(FORMAL_ROOT)/rtl $(FORMAL_BUILD)/equiv_broken_rtl/
	sed -i 's/assign read_answer = read_request \& (read_done | core_in_reset);/assign read_answer = read_request \& read_done;/' \
	  $(FORMAL_BUILD)/equiv_broken_rtl/rtl/axi_lite_slave.sv
	! cmp -s $(FORMAL_ROOT)/rtl/axi_lite_slave.sv $(FORMAL_BUILD)/equiv_broken_rtl/rtl/axi_lite_slave.sv
	status=0; $(FORMAL_ROOT)/formal/equiv_release.sh $(FORMAL_ROOT) $(EQUIV_REFERENCE) $(FORMAL_BUILD)/equiv_broken_rtl \
	  $(FORMAL_BUILD)/equiv_broken || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-release-test FAIL: the broken copy gave exit $$status, not unproven cells"; exit 1; fi
	@echo "equiv-release-test PASS: the broken copy is not equivalent"
