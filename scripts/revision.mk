# rre revision strap check

REVISION_DIR = $(CHECK_DIR)/revision
REVISION_ID := 52524510
REVISION_BITS := 0 1 2 3 4 5 6 7
REVISION_SELFTEST_BIT := 1

# ID with one bit flipped: $(1) bit
revision_flip = $(shell printf '%08x' $$(( 0x$(REVISION_ID) ^ (1 << $(1)) )))

# Read the ID register of a netlist over AHB-Lite: $(1) netlist, $(2) work folder, $(3) expected ID in hex
revision_read = mkdir -p $(2) && \
  { $(call sim_files,scripts/revision_tb.sv,$(1)); } > $(2)/files.f && \
  $(call CHECK_SIM_RUN,$(2)/files.f,revision_tb,$(2)/cache) +expect_id=$(3)

# Move one strap of the ID to its other tie and read the ID back: $(1) bit
# The tie of the move and the expected ID both follow from REVISION_ID, so a new release changes only that value.
revision_moved = value=$$(( (0x$(REVISION_ID) >> $(1)) & 1 )); \
  if [ $$value -eq 1 ]; then side=low; else side=high; fi; \
  expected=$$(printf '%08x' $$(( 0x$(REVISION_ID) ^ (1 << $(1)) ))); \
  echo "Moving bit $(1) from $$value to the $$side tie, expecting ID 0x$$expected"; \
  python3 scripts/move_strap.py $(CHECK_NETLIST) $(REVISION_DIR)/bit$(1).v --bit $(1) --to $$side && \
  $(call revision_read,$(REVISION_DIR)/bit$(1).v,$(REVISION_DIR)/bit$(1),$$expected)

.PHONY: check-revision-strap check-revision-strap-selftest

# The ID of the netlist as built, then of eight copies, each with one strap moved
check-revision-strap: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	@mkdir -p $(REVISION_DIR)
	$(call run_check,revision,built $(addprefix bit,$(REVISION_BITS)),\
	  if [ $$item = built ]; then $(call revision_read,$(CHECK_NETLIST),$(REVISION_DIR)/built,$(REVISION_ID)); \
	  else $(call revision_moved,$${item#bit}); fi)

# Bad inputs: wrong ID, loose ID plusarg, strap already moved, netlist without the tie pair
check-revision-strap-selftest: $(CHECK_DIR)/cells/made $(CHECK_NETLIST)
	$(call need_stage,$@,$(CHECK_NETLIST),netlist)
	$(call expect_failure,revision_wrong_id,\
	  $(call revision_read,$(CHECK_NETLIST),$(SELFTEST_DIR)/revision,$(call revision_flip,$(REVISION_SELFTEST_BIT))))
	$(call expect_failure,revision_loose_id,\
	  $(call revision_read,$(CHECK_NETLIST),$(SELFTEST_DIR)/revision,0x$(REVISION_ID)))
	$(call expect_failure,revision_already_moved,\
	  python3 scripts/move_strap.py $(CHECK_NETLIST) $(SELFTEST_DIR)/revision_already_moved.v \
	  --bit $(REVISION_SELFTEST_BIT) --to low)
	sed 's#u_revision_$(REVISION_SELFTEST_BIT)/u_tie_low#u_revision_$(REVISION_SELFTEST_BIT)/u_spare_low#' \
	  $(CHECK_NETLIST) > $(SELFTEST_DIR)/revision_no_pair.v
	@! cmp -s $(CHECK_NETLIST) $(SELFTEST_DIR)/revision_no_pair.v || { echo "revision_no_pair: the netlist has no tie to rename"; exit 1; }
	$(call expect_failure,revision_no_pair,\
	  python3 scripts/move_strap.py $(SELFTEST_DIR)/revision_no_pair.v $(SELFTEST_DIR)/revision_no_pair_moved.v \
	  --bit $(REVISION_SELFTEST_BIT) --to high)
