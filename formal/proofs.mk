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
