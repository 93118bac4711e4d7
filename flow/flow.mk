# Flow stages for scatter_fusion: synthesis in OpenROAD-flow-scripts, then our own OpenROAD stages.
# Each stage reruns only when the hash of its inputs' content changes (stamp files under build/flow/stamps).

SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SF_FLOW := $(SF_ROOT)/flow
FLOW_BUILD := $(SF_ROOT)/build/flow
THREADS ?= 8
# The detailed router's result depends on its thread count, which is pinned here.
ROUTE_THREADS ?= 12
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Design sources: design.json's file list once the RTL exists, else the development stand-in
FLOW_DESIGN_JSON := $(SF_ROOT)/design.json
ifneq ($(wildcard $(FLOW_DESIGN_JSON)),)
FLOW_RTL_FILES := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(FLOW_DESIGN_JSON))
FLOW_RTL_FILES := $(foreach f,$(FLOW_RTL_FILES),$(if $(filter /%,$(f)),$(f),$(SF_ROOT)/$(f)))
else
FLOW_RTL_FILES := $(wildcard $(FLOW_BUILD)/stub/*.v)
endif
FLOW_INCLUDE_DIRS := $(sort $(dir $(FLOW_RTL_FILES)))

# Constraints: every stage works to the 125 MHz grade's functional SDC, the tighter of the two grades,
# and reports both grades at its end.
FLOW_SDC_FUNC := $(SF_FLOW)/sdc/scatter_fusion_125.sdc
FLOW_SDC_FILES := $(wildcard $(SF_FLOW)/sdc/*.sdc) $(wildcard $(SF_FLOW)/sdc/*.tcl)

FLOW_ORFS_WORK := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS_WORK)/results/ihp-sg13g2/scatter_fusion/base
FLOW_STAGE_ENV = SF_ROOT=$(SF_ROOT) SF_BUILD=$(FLOW_BUILD) SF_THREADS=$(THREADS) SF_SDC_FUNC=$(FLOW_SDC_FUNC)
FLOW_COMMON := $(SF_FLOW)/settings.tcl $(SF_FLOW)/scripts/common.tcl

# flow_stamp: hash the listed files and words; rewrite the stamp only when the hash differs. Paths
# are hashed relative to the project, so that a checkout in another folder reuses the stages it has.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ cd $(SF_ROOT) && sha256sum $(subst $(SF_ROOT)/,,$(1)); echo '$(subst $(SF_ROOT)/,,$(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# flow_run_stage: one OpenROAD stage script with its log and run time
define flow_run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@rm -f $@
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if ! $(FLOW_STAGE_ENV) SF_THREADS=$(or $(2),$(THREADS)) openroad -no_init -threads $(or $(2),$(THREADS)) -exit \
	  $(SF_FLOW)/scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(FLOW_BUILD)/logs/$(1).log; echo "stage $(1) failed, log $(FLOW_BUILD)/logs/$(1).log"; exit 1; fi; \
	test -f $@ || { echo "stage $(1) wrote no $@"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/runtime.txt
endef

.PHONY: synth floorplan scan pdn gpl repair dpl place cts clock_report grt trunks route eco trunk_repair route_repair route_fix route_check fill final gds fill-timing views image check_floorplan check_floorplan_test \
  flow_check_test flow_clean FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
gpl: $(FLOW_BUILD)/5_gpl.odb
repair: $(FLOW_BUILD)/6_repair.odb
dpl: $(FLOW_BUILD)/7_dpl.odb
cts: $(FLOW_BUILD)/8_cts.odb
grt: $(FLOW_BUILD)/9_grt.odb
trunks: $(FLOW_BUILD)/10_trunks.odb
route: $(FLOW_BUILD)/10_route.odb
place: dpl image check_floorplan

# Synthesis
$(FLOW_BUILD)/stamps/synth: FORCE
	@test -n "$(FLOW_RTL_FILES)" || { echo "no RTL: design.json has no files and no stand-in under $(FLOW_BUILD)/stub"; exit 1; }
	$(call flow_stamp,$(FLOW_RTL_FILES) $(FLOW_SDC_FILES) $(SF_FLOW)/config.mk $(SF_FLOW)/scripts/synth.tcl,$(FLOW_RTL_FILES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@rm -rf $(FLOW_ORFS_WORK)
	@mkdir -p $(FLOW_ORFS_WORK)
	@# ORFS copies the SDC into its results folder; a one-line wrapper keeps the block SDC's relative source working.
	@echo "source $(FLOW_SDC_FUNC)" > $(FLOW_ORFS_WORK)/scatter_fusion.sdc
	@echo "stage synth"
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SF_FLOW)/config.mk \
	  WORK_HOME=$(FLOW_ORFS_WORK) SF_ROOT=$(SF_ROOT) SF_VERILOG_FILES="$(FLOW_RTL_FILES)" \
	  SF_INCLUDE_DIRS="$(FLOW_INCLUDE_DIRS)" SF_SDC_FUNC=$(FLOW_ORFS_WORK)/scatter_fusion.sdc NUM_CORES=$(THREADS) TMPDIR=/tmp \
	  synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1; then \
	  tail -n 20 $(FLOW_BUILD)/logs/1_synth.log; echo "synthesis failed, log $(FLOW_BUILD)/logs/1_synth.log"; exit 1; fi; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/runtime.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ORFS_WORK)/reports/ihp-sg13g2/scatter_fusion/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt

$(FLOW_BUILD)/stamps/synth_odb: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/synth_odb.tcl,)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/stamps/synth_odb
	$(call flow_run_stage,synth_odb)

# Placement stages, each from the previous database
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/1_synth.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/floorplan.tcl,)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call flow_run_stage,floorplan)

$(FLOW_BUILD)/stamps/scan: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/scan.tcl,)
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/stamps/scan
	$(call flow_run_stage,scan)

$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/pdn.tcl,)
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/stamps/pdn
	$(call flow_run_stage,pdn)

$(FLOW_BUILD)/stamps/gpl: $(FLOW_BUILD)/4_pdn.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/gpl.tcl,$(SF_SCAN_STITCH_TCL))
$(FLOW_BUILD)/5_gpl.odb: $(FLOW_BUILD)/stamps/gpl
	$(call flow_run_stage,gpl)

$(FLOW_BUILD)/stamps/repair: $(FLOW_BUILD)/5_gpl.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/repair.tcl $(SF_FLOW)/scripts/clock_tree.tcl,)
$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/stamps/repair
	$(call flow_run_stage,repair)

$(FLOW_BUILD)/stamps/dpl: $(FLOW_BUILD)/6_repair.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/dpl.tcl,)
$(FLOW_BUILD)/7_dpl.odb: $(FLOW_BUILD)/stamps/dpl
	$(call flow_run_stage,dpl)

# Clock trees with setup and hold repair, then global route with antenna repair
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/7_dpl.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/cts.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/repair_procs.tcl $(SF_FLOW)/scripts/clock_pins.tcl,)
$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call flow_run_stage,cts)

$(FLOW_BUILD)/stamps/grt: $(FLOW_BUILD)/8_cts.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/grt.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/repair_procs.tcl $(SF_FLOW)/scripts/macro_diodes.tcl,)
$(FLOW_BUILD)/9_grt.odb: $(FLOW_BUILD)/stamps/grt
	$(call flow_run_stage,grt)

# Filler cells and the clock trunks, then the detailed route of the other nets
$(FLOW_BUILD)/stamps/trunks: $(FLOW_BUILD)/9_grt.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/trunks.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl $(SF_FLOW)/scripts/repair_procs.tcl $(SF_FLOW)/scripts/clock_pins.tcl,)
$(FLOW_BUILD)/10_trunks.odb: $(FLOW_BUILD)/stamps/trunks
	$(call flow_run_stage,trunks,$(ROUTE_THREADS))

$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/10_trunks.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/route.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl,)
$(FLOW_BUILD)/10_route.odb: $(FLOW_BUILD)/stamps/route
	$(call flow_run_stage,route,$(ROUTE_THREADS))

# Timing ECO on the routed block from its extracted parasitics
$(FLOW_BUILD)/stamps/eco: $(FLOW_BUILD)/10_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/eco.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/repair_procs.tcl $(SF_FLOW)/scripts/trunk_procs.tcl $(SF_FLOW)/scripts/macro_diodes.tcl $(SF_FLOW)/scripts/chip_context.tcl $(SF_ROOT)/scripts/chip_context_spef.py,)
$(FLOW_BUILD)/11_eco.odb: $(FLOW_BUILD)/stamps/eco
	$(call flow_run_stage,eco,$(ROUTE_THREADS))

# Trunk nets that the ECO routed off the clock layers routed again alone, then the whole-block check
# with the nets at its markers routed again around the held trunks. Each is a session of its own, since
# the router keeps the layer range of its first call.
$(FLOW_BUILD)/stamps/trunk_repair: $(FLOW_BUILD)/11_eco.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/trunk_repair.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl $(SF_FLOW)/scripts/clock_pins.tcl,)
$(FLOW_BUILD)/12_trunk_repair.odb: $(FLOW_BUILD)/stamps/trunk_repair
	$(call flow_run_stage,trunk_repair,$(ROUTE_THREADS))

$(FLOW_BUILD)/stamps/route_repair: $(FLOW_BUILD)/12_trunk_repair.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/route_repair.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl,)
$(FLOW_BUILD)/13_route_repair.odb: $(FLOW_BUILD)/stamps/route_repair
	$(call flow_run_stage,route_repair,$(ROUTE_THREADS))

# Nets that the route repair left shorted to a block obstruction, routed again in a session of their own
$(FLOW_BUILD)/stamps/route_fix: $(FLOW_BUILD)/13_route_repair.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/route_fix.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl,)
$(FLOW_BUILD)/13_route_fix.odb: $(FLOW_BUILD)/stamps/route_fix
	$(call flow_run_stage,route_fix,$(ROUTE_THREADS))

# Closing check: the router's check of the whole block with no net held, in a session of its own. Sign-off
# run 11 passed the stages' own checks, which hold the trunk nets, and failed at sign-off, so the final
# stage waits for this check to pass.
$(FLOW_BUILD)/stamps/route_check: $(FLOW_BUILD)/13_route_fix.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/route_check.tcl $(SF_FLOW)/scripts/clock_tree.tcl $(SF_FLOW)/scripts/trunk_procs.tcl,)
$(FLOW_BUILD)/reports/14_route_check.rpt: $(FLOW_BUILD)/stamps/route_check
	$(call flow_run_stage,route_check,$(ROUTE_THREADS))

# Metal fill as database fill shapes, after the closing check, then checked on the written database
$(FLOW_BUILD)/stamps/fill: $(FLOW_BUILD)/13_route_fix.odb $(FLOW_BUILD)/reports/14_route_check.rpt FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(FLOW_SDC_FILES) $(SF_FLOW)/scripts/fill.tcl $(SF_FLOW)/scripts/fill_shapes.py $(SF_FLOW)/scripts/clock_tree.tcl,)
$(FLOW_BUILD)/15_fill.odb: $(FLOW_BUILD)/stamps/fill
	$(call flow_run_stage,fill,4)

# Final database, DEF and netlist, then the GDS streamed by KLayout with the cell and SRAM layouts merged
$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/15_fill.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) $(SF_FLOW)/scripts/final.tcl,)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/final
	$(call flow_run_stage,final)

FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
FLOW_GDS_LEFS := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM_DIR)/lef/$(m).lef)
FLOW_GDS_INPUTS := $(FLOW_PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM_DIR)/gds/$(m).gds)
# The SRAM layouts hold a few empty placeholder cells of their own.
FLOW_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	@rm -f $@
	@# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written beside it.
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_GDS_LEFS) --reference-dir $(FLOW_BUILD) \
	  --map-files $(FLOW_PLATFORM_DIR)/sg13g2.map > $(FLOW_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=scatter_fusion \
	  -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(FLOW_GDS_INPUTS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@# A via that KLayout cannot find is only a warning, and the GDS would lose it.
	@if grep -qi "warning.*via\|error" $(FLOW_BUILD)/logs/gds.log; then grep -i "warning.*via\|error" $(FLOW_BUILD)/logs/gds.log | head; rm -f $@; exit 1; fi
	@test -s $@ || { echo "no GDS written"; exit 1; }

eco: $(FLOW_BUILD)/11_eco.odb
trunk_repair: $(FLOW_BUILD)/12_trunk_repair.odb
route_repair: $(FLOW_BUILD)/13_route_repair.odb
route_fix: $(FLOW_BUILD)/13_route_fix.odb
route_check: $(FLOW_BUILD)/reports/14_route_check.rpt
fill: $(FLOW_BUILD)/15_fill.odb
final: $(FLOW_BUILD)/final.odb

# The router's check of each database that the stages with held nets write, once with the trunk nets held
# as those stages hold them and once with nothing held, for the run record. Different counts show shapes
# that the held obstructions leave out, or faults between two held nets. Three sessions run side by side.
HELD_CHECK_STAGES := 10_route 12_trunk_repair 13_route_repair
HELD_CHECK_THREADS ?= 4
.PHONY: held-checks
held-checks: $(FLOW_BUILD)/13_route_repair.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@status=0; for hold in 1 0; do \
	  for stage in $(HELD_CHECK_STAGES); do \
	    $(FLOW_STAGE_ENV) SF_THREADS=$(HELD_CHECK_THREADS) SF_CHECK_STAGE=$$stage SF_CHECK_HOLD=$$hold SF_CHECK_RECORD=1 \
	      SF_CHECK_REPORT=held_check_$${stage}_$$hold openroad -no_init -threads $(HELD_CHECK_THREADS) -exit \
	      $(SF_FLOW)/scripts/route_check.tcl > $(FLOW_BUILD)/logs/held_check_$${stage}_$$hold.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	printf "%-18s %14s %14s\n" database "trunks held" "nothing held"; \
	for stage in $(HELD_CHECK_STAGES); do \
	  held=$$(awk '$$1 == "markers" {print $$2}' $(FLOW_BUILD)/reports/held_check_$${stage}_1.rpt 2>/dev/null); \
	  free=$$(awk '$$1 == "markers" {print $$2}' $(FLOW_BUILD)/reports/held_check_$${stage}_0.rpt 2>/dev/null); \
	  [ -n "$$held" ] && [ -n "$$free" ] || status=1; \
	  printf "%-18s %14s %14s\n" $$stage "$${held:-failed}" "$${free:-failed}"; \
	done | tee $(FLOW_BUILD)/reports/held_checks.txt; \
	exit $$status
gds: $(FLOW_BUILD)/final.gds

# Hand-off views: GDS, LEF abstract, netlists, SDC of each grade and mode, SPEF at each corner, Liberty at each
# corner and mode.
# The slow functional session runs first: it writes the SPEF files that the others read.
views: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -rf $(FLOW_BUILD)/views
	@for corner in slow typ fast; do for mode in func shift; do \
	  $(FLOW_STAGE_ENV) SF_VIEW_CORNER=$$corner SF_VIEW_MODE=$$mode openroad -no_init -threads $(THREADS) -exit \
	    $(SF_FLOW)/scripts/views.tcl > $(FLOW_BUILD)/logs/views_$${mode}_$$corner.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for mode in func shift; do \
	  $(FLOW_STAGE_ENV) SF_VIEW_CORNER=slow SF_VIEW_MODE=$$mode SF_VIEW_GRADE=125 openroad -no_init -threads $(THREADS) -exit \
	    $(SF_FLOW)/scripts/views.tcl > $(FLOW_BUILD)/logs/views_125_$$mode.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/views_125_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/scatter_fusion.gds
	@ls -l $(FLOW_BUILD)/views

.PHONY: check-views views-test
# The abstract against the routed database, and port arcs of the Liberty views against the block's own
# timing. Both read the views that `make views` wrote last.
check-views:
	@status=0; \
	openroad -no_init -threads 1 -exit -python $(SF_ROOT)/scripts/check_abstract.py $(FLOW_BUILD)/views/scatter_fusion.lef \
	  $(FLOW_BUILD)/final.odb 2>&1 | tee $(FLOW_BUILD)/logs/check_abstract.log || status=1; \
	python3 $(SF_ROOT)/scripts/compare_liberty.py $(FLOW_BUILD)/views $(FLOW_BUILD)/final.odb \
	  2>&1 | tee $(FLOW_BUILD)/logs/compare_liberty.log || status=1; \
	exit $$status

# Both view checks must fail on broken copies of the views
views-test:
	bash $(SF_ROOT)/tests/handoff/test_handoff_checks.sh $(FLOW_BUILD)/views $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/views_tests

# Insertion delay and skew of both trees at each corner and mode; fails when a limit is missed.
# On the routed database the arrivals come from its extracted parasitics.
CLOCK_REPORT_ODB ?= $(FLOW_BUILD)/final.odb
# The routed stages write one SPEF a corner, PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef.
# The flow's final database is extracted on its own, since the route fix stage can change nets after
# the route repair's extraction.
CLOCK_REPORT_SPEF ?= $(strip \
  $(if $(filter $(FLOW_BUILD)/final.odb,$(abspath $(CLOCK_REPORT_ODB))),$(FLOW_BUILD)/final, \
  $(if $(filter %final.odb %15_fill.odb %13_route_fix.odb %13_route_repair.odb,$(CLOCK_REPORT_ODB)),$(FLOW_BUILD)/13_route_repair, \
  $(if $(filter %11_eco.odb,$(CLOCK_REPORT_ODB)),$(FLOW_BUILD)/11_eco, \
  $(if $(filter %10_route.odb,$(CLOCK_REPORT_ODB)),$(FLOW_BUILD)/10_route,)))))
# Reports and logs go under CLOCK_REPORT_DIR, the flow's build folder unless another database's is given.
CLOCK_REPORT_DIR ?= $(FLOW_BUILD)

# Parasitics of the final database at each corner, as sign-off extracts it
FLOW_FINAL_SPEFS := $(foreach corner,slow typ fast,$(FLOW_BUILD)/final_$(corner).spef)
$(FLOW_FINAL_SPEFS) &: $(FLOW_BUILD)/final.odb $(SF_FLOW)/scripts/common.tcl $(SF_FLOW)/scripts/extract.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_STAGE_ENV) SF_EXTRACT_ODB=$< SF_EXTRACT_PREFIX=$(FLOW_BUILD)/final \
	  openroad -no_init -threads $(THREADS) -exit $(SF_FLOW)/scripts/extract.tcl > $(FLOW_BUILD)/logs/extract_final.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/extract_final.log; exit 1; }

clock_report: $(CLOCK_REPORT_ODB) $(if $(filter $(FLOW_BUILD)/final,$(CLOCK_REPORT_SPEF)),$(FLOW_FINAL_SPEFS))
	@mkdir -p $(CLOCK_REPORT_DIR)/reports $(CLOCK_REPORT_DIR)/logs
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	  sdc=$(SF_FLOW)/sdc/scatter_fusion.sdc; [ $$mode = shift ] && sdc=$(SF_FLOW)/sdc/scatter_fusion_shift.sdc; \
	  $(FLOW_STAGE_ENV) SF_SDC_FUNC=$$sdc SF_CLOCK_ODB=$(CLOCK_REPORT_ODB) SF_CLOCK_SPEF=$(if $(CLOCK_REPORT_SPEF),$(CLOCK_REPORT_SPEF)_$$corner.spef) \
	    SF_CLOCK_CORNER=$$corner SF_CLOCK_MODE=$$mode SF_CLOCK_REPORT=$(CLOCK_REPORT_DIR)/reports/clock_$${mode}_$$corner.rpt \
	    openroad -no_init -threads $(THREADS) -exit $(SF_FLOW)/scripts/clock_report.tcl \
	    > $(CLOCK_REPORT_DIR)/logs/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	  if [ -s $(CLOCK_REPORT_DIR)/reports/clock_$${mode}_$$corner.rpt ]; then cat $(CLOCK_REPORT_DIR)/reports/clock_$${mode}_$$corner.rpt; \
	  else tail -n 5 $(CLOCK_REPORT_DIR)/logs/clock_report_$${mode}_$$corner.log; status=1; fi; \
	done; done; exit $$status

# Setup and hold of the final block with its fill counted as grounded metal, for both grades at each
# corner and mode, one corner a session; fails on a negative slack. Sign-off's extraction leaves the fill out.
FILL_TIMING_DIR := $(FLOW_BUILD)/fill_timing
fill-timing: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FILL_TIMING_DIR) $(FLOW_BUILD)/logs
	$(FLOW_STAGE_ENV) SF_FILL_PHASE=extract SF_FILL_ODB=$< SF_FILL_PREFIX=$(FILL_TIMING_DIR)/final_fill \
	  openroad -no_init -threads $(THREADS) -exit $(SF_FLOW)/scripts/fill_timing.tcl > $(FLOW_BUILD)/logs/fill_timing_extract.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/fill_timing_extract.log; exit 1; }
	@status=0; for grade in 120 125; do for mode in func shift; do for corner in slow typ fast; do \
	  sdc=scatter_fusion; [ $$grade = 125 ] && sdc=$${sdc}_125; [ $$mode = shift ] && sdc=$${sdc}_shift; \
	  sdc=$(SF_FLOW)/sdc/$$sdc.sdc; \
	  $(FLOW_STAGE_ENV) SF_SDC_FUNC=$$sdc SF_FILL_PHASE=sta SF_FILL_ODB=$< SF_FILL_PREFIX=$(FILL_TIMING_DIR)/final_fill \
	    SF_FILL_CORNER=$$corner SF_FILL_MODE=$$mode SF_FILL_REPORT=$(FILL_TIMING_DIR)/fill_$${grade}_$${mode}_$$corner.rpt \
	    openroad -no_init -threads $(THREADS) -exit $(SF_FLOW)/scripts/fill_timing.tcl \
	    > $(FLOW_BUILD)/logs/fill_timing_$${grade}_$${mode}_$$corner.log 2>&1 || status=1; \
	  echo -n "$$grade MHz: "; grep -h "Fill as metal\|FLOW-ERROR" $(FLOW_BUILD)/logs/fill_timing_$${grade}_$${mode}_$$corner.log || { echo "no result for $$grade $$mode $$corner"; status=1; }; \
	done; done; done; exit $$status

# Worst setup paths by family at the slow corner, one grade, as a table for the run records. A routed
# database needs its slow-corner SPEF in PATH_TABLE_SPEF.
PATH_TABLE_ODB ?= $(FLOW_BUILD)/7_dpl.odb
PATH_TABLE_SPEF ?=
PATH_TABLE_GRADE ?= 125
PATH_TABLE_REPORT ?= $(FLOW_BUILD)/reports/path_table_$(basename $(notdir $(PATH_TABLE_ODB)))_$(PATH_TABLE_GRADE).rst
.PHONY: path-table
path-table:
	@mkdir -p $(FLOW_BUILD)/logs $(dir $(PATH_TABLE_REPORT))
	$(FLOW_STAGE_ENV) SF_TABLE_ODB=$(PATH_TABLE_ODB) SF_TABLE_GRADE=$(PATH_TABLE_GRADE) SF_TABLE_REPORT=$(PATH_TABLE_REPORT) \
	  $(if $(PATH_TABLE_SPEF),SF_TABLE_SPEF=$(PATH_TABLE_SPEF)) openroad -no_init -threads $(THREADS) -exit \
	  $(SF_FLOW)/scripts/path_table.tcl > $(FLOW_BUILD)/logs/path_table_$(PATH_TABLE_GRADE).log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/path_table_$(PATH_TABLE_GRADE).log; exit 1; }
	@cat $(PATH_TABLE_REPORT)

# Placement picture
$(FLOW_BUILD)/stamps/image: $(FLOW_BUILD)/7_dpl.odb FORCE
	$(call flow_stamp,$< $(SF_FLOW)/scripts/image.py,)
$(FLOW_BUILD)/reports/7_dpl.png: $(FLOW_BUILD)/stamps/image
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@rm -f $@
	@# OpenROAD's save_image fails offscreen on this machine, so KLayout draws the placed DEF.
	echo "read_db $(FLOW_BUILD)/7_dpl.odb; write_def $(FLOW_BUILD)/7_dpl.def" | openroad -no_init -threads $(THREADS) -exit > $(FLOW_BUILD)/logs/image.log 2>&1
	$(FLOW_STAGE_ENV) klayout -zz -r $(SF_FLOW)/scripts/image.py >> $(FLOW_BUILD)/logs/image.log 2>&1
	@test -s $@ || { tail -n 20 $(FLOW_BUILD)/logs/image.log; echo "no picture written"; exit 1; }
image: $(FLOW_BUILD)/reports/7_dpl.png

# Floorplan rules on the placed database
check_floorplan: $(FLOW_BUILD)/7_dpl.odb
	$(FLOW_STAGE_ENV) openroad -no_init -threads $(THREADS) -exit -python $(SF_ROOT)/scripts/check_floorplan.py \
	  $(FLOW_BUILD)/7_dpl.odb 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The floorplan check must fail on a database with one macro flipped, and the stage checks on broken inputs
check_floorplan_test flow_check_test: $(FLOW_BUILD)/7_dpl.odb $(FLOW_BUILD)/4_pdn.odb
	$(FLOW_STAGE_ENV) bash $(SF_ROOT)/tests/flow/test_flow_checks.sh

flow_clean:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v

# Landing checks: the flow through global placement with its stage checks, then the placed floorplan rules
.PHONY: ci-flow ci-floorplan
ci-flow: gpl
ci-floorplan: check_floorplan flow_check_test

# -----------------------------------------------------------------------------------------------
# Scan chains, netlist simulations and layout rules
# Chains are stitched inside the global placement stage: gpl.tcl sources SF_SCAN_STITCH_TCL after
# placement and writes reports/5_gpl_scan_chains.rpt. The stamp below reruns that stage when the
# stitching script changes. Set SF_SCAN_STITCH_TCL empty to place without chains.
SF_SCAN_STITCH_TCL ?= $(SF_FLOW)/scripts/stitch.tcl
export SF_SCAN_STITCH_TCL
DFT_BUILD := $(SF_ROOT)/build/dft
DFT_ODB ?= $(FLOW_BUILD)/final.odb
DFT_CHAIN_REPORT ?= $(FLOW_BUILD)/reports/5_gpl_scan_chains.rpt
DFT_NETLIST := $(DFT_BUILD)/netlist/stitched.v
DFT_SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
XSIM_NETLISTS ?= $(DFT_SYNTH_NETLIST) $(DFT_NETLIST)
# The checks read the routed database unless told otherwise.
CHECK_LAYOUT_ODB ?= $(FLOW_BUILD)/final.odb

.PHONY: scan-sim x-sim check-layout dft-test

$(FLOW_BUILD)/stamps/stitch: FORCE
	$(call flow_stamp,$(or $(SF_SCAN_STITCH_TCL),/dev/null),$(SF_SCAN_STITCH_TCL))
$(FLOW_BUILD)/5_gpl.odb: $(FLOW_BUILD)/stamps/stitch

$(DFT_NETLIST): $(DFT_ODB)
	@mkdir -p $(dir $@)
	@rm -f $@
	echo "read_db $<; write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $@" \
	  | openroad -no_init -threads 1 -exit > $(DFT_BUILD)/netlist/write.log 2>&1
	@test -s $@ || { tail -n 20 $(DFT_BUILD)/netlist/write.log; echo "no netlist written from $<"; exit 1; }

# Scan shift on every chain, scan_mode and scan_en at 1
scan-sim: $(DFT_NETLIST)
	python3 $(SF_ROOT)/scripts/netlist_sim.py scan $(DFT_NETLIST) $(DFT_CHAIN_REPORT) $(DFT_BUILD)/scan_sim

# Four-state reset of the synthesized and the stitched netlist
x-sim: $(XSIM_NETLISTS)
	for netlist in $(XSIM_NETLISTS); do \
	  python3 $(SF_ROOT)/scripts/netlist_sim.py x $$netlist $(DFT_BUILD)/x_sim/$$(basename $$netlist .v); done

# Clock trunk layers, padding, reserved tracks, keep-out and TopMetal2 on one database
check-layout: $(CHECK_LAYOUT_ODB)
	@mkdir -p $(DFT_BUILD)
	openroad -no_init -threads 1 -exit -python $(SF_ROOT)/scripts/check_layout.py $(CHECK_LAYOUT_ODB) \
	  2>&1 | tee $(DFT_BUILD)/check_layout.log

# The simulations on broken netlists and the layout rules on broken databases must fail.
# The layout tests need a database with a clock tree.
dft-test: $(DFT_NETLIST) $(DFT_SYNTH_NETLIST) $(CHECK_LAYOUT_ODB)
	bash $(SF_ROOT)/tests/dft/test_netlist_sims.sh $(DFT_NETLIST) $(DFT_CHAIN_REPORT) $(DFT_SYNTH_NETLIST) \
	  $(DFT_BUILD)/netlist_tests
	bash $(SF_ROOT)/tests/dft/test_check_layout.sh $(CHECK_LAYOUT_ODB) $(DFT_BUILD)/layout_tests
