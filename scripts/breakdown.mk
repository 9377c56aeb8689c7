# rre power breakdown and drop peaks

# The self-test takes expect_failure from scripts/checks.mk, so this file must be read after it.
$(if $(value expect_failure),,$(error scripts/breakdown.mk needs expect_failure of scripts/checks.mk))

BREAKDOWN_DIR ?= build/breakdown
BREAKDOWN_INPUTS ?= build/signoff/rre build/signoff/rre_8000
BREAKDOWN_RAILS ?= VDD VSS
BREAKDOWN_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: power-breakdown drop-peaks breakdown-selftest

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py --output-dir $(BREAKDOWN_DIR) $(addprefix --macro ,$(MACROS)) $(BREAKDOWN_INPUTS)

# Each configuration folder holds the DEF that its drop analysis read
drop-peaks:
	@mkdir -p $(BREAKDOWN_DIR)
	@for input in $(BREAKDOWN_INPUTS); do \
	  echo "drop-peaks: $$input"; \
	  python3 scripts/drop_peaks.py --name $$(basename $$input) --output-dir $(BREAKDOWN_DIR) \
	    --instances $$input/power/instances.tsv --def $$input/layout/final.def $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	    $(foreach rail,$(BREAKDOWN_RAILS),$$input/ir/$(rail).voltage.csv) || exit 1; \
	done

# Bad inputs: a folder without its table or rail, a short line, a bad number, a table without macros
breakdown-selftest:
	@rm -rf $(SELFTEST_DIR)/breakdown && mkdir -p $(SELFTEST_DIR)/breakdown/empty
	$(call expect_failure,power_missing,\
	  python3 scripts/power_breakdown.py --output-dir $(SELFTEST_DIR)/breakdown $(SELFTEST_DIR)/breakdown/empty)
	$(call expect_failure,power_short_line,\
	  python3 scripts/power_breakdown.py --output-dir $(SELFTEST_DIR)/breakdown tests/cases/power_short_line.tsv)
	$(call expect_failure,power_bad_number,\
	  python3 scripts/power_breakdown.py --output-dir $(SELFTEST_DIR)/breakdown tests/cases/power_bad_number.tsv)
	$(call expect_failure,power_no_macros,\
	  python3 scripts/power_breakdown.py --output-dir $(SELFTEST_DIR)/breakdown tests/cases/power_no_macros.tsv)
	$(call expect_failure,drop_missing,\
	  python3 scripts/drop_peaks.py --name empty --output-dir $(SELFTEST_DIR)/breakdown \
	  $(SELFTEST_DIR)/breakdown/empty/ir/VDD.voltage.csv)
	$(call expect_failure,drop_short_line,\
	  python3 scripts/drop_peaks.py --name short_line --output-dir $(SELFTEST_DIR)/breakdown \
	  tests/cases/drop_short_line.csv)
	$(call expect_failure,drop_bad_number,\
	  python3 scripts/drop_peaks.py --name bad_number --output-dir $(SELFTEST_DIR)/breakdown \
	  tests/cases/drop_bad_number.csv)

# Drop estimate before routing
# Power of each cell at the typical corner on a placed stage, with wires from placement and the pin activities of the
# last DDR5-8000 sign-off where its names match, and the static drop of each rail from the bump sites of the sign-off
# configuration, in the sign-off's formats; then the peaks and tile maps of scripts/drop_peaks.py and the breakdown of
# scripts/power_breakdown.py. The layer resistances are the sheet and cut resistances that the sign-off's drop
# analysis sets on the kit's layers, in ohms.
ESTIMATE_STAGE ?= cts
ESTIMATE_DIR ?= $(BUILD)/estimate_$(ESTIMATE_STAGE)
ESTIMATE_ACTIVITY ?= $(wildcard build/signoff/$(TOP)_8000/activity/activity.tcl)
IR_LAYER_OHMS := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 \
  V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
ESTIMATE_CMD = $(FLOW_ENV) CORNERS=TT LOAD_DB=$(BUILD)/$(ESTIMATE_STAGE)/$(TOP).odb STAGE_DIR=$(ESTIMATE_DIR) \
  ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_INPUTS=$(ESTIMATE_DIR)/inputs.tcl ESTIMATE_RAILS="$(BREAKDOWN_RAILS)" SUPPLY_VOLTS=0.7 IR_LAYER_OHMS="$(IR_LAYER_OHMS)" \
  $(PNR_RUN) flow/estimate_drop.tcl

.PHONY: estimate-drop
estimate-drop:
	@mkdir -p $(ESTIMATE_DIR)
	python3 scripts/estimate_inputs.py --sources signoff/$(TOP).power.toml --limits signoff/$(TOP)_8000.limits.toml \
	  $(ESTIMATE_DIR)/inputs.tcl
	@echo "estimate-drop: $(ESTIMATE_STAGE) with activity from $(or $(ESTIMATE_ACTIVITY),nothing), log in $(ESTIMATE_DIR)/estimate.log"
	@$(ESTIMATE_CMD) > $(ESTIMATE_DIR)/estimate.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/estimate.log; exit 1; }
	@grep "^Drop estimate" $(ESTIMATE_DIR)/estimate.log
	python3 scripts/drop_peaks.py --name estimate_$(ESTIMATE_STAGE) --output-dir $(ESTIMATE_DIR) \
	  --instances $(ESTIMATE_DIR)/power/instances.tsv --def $(ESTIMATE_DIR)/estimate.def $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  $(foreach rail,$(BREAKDOWN_RAILS),$(ESTIMATE_DIR)/ir/$(rail).voltage.csv)
	python3 scripts/power_breakdown.py --output-dir $(ESTIMATE_DIR) $(addprefix --macro ,$(MACROS)) $(ESTIMATE_DIR)
