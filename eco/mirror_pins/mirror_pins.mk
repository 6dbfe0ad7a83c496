# Release 1.2, mirror-capable pins: a metal-only ECO on release 1.1's routed database

MP_DIR := build/mirror_pins
MP_FLOW := $(MP_DIR)/flow
MP_STAMPS := $(MP_DIR)/stamps
MP_START_DB := $(RR_FLOW)/10_ring_reach.odb
MP_START_GUIDES := $(RR_FLOW)/10_1_ring_reach.guide
MP_CONFIG := signoff/vector_rename_mirror_pins.toml
MP_ROUTE_ATTEMPTS := 8
MP_ORIENTATIONS := R0 MX MY R180

.PHONY: eco-mirror-pins signoff-mirror-pins mirror-pins-picture mirror-pins-orientations mirror-pins-bad

$(MP_FLOW)/reports $(MP_FLOW)/logs $(MP_STAMPS):
	@mkdir -p $@

define mp_stamp
$(MP_STAMPS)/$(1).sha: $(2) FORCE | $(MP_STAMPS)
	@{ sha256sum $(2) | cut -c1-64; $(foreach setting,$(3),echo '$(setting)=$($(setting))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

MP_ROUTE_SCRIPTS := eco/ring_reach/route.py eco/ring_reach/route.sh eco/ring_reach/restore.py eco/ring_reach/check_route.tcl
MP_TIMING_SCRIPTS := eco/mirror_pins/finish.tcl eco/mirror_pins/timing.tcl eco/mirror_pins/moved_ports.tcl
$(eval $(call mp_stamp,pins,$(MP_START_DB) $(MP_START_GUIDES) eco/mirror_pins/pins.py,SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS))
$(eval $(call mp_stamp,route,$(MP_FLOW)/11_1_mirror_pins.odb $(MP_FLOW)/11_1_mirror_pins.guide $(MP_FLOW)/eco_nets.txt $(MP_ROUTE_SCRIPTS),NUM_THREADS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_THREADS DETAILED_ROUTE_END_ITERATION MP_ROUTE_ATTEMPTS))
$(eval $(call mp_stamp,finish,$(MP_FLOW)/11_2_mirror_pins.odb $(MP_FLOW)/eco_moves.txt $(MP_TIMING_SCRIPTS) eco/ring_reach/rerouted.py $(RR_FLOW)/10_ring_reach.def constraints/flow.sdc constraints/func.sdc constraints/shift.sdc $(BACKEND_TCL) flow/extract.tcl,$(CORNER_SETTINGS) RCX_RULES))
$(eval $(call mp_stamp,gds,$(MP_FLOW)/11_mirror_pins.def flow/gds.py,KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY TECH_LEF CELL_LEF_FILES))

# Pins onto M5 and M4, and the global route of their nets
$(MP_FLOW)/11_1_mirror_pins.odb $(MP_FLOW)/11_1_mirror_pins.guide $(MP_FLOW)/eco_nets.txt $(MP_FLOW)/eco_moves.txt &: $(MP_STAMPS)/pins.sha | $(MP_FLOW)/logs $(MP_FLOW)/reports
	MP_DIR=$(MP_FLOW) MP_START_DB=$(MP_START_DB) MP_START_GUIDES=$(MP_START_GUIDES) \
	  openroad -python -no_init -no_splash -exit -threads $(NUM_THREADS) eco/mirror_pins/pins.py \
	  > $(MP_FLOW)/logs/11_1_pins.log 2>&1 || { grep -v "memory leak" $(MP_FLOW)/logs/11_1_pins.log | tail -20; exit 1; }

# Detailed route of those nets with every other net held, by release 1.1's scripts
$(MP_FLOW)/11_2_mirror_pins.odb: $(MP_STAMPS)/route.sha | $(MP_FLOW)/logs $(MP_FLOW)/reports
	RR_DIR=$(MP_FLOW) ECO_STEP=11 ECO_NAME=mirror_pins RR_ROUTE_ATTEMPTS=$(MP_ROUTE_ATTEMPTS) eco/ring_reach/route.sh

# Extraction, timing in both modes at both corners, and the nets that changed
MP_ENV := MP_DIR=$(MP_FLOW)
$(MP_FLOW)/11_mirror_pins.odb $(MP_FLOW)/11_mirror_pins.def $(MP_FLOW)/11_mirror_pins.v $(MP_FLOW)/11_mirror_pins.spef &: $(MP_STAMPS)/finish.sha | $(MP_FLOW)/logs
	$(MP_ENV) $(OPENROAD) eco/mirror_pins/finish.tcl > $(MP_FLOW)/logs/11_3_finish.log 2>&1 || { tail -30 $(MP_FLOW)/logs/11_3_finish.log; exit 1; }
	@for mode in func shift; do for corner in SS FF; do \
	  $(MP_ENV) MP_MODE=$$mode LIBRARY_CORNER=$$corner $(OPENROAD) eco/mirror_pins/timing.tcl \
	    > $(MP_FLOW)/logs/11_3_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do for corner in SS FF; do \
	  test -s $(MP_FLOW)/reports/timing_$${mode}_$$corner.txt || { tail -5 $(MP_FLOW)/logs/11_3_timing_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status
	python3 eco/ring_reach/rerouted.py $(RR_FLOW)/10_ring_reach.def $(MP_FLOW)/11_mirror_pins.def $(MP_FLOW)/reports/eco_rerouted.txt > /dev/null
	@{ grep -h "^south\|^notch\|^west\|^pins moved\|^nets to route\|nothing to route" $(MP_FLOW)/reports/eco_pins.txt; \
	  grep -h "released\|violations\|not acted on" $(MP_FLOW)/logs/11_2_route.log; \
	  cat $(MP_FLOW)/reports/eco_finish.txt $(MP_FLOW)/reports/timing_*.txt; \
	  head -2 $(MP_FLOW)/reports/eco_rerouted.txt; } > $(MP_FLOW)/reports/eco.txt
	@cat $(MP_FLOW)/reports/eco.txt

$(MP_FLOW)/11_mirror_pins.gds: $(MP_STAMPS)/gds.sha | $(MP_FLOW)/logs
	klayout -zz -r flow/gds.py -rd def_file=$(MP_FLOW)/11_mirror_pins.def -rd gds_file=$@ -rd picture_file=$(MP_FLOW)/reports/route.png \
	  > $(MP_FLOW)/logs/11_4_gds.log 2>&1 || { tail -20 $(MP_FLOW)/logs/11_4_gds.log; exit 1; }

# Views, by release 1.0's script on a folder whose 9_eco_vt files are the
# ECO's, and the abstract's symmetry
MP_VIEWS := $(MP_DIR)/views_build
$(eval $(call mp_stamp,views,$(MP_FLOW)/11_mirror_pins.odb $(MP_FLOW)/11_mirror_pins.spef $(MP_FLOW)/11_mirror_pins.gds flow/views.tcl eco/mirror_pins/symmetry.py $(SDC_FILES) constraints/shift.sdc $(BACKEND_TCL),DESIGN SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES TECH_LEF CELL_LEF_FILES RCX_RULES))

$(MP_VIEWS)/views/$(DESIGN).lef: $(MP_STAMPS)/views.sha | $(MP_FLOW)/logs
	@mkdir -p $(MP_VIEWS)/views
	@for kind in odb spef gds v; do ln -f $(MP_FLOW)/11_mirror_pins.$$kind $(MP_VIEWS)/9_eco_vt.$$kind; done
	for corner in SS FF TT; do \
	  BUILD_DIR=$(MP_VIEWS) REPORT_DIR=$(MP_VIEWS) LIBRARY_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(MP_FLOW)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(MP_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	BUILD_DIR=$(MP_VIEWS) REPORT_DIR=$(MP_VIEWS) VIEWS_MODE=shift LIBRARY_CORNER=SS $(OPENROAD) flow/views.tcl > $(MP_FLOW)/logs/views_shift.log 2>&1 \
	  || { tail -20 $(MP_FLOW)/logs/views_shift.log; exit 1; }
	python3 eco/mirror_pins/symmetry.py $@ $@.new && mv $@.new $@

eco-mirror-pins: $(MP_FLOW)/11_mirror_pins.gds $(MP_VIEWS)/views/$(DESIGN).lef ring-reach-src

# Layout picture of the ECO database
MP_PICTURE_TITLE := $(DESIGN), release 1.2$(if $(PICTURE_RUN),$(comma) run $(PICTURE_RUN))
MP_PICTURE_SUBTITLE := pins on M5 and M4 for mirrored placement

mirror-pins-picture: $(MP_FLOW)/11_mirror_pins.gds flow/layout_picture.py | $(MP_FLOW)/logs
	klayout -zz -r flow/layout_picture.py -rd gds_file=$(MP_FLOW)/11_mirror_pins.gds -rd picture_file=$(MP_FLOW)/reports/layout.png \
	  -rd title="$$(printf '%s\n%s' '$(MP_PICTURE_TITLE)' '$(MP_PICTURE_SUBTITLE)')" > $(MP_FLOW)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(MP_FLOW)/logs/layout_picture.log; exit 1; }

# The orientation check on the committed abstracts: release 1.0's must fail
# at the mirrored placements, and release 1.2's must pass
MP_CHECK := $(OPENROAD) scripts/check_floorplan.tcl
mirror-pins-orientations: | $(MP_FLOW)/logs
	@if ABSTRACT_LEF=views/$(DESIGN).lef ORIENTATIONS="$(MP_ORIENTATIONS)" $(MP_CHECK) > $(MP_FLOW)/logs/orientations_1_0.log 2>&1; then \
	  echo "the orientation check passed release 1.0's abstract"; exit 1; fi
	@grep -q "^FAIL vector_rename abstract at MY: 608 of" $(MP_FLOW)/logs/orientations_1_0.log \
	  || { grep -E "^(PASS|FAIL|Error)" $(MP_FLOW)/logs/orientations_1_0.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(MP_FLOW)/logs/orientations_1_0.log
	@echo "the orientation check fails on release 1.0's abstract: as intended"
	@ABSTRACT_LEF=views/mirror_pins/$(DESIGN).lef ORIENTATIONS="$(MP_ORIENTATIONS)" $(MP_CHECK) > $(MP_FLOW)/logs/orientations_1_2.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|Error)" $(MP_FLOW)/logs/orientations_1_2.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(MP_FLOW)/logs/orientations_1_2.log

# The ECO's own tool on an abstract that has no block
mirror-pins-bad: | $(MP_FLOW)/logs
	@if python3 eco/mirror_pins/symmetry.py tests/cases/mirror_pins_no_block.lef $(MP_FLOW)/logs/no_block.lef \
	    > $(MP_FLOW)/logs/symmetry_bad.log 2>&1; then \
	  echo "symmetry.py took an abstract without a block"; exit 1; fi
	@grep -q "0 CLASS BLOCK lines" $(MP_FLOW)/logs/symmetry_bad.log || { cat $(MP_FLOW)/logs/symmetry_bad.log; exit 1; }
	@echo "symmetry.py stops on tests/cases/mirror_pins_no_block.lef: as intended"

# The whole run of release 1.2: release 1.1's database if it is missing, the
# ECO and its views, then the command beside our own scripts on the ECO
# database, and last the drop from the bumps
MP_OWN := OWN_BUILD_DIR=build/own_mirror_pins OWN_FINAL_DB=$(MP_FLOW)/11_mirror_pins.odb OWN_FINAL_SPEF=$(MP_FLOW)/11_mirror_pins.spef \
  ORIENTATIONS="$(MP_ORIENTATIONS)"
signoff-mirror-pins: eco-mirror-pins
	@mkdir -p build/own_mirror_pins
	@status=0; \
	$(MAKE) -k --no-print-directory own-checks $(MP_OWN) RESET_SIM_SOURCES="$(RR_RTL_FILES) $(wildcard rtl/macro_models/*.v)" \
	  > build/own_mirror_pins/own_checks.log 2>&1 & own=$$!; \
	signoff run $(MP_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat build/own_mirror_pins/own_checks.log; \
	$(MAKE) --no-print-directory mirror-pins-orientations || status=1; \
	ABSTRACT_LEF=$(MP_VIEWS)/views/$(DESIGN).lef ORIENTATIONS="$(MP_ORIENTATIONS)" $(MP_CHECK) \
	  > $(MP_FLOW)/logs/orientations_built.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(MP_FLOW)/logs/orientations_built.log; \
	$(MAKE) --no-print-directory own-ir-bumps $(MP_OWN) OWN_IR_POWER=build/signoff/vector_rename_mirror_pins/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory own-ir-spec-macros $(MP_OWN) OWN_IR_POWER=build/signoff/vector_rename_mirror_pins/power/instances.tsv || status=1; \
	exit $$status
