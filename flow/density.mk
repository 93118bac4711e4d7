# Density of the final GDS against the kit's density deck (about 15 minutes on four threads)

SF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(SF_ROOT)/build/flow
DENSITY_THREADS ?= 4

.PHONY: density
density: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_BUILD)/reports
	set -o pipefail; $${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module} \
	  $(SF_ROOT)/scripts/density_check.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/density \
	  --threads $(DENSITY_THREADS) | tee $(FLOW_BUILD)/reports/density.rpt
