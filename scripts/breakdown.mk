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
