# Metal-only ECO 1: STATUS output level flags. The RTL, model and testbench changes are patches that
# are applied to copies under build/eco1/src, so that the frozen design's sources stay as they are.

ECO1_DIR := eco/eco1
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))

.PHONY: eco1-src eco1-bench

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb doc formal $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done

# The patched bench, built and run from the patched copies
eco1-bench: eco1-src
	$(MAKE) -f $(ECO1_SRC)/tb/bench.mk BENCH_ROOT=$(ECO1_SRC) BENCH_BUILD=build/eco1/verif \
	  BENCH_THREADS=$(THREADS) bench

# Synthesis of the patched RTL with the frozen design's settings, for the ECO's equivalence check.
# The patch on the routed block is worked out by hand from this netlist.
ECO1_ORFS := $(SF_ROOT)/build/eco1/orfs
ECO1_RTL_FILES = $(foreach f,$(FLOW_RTL_FILES),$(SF_ROOT)/$(ECO1_SRC)/$(patsubst $(SF_ROOT)/%,%,$(f)))
.PHONY: eco1-synth
eco1-synth: eco1-src
	@rm -rf $(ECO1_ORFS)
	@mkdir -p $(ECO1_ORFS) build/eco1/flow
	@echo "source $(FLOW_SDC_FUNC)" > $(ECO1_ORFS)/scatter_fusion.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SF_FLOW)/config.mk \
	  WORK_HOME=$(ECO1_ORFS) SF_ROOT=$(SF_ROOT) SF_VERILOG_FILES="$(ECO1_RTL_FILES)" \
	  SF_INCLUDE_DIRS="$(sort $(dir $(ECO1_RTL_FILES)))" SF_SDC_FUNC=$(ECO1_ORFS)/scatter_fusion.sdc \
	  NUM_CORES=$(THREADS) TMPDIR=/tmp synth > build/eco1/flow/1_synth.log 2>&1 || \
	  { tail -n 20 build/eco1/flow/1_synth.log; exit 1; }
	cp $(ECO1_ORFS)/results/ihp-sg13g2/scatter_fusion/base/1_2_yosys.v build/eco1/flow/1_synth.v

# The ECO on the frozen routed database: patch map, patch and route, the closing check with nothing
# held, final database, GDS, the count of changed layers and the hand-off views. It builds release
# 1.3's final database first when that is missing.
ECO1_BUILD := $(SF_ROOT)/build/eco1/flow
ECO1_START := $(FLOW_BUILD)/final.odb
ECO1_ENV = SF_ROOT=$(SF_ROOT) SF_BUILD=$(ECO1_BUILD) SF_SDC_FUNC=$(FLOW_SDC_FUNC)
.PHONY: eco1 eco1-layers eco1-views eco1-check-layout

$(ECO1_BUILD)/eco1_map.tcl: $(ECO1_START) $(ECO1_DIR)/patch_map.py
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	openroad -no_init -threads 1 -exit -python $(ECO1_DIR)/patch_map.py $(ECO1_START) $@ \
	  > $(ECO1_BUILD)/logs/eco1_map.log 2>&1 || { tail -n 5 $(ECO1_BUILD)/logs/eco1_map.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO1_BUILD)/logs/eco1_map.log

$(ECO1_BUILD)/eco1_route.odb: $(ECO1_BUILD)/eco1_map.tcl $(ECO1_DIR)/eco1.tcl $(FLOW_COMMON) $(SF_FLOW)/scripts/trunk_procs.tcl
	@rm -f $@
	$(ECO1_ENV) SF_THREADS=$(ROUTE_THREADS) SF_ECO_START=$(ECO1_START) openroad -no_init -threads $(ROUTE_THREADS) \
	  -exit $(ECO1_DIR)/eco1.tcl > $(ECO1_BUILD)/logs/eco1_route.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/eco1_route.log; exit 1; }
	@cat $(ECO1_BUILD)/reports/eco1_route.rpt

$(ECO1_BUILD)/reports/eco1_route_check.rpt: $(ECO1_BUILD)/eco1_route.odb $(SF_FLOW)/scripts/route_check.tcl
	@rm -f $@
	$(ECO1_ENV) SF_THREADS=$(ROUTE_THREADS) SF_CHECK_STAGE=eco1_route SF_CHECK_REPORT=eco1_route_check \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit $(SF_FLOW)/scripts/route_check.tcl \
	  > $(ECO1_BUILD)/logs/eco1_route_check.log 2>&1 || { tail -n 5 $(ECO1_BUILD)/logs/eco1_route_check.log; exit 1; }

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/reports/eco1_route_check.rpt $(ECO1_DIR)/final.tcl
	$(ECO1_ENV) SF_THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit $(ECO1_DIR)/final.tcl \
	  > $(ECO1_BUILD)/logs/final.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/final.log; exit 1; }

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb
	@rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO1_BUILD)/klayout.lyt --lef-files $(FLOW_GDS_LEFS) --reference-dir $(ECO1_BUILD) \
	  --map-files $(FLOW_PLATFORM_DIR)/sg13g2.map > $(ECO1_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=scatter_fusion \
	  -rd in_def=$(ECO1_BUILD)/final.def -rd in_files="$(FLOW_GDS_INPUTS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@if grep -qi "warning.*via\|error" $(ECO1_BUILD)/logs/gds.log; then grep -i "warning.*via\|error" $(ECO1_BUILD)/logs/gds.log | head; rm -f $@; exit 1; fi
	@test -s $@ || { echo "no GDS written"; exit 1; }

eco1: $(ECO1_BUILD)/final.gds

# Every layer on which a routed shape changed against release 1.3
eco1-layers: $(ECO1_BUILD)/final.odb
	$(ECO1_ENV) SF_THREADS=1 SF_DUMP_ODB=$(ECO1_START) SF_DUMP_FILE=$(ECO1_BUILD)/wires_before.txt \
	  openroad -no_init -exit $(ECO1_DIR)/dump_wires.tcl > $(ECO1_BUILD)/logs/wires_before.log 2>&1
	$(ECO1_ENV) SF_THREADS=1 SF_DUMP_ODB=$(ECO1_BUILD)/final.odb SF_DUMP_FILE=$(ECO1_BUILD)/wires_after.txt \
	  openroad -no_init -exit $(ECO1_DIR)/dump_wires.tcl > $(ECO1_BUILD)/logs/wires_after.log 2>&1
	python3 $(ECO1_DIR)/layer_changes.py $(ECO1_BUILD)/wires_before.txt $(ECO1_BUILD)/wires_after.txt \
	  $(ECO1_BUILD)/reports/eco1_layers.rpt

# Hand-off views of the ECO, as `make views` writes them for release 1.3
eco1-views: $(ECO1_BUILD)/final.gds
	@rm -rf $(ECO1_BUILD)/views
	@for corner in slow typ fast; do for mode in func shift; do \
	  $(ECO1_ENV) SF_THREADS=$(THREADS) SF_VIEW_CORNER=$$corner SF_VIEW_MODE=$$mode openroad -no_init -threads $(THREADS) -exit \
	    $(SF_FLOW)/scripts/views.tcl > $(ECO1_BUILD)/logs/views_$${mode}_$$corner.log 2>&1 || \
	    { tail -n 20 $(ECO1_BUILD)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/views/scatter_fusion.gds

eco1-check-layout: $(ECO1_BUILD)/final.odb
	openroad -no_init -threads 1 -exit -python $(SF_ROOT)/scripts/check_layout.py $(ECO1_BUILD)/final.odb \
	  2>&1 | tee $(ECO1_BUILD)/logs/check_layout.log

eco1-check-views: $(ECO1_BUILD)/views/scatter_fusion.gds
	@status=0; \
	openroad -no_init -threads 1 -exit -python $(SF_ROOT)/scripts/check_abstract.py $(ECO1_BUILD)/views/scatter_fusion.lef \
	  $(ECO1_BUILD)/final.odb 2>&1 | tee $(ECO1_BUILD)/logs/check_abstract.log || status=1; \
	python3 $(SF_ROOT)/scripts/compare_liberty.py $(ECO1_BUILD)/views $(ECO1_BUILD)/final.odb \
	  2>&1 | tee $(ECO1_BUILD)/logs/compare_liberty.log || status=1; \
	exit $$status
$(ECO1_BUILD)/views/scatter_fusion.gds: $(ECO1_BUILD)/final.gds
	$(MAKE) eco1-views

# Sign-off of ECO 1 with its own configuration, then its own checks: layout rules, the count of changed
# layers, the views, the clock trees, the netlist simulations, the mutant proofs and the view changes.
# `make signoff` runs this after release 1.3's checks.
.PHONY: eco1-signoff eco1-check-views
eco1-signoff: eco1-synth $(ECO1_BUILD)/views/scatter_fusion.gds
	@status=0; \
	signoff run signoff/scatter_fusion_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/eco1 || status=1; \
	$(MAKE) eco1-check-layout || status=1; \
	$(MAKE) eco1-layers || status=1; \
	$(MAKE) eco1-check-views || status=1; \
	$(MAKE) eco1-clock-report || status=1; \
	$(MAKE) eco1-netlist-sims || status=1; \
	$(MAKE) eco1-mutant-proofs || status=1; \
	$(MAKE) eco1-view-changes || status=1; \
	exit $$status

# Changes of the ECO's abstract and Liberty views against release 1.3's
.PHONY: eco1-view-changes
eco1-view-changes: $(ECO1_BUILD)/views/scatter_fusion.gds
	python3 $(ECO1_DIR)/view_changes.py $(FLOW_BUILD)/views $(ECO1_BUILD)/views $(ECO1_BUILD)/reports/eco1_view_changes.rpt

# Picture of the patch for runs/: shapes added and removed by the ECO and the spares it used
.PHONY: eco1-picture
eco1-picture: eco1-layers
	mkdir -p build/picture
	openroad -no_init -exit -python scripts/layout_picture.py dump $(ECO1_BUILD)/final.odb build/picture/eco1_boxes.txt
	$(PYTHON_EXE) $(ECO1_DIR)/patch_picture.py $(ECO1_BUILD)/wires_before.txt $(ECO1_BUILD)/wires_after.txt \
	  build/picture/eco1_boxes.txt $(ECO1_BUILD)/reports/eco1_spares.rpt build/picture/eco1_patch.png

# Scan shift and four-state reset of the ECO's netlists, as make scan-sim and make x-sim run them on
# release 1.3's. The chains are release 1.3's, since the ECO touches no flip-flop.
.PHONY: eco1-netlist-sims eco1-mutant-proofs
eco1-netlist-sims: $(ECO1_BUILD)/views/scatter_fusion.gds
	python3 $(SF_ROOT)/scripts/netlist_sim.py scan $(ECO1_BUILD)/views/scatter_fusion.v \
	  $(FLOW_BUILD)/reports/5_gpl_scan_chains.rpt $(SF_ROOT)/build/eco1/dft/scan_sim
	python3 $(SF_ROOT)/scripts/netlist_sim.py x $(ECO1_BUILD)/1_synth.v $(SF_ROOT)/build/eco1/dft/x_sim/1_synth
	python3 $(SF_ROOT)/scripts/netlist_sim.py x $(ECO1_BUILD)/views/scatter_fusion.v $(SF_ROOT)/build/eco1/dft/x_sim/final

# The mutant proofs on the patched RTL, whose register path harness reads the patched register file
eco1-mutant-proofs: eco1-src
	$(MAKE) -f formal/proofs.mk FORMAL_ROOT=$(SF_ROOT)/$(ECO1_SRC) FORMAL_BUILD=$(SF_ROOT)/build/eco1/formal mutant-proofs

# Insertion delay and skew of both trees on the ECO's routed database, from the ECO route's parasitics
.PHONY: eco1-clock-report
eco1-clock-report: $(ECO1_BUILD)/final.odb
	$(MAKE) clock_report CLOCK_REPORT_ODB=$(ECO1_BUILD)/final.odb CLOCK_REPORT_SPEF=$(ECO1_BUILD)/eco1_route \
	  CLOCK_REPORT_DIR=$(ECO1_BUILD)
