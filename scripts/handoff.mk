# rre hand-off folder

# Run record that the folder belongs to, written into the manifest
RUN ?= unrecorded
HANDOFF_WORK := $(BUILD)/handoff_work
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_SPEF := $(BUILD)/final/$(TOP).spef
# Largest gain in slack, in ps, that a model may show over the flat layout at a port
LIBERTY_TOLERANCE ?= 1.0

.PHONY: handoff handoff-pins handoff-scan handoff-hold-share handoff-tt-hold handoff-clock-tree liberty-inputs liberty-check \
  handoff-manifest liberty-check-selftest handoff-spares

handoff: views
	@$(MAKE) --no-print-directory handoff-pins handoff-scan handoff-hold-share handoff-tt-hold handoff-clock-tree \
	  handoff-spares liberty-check
	@$(MAKE) --no-print-directory handoff-manifest

# Run a check into a log and keep its result lines as a report: $(1) log, $(2) report, $(3) command
define keep_report
	status=0; { $(3); } > $(1) 2>&1 || status=1; \
	$(CHECK_LOG_LINES) $(1) > $(2); cat $(2); exit $$status
endef

handoff-pins:
	python3 scripts/pin_report.py $(HANDOFF)/$(TOP).lef $(HANDOFF)/pins.rpt

# Chains of the hand-off netlist, with their lengths
handoff-scan:
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: scan chains of $(HANDOFF)/$(TOP).v"
	@$(call keep_report,$(HANDOFF_WORK)/scan_chains.log,$(HANDOFF)/scan_chains.rpt,\
	  $(CHECK_ENV) NETLIST=$(HANDOFF)/$(TOP).v PLUSARGS=$(HANDOFF_WORK)/chains.f $(CHECK_PNR_RUN) scripts/scan_chains.tcl)

# Each spare island's place and cells, and the revision tie pairs, for the next metal-only change
handoff-spares:
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: spare cells of $(FINAL_DEF)"
	@$(CHECK_ENV) DEF=$(FINAL_DEF) REPORT=$(HANDOFF)/spares.rpt $(CHECK_PNR_RUN) scripts/spare_report.tcl \
	  > $(HANDOFF_WORK)/spares.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spares.log; exit 1; }
	@grep -E '^Spare report' $(HANDOFF_WORK)/spares.log

handoff-hold-share:
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: hold cell share of $(FINAL_DEF)"
	@$(call keep_report,$(HANDOFF_WORK)/hold_share.log,$(HANDOFF)/hold_share.rpt,\
	  $(CHECK_ENV) DEF=$(FINAL_DEF) $(CHECK_PNR_RUN) scripts/check_hold_share.tcl)

# Both modes at both grades go into one report, each with its worst paths and its verdict
TT_HOLD_RUNS := $(foreach grade,6800 8000,$(foreach mode,$(MODES),$(mode)_$(grade)))
handoff-tt-hold:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for run in $(TT_HOLD_RUNS); do \
	  mode=$${run%_*}; grade=$${run#*_}; \
	  echo "handoff: hold at TT in mode $$mode at DDR5-$$grade"; \
	  $(CHECK_ENV) RRE_GRADE=$$grade DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) TREE=1 MODE=$$mode \
	    SDC=constraints/$(TOP)_$$mode.sdc REPORT=$(HANDOFF_WORK)/tt_hold_$$run.rpt $(CHECK_PNR_RUN) \
	    scripts/report_tt_hold.tcl > $(HANDOFF_WORK)/tt_hold_$$run.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/tt_hold_$$run.log || status=1; \
	done; \
	for run in $(TT_HOLD_RUNS); do \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/tt_hold_$$run.log | sed "s/^/DDR5-$${run#*_} /"; \
	done > $(HANDOFF)/tt_hold.rpt; \
	for run in $(TT_HOLD_RUNS); do \
	  echo; echo "DDR5-$${run#*_}"; cat $(HANDOFF_WORK)/tt_hold_$$run.rpt; \
	done >> $(HANDOFF)/tt_hold.rpt; \
	exit $$status

CLOCK_TREE_RUNS := $(foreach grade,6800 8000,$(foreach corner,$(VIEW_CORNERS),$(corner)_$(grade)))
handoff-clock-tree:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for run in $(CLOCK_TREE_RUNS); do \
	  corner=$${run%_*}; grade=$${run#*_}; \
	  echo "handoff: clock tree at $$corner, DDR5-$$grade"; \
	  $(CHECK_ENV) RRE_GRADE=$$grade DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CORNER=$$corner SDC=constraints/$(TOP)_func.sdc \
	    $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl > $(HANDOFF_WORK)/clock_tree_$$run.log 2>&1 || status=1; \
	  $(CHECK_LOG_LINES) $(HANDOFF_WORK)/clock_tree_$$run.log | grep -v -E '^(Liberty|Reading|Mode|Parasitics|Drivers) '; \
	done > $(HANDOFF)/clock_tree.rpt; \
	cat $(HANDOFF)/clock_tree.rpt; \
	exit $$status

# Liberty read-back
# Each model is timed in a wrapper with the abstract, and the flat layout with its SPEF, from the same constraints, at
# each speed grade. Port delays in those constraints count from the clock port, because a model has no register to
# take the mean arrival from. Mode shift uses no grade value, so it is compared at one grade.
PORT_SDC = $(HANDOFF_WORK)/$(TOP)_$(1)_$(2)_ports.sdc
MODEL_WRAPPER := $(HANDOFF_WORK)/$(TOP)_model.v
TIME_PORTS_FILES := scripts/time_ports.tcl scripts/check_setup.tcl
FLAT_PORTS_CMD = $(CHECK_ENV) RRE_GRADE=$(3) CORNER=$(2) MODE=$(1) DEF=$(FINAL_DEF) SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
  SDC=$(call PORT_SDC,$(1),$(3)) OUTPUT=$(BUILD)/ports_flat_$(1)_$(2)_$(3)/ports.tsv $(CHECK_PNR_RUN) scripts/time_ports.tcl
MODEL_PORTS_CMD = $(CHECK_ENV) RRE_GRADE=$(5) CORNER=$(2) MODE=$(1) MODEL=$(3) LEF=$(HANDOFF)/$(TOP).lef \
  WRAPPER=$(MODEL_WRAPPER) SDC=$(call PORT_SDC,$(1),$(5)) OUTPUT=$(4) $(CHECK_PNR_RUN) scripts/time_ports.tcl
flat_ports = $(call stage,ports_flat_$(1)_$(2)_$(3),$(FINAL_DEF) $(HANDOFF)/$(TOP)_$(2).spef $(call PORT_SDC,$(1),$(3)) \
  $(TIME_PORTS_FILES),$(BUILD)/ports_flat_$(1)_$(2)_$(3)/ports.tsv,$(call FLAT_PORTS_CMD,$(1),$(2),$(3)))
model_ports = $(call stage,ports_model_$(1)_$(2)_$(3),$(HANDOFF)/$(TOP)_$(1)_$(2).lib $(HANDOFF)/$(TOP).lef \
  $(MODEL_WRAPPER) $(call PORT_SDC,$(1),$(3)) $(TIME_PORTS_FILES),$(BUILD)/ports_model_$(1)_$(2)_$(3)/ports.tsv,\
  $(call MODEL_PORTS_CMD,$(1),$(2),$(HANDOFF)/$(TOP)_$(1)_$(2).lib,$(BUILD)/ports_model_$(1)_$(2)_$(3)/ports.tsv,$(3)))
READBACK := $(foreach grade,6800 8000,$(foreach corner,SS TT FF,func:$(corner):$(grade))) \
  $(foreach corner,SS TT FF,shift:$(corner):$(RRE_GRADE))
PORT_TABLES := $(foreach item,$(READBACK),\
  $(BUILD)/ports_flat_$(subst :,_,$(item))/ports.tsv $(BUILD)/ports_model_$(subst :,_,$(item))/ports.tsv)

liberty-inputs:
	@mkdir -p $(HANDOFF_WORK)
	@for grade in $(GRADES); do \
	  for mode in $(MODES); do \
	    tclsh scripts/grade_sdc.tcl $$grade constraints/$(TOP)_$$mode.sdc $(HANDOFF_WORK)/$(TOP)_$${mode}_$${grade}.sdc && \
	    sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $(HANDOFF_WORK)/$(TOP)_$${mode}_$${grade}.sdc \
	      > $(HANDOFF_WORK)/$(TOP)_$${mode}_$${grade}_ports.sdc || exit 1; \
	  done; \
	done
	@python3 scripts/model_wrapper.py $(HANDOFF)/$(TOP).v $(TOP) $(MODEL_WRAPPER)

liberty-check: liberty-inputs
	$(call flat_ports,func,SS,6800)
	$(call model_ports,func,SS,6800)
	$(call flat_ports,func,TT,6800)
	$(call model_ports,func,TT,6800)
	$(call flat_ports,func,FF,6800)
	$(call model_ports,func,FF,6800)
	$(call flat_ports,func,SS,8000)
	$(call model_ports,func,SS,8000)
	$(call flat_ports,func,TT,8000)
	$(call model_ports,func,TT,8000)
	$(call flat_ports,func,FF,8000)
	$(call model_ports,func,FF,8000)
	$(call flat_ports,shift,SS,$(RRE_GRADE))
	$(call model_ports,shift,SS,$(RRE_GRADE))
	$(call flat_ports,shift,TT,$(RRE_GRADE))
	$(call model_ports,shift,TT,$(RRE_GRADE))
	$(call flat_ports,shift,FF,$(RRE_GRADE))
	$(call model_ports,shift,FF,$(RRE_GRADE))
	python3 scripts/compare_liberty.py --tolerance $(LIBERTY_TOLERANCE) --output $(HANDOFF)/liberty_check.rpt \
	  $(PORT_TABLES)

handoff-manifest:
	python3 scripts/write_manifest.py $(HANDOFF) "$$(git describe --always --dirty)" $(RUN)

# A model written with ideal clocks must fail the read-back
LIBERTY_CASE_DIR := $(SELFTEST_DIR)/liberty_ideal_clock
liberty-check-selftest: liberty-inputs
	@mkdir -p $(LIBERTY_CASE_DIR)
	@echo "liberty-check-selftest: writing the model of tests/cases/liberty_ideal_clock.sdc"
	@$(FLOW_ENV) SDC_FILE=tests/cases/liberty_ideal_clock.sdc MODE=func CORNERS=FF \
	  LOAD_DB=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(LIBERTY_CASE_DIR) $(PNR_RUN) flow/views.tcl \
	  > $(LIBERTY_CASE_DIR)/views.log 2>&1 || { tail -20 $(LIBERTY_CASE_DIR)/views.log; exit 1; }
	$(call flat_ports,func,FF,$(RRE_GRADE))
	$(call expect_failure,liberty_ideal_clock,\
	  $(call MODEL_PORTS_CMD,func,FF,$(LIBERTY_CASE_DIR)/$(TOP)_func_FF.lib,$(LIBERTY_CASE_DIR)/ports.tsv,$(RRE_GRADE)) && \
	  python3 scripts/compare_liberty.py --tolerance $(LIBERTY_TOLERANCE) --output $(LIBERTY_CASE_DIR)/liberty_check.rpt \
	    $(BUILD)/ports_flat_func_FF_$(RRE_GRADE)/ports.tsv $(LIBERTY_CASE_DIR)/ports.tsv)
