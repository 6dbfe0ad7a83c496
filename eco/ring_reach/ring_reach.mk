# Release 1.1, ring reach: the patched copy of the sources, its synthesis,
# the ECO on release 1.0's routed database, the views and its sign-off.
# Release 1.0's own targets and files stay as they are.

RR_DIR := build/ring_reach
RR_SRC := $(RR_DIR)/src
RR_FLOW := $(RR_DIR)/flow
RR_STAMPS := $(RR_DIR)/stamps
RR_PATCHES := $(sort $(wildcard eco/ring_reach/*.patch))
RR_RTL_FILES := $(patsubst rtl/%,$(RR_SRC)/rtl/%,$(RTL_FILES))
RR_START_DB := $(BUILD_DIR)/9_eco_vt.odb
RR_START_SPEF := $(BUILD_DIR)/9_eco_vt.spef
RR_CONFIG := signoff/vector_rename_ring_reach.toml
RR_ROUTE_ATTEMPTS := 8

.PHONY: ring-reach-src ring-reach-synth eco-ring-reach signoff-ring-reach ring-reach-function

$(RR_DIR) $(RR_FLOW)/reports $(RR_FLOW)/logs $(RR_STAMPS):
	@mkdir -p $@

define rr_stamp
$(RR_STAMPS)/$(1).sha: $(2) FORCE | $(RR_STAMPS)
	@{ sha256sum $(2) | cut -c1-64; $(foreach setting,$(3),echo '$(setting)=$($(setting))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copy of the RTL, bench and model
RR_SOURCES := $(sort $(wildcard rtl/*.v rtl/macro_models/*.v tb/* model/*)) $(RR_PATCHES)
$(eval $(call rr_stamp,src,$(RR_SOURCES),))

ring-reach-src: $(RR_SRC)/.patched

$(RR_SRC)/.patched: $(RR_STAMPS)/src.sha
	@rm -rf $(RR_SRC)
	@mkdir -p $(RR_SRC)
	@cp -r rtl tb model $(RR_SRC)/
	@for patch in $(RR_PATCHES); do \
	  patch -p1 -s -d $(RR_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(RR_RTL_FILES): $(RR_SRC)/.patched ;

# Synthesis of the patched RTL, by release 1.0's script and settings
$(eval $(call rr_stamp,synth,$(RR_RTL_FILES) flow/synth.tcl,DESIGN SYNTH_LIB_FILES MACRO_LIB_FILES FLOP_LIB_FILE CLOCK_PERIOD_PS DONT_USE_CELLS TIE_HIGH TIE_LOW PORT_BUFFER RR_RTL_FILES))

ring-reach-synth: $(RR_FLOW)/1_synth.v

$(RR_FLOW)/1_synth.v: $(RR_STAMPS)/synth.sha | $(RR_FLOW)/reports $(RR_FLOW)/logs
	BUILD_DIR=$(RR_FLOW) REPORT_DIR=$(RR_FLOW)/reports RTL_FILES="$(RR_RTL_FILES)" \
	  $(YOSYS) flow/synth.tcl -l $(RR_FLOW)/logs/1_synth.log > /dev/null

# The output packet register's cone in the patched synthesis
RR_CONE_REGISTERS := u_ring.out_packet[[]*[]]_reg
RR_LEF_FILES := $(filter %.lef,$(CELL_LEF_FILES))
$(eval $(call rr_stamp,cone,$(RR_FLOW)/1_synth.v eco/ring_reach/cone.py,RR_CONE_REGISTERS RR_LEF_FILES))

$(RR_FLOW)/cone.tcl: $(RR_STAMPS)/cone.sha | $(RR_FLOW)/reports
	python3 eco/ring_reach/cone.py $(RR_FLOW)/1_synth.v '$(RR_CONE_REGISTERS)' $@ $(RR_FLOW)/reports/cone.txt $(RR_LEF_FILES) \
	  > $(RR_FLOW)/logs/cone.log 2>&1 || { cat $(RR_FLOW)/logs/cone.log; exit 1; }

# ECO stages on release 1.0's routed database
RR_ENV := RR_DIR=$(RR_FLOW) RR_START_DB=$(RR_START_DB) RR_START_SPEF=$(RR_START_SPEF) RR_CONE=$(RR_FLOW)/cone.tcl
$(eval $(call rr_stamp,eco,$(RR_START_DB) $(RR_START_SPEF) $(RR_FLOW)/cone.tcl eco/ring_reach/eco.tcl constraints/flow.sdc $(BACKEND_TCL) flow/extract.tcl,$(CORNER_SETTINGS) DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS))
$(eval $(call rr_stamp,eco_route,$(RR_FLOW)/10_1_ring_reach.odb $(RR_FLOW)/10_1_ring_reach.guide eco/ring_reach/route.py eco/ring_reach/route.sh eco/ring_reach/restore.py eco/ring_reach/check_route.tcl $(RR_FLOW)/eco_nets.txt,NUM_THREADS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_THREADS DETAILED_ROUTE_END_ITERATION RR_ROUTE_ATTEMPTS))
$(eval $(call rr_stamp,eco_finish,$(RR_FLOW)/10_2_ring_reach.odb eco/ring_reach/finish.tcl eco/ring_reach/timing.tcl eco/ring_reach/rerouted.py $(RR_START_DB:.odb=.def) constraints/flow.sdc constraints/func.sdc constraints/shift.sdc $(BACKEND_TCL) flow/extract.tcl,$(CORNER_SETTINGS) FILL_CELLS RCX_RULES HOLD_BUFFER_CELLS))
$(eval $(call rr_stamp,eco_gds,$(RR_FLOW)/10_ring_reach.def flow/gds.py,KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY TECH_LEF CELL_LEF_FILES))

$(RR_FLOW)/10_1_ring_reach.odb $(RR_FLOW)/10_1_ring_reach.guide $(RR_FLOW)/eco_nets.txt &: $(RR_STAMPS)/eco.sha | $(RR_FLOW)/logs
	$(RR_ENV) $(OPENROAD) eco/ring_reach/eco.tcl > $(RR_FLOW)/logs/10_1_eco.log 2>&1 || { tail -20 $(RR_FLOW)/logs/10_1_eco.log; exit 1; }

# The detailed route of the changed nets, with every other net held
$(RR_FLOW)/10_2_ring_reach.odb: $(RR_STAMPS)/eco_route.sha | $(RR_FLOW)/logs $(RR_FLOW)/reports
	$(RR_ENV) RR_ROUTE_ATTEMPTS=$(RR_ROUTE_ATTEMPTS) eco/ring_reach/route.sh

$(RR_FLOW)/10_ring_reach.odb $(RR_FLOW)/10_ring_reach.def $(RR_FLOW)/10_ring_reach.v $(RR_FLOW)/10_ring_reach.spef &: $(RR_STAMPS)/eco_finish.sha | $(RR_FLOW)/logs
	$(RR_ENV) $(OPENROAD) eco/ring_reach/finish.tcl > $(RR_FLOW)/logs/10_3_finish.log 2>&1 || { tail -30 $(RR_FLOW)/logs/10_3_finish.log; exit 1; }
	@for mode in func shift; do for corner in SS FF; do \
	  $(RR_ENV) RR_MODE=$$mode LIBRARY_CORNER=$$corner $(OPENROAD) eco/ring_reach/timing.tcl \
	    > $(RR_FLOW)/logs/10_3_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do for corner in SS FF; do \
	  test -s $(RR_FLOW)/reports/timing_$${mode}_$$corner.txt || { tail -5 $(RR_FLOW)/logs/10_3_timing_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status
	python3 eco/ring_reach/rerouted.py $(RR_START_DB:.odb=.def) $(RR_FLOW)/10_ring_reach.def $(RR_FLOW)/reports/eco_rerouted.txt > /dev/null
	@{ sed -n '/^start /p;/^added /p;/registers. D pins/p;/^removed [0-9]/p;/^new cells placed/p;/nets to route/p' $(RR_FLOW)/reports/eco_netlist.txt; \
	  grep -h "released\|violations\|not acted on" $(RR_FLOW)/logs/10_2_route.log; \
	  cat $(RR_FLOW)/reports/eco_finish.txt $(RR_FLOW)/reports/timing_*.txt; \
	  head -2 $(RR_FLOW)/reports/eco_rerouted.txt; } > $(RR_FLOW)/reports/eco.txt
	@cat $(RR_FLOW)/reports/eco.txt

$(RR_FLOW)/10_ring_reach.gds: $(RR_STAMPS)/eco_gds.sha | $(RR_FLOW)/logs
	klayout -zz -r flow/gds.py -rd def_file=$(RR_FLOW)/10_ring_reach.def -rd gds_file=$@ -rd picture_file=$(RR_FLOW)/reports/route.png \
	  > $(RR_FLOW)/logs/10_4_gds.log 2>&1 || { tail -20 $(RR_FLOW)/logs/10_4_gds.log; exit 1; }

# Views, by release 1.0's script on a folder whose 9_eco_vt files are the ECO's
RR_VIEWS := $(RR_DIR)/views_build
$(eval $(call rr_stamp,views,$(RR_FLOW)/10_ring_reach.odb $(RR_FLOW)/10_ring_reach.spef $(RR_FLOW)/10_ring_reach.gds flow/views.tcl $(SDC_FILES) constraints/shift.sdc $(BACKEND_TCL),DESIGN SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES TECH_LEF CELL_LEF_FILES RCX_RULES))

$(RR_VIEWS)/views/$(DESIGN).lef: $(RR_STAMPS)/views.sha | $(RR_FLOW)/logs
	@mkdir -p $(RR_VIEWS)/views
	@for kind in odb spef gds v; do ln -f $(RR_FLOW)/10_ring_reach.$$kind $(RR_VIEWS)/9_eco_vt.$$kind; done
	for corner in SS FF TT; do \
	  BUILD_DIR=$(RR_VIEWS) REPORT_DIR=$(RR_VIEWS) LIBRARY_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(RR_FLOW)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(RR_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	BUILD_DIR=$(RR_VIEWS) REPORT_DIR=$(RR_VIEWS) VIEWS_MODE=shift LIBRARY_CORNER=SS $(OPENROAD) flow/views.tcl > $(RR_FLOW)/logs/views_shift.log 2>&1 \
	  || { tail -20 $(RR_FLOW)/logs/views_shift.log; exit 1; }

eco-ring-reach: $(RR_FLOW)/10_ring_reach.gds $(RR_VIEWS)/views/$(DESIGN).lef ring-reach-src

# Layout picture of the ECO database. The title takes two lines, since one
# line of it is wider than the notch where it stands.
RR_PICTURE_TITLE := $(DESIGN), release 1.1$(if $(PICTURE_RUN),$(comma) run $(PICTURE_RUN))
RR_PICTURE_SUBTITLE := routed after the ring reach ECO

.PHONY: ring-reach-picture
ring-reach-picture: $(RR_FLOW)/10_ring_reach.gds flow/layout_picture.py | $(RR_FLOW)/logs
	klayout -zz -r flow/layout_picture.py -rd gds_file=$(RR_FLOW)/10_ring_reach.gds -rd picture_file=$(RR_FLOW)/reports/layout.png \
	  -rd title="$$(printf '%s\n%s' '$(RR_PICTURE_TITLE)' '$(RR_PICTURE_SUBTITLE)')" > $(RR_FLOW)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(RR_FLOW)/logs/layout_picture.log; exit 1; }

# Function checks of the patched copy, for CI
ring-reach-function: ring-reach-src
	signoff run $(RR_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci_ring_reach

# The whole run of release 1.1: release 1.0's database if it is missing, the
# ECO and its views, then the command beside our own scripts on the ECO
# database, and last the drop from the bumps
RR_OWN := OWN_BUILD_DIR=build/own_ring_reach OWN_FINAL_DB=$(RR_FLOW)/10_ring_reach.odb OWN_FINAL_SPEF=$(RR_FLOW)/10_ring_reach.spef
signoff-ring-reach: eco-ring-reach
	@mkdir -p build/own_ring_reach
	@status=0; \
	$(MAKE) -k --no-print-directory own-checks $(RR_OWN) RESET_SIM_SOURCES="$(RR_RTL_FILES) $(wildcard rtl/macro_models/*.v)" \
	  > build/own_ring_reach/own_checks.log 2>&1 & own=$$!; \
	signoff run $(RR_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat build/own_ring_reach/own_checks.log; \
	$(MAKE) --no-print-directory own-ir-bumps $(RR_OWN) OWN_IR_POWER=build/signoff/vector_rename_ring_reach/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory own-ir-spec-macros $(RR_OWN) OWN_IR_POWER=build/signoff/vector_rename_ring_reach/power/instances.tsv || status=1; \
	exit $$status

# The ECO's own tools on inputs made to stop them: a cone that reads a
# constant, and a DEF without nets
.PHONY: ring-reach-bad
ring-reach-bad:
	@mkdir -p $(RR_DIR)/cases
	@if python3 eco/ring_reach/cone.py tests/cases/ring_reach_cone_constant.v '$(RR_CONE_REGISTERS)' $(RR_DIR)/cases/cone.tcl \
	    $(RR_DIR)/cases/cone.txt $(RR_LEF_FILES) > $(RR_DIR)/cases/cone.log 2>&1; then \
	  echo "cone.py took a cone with a constant"; exit 1; fi
	@grep -q "constant nets" $(RR_DIR)/cases/cone.log || { cat $(RR_DIR)/cases/cone.log; exit 1; }
	@echo "cone.py stops on tests/cases/ring_reach_cone_constant.v: as intended"
	@if python3 eco/ring_reach/rerouted.py tests/cases/ring_reach_no_nets.def tests/cases/ring_reach_no_nets.def \
	    $(RR_DIR)/cases/rerouted.txt > $(RR_DIR)/cases/rerouted.log 2>&1; then \
	  echo "rerouted.py read a DEF without nets"; exit 1; fi
	@grep -q "no complete NETS section" $(RR_DIR)/cases/rerouted.log || { cat $(RR_DIR)/cases/rerouted.log; exit 1; }
	@echo "rerouted.py stops on tests/cases/ring_reach_no_nets.def: as intended"
