# SPARE CELLS
# The top's results are named after this file is read, so they appear only
# in recipes, and the stage targets stand in as prerequisites. The level
# name is the work folder's (vsf_quadrant_b0 and vsf_top_b0 under B0).
SPARE_WORK := build/spares
SPARE_REACH_UM := 150
SPARE_LIST_DIR ?= doc/spares
SPARE_LIST_QUADRANT ?= $(SPARE_LIST_DIR)/$(notdir $(QUADRANT_WORK)).csv
SPARE_LIST_TOP ?= $(SPARE_LIST_DIR)/$(notdir $(TOP_WORK)).csv
# The top's final layout, which an ECO stage may follow
SPARE_TOP_RESULTS ?= $(TOP_RESULTS)
SPARE_CHECK = $(PYTHON_EXE) flow/spare_check.py --contents flow/spares.tcl
SPARE_CHECK_QUADRANT = $(SPARE_CHECK) --clocks clk -- $(1) $(SPARE_REACH_UM) $(QUADRANT_LEFS)
SPARE_CHECK_TOP = $(SPARE_CHECK) --clocks clk axi_clk -- $(1) $(SPARE_REACH_UM) $(TOP_LEFS)

# HAND-OFF LIST
spare-list: quadrant-final $(SPARE_TOP_RESULTS)/6_final.def
	mkdir -p $(sort $(dir $(SPARE_LIST_QUADRANT) $(SPARE_LIST_TOP)))
	$(PYTHON_EXE) flow/spare_list.py $(QUADRANT_RESULTS)/6_final.def $(SPARE_LIST_QUADRANT)
	$(PYTHON_EXE) flow/spare_list.py $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_LIST_TOP)

# CHECK
# Both levels run, and the target fails at the end.
spare-check: quadrant-final $(SPARE_TOP_RESULTS)/6_final.def
	@failed=; \
	$(call SPARE_CHECK_QUADRANT,$(QUADRANT_RESULTS)/6_final.def) || failed="$$failed $(notdir $(QUADRANT_WORK))"; \
	$(call SPARE_CHECK_TOP,$(SPARE_TOP_RESULTS)/6_final.def) || failed="$$failed $(notdir $(TOP_WORK))"; \
	if [ -n "$$failed" ]; then echo "spare check failed at:$$failed"; exit 1; fi

# FAULTS
# The routed partition passes, and each damaged copy must fail exactly one
# check, its own.
SPARE_FAULTS := $(SPARE_WORK)/fault
SPARE_FAULT_BOX := 100 100 500 585

spare-check-fault: quadrant-final
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	$(call SPARE_CHECK_QUADRANT,$(QUADRANT_RESULTS)/6_final.def) > $(SPARE_FAULTS)/original.log 2>&1
	grep -x 'spare check: PASS, 5 of 5 checks passed' $(SPARE_FAULTS)/original.log

# Tie input taken off its net
	$(PYTHON_EXE) tests/faults/spare_fault.py $(QUADRANT_RESULTS)/6_final.def $(SPARE_FAULTS)/float_input.def \
		float-input spare_000_nand_0 A
	! $(call SPARE_CHECK_QUADRANT,$(SPARE_FAULTS)/float_input.def) > $(SPARE_FAULTS)/float_input.log 2>&1
	grep 'FAIL inputs: [0-9]* of [0-9]* functional inputs of spares tied' $(SPARE_FAULTS)/float_input.log
	grep -x '    spare_000_nand_0 A is unconnected' $(SPARE_FAULTS)/float_input.log
	grep -x 'spare check: FAIL, 1 of 5 checks failed' $(SPARE_FAULTS)/float_input.log

# Groups removed from the middle of the partition, with the share's floor
# taken off so that reach alone fails
	$(PYTHON_EXE) tests/faults/spare_fault.py $(QUADRANT_RESULTS)/6_final.def $(SPARE_FAULTS)/drop_region.def \
		drop-region $(SPARE_FAULT_BOX)
	! $(SPARE_CHECK) --clocks clk --area 0.0 3.0 -- $(SPARE_FAULTS)/drop_region.def $(SPARE_REACH_UM) $(QUADRANT_LEFS) \
		> $(SPARE_FAULTS)/drop_region.log 2>&1
	grep 'FAIL reach: [1-9][0-9]* of [0-9]* cells beyond $(SPARE_REACH_UM) um' $(SPARE_FAULTS)/drop_region.log
	grep -x 'spare check: FAIL, 1 of 5 checks failed' $(SPARE_FAULTS)/drop_region.log

# Member missing from a group
	$(PYTHON_EXE) tests/faults/spare_fault.py $(QUADRANT_RESULTS)/6_final.def $(SPARE_FAULTS)/drop_member.def \
		drop-member spare_000_xor_0
	! $(call SPARE_CHECK_QUADRANT,$(SPARE_FAULTS)/drop_member.def) > $(SPARE_FAULTS)/drop_member.log 2>&1
	grep 'FAIL groups: ' $(SPARE_FAULTS)/drop_member.log
	grep -x '    spare_000 has no xor_0' $(SPARE_FAULTS)/drop_member.log
	grep -x 'spare check: FAIL, 1 of 5 checks failed' $(SPARE_FAULTS)/drop_member.log

# Spare gate output on a scan net
	$(PYTHON_EXE) tests/faults/spare_fault.py $(QUADRANT_RESULTS)/6_final.def $(SPARE_FAULTS)/join_output.def \
		join-output spare_000_inv_0 Y spare_000_dff_0 Q
	! $(call SPARE_CHECK_QUADRANT,$(SPARE_FAULTS)/join_output.def) > $(SPARE_FAULTS)/join_output.log 2>&1
	grep 'FAIL outputs: ' $(SPARE_FAULTS)/join_output.log
	grep '    spare_000_inv_0 Y is on net .* with 1 loads and 2 drivers' $(SPARE_FAULTS)/join_output.log
	grep -x 'spare check: FAIL, 1 of 5 checks failed' $(SPARE_FAULTS)/join_output.log

# Share above a lowered ceiling
	! $(SPARE_CHECK) --clocks clk --area 0.5 1.0 -- $(QUADRANT_RESULTS)/6_final.def $(SPARE_REACH_UM) $(QUADRANT_LEFS) \
		> $(SPARE_FAULTS)/area.log 2>&1
	grep 'FAIL area: spares take [0-9.]*% of the standard-cell area, within 0.5% to 1%' $(SPARE_FAULTS)/area.log
	grep -x 'spare check: FAIL, 1 of 5 checks failed' $(SPARE_FAULTS)/area.log

	rm -f $(SPARE_FAULTS)/*.def
	@echo 'spare check faults: 5 of 5 failed on their own check'

.PHONY: spare-list spare-check spare-check-fault
