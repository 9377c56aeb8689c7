# Spare cells and revision ties

# A metal-only change passes its bit table and revision: ECO_TABLE=... REVISION=...
SPARES_ECO_ENV ?=

.PHONY: check-spares check-spares-selftest check-spares-eco-selftest

check-spares: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,spares,$(LAYOUT_STAGE),\
	  $(CHECK_ENV) $(SPARES_ECO_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_spares.tcl)

check-spares-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/spares_island_removed.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_island_removed.def
	$(call expect_failure,spares_island_removed,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/spares_island_removed.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)
	sed -f tests/cases/spares_input_on_logic.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/spares_input_on_logic.def
	$(call expect_failure,spares_input_on_logic,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/spares_input_on_logic.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)

# The spare gates that a metal-only change used, with one input moved off its planned net
check-spares-eco-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/eco_spare_miswired.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/eco_spare_miswired.def
	@! cmp -s $(LAYOUT_DEF) $(SELFTEST_DIR)/eco_spare_miswired.def || { echo "eco_spare_miswired: the sed script changed nothing"; exit 1; }
	$(call expect_failure,eco_spare_miswired,\
	  $(CHECK_ENV) $(SPARES_ECO_ENV) DEF=$(SELFTEST_DIR)/eco_spare_miswired.def $(CHECK_PNR_RUN) scripts/check_spares.tcl)
