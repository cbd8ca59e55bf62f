# FORMAL PROOFS
# A task passes only with its expected outcome, and a failing variant must fail to show that
# its check can fail. A timeout or an error fails the target.
FORMAL_DIR := build/formal
FORMAL_SBY ?= sby
FORMAL_JOBS := engine_valids window_fill scan_gate

FORMAL_EXPECT_engine_valids := lone_partial=PASS free_valid=FAIL partial_reach=PASS
FORMAL_EXPECT_window_fill := seed_write=PASS early_write=FAIL
FORMAL_EXPECT_scan_gate := gated=PASS map2_ungated=FAIL

# Expected failing assertion
FORMAL_FAILS_scan_gate := map2_ungated=map2_read_low

formal: $(foreach job,$(FORMAL_JOBS),formal-$(job))

formal-%: tests/formal/%.sby
	@mkdir -p $(FORMAL_DIR)
	@rm -rf $(FORMAL_DIR)/$*_*
	@$(FORMAL_SBY) -f -j 3 --prefix $(FORMAL_DIR)/$* $< > $(FORMAL_DIR)/$*.log 2>&1; \
	failed=0; \
	for expected in $(FORMAL_EXPECT_$*); do \
	  task=$${expected%%=*}; \
	  want=$${expected#*=}; \
	  got=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$*_$$task/status 2>/dev/null || echo MISSING); \
	  label=$$(printf '%s\n' $(FORMAL_FAILS_$*) | sed -n "s/^$$task=//p"); \
	  if [ "$$got" = FAIL ] && [ -n "$$label" ]; then \
	    others=$$(grep 'failed assertion' $(FORMAL_DIR)/$*_$$task/logfile.txt | grep -v -c "\.$$label at "); \
	    grep -q "failed assertion .*\.$$label at " $(FORMAL_DIR)/$*_$$task/logfile.txt && [ "$$others" = 0 ] \
	      || got="FAIL, not on $$label alone"; \
	  fi; \
	  if [ "$$got" = "$$want" ]; then \
	    printf '%-20s %-14s %s as expected\n' $* $$task "$$got"; \
	  else \
	    printf '%-20s %-14s %s, expected %s\n' $* $$task "$$got" $$want; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ]

# SCAN GATE VARIANT
# Partition without map2_read gate
FORMAL_UNGATED := $(FORMAL_DIR)/ungated_rtl/vsf_quadrant.sv

formal-scan_gate: $(FORMAL_UNGATED)

$(FORMAL_UNGATED): rtl/vsf_quadrant.sv
	@mkdir -p $(@D)
	sed 's/^\( *assign map2_read = map2_read_register\) & !scan_en;/\1;/' $< > $@
	! cmp -s $< $@

.PHONY: formal
