# rre revision strap check

REVISION_DIR = $(CHECK_DIR)/revision
REVISION_ID := 52524501
REVISION_MOVED_BIT := 1
REVISION_MOVED_ID := 52524503

# Read the ID register of a netlist over AHB-Lite: $(1) netlist, $(2) work folder, $(3) expected ID in hex
revision_read = mkdir -p $(2) && \
  { $(call sim_files,scripts/revision_tb.sv,$(1)); } > $(2)/files.f && \
  $(call CHECK_SIM_RUN,$(2)/files.f,revision_tb,$(2)/cache) +expect_id=$(3)

.PHONY: check-revision-strap check-revision-strap-selftest

# The ID of the netlist as built, then of a copy with one strap moved to its other tie
check-revision-strap: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	@mkdir -p $(REVISION_DIR)
	python3 scripts/move_strap.py $(CHECK_NETLIST) $(REVISION_DIR)/moved.v --bit $(REVISION_MOVED_BIT)
	$(call run_check,revision,built moved,\
	  if [ $$item = built ]; then netlist=$(CHECK_NETLIST) expected=$(REVISION_ID); \
	  else netlist=$(REVISION_DIR)/moved.v expected=$(REVISION_MOVED_ID); fi; \
	  $(call revision_read,$$netlist,$(REVISION_DIR)/$$item,$$expected))

# Bad inputs: the netlist as built against the moved ID, and a netlist whose tie pair is renamed
check-revision-strap-selftest: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	$(call expect_failure,revision_wrong_id,\
	  $(call revision_read,$(CHECK_NETLIST),$(SELFTEST_DIR)/revision,$(REVISION_MOVED_ID)))
	sed 's#u_revision_$(REVISION_MOVED_BIT)/u_tie_low#u_revision_$(REVISION_MOVED_BIT)/u_spare_low#' $(CHECK_NETLIST) \
	  > $(SELFTEST_DIR)/revision_no_pair.v
	@! cmp -s $(CHECK_NETLIST) $(SELFTEST_DIR)/revision_no_pair.v || { echo "revision_no_pair: the netlist has no tie to rename"; exit 1; }
	$(call expect_failure,revision_no_pair,\
	  python3 scripts/move_strap.py $(SELFTEST_DIR)/revision_no_pair.v $(SELFTEST_DIR)/revision_no_pair_moved.v \
	  --bit $(REVISION_MOVED_BIT))
