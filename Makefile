# vector_rename: synthesis to placement
include flow/config.mk

export BUILD_DIR ?= build/flow
export REPORT_DIR := $(BUILD_DIR)/reports
export RTL_FILES ?= $(sort $(wildcard rtl/*.v))
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys -q -c

.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan pdn place ir ci-flow ci-flow-bad check-floorplan check-floorplan-bad clean-flow FORCE

all: place

synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR) $(REPORT_DIR) $(LOG_DIR) $(STAMP_DIR):
	@mkdir -p $@

# Content stamps: a stage runs again when the text of its inputs or settings
# changes, and not when a file is only touched or rebuilt to the same content.
define stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE | $(STAMP_DIR)
	@{ sha256sum $(2) | cut -c1-64; $(foreach setting,$(3),echo '$(setting)=$($(setting))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

COMMON_TCL := flow/setup.tcl
SDC_FILES := constraints/func.sdc constraints/flow.sdc
LIBRARY_SETTINGS := DESIGN SLOW_LIB_FILES TECH_LEF CELL_LEF_FILES NUM_THREADS

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl,DESIGN SYNTH_LIB_FILES MACRO_LIB_FILES FLOP_LIB_FILE CLOCK_PERIOD_PS DONT_USE_CELLS TIE_HIGH TIE_LOW PORT_BUFFER RTL_FILES))
$(eval $(call stamp,scan,$(BUILD_DIR)/1_synth.v flow/scan.tcl $(COMMON_TCL),$(LIBRARY_SETTINGS) SCAN_ENABLE_PORT))
$(eval $(call stamp,floorplan,$(BUILD_DIR)/2_scan.odb flow/floorplan.tcl $(COMMON_TCL),$(LIBRARY_SETTINGS) BOX_UM NOTCH_UM CORE_MARGIN_UM TAP_CELL QUEUE_MACROS CHECKPOINT_MACROS LOG_MACROS MACRO_CHANNEL_UM TIE_HIGH TIE_LOW))
$(eval $(call stamp,pdn,$(BUILD_DIR)/3_floorplan.odb flow/pdn.tcl $(COMMON_TCL),$(LIBRARY_SETTINGS) SUPPLY_PITCH_UM))
$(eval $(call stamp,global_place,$(BUILD_DIR)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(COMMON_TCL),$(LIBRARY_SETTINGS) PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS LOCKUP_LATCH))
$(eval $(call stamp,place,$(BUILD_DIR)/5_1_global_place.odb flow/place.tcl $(SDC_FILES) $(COMMON_TCL),$(LIBRARY_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS))

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha | $(REPORT_DIR) $(LOG_DIR)
	$(YOSYS) flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

$(BUILD_DIR)/2_scan.odb: $(STAMP_DIR)/scan.sha | $(REPORT_DIR) $(LOG_DIR)
	$(OPENROAD) flow/scan.tcl > $(LOG_DIR)/2_scan.log 2>&1 || { tail -20 $(LOG_DIR)/2_scan.log; exit 1; }

$(BUILD_DIR)/3_floorplan.odb: $(STAMP_DIR)/floorplan.sha | $(REPORT_DIR) $(LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/3_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/3_floorplan.log; exit 1; }

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn.sha | $(REPORT_DIR) $(LOG_DIR)
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/4_pdn.log 2>&1 || { tail -20 $(LOG_DIR)/4_pdn.log; exit 1; }

$(BUILD_DIR)/5_1_global_place.odb: $(STAMP_DIR)/global_place.sha | $(REPORT_DIR) $(LOG_DIR)
	$(OPENROAD) flow/global_place.tcl > $(LOG_DIR)/5_1_global_place.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_global_place.log; exit 1; }

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place.sha | $(REPORT_DIR) $(LOG_DIR)
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/5_place.log 2>&1 || { tail -20 $(LOG_DIR)/5_place.log; exit 1; }
	DB=$@ PNG=$(REPORT_DIR)/place.png openroad -python -no_splash flow/picture.py > $(LOG_DIR)/5_place_picture.log 2>&1

# Static IR drop of the placed design
ir: $(BUILD_DIR)/5_place.odb | $(LOG_DIR)
	$(OPENROAD) flow/ir.tcl > $(LOG_DIR)/ir.log 2>&1 || { tail -20 $(LOG_DIR)/ir.log; exit 1; }
	@cat $(REPORT_DIR)/ir.txt

# CI: the flow through global placement with its checks, and the floorplan
# and scan targets
ci-flow: $(BUILD_DIR)/5_1_global_place.odb | $(LOG_DIR)
	@for mode in func shift flow; do \
	  CHECK_DB=$(BUILD_DIR)/5_1_global_place.odb CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) flow/ci_check.tcl > $(LOG_DIR)/ci_check_$$mode.log 2>&1 \
	    || { grep -E '^FAIL' $(LOG_DIR)/ci_check_$$mode.log | head -30; exit 1; }; \
	  grep -E '^PASS' $(LOG_DIR)/ci_check_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(BUILD_DIR)/5_1_global_place.odb

PLACED_DB ?= $(BUILD_DIR)/5_place.odb
check-floorplan: | $(LOG_DIR)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|NOTE|Error)' $(LOG_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(LOG_DIR)/check_floorplan.log

# The check must fail on a database with a turned macro, a cell in the notch,
# a port on the wrong edge and a plain flop
check-floorplan-bad: $(BUILD_DIR)/5_1_global_place.odb | $(LOG_DIR)
	PLACED_DB=$< BAD_DB=$(BUILD_DIR)/floorplan_faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOG_DIR)/floorplan_faults.log 2>&1
	@if PLACED_DB=$(BUILD_DIR)/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.tcl passed a faulty database"; exit 1; fi
	@grep -E '^FAIL' $(LOG_DIR)/check_floorplan_bad.log
	@for fault in 'R90' 'no cell in the notch' 'scan_in\[0\] \(south' 'DFFHQNx1'; do \
	  grep -E "^FAIL.*$$fault" $(LOG_DIR)/check_floorplan_bad.log > /dev/null || { echo "fault not found: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.tcl found every planted fault"

# The flow checks must fail on overlapping macros, a cell off its supply, a
# constraint that names no object, and unclocked or unconstrained endpoints
ci-flow-bad: $(BUILD_DIR)/5_1_global_place.odb | $(LOG_DIR)
	PLACED_DB=$< BAD_DB=$(BUILD_DIR)/flow_faults.odb $(OPENROAD) tests/cases/flow_faults.tcl > $(LOG_DIR)/flow_faults.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/flow_faults.odb CHECK_MODE=func CHECK_SDC=tests/cases/flow_faults.sdc \
	    $(OPENROAD) flow/ci_check.tcl > $(LOG_DIR)/ci_check_bad.log 2>&1; then \
	  echo "ci_check.tcl passed a faulty database"; exit 1; fi
	@grep -E '^FAIL' $(LOG_DIR)/ci_check_bad.log
	@for fault in 'not found' 'missing set_output_delay' 'unconstrained endpoints' 'unclocked' 'overlap' 'is not connected'; do \
	  grep -E "^FAIL.*$$fault" $(LOG_DIR)/ci_check_bad.log > /dev/null || { echo "fault not found: $$fault"; exit 1; }; \
	done
	@echo "ci_check.tcl found every planted fault"

clean-flow:
	rm -rf $(BUILD_DIR)

# Clock tree to GDS, ECO and hand-off views
include flow/backend.mk

# The project's own checks of targets that signoff does not measure
include scripts/own_checks.mk

# Sign-off and CI
SIGNOFF_CONFIG := signoff/vector_rename.toml
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv after a run whose figures moved
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-negative ci-early ci-faults signoff

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci_function

# The bench's negative runs: a live checkpoint id marked again must stop the RTL,
# and the unknown-bit check, which two-state simulation cannot fire, must report
# an unknown micro-op field in Icarus
ci-negative:
	bash tests/negative_unknown_bits.sh
	bash tests/negative_live_id.sh

ci-early: $(BUILD_DIR)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_1_global_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/ci_early

# The flow checks and the floorplan check, each on a database with planted faults
ci-faults: ci-flow-bad check-floorplan-bad

ci: ci-function ci-negative ci-flow ci-early ci-faults own-reset-sim

# The whole run: every stage to GDS, the ECO and the hand-off views, then the
# command and our own scripts side by side, and last the drop from the bumps
# with the power of the command's workload run
signoff: eco views
	@mkdir -p build/own
	@status=0; \
	$(MAKE) -k --no-print-directory own-checks > build/own/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat build/own/own_checks.log; \
	$(MAKE) --no-print-directory own-ir-bumps || status=1; \
	exit $$status
