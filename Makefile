# scatter_fusion: RTL checks, bench, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
SIGNOFF_CONFIG := signoff/scatter_fusion.toml
SIGNOFF_CONFIG_125 := signoff/scatter_fusion_125.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: lint ci ci-signoff ci-flow ci-early ci-floorplan signoff picture spare-picture spare-table routed-picture

SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# The kit's SRAM models are read for their ports only, so their own warnings are waived.
lint:
	mkdir -p build/lint
	printf '`verilator_config\n' > build/lint/kit.vlt
	for model in $(SRAM_MODELS); do printf 'lint_off -file "%s"\n' "$$model"; done >> build/lint/kit.vlt
	verilator --lint-only -Wall -DFUNCTIONAL --top-module scatter_fusion build/lint/kit.vlt $(SRAM_MODELS) $(RTL)

include tb/bench.mk
include formal/proofs.mk
include tests/retire_bound/retire_bound.mk
include tests/cal_wait/cal_wait.mk
include tests/output_wait/output_wait.mk
include tests/axi_reset/axi_reset.mk
include tests/axi_held/axi_held.mk
include flow/flow.mk
include flow/density.mk
include flow/antenna.mk
include flow/chip_context.mk

# Landing checks, kept to about 20 minutes
ci: ci-signoff ci-flow ci-early ci-floorplan retire-bound-test cal-wait-test output-wait-test axi-reset-test axi-held-test \
  antenna-gds-test

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/5_gpl.odb --out build/signoff/early
	signoff run $(SIGNOFF_CONFIG_125) --early build/flow/5_gpl.odb --out build/signoff/early_125

# Full rebuild from the sources to GDS and the hand-off views, every sign-off check of both grades, then
# the project's own checks: clock trees on the extracted routes, the route checks with and without held
# nets, the views, layout rules, scan shift, the four-state reset, the proofs that the bench's surviving
# mutants are invisible at the ports, the retire-to-output, calibration wait, output wait, AXI reset and held request
# directed tests, the RTL's equivalence to release 2.0's, the kit's density deck, the GDS antenna ratios
# with the SRAMs' own metal and gates, the timing with the fill
# counted as metal and the timing in the chip's context. Every step runs, and the target fails when any of them fails.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record. The two grades' sign-off runs go
# one after the other: side by side, with the extra-rule DRC of one of them, they took more than the
# machine's 48 GB and one was stopped for lack of memory.
SIGNOFF_ARGS ?=
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	signoff run $(SIGNOFF_CONFIG_125) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full_125 || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) held-checks || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) x-sim || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	$(MAKE) retire-bound-test || status=1; \
	$(MAKE) retire-bound-flush || status=1; \
	$(MAKE) cal-wait-test || status=1; \
	$(MAKE) output-wait-test || status=1; \
	$(MAKE) axi-reset-test || status=1; \
	$(MAKE) axi-held-test || status=1; \
	$(MAKE) equiv-release-test || status=1; \
	$(MAKE) equiv-release || status=1; \
	$(MAKE) density || status=1; \
	$(MAKE) antenna-gds || status=1; \
	$(MAKE) fill-timing || status=1; \
	$(MAKE) chip-context || status=1; \
	exit $$status

# Layout picture of a database (default: the latest placement), for runs/
PICTURE_ODB ?= build/flow/7_dpl.odb
picture:
	mkdir -p build/picture
	openroad -no_init -exit -python scripts/layout_picture.py dump $(PICTURE_ODB) build/picture/boxes.txt
	$(PYTHON_EXE) scripts/layout_picture.py render build/picture/boxes.txt build/picture/layout.png

# Spare cells over the placed or routed block, for runs/
SPARE_PICTURE_ODB ?= build/flow/final.odb
spare-picture:
	mkdir -p build/picture
	openroad -no_init -exit -python scripts/layout_picture.py dump $(SPARE_PICTURE_ODB) build/picture/spare_boxes.txt
	$(PYTHON_EXE) scripts/layout_picture.py spares build/picture/spare_boxes.txt build/picture/spares.png

# Spare cluster table of the integration notes, from the routed database
spare-table:
	openroad -no_init -exit -python scripts/spare_table.py $(SPARE_PICTURE_ODB) doc/spare_clusters.rst

# Picture of the routed block from its GDS, for runs/
PICTURE_GDS ?= build/flow/final.gds
routed-picture: $(PICTURE_GDS)
	mkdir -p build/picture
	klayout -zz -rd gds=$(PICTURE_GDS) -rd out=build/picture/routed.png -rd width=900 \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r scripts/gds_picture.py
