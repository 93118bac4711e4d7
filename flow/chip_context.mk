# Setup at slow and the clock trees of the final block under the chip's wires: the fill and the chip's
# TopMetal2 as grounded metal, and the chip's nets on every reserved Metal5 track counted twice against
# the block nets beside them (Miller factor CHIP_CONTEXT_MILLER). Both grades and modes are timed, one
# session each; the target fails on a negative setup slack of a grade in CHIP_CONTEXT_GRADES, or on a
# clock limit. With CHIP_CONTEXT_SPEF set, that slow-corner SPEF is timed instead and nothing is extracted.

SF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SF_FLOW ?= $(SF_ROOT)/flow
FLOW_BUILD ?= $(SF_ROOT)/build/flow
CHIP_CONTEXT_ODB ?= $(FLOW_BUILD)/final.odb
CHIP_CONTEXT_DIR ?= $(FLOW_BUILD)/chip_context
CHIP_CONTEXT_GRADES ?= 120 125
CHIP_CONTEXT_MILLER ?= 2
CHIP_CONTEXT_SPEF ?=
CHIP_CONTEXT_THREADS ?= 4

CHIP_CONTEXT_ENV = SF_ROOT=$(SF_ROOT) SF_BUILD=$(CHIP_CONTEXT_DIR) SF_THREADS=$(CHIP_CONTEXT_THREADS) SF_CHIP_ODB=$(CHIP_CONTEXT_ODB)
CHIP_CONTEXT_RUN = openroad -no_init -threads $(CHIP_CONTEXT_THREADS) -exit

.PHONY: chip-context
chip-context: $(CHIP_CONTEXT_ODB)
	@mkdir -p $(CHIP_CONTEXT_DIR)/logs
	@rm -f $(CHIP_CONTEXT_DIR)/*.rpt $(CHIP_CONTEXT_DIR)/*.setup_path
	@start=$$(date +%s); status=0; \
	spef=$(CHIP_CONTEXT_SPEF); \
	if [ -z "$$spef" ]; then \
	  echo "chip context: extraction without and with the chip's Metal5 wires"; \
	  for tracks in 0 1; do \
	    $(CHIP_CONTEXT_ENV) SF_CHIP_PHASE=extract SF_CHIP_TRACKS=$$tracks SF_CHIP_PREFIX=$(CHIP_CONTEXT_DIR)/tracks_$$tracks \
	      $(CHIP_CONTEXT_RUN) $(SF_FLOW)/scripts/chip_context.tcl > $(CHIP_CONTEXT_DIR)/logs/extract_$$tracks.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for tracks in 0 1; do grep -h "counted\|straps\|Chip wires\|FLOW-ERROR" $(CHIP_CONTEXT_DIR)/logs/extract_$$tracks.log || true; done; \
	  [ $$status = 0 ] || { echo "chip context: extraction failed, logs in $(CHIP_CONTEXT_DIR)/logs"; exit 1; }; \
	  spef=$(CHIP_CONTEXT_DIR)/chip_context_slow.spef; \
	  python3 $(SF_ROOT)/scripts/chip_context_spef.py $(CHIP_CONTEXT_DIR)/tracks_0_slow.spef $(CHIP_CONTEXT_DIR)/tracks_1_slow.spef \
	    $$spef --miller $(CHIP_CONTEXT_MILLER) --summary $(CHIP_CONTEXT_DIR)/parasitics.rpt > $(CHIP_CONTEXT_DIR)/logs/parasitics.log 2>&1 || \
	    { cat $(CHIP_CONTEXT_DIR)/logs/parasitics.log; exit 1; }; \
	  grep -h "miller\|increase\|added\|total" $(CHIP_CONTEXT_DIR)/parasitics.rpt; \
	fi; \
	for grade in 120 125; do \
	  judged=0; case " $(CHIP_CONTEXT_GRADES) " in *" $$grade "*) judged=1;; esac; \
	  for mode in func shift; do \
	    case $$grade in 125) sdc=$(SF_FLOW)/sdc/scatter_fusion_125;; *) sdc=$(SF_FLOW)/sdc/scatter_fusion;; esac; \
	    [ $$mode = shift ] && sdc=$${sdc}_shift; \
	    $(CHIP_CONTEXT_ENV) SF_SDC_FUNC=$$sdc.sdc SF_CHIP_PHASE=sta SF_CHIP_SPEF=$$spef SF_CHIP_CORNER=slow \
	      SF_CHIP_GRADE=$$grade SF_CHIP_MODE=$$mode SF_CHIP_JUDGED=$$judged \
	      SF_CHIP_REPORT=$(CHIP_CONTEXT_DIR)/setup_$${grade}_$${mode}_slow.rpt \
	      $(CHIP_CONTEXT_RUN) $(SF_FLOW)/scripts/chip_context.tcl > $(CHIP_CONTEXT_DIR)/logs/sta_$${grade}_$$mode.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	for mode in func shift; do \
	  sdc=$(SF_FLOW)/sdc/scatter_fusion.sdc; [ $$mode = shift ] && sdc=$(SF_FLOW)/sdc/scatter_fusion_shift.sdc; \
	  $(CHIP_CONTEXT_ENV) SF_SDC_FUNC=$$sdc SF_CLOCK_ODB=$(CHIP_CONTEXT_ODB) SF_CLOCK_SPEF=$$spef \
	    SF_CLOCK_CORNER=slow SF_CLOCK_MODE=$$mode SF_CLOCK_REPORT=$(CHIP_CONTEXT_DIR)/clock_$${mode}_slow.rpt \
	    $(CHIP_CONTEXT_RUN) $(SF_FLOW)/scripts/clock_report.tcl > $(CHIP_CONTEXT_DIR)/logs/clock_$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for grade in 120 125; do for mode in func shift; do \
	  grep -h "Chip context\|FLOW-ERROR" $(CHIP_CONTEXT_DIR)/logs/sta_$${grade}_$$mode.log || { echo "no result for grade $$grade $$mode"; status=1; }; \
	done; done; \
	for mode in func shift; do \
	  if [ -s $(CHIP_CONTEXT_DIR)/clock_$${mode}_slow.rpt ]; then \
	    echo "clock trees, $$mode, slow:"; grep -h "insertion_\|skew_both\|^failures" $(CHIP_CONTEXT_DIR)/clock_$${mode}_slow.rpt; \
	  else tail -n 5 $(CHIP_CONTEXT_DIR)/logs/clock_$$mode.log; status=1; fi; \
	done; \
	echo "chip context $$(( $$(date +%s) - start )) s, parasitics $$spef, grades judged: $(CHIP_CONTEXT_GRADES)"; \
	[ $$status = 0 ] && echo "chip context PASS" || echo "chip context FAIL"; \
	exit $$status
