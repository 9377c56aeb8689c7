# Spare cells and revision ties

# Bit table of a metal-only change whose spare gates the check follows, empty on a base layout
SPARES_TABLE ?=
SPARES_ENV = REVISION=$(shell printf '0x%02x' $$(( 0x$(REVISION_ID) & 0xff ))) \
  $(if $(SPARES_TABLE),ECO_TABLE=$(SPARES_TABLE))

.PHONY: check-spares check-spares-selftest check-spares-table-selftest

check-spares: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,spares,$(LAYOUT_STAGE),\
	  $(CHECK_ENV) $(SPARES_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_spares.tcl)

check-spares-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/spares_island_removed.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_island_removed.def
	$(call expect_failure,spares_island_removed,\
	  $(CHECK_ENV) $(SPARES_ENV) DEF=$(SELFTEST_DIR)/spares_island_removed.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)
	sed -f tests/cases/spares_input_on_logic.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_input_on_logic.def
	$(call expect_failure,spares_input_on_logic,\
	  $(CHECK_ENV) $(SPARES_ENV) DEF=$(SELFTEST_DIR)/spares_input_on_logic.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)

# Spare gates of a bit table, with a one-row table written from the layout at run time
# The row's nets are synthesis names, which change with every layout. The wired copy must pass and name its gates,
# the copy with the NOR2's input B on the hwrite net must fail.
SPARES_CASE = $(SELFTEST_DIR)/spares_table
check-spares-table-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/spare_table_case.py $(LAYOUT_DEF) --table $(SPARES_CASE).tsv --wired $(SPARES_CASE)_wired.def \
	  --miswired $(SPARES_CASE)_miswired.def
	$(call expect_success,spares_table_wired,\
	  $(CHECK_ENV) $(SPARES_ENV) ECO_TABLE=$(SPARES_CASE).tsv DEF=$(SPARES_CASE)_wired.def $(CHECK_PNR_RUN) \
	  scripts/check_spares.tcl)
	$(call expect_failure,spares_table_miswired,\
	  $(CHECK_ENV) $(SPARES_ENV) ECO_TABLE=$(SPARES_CASE).tsv DEF=$(SPARES_CASE)_miswired.def $(CHECK_PNR_RUN) \
	  scripts/check_spares.tcl)
