# The project's own sign-off scripts, for the targets that signoff does not measure

OWN_BUILD_DIR ?= build/own
OWN_CASES_DIR := $(OWN_BUILD_DIR)/cases
OWN_FINAL_DB ?= build/flow/9_eco_vt.odb
OWN_FINAL_SPEF ?= build/flow/9_eco_vt.spef
OWN_SCAN_NETLIST ?= $(OWN_FINAL_DB)
OWN_FUNC_SDC ?= constraints/func.sdc
OWN_OPENROAD := timeout 3600 openroad -no_init -no_splash -exit -threads 2

.PHONY: own-checks own-checks-bad own-reset-sim own-scan-shift own-clock-report own-cell-mix own-utilization unit-size

own-checks: own-reset-sim own-scan-shift own-clock-report own-cell-mix own-utilization

# Cells and area of each unit, a report beside the flow's flat synthesis and
# not one of the checks
UNIT_SIZE_NETLIST ?= $(BUILD_DIR)/1_synth.v

unit-size: $(UNIT_SIZE_NETLIST)
	@mkdir -p $(OWN_BUILD_DIR)
	@UNIT_SIZE_DIR=$(OWN_BUILD_DIR) FLAT_NETLIST=$(UNIT_SIZE_NETLIST) \
	  timeout 3600 yosys -q -c scripts/unit_size.tcl -l $(OWN_BUILD_DIR)/unit_size.log > /dev/null 2>&1 \
	  || { grep -E '^ERROR' $(OWN_BUILD_DIR)/unit_size.log || tail -5 $(OWN_BUILD_DIR)/unit_size.log; exit 1; }
	@cat $(OWN_BUILD_DIR)/unit_size.txt

# The RTL by default; an ECO names its patched copy
RESET_SIM_SOURCES ?=

own-reset-sim:
	OWN_BUILD_DIR=$(OWN_BUILD_DIR) scripts/reset_sim.sh $(RESET_SIM_SOURCES)

own-scan-shift:
	OWN_BUILD_DIR=$(OWN_BUILD_DIR) scripts/scan_shift_sim.sh $(OWN_SCAN_NETLIST)

# Utilization of the L and the other floorplan targets, on the final database
# (the check's failing case is check-floorplan-bad), with the pins on track at
# each placement that the release allows
ORIENTATIONS ?= R0
own-utilization:
	@mkdir -p $(OWN_BUILD_DIR)
	@PLACED_DB=$(OWN_FINAL_DB) ORIENTATIONS="$(ORIENTATIONS)" $(OWN_OPENROAD) scripts/check_floorplan.tcl > $(OWN_BUILD_DIR)/utilization.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE)' $(OWN_BUILD_DIR)/utilization.log || { tail -5 $(OWN_BUILD_DIR)/utilization.log; status=1; }; \
	if [ $$status -eq 0 ]; then echo "utilization: PASS"; else echo "utilization: FAIL"; fi; \
	exit $$status

# One session a corner, and the FF session joins both into the arrival table
own-clock-report:
	@mkdir -p $(OWN_BUILD_DIR)
	@rm -f $(OWN_BUILD_DIR)/clock_arrival_*.csv
	@status=0; \
	for corner in SS FF; do \
	  OWN_BUILD_DIR=$(OWN_BUILD_DIR) CORNER=$$corner CLOCK_DB=$(OWN_FINAL_DB) CLOCK_SDC=$(OWN_FUNC_SDC) \
	    $(if $(OWN_FINAL_SPEF),CLOCK_SPEF=$(OWN_FINAL_SPEF)) \
	    $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_BUILD_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -q "^CLOCK_REPORT $$corner" $(OWN_BUILD_DIR)/clock_report_$$corner.log \
	    && sed -n '/^core_clk at/,$$p' $(OWN_BUILD_DIR)/clock_report_$$corner.log \
	    || { tail -5 $(OWN_BUILD_DIR)/clock_report_$$corner.log; status=1; }; \
	done; \
	test -f $(OWN_BUILD_DIR)/clock_arrival_SS_FF.csv || { echo "no arrival table at both corners"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "clock_report: PASS"; else echo "clock_report: FAIL"; fi; \
	exit $$status

own-cell-mix:
	@mkdir -p $(OWN_BUILD_DIR)
	@OWN_BUILD_DIR=$(OWN_BUILD_DIR) CELL_MIX_DB=$(OWN_FINAL_DB) \
	  $(OWN_OPENROAD) scripts/cell_mix.tcl > $(OWN_BUILD_DIR)/cell_mix.log 2>&1; \
	status=$$?; \
	grep -q "^CELL_MIX" $(OWN_BUILD_DIR)/cell_mix.log && sed -n '/^cell mix of/,$$p' $(OWN_BUILD_DIR)/cell_mix.log \
	  || { tail -5 $(OWN_BUILD_DIR)/cell_mix.log; status=1; }; \
	if [ $$status -eq 0 ]; then echo "cell_mix: PASS"; else echo "cell_mix: FAIL"; fi; \
	exit $$status

# Each script on its bad input. This passes only when every script fails for the
# reason that the input was made for, and not from a missing tool or a crash
own-checks-bad:
	@mkdir -p $(OWN_CASES_DIR)
	@OWN_BUILD_DIR=$(OWN_CASES_DIR) scripts/reset_sim.sh tests/cases/reset_sim_unknown_output.v \
	  > $(OWN_CASES_DIR)/reset_sim.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^UNKNOWN .* uop_scalar_valid" $(OWN_CASES_DIR)/reset_sim.log; \
	then echo "reset_sim fails on tests/cases/reset_sim_unknown_output.v: as intended"; \
	else echo "reset_sim did not fail on tests/cases/reset_sim_unknown_output.v as it should"; exit 1; fi
	@OWN_BUILD_DIR=$(OWN_CASES_DIR) scripts/scan_shift_sim.sh tests/cases/scan_shift_broken_chain.v \
	  > $(OWN_CASES_DIR)/scan_shift_sim.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^chain 3: .*fault: nothing after" $(OWN_CASES_DIR)/scan_shift_sim.log; \
	then echo "scan_shift_sim fails on tests/cases/scan_shift_broken_chain.v: as intended"; \
	else echo "scan_shift_sim did not fail on tests/cases/scan_shift_broken_chain.v as it should"; exit 1; fi
	@OWN_BUILD_DIR=$(OWN_CASES_DIR) CORNER=SS CLOCK_NETLIST=tests/cases/clock_report_skew.v \
	  CLOCK_SDC=tests/cases/clock_report_skew.sdc $(OWN_OPENROAD) scripts/clock_report.tcl \
	  > $(OWN_CASES_DIR)/clock_report.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^CLOCK_REPORT SS FAIL" $(OWN_CASES_DIR)/clock_report.log; \
	then echo "clock_report fails on tests/cases/clock_report_skew.v: as intended"; \
	else echo "clock_report did not fail on tests/cases/clock_report_skew.v as it should"; exit 1; fi
	@OWN_BUILD_DIR=$(OWN_CASES_DIR) CELL_MIX_NETLIST=tests/cases/cell_mix_over.v \
	  $(OWN_OPENROAD) scripts/cell_mix.tcl > $(OWN_CASES_DIR)/cell_mix.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^CELL_MIX FAIL" $(OWN_CASES_DIR)/cell_mix.log; \
	then echo "cell_mix fails on tests/cases/cell_mix_over.v: as intended"; \
	else echo "cell_mix did not fail on tests/cases/cell_mix_over.v as it should"; exit 1; fi

# Static drop fed from the bumps, on the final database with the power of the
# command's workload run (a figure for the chip, not a pass or fail)
OWN_IR_POWER ?= build/signoff/vector_rename/power/instances.tsv
OWN_IR_BUMPS ?= columns
OWN_IR_SITE_X_UM ?= 25
OWN_IR_SITE_Y_UM ?= 50

.PHONY: own-ir-bumps
own-ir-bumps:
	@mkdir -p $(OWN_BUILD_DIR)
	@test -f $(OWN_IR_POWER) || { echo "ir_bumps: FAIL (no power table $(OWN_IR_POWER))"; exit 1; }
	@IR_DB=$(OWN_FINAL_DB) IR_POWER=$(OWN_IR_POWER) IR_REPORT=ir_bumps IR_BUMPS=$(OWN_IR_BUMPS) \
	  IR_SITE_X_UM=$(OWN_IR_SITE_X_UM) IR_SITE_Y_UM=$(OWN_IR_SITE_Y_UM) BUILD_DIR=$(OWN_BUILD_DIR) REPORT_DIR=$(OWN_BUILD_DIR) \
	  $(OWN_OPENROAD) flow/ir.tcl > $(OWN_BUILD_DIR)/ir_bumps.log 2>&1; \
	status=$$?; \
	grep -q "^VSS: .*worst drop" $(OWN_BUILD_DIR)/ir_bumps.txt 2>/dev/null && cat $(OWN_BUILD_DIR)/ir_bumps.txt \
	  || { tail -5 $(OWN_BUILD_DIR)/ir_bumps.log; status=1; }; \
	if [ $$status -eq 0 ]; then echo "ir_bumps: done"; else echo "ir_bumps: FAIL"; fi; \
	exit $$status

# The same bump-fed drop with every macro at the specification's power alone,
# without the clock energy of the macros' Liberty that the command's table holds.
# flow/ir.tcl adds the specification's power to each macro, so it reads a table
# whose macro rows are zero, and its total must equal the generator's.
OWN_LIMITS ?= signoff/vector_rename.limits.toml
OWN_IR_SPEC_DIR = $(OWN_BUILD_DIR)/spec_macros

.PHONY: own-ir-spec-macros own-ir-spec-macros-bad
own-ir-spec-macros:
	@mkdir -p $(OWN_IR_SPEC_DIR)
	@test -f $(OWN_IR_POWER) || { echo "ir_spec_macros: FAIL (no power table $(OWN_IR_POWER))"; exit 1; }
	@python3 scripts/macro_power_table.py $(OWN_LIMITS) $(OWN_IR_POWER) $(OWN_IR_SPEC_DIR) \
	  || { echo "ir_spec_macros: FAIL"; exit 1; }
	@IR_DB=$(OWN_FINAL_DB) IR_POWER=$(OWN_IR_SPEC_DIR)/ir_instances.tsv IR_REPORT=ir_spec_macros IR_BUMPS=$(OWN_IR_BUMPS) \
	  IR_SITE_X_UM=$(OWN_IR_SITE_X_UM) IR_SITE_Y_UM=$(OWN_IR_SITE_Y_UM) BUILD_DIR=$(OWN_BUILD_DIR) REPORT_DIR=$(OWN_BUILD_DIR) \
	  $(OWN_OPENROAD) flow/ir.tcl > $(OWN_BUILD_DIR)/ir_spec_macros.log 2>&1; \
	status=$$?; \
	grep -q "^VSS: .*worst drop" $(OWN_BUILD_DIR)/ir_spec_macros.txt 2>/dev/null && cat $(OWN_BUILD_DIR)/ir_spec_macros.txt \
	  || { tail -5 $(OWN_BUILD_DIR)/ir_spec_macros.log; status=1; }; \
	expected=$$(cat $(OWN_IR_SPEC_DIR)/block_mw.txt); \
	grep -q "^power: $$expected mW over" $(OWN_BUILD_DIR)/ir_spec_macros.txt 2>/dev/null \
	  || { echo "flow/ir.tcl did not take the block at $$expected mW"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "ir_spec_macros: done"; else echo "ir_spec_macros: FAIL"; fi; \
	exit $$status

# The generator on a table without macros and on one with a macro that has no
# figure
own-ir-spec-macros-bad:
	@mkdir -p $(OWN_CASES_DIR)
	@for case in no_macro unknown_macro; do \
	  python3 scripts/macro_power_table.py $(OWN_LIMITS) tests/cases/macro_power_table_$$case.tsv $(OWN_CASES_DIR) \
	    > $(OWN_CASES_DIR)/macro_power_table_$$case.log 2>&1; \
	  status=$$?; \
	  cat $(OWN_CASES_DIR)/macro_power_table_$$case.log; \
	  case $$case in \
	    no_macro) reason="no macro row in" ;; \
	    unknown_macro) reason="no figure under .* for fakeram7_64x256" ;; \
	  esac; \
	  if [ $$status -ne 0 ] && grep -q "^macro_power_table: FAIL ($$reason" $(OWN_CASES_DIR)/macro_power_table_$$case.log; \
	  then echo "macro_power_table fails on tests/cases/macro_power_table_$$case.tsv: as intended"; \
	  else echo "macro_power_table did not fail on tests/cases/macro_power_table_$$case.tsv as it should"; exit 1; fi; \
	done

own-checks-bad: own-ir-spec-macros-bad
