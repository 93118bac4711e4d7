# Antenna ratios of the final GDS with the metal and gates inside the SRAMs, by a copy of the kit's
# antenna deck that counts a driver or diode only from the metal that joins it (over half an hour)

SF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(SF_ROOT)/build/flow
ANTENNA_THREADS ?= 4
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_TEST_DIR := $(SF_ROOT)/build/antenna_gds_test

.PHONY: antenna-gds antenna-gds-test
antenna-gds: $(ANTENNA_GDS)
	@mkdir -p $(FLOW_BUILD)/reports
	set -o pipefail; python3 $(SF_ROOT)/scripts/antenna_gds.py $(ANTENNA_GDS) $(FLOW_BUILD)/antenna_gds \
	  --def $(FLOW_BUILD)/final.def $(foreach lef,$(FLOW_GDS_LEFS),--lef $(lef)) \
	  --threads $(ANTENNA_THREADS) | tee $(FLOW_BUILD)/reports/antenna_gds.rpt

# The check must fail on a gate joined to a long Metal5 wire alone, and pass once a diode joins it on Metal1.
antenna-gds-test:
	@mkdir -p $(ANTENNA_TEST_DIR)
	$${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module} $(SF_ROOT)/scripts/antenna_case.py $(ANTENNA_TEST_DIR)
	@if python3 $(SF_ROOT)/scripts/antenna_gds.py $(ANTENNA_TEST_DIR)/fail.gds $(ANTENNA_TEST_DIR)/run_fail \
	  --top antenna_case --threads 1 > $(ANTENNA_TEST_DIR)/fail.log; then \
	  cat $(ANTENNA_TEST_DIR)/fail.log; echo "FAIL the check passed a gate with a ratio over the limit"; exit 1; fi
	@grep -q "Ant.b_Metal5, ratio 260.4" $(ANTENNA_TEST_DIR)/fail.log || \
	  { cat $(ANTENNA_TEST_DIR)/fail.log; echo "FAIL the check did not report the Metal5 ratio of 260.4"; exit 1; }
	python3 $(SF_ROOT)/scripts/antenna_gds.py $(ANTENNA_TEST_DIR)/pass.gds $(ANTENNA_TEST_DIR)/run_pass \
	  --top antenna_case --threads 1
	@echo "PASS the GDS antenna check fails on the bad case (ratio 260.4 on Metal5) and passes with the diode"
