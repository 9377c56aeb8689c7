# Spare cells and revision ties

.PHONY: check-spares check-spares-selftest

check-spares: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,spares,$(LAYOUT_STAGE),\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_spares.tcl)

check-spares-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/spares_island_removed.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_island_removed.def
	$(call expect_failure,spares_island_removed,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/spares_island_removed.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)
	sed -f tests/cases/spares_input_on_logic.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_input_on_logic.def
	$(call expect_failure,spares_input_on_logic,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/spares_input_on_logic.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)
