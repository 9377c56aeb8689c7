# rre own checks

CHECK_THREADS ?= 3
CHECK_DIR := $(BUILD)/checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" THREADS=$(CHECK_THREADS) TOP=$(TOP) WORK_DIR=$(CHECK_DIR) \
  RRE_GRADE=$(RRE_GRADE)

include tools/checks.mk

# Newest stage with a layout, with its DEF and netlist, written from its database where the stage kept none
newest_stage = $(firstword $(foreach stage,$(1),$(if $(wildcard $(BUILD)/$(stage)/$(TOP).def $(BUILD)/$(stage)/$(TOP).odb),$(stage))))
stage_file = $(if $(1),$(or $(wildcard $(BUILD)/$(1)/$(TOP).$(2)),$(CHECK_DIR)/export/$(1)/$(TOP).$(2)))
stage_spef = $(if $(1),$(wildcard $(BUILD)/$(1)/$(TOP).spef))
LAYOUT_STAGE = $(call newest_stage,final route cts place)
TREE_STAGE = $(call newest_stage,final route cts)
LAYOUT_DEF = $(call stage_file,$(LAYOUT_STAGE),def)
TREE_DEF = $(call stage_file,$(TREE_STAGE),def)
CHECK_NETLIST = $(call stage_file,$(LAYOUT_STAGE),v)
LAYOUT_TREE = $(if $(filter place,$(LAYOUT_STAGE)),0,1)

$(CHECK_DIR)/export/%/$(TOP).def $(CHECK_DIR)/export/%/$(TOP).v: $(BUILD)/%/$(TOP).odb
	@mkdir -p $(dir $@)
	@echo "Writing the DEF and netlist of $< to $(dir $@)"
	@$(CHECK_ENV) ODB=$< DEF=$(dir $@)$(TOP).def NETLIST=$(dir $@)$(TOP).v $(CHECK_PNR_RUN) scripts/export_layout.tcl \
	  > $(dir $@)export.log 2>&1 || { tail -20 $(dir $@)export.log; exit 1; }

# Kit cell models for simulation
# The kit has models of its RVT cells only, so the LVT and SLVT cells get copies renamed to their masters.
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(wildcard $(KIT_VERILOG)/empty.v)
CELL_MODELS = $(foreach vt,R L SL,$(addprefix $(CHECK_DIR)/cells/$(vt)/,$(notdir $(KIT_MODELS))))
MACRO_MODELS = $(foreach macro,$(MACROS),models/$(macro).v)

$(CHECK_DIR)/cells/made:
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_VERILOG)"; exit 1; }
	@for vt in R L SL; do \
	  mkdir -p $(CHECK_DIR)/cells/$$vt; \
	  for file in $(KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CHECK_DIR)/cells/$$vt/$$(basename $$file); \
	  done; \
	done
	@touch $@

# File list of a netlist testbench: $(1) testbench, $(2) netlist
sim_files = echo +incdir+scripts; echo $(1); echo $(2); printf '%s\n' $(MACRO_MODELS); printf -- '-v %s\n' $(CELL_MODELS)

# Trace the chains of a netlist and shift through them: $(1) netlist, $(2) work folder
scan_shift = mkdir -p $(2) && \
  $(CHECK_ENV) NETLIST=$(1) PLUSARGS=$(2)/chains.f $(CHECK_PNR_RUN) scripts/scan_chains.tcl && \
  { $(call sim_files,scripts/scan_shift_tb.sv,$(1)); cat $(2)/chains.f; } > $(2)/files.f && \
  $(call CHECK_SIM_RUN,$(2)/files.f,scan_shift_tb,$(2)/cache)

# Run a netlist through reset and look for unknown control outputs: $(1) netlist, $(2) work folder
reset_x = mkdir -p $(2) && \
  { $(call sim_files,scripts/reset_x_tb.sv,$(1)); } > $(2)/files.f && \
  $(call CHECK_SIM_RUN,$(2)/files.f,reset_x_tb,$(2)/cache)

# Run a check once for each item, each with its log: $(1) name, $(2) items, $(3) command, which reads $$item
define run_check
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for item in $(2); do \
	  log=$(CHECK_DIR)/$(1)_$$item.log; \
	  echo "$(1): running on $$item, log in $$log"; \
	  { $(3); } > $$log 2>&1 || status=1; \
	  $(CHECK_LOG_LINES) $$log; \
	done; \
	exit $$status
endef

# Stop when a stage is missing: $(1) check, $(2) file, $(3) what the check needs
define need_stage
	@test -n "$(2)" || { echo "FAIL $(1): no $(3) under $(BUILD)"; exit 1; }
endef

# Worst setup path at SS and hold path at FF of each class in each mode, one corner a session
PATH_CLASS_RUNS := func_SS_max func_FF_min shift_SS_max shift_FF_min

.PHONY: report-paths
report-paths: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,paths,$(PATH_CLASS_RUNS),\
	  mode=$${item%%_*}; corner=$${item#*_}; corner=$${corner%_*}; \
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) TREE=$(LAYOUT_TREE) MODE=$$mode CORNER=$$corner \
	  SIDE=$${item##*_} SDC=constraints/$(TOP)_$$mode.sdc REPORT=$(CHECK_DIR)/paths_$$item.rpt $(CHECK_PNR_RUN) \
	  scripts/report_path_classes.tcl)

# Latest dfi_clk clock path, stage by stage, at SS and FF
.PHONY: report-clock-path
report-clock-path: $(TREE_DEF)
	$(call need_stage,$@,$(TREE_DEF),layout with a clock tree (stage cts or later))
	$(call run_check,clock_path,SS FF,\
	  $(CHECK_ENV) DEF=$(TREE_DEF) SPEF=$(call stage_spef,$(TREE_STAGE)) CORNER=$$item SDC=constraints/$(TOP)_func.sdc \
	  $(CHECK_PNR_RUN) scripts/report_clock_path.tcl)

.PHONY: report-paths-selftest
report-paths-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	tclsh scripts/grade_sdc.tcl $(RRE_GRADE) constraints/$(TOP)_func.sdc $(SELFTEST_DIR)/func_grade.sdc
	sed -f tests/cases/path_classes_no_dfi_delay.sed $(SELFTEST_DIR)/func_grade.sdc > $(SELFTEST_DIR)/path_classes_no_dfi_delay.sdc
	$(call expect_failure,path_classes_no_dfi_delay,\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) MODE=func CORNER=SS SIDE=max \
	  SDC=$(SELFTEST_DIR)/path_classes_no_dfi_delay.sdc REPORT=$(SELFTEST_DIR)/path_classes_no_dfi_delay.rpt \
	  $(CHECK_PNR_RUN) scripts/report_path_classes.tcl)

.PHONY: own-checks check-hold-share check-slvt-share check-clock-tree report-tt-hold check-scan-shift check-reset-x \
  check-scan-data

OWN_CHECKS := check-hold-share check-slvt-share check-clock-tree report-tt-hold check-scan-shift check-reset-x \
  check-scan-data check-spares check-revision-strap check-clock-drivers report-macro-hold

own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "own-checks: failed$$missed"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Checks whose figures depend on the speed grade, at DDR5-6800 in a folder of their own
GRADE_CHECKS := check-clock-tree report-tt-hold
.PHONY: own-checks-6800
own-checks-6800:
	@passed=0; failed=0; missed=""; \
	for check in $(GRADE_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check RRE_GRADE=6800 \
	      CHECK_DIR=$(BUILD)/checks_6800; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "own-checks-6800: failed$$missed"; \
	echo "own-checks-6800: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-hold-share: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,hold_share,$(LAYOUT_STAGE),\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_hold_share.tcl)

check-slvt-share: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,slvt_share,$(LAYOUT_STAGE),\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_slvt_share.tcl)

check-clock-tree: $(TREE_DEF)
	$(call need_stage,$@,$(TREE_DEF),layout with a clock tree (stage cts or later))
	$(call run_check,clock_tree,SS FF,\
	  $(CHECK_ENV) DEF=$(TREE_DEF) SPEF=$(call stage_spef,$(TREE_STAGE)) CORNER=$$item SDC=constraints/$(TOP)_func.sdc \
	  $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl)

report-tt-hold: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call run_check,tt_hold,func shift,\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) TREE=$(LAYOUT_TREE) MODE=$$item \
	  SDC=constraints/$(TOP)_$$item.sdc REPORT=$(CHECK_DIR)/tt_hold_$$item.rpt $(CHECK_PNR_RUN) scripts/report_tt_hold.tcl)

# Scan flops of the netlist, whose D pins mode shift leaves untimed, by their Liberty function
SCAN_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_2*.lib*))
check-scan-data: $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	$(call run_check,scan_data,$(LAYOUT_STAGE),python3 scripts/check_scan_data.py $(CHECK_NETLIST) $(SCAN_LIBS))

check-scan-shift: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	$(call run_check,scan_shift,$(LAYOUT_STAGE),$(call scan_shift,$(CHECK_NETLIST),$(CHECK_DIR)/scan))

check-reset-x: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	$(call run_check,reset_x,$(LAYOUT_STAGE),$(call reset_x,$(CHECK_NETLIST),$(CHECK_DIR)/reset_x))

# Bad inputs, on which each check must fail
SELFTEST_DIR := $(CHECK_DIR)/selftest

# Require a check to fail on a bad input with the lines that the case expects: $(1) case, $(2) command
define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@echo "$(1): running on the bad input, log in $(SELFTEST_DIR)/$(1).log"
	@if { $(2); } > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  $(CHECK_LOG_LINES) $(SELFTEST_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -E -- "$$expected" $(SELFTEST_DIR)/$(1).log || { echo "$(1): no line $$expected"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "$(1): the check failed on the bad input, as it must"
endef

# Require a check to pass an allowed change with the lines that the case expects: $(1) case, $(2) command
define expect_success
	@mkdir -p $(SELFTEST_DIR)
	@echo "$(1): running on the allowed change, log in $(SELFTEST_DIR)/$(1).log"
	@{ $(2); } > $(SELFTEST_DIR)/$(1).log 2>&1 || \
	  { tail -20 $(SELFTEST_DIR)/$(1).log; echo "$(1): the check failed an allowed change"; exit 1; }
	@while read -r expected; do \
	  grep -E -- "$$expected" $(SELFTEST_DIR)/$(1).log || { echo "$(1): no line $$expected"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "$(1): the check passed the allowed change and named it, as it must"
endef

.PHONY: own-checks-selftest check-hold-share-selftest check-slvt-share-selftest check-clock-tree-selftest \
  report-tt-hold-selftest check-scan-shift-selftest check-reset-x-selftest check-scan-data-selftest

own-checks-selftest: check-hold-share-selftest check-slvt-share-selftest check-clock-tree-selftest \
  report-tt-hold-selftest check-scan-shift-selftest check-reset-x-selftest check-scan-data-selftest liberty-check-selftest \
  check-spares-selftest check-spares-table-selftest check-revision-strap-selftest check-clock-drivers-selftest \
  report-macro-hold-selftest

check-hold-share-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/hold_share_delay_cells.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/hold_share_delay_cells.def
	$(call expect_failure,hold_share_delay_cells,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/hold_share_delay_cells.def $(CHECK_PNR_RUN) scripts/check_hold_share.tcl)

check-slvt-share-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/slvt_share_all_slvt.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/slvt_share_all_slvt.def
	$(call expect_failure,slvt_share_all_slvt,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/slvt_share_all_slvt.def $(CHECK_PNR_RUN) scripts/check_slvt_share.tcl)

check-clock-tree-selftest: $(TREE_DEF)
	$(call need_stage,$@,$(TREE_DEF),layout with a clock tree (stage cts or later))
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/clock_tree_slow_buffers.sed $(TREE_DEF) > $(SELFTEST_DIR)/clock_tree_slow_buffers.def
	$(call expect_failure,clock_tree_slow_buffers,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/clock_tree_slow_buffers.def SPEF=$(call stage_spef,$(TREE_STAGE)) CORNER=SS \
	  SDC=constraints/$(TOP)_func.sdc \
	  $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl)

report-tt-hold-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call expect_failure,tt_hold_margin,\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) TREE=$(LAYOUT_TREE) MODE=func \
	  SDC=tests/cases/tt_hold_margin.sdc \
	  REPORT=$(SELFTEST_DIR)/tt_hold_margin.rpt $(CHECK_PNR_RUN) scripts/report_tt_hold.tcl)

check-scan-shift-selftest: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/scan_cut_input.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/scan_cut_input.v
	$(call expect_failure,scan_cut_input,$(call scan_shift,$(SELFTEST_DIR)/scan_cut_input.v,$(SELFTEST_DIR)/scan))
	sed -f tests/cases/scan_cut_enable.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/scan_cut_enable.v
	$(call expect_failure,scan_cut_enable,$(call scan_shift,$(SELFTEST_DIR)/scan_cut_enable.v,$(SELFTEST_DIR)/scan))

check-reset-x-selftest: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/reset_x_open_flop.sed $(CHECK_NETLIST) > $(SELFTEST_DIR)/reset_x_open_flop.v
	$(call expect_failure,reset_x_open_flop,$(call reset_x,$(SELFTEST_DIR)/reset_x_open_flop.v,$(SELFTEST_DIR)/reset_x))

check-scan-data-selftest: $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	@mkdir -p $(SELFTEST_DIR)
	for lib in $(SCAN_LIBS); do \
	  sed -f tests/cases/scan_data_swapped_enable.sed $$lib > $(SELFTEST_DIR)/scan_data_$$(basename $$lib .gz); \
	done
	$(call expect_failure,scan_data_swapped_enable,\
	  python3 scripts/check_scan_data.py $(CHECK_NETLIST) $(SELFTEST_DIR)/scan_data_asap7sc7p5t_SEQ_*)

# Spare cells, revision ties and the revision straps
include scripts/spares.mk
include scripts/revision.mk

# Hold at FF on the macros' address, data and enable pins, which the macro clock gates move with the macros' clock
# The report counts the pins within MACRO_HOLD_WATCH ps of a miss; the check fails on a negative slack.
MACRO_HOLD_WATCH ?= 25
.PHONY: report-macro-hold report-macro-hold-selftest
report-macro-hold: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) CORNER=FF SDC=constraints/$(TOP)_func.sdc \
	  MACRO_HOLD_WATCH=$(MACRO_HOLD_WATCH) REPORT=$(CHECK_DIR)/macro_hold.rpt $(CHECK_PNR_RUN) scripts/report_macro_hold.tcl
	@cat $(CHECK_DIR)/macro_hold.rpt

report-macro-hold-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(call expect_failure,macro_hold_margin,\
	  $(CHECK_ENV) DEF=$(LAYOUT_DEF) SPEF=$(call stage_spef,$(LAYOUT_STAGE)) CORNER=FF SDC=tests/cases/tt_hold_margin.sdc \
	  MACRO_HOLD_WATCH=$(MACRO_HOLD_WATCH) REPORT=$(SELFTEST_DIR)/macro_hold_margin.rpt $(CHECK_PNR_RUN) \
	  scripts/report_macro_hold.tcl)

# Large clock buffers and leaf clock gates of the layout against the placement rule of flow/clock_drivers.tcl
.PHONY: check-clock-drivers check-clock-drivers-selftest
check-clock-drivers: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	$(CHECK_ENV) DEF=$(LAYOUT_DEF) $(CHECK_PNR_RUN) scripts/check_clock_drivers.tcl

check-clock-drivers-selftest: $(LAYOUT_DEF)
	$(call need_stage,$@,$(LAYOUT_DEF),placed layout)
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/clock_driver_misplaced.sed $(LAYOUT_DEF) > $(SELFTEST_DIR)/clock_driver_misplaced.def
	$(call expect_failure,clock_driver_misplaced,\
	  $(CHECK_ENV) DEF=$(SELFTEST_DIR)/clock_driver_misplaced.def $(CHECK_PNR_RUN) scripts/check_clock_drivers.tcl)
