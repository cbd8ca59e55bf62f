# SCAN SHIFT AND FOUR-STATE RESET
POPPY ?= poppy
PNR_EXE ?= /usr/local/bin/laypnr
PYTHON ?= python3

CHECKS_DIR := build/checks
CHECKS_OUT ?= $(CHECKS_DIR)
CHECKS_THREADS ?= 2
CHECKS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_MODELS := $(CHECKS_CELLS)/primitives.v $(CHECKS_CELLS)/sky130_fd_sc_hd.v

# The kit's models give each flop a clock-to-output of one unit (1 ns) and
# every gate none, so the clock trees, which have no delay, cannot race the data.
CHECKS_SIMULATE = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps --seed 1 \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# NETLISTS AND CHAINS
CHECKS_QUADRANT_RESULTS := build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base
CHECKS_QUADRANT_NETLIST ?= $(CHECKS_QUADRANT_RESULTS)/6_final.v
CHECKS_QUADRANT_CHAINS ?= $(CHECKS_QUADRANT_RESULTS)/scan_chains.tsv

# Until the top is routed, its placed database is written out as Verilog
CHECKS_TOP_RESULTS := build/flow/vsf_top/results/sky130hd/vsf_top/base
CHECKS_TOP_PLACED := $(CHECKS_DIR)/top_placed/vsf_top.v
CHECKS_TOP_NETLIST ?= $(or $(wildcard $(CHECKS_TOP_RESULTS)/6_final.v),$(CHECKS_TOP_PLACED))
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.tsv

$(CHECKS_TOP_PLACED): $(CHECKS_TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR_BATCH) -threads $(CHECKS_THREADS) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

# RUNS
# $(call checks_run,RUN,BENCH,NETLISTS,FILE LIST,PLUSARGS)
# A run passes when the simulator exits 0, no line starts with FAIL and the
# bench's closing line counts no failure. The simulator's warnings on the
# kit's models stay in the log alone.
define checks_run
	@start=$$(date +%s.%N); \
	$(CHECKS_SIMULATE) $(CHECKS_MODELS) $(3) -f $(4) --top $(2) $(5) > $(CHECKS_OUT)/$(1)/simulation.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -v ': warning: ' $(CHECKS_OUT)/$(1)/simulation.log; \
	summary=$$(grep -E ': [0-9]+ passed, [0-9]+ failed$$' $(CHECKS_OUT)/$(1)/simulation.log | tail -1); \
	if [ $$code = 0 ] && [ -n "$$summary" ] && [ "$${summary##*, }" = "0 failed" ] \
	  && ! grep -q '^FAIL' $(CHECKS_OUT)/$(1)/simulation.log; then \
	  printf 'Run %s passed in %.1f s\n' $(1) $$seconds; \
	else \
	  printf 'FAIL run %s, exit %s after %.1f s, log in %s\n' $(1) $$code $$seconds $(CHECKS_OUT)/$(1)/simulation.log; \
	  exit 1; \
	fi
endef

.PHONY: scan-check-quadrant scan-check-top reset-check-quadrant reset-check-top scan-check reset-check \
	own-checks own-checks-faults

CHECKS_TOP_NETLISTS = $(CHECKS_QUADRANT_NETLIST) $(CHECKS_TOP_NETLIST)
CHECKS_QUADRANT_TABLE = +chains=$(CHECKS_OUT)/scan_quadrant/chains.txt
CHECKS_TOP_TABLE = +chains=$(CHECKS_OUT)/scan_top/chains.txt

# The partition chains of the top are the partition's file once for each
# quadrant, as chains 6q to 6q + 5.
scan-check-quadrant: $(CHECKS_QUADRANT_NETLIST) $(CHECKS_QUADRANT_CHAINS)
	@mkdir -p $(CHECKS_OUT)/scan_quadrant
	@$(PYTHON) tests/scan/chain_table.py $(CHECKS_OUT)/scan_quadrant/chains.txt $(CHECKS_QUADRANT_CHAINS)
	$(call checks_run,scan_quadrant,quadrant_scan_tb,$(CHECKS_QUADRANT_NETLIST),tests/scan/quadrant.f,$(CHECKS_QUADRANT_TABLE))

scan-check-top: $(CHECKS_QUADRANT_NETLIST) $(CHECKS_QUADRANT_CHAINS) $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_CHAINS)
	@mkdir -p $(CHECKS_OUT)/scan_top
	@$(PYTHON) tests/scan/chain_table.py $(CHECKS_OUT)/scan_top/chains.txt $(CHECKS_QUADRANT_CHAINS)@0,6,12,18 \
		$(CHECKS_TOP_CHAINS)
	$(call checks_run,scan_top,top_scan_tb,$(CHECKS_TOP_NETLISTS),tests/scan/top.f,$(CHECKS_TOP_TABLE))

reset-check-quadrant: $(CHECKS_QUADRANT_NETLIST)
	@mkdir -p $(CHECKS_OUT)/reset_quadrant
	$(call checks_run,reset_quadrant,quadrant_reset_tb,$(CHECKS_QUADRANT_NETLIST),tests/reset/quadrant.f,)

reset-check-top: $(CHECKS_QUADRANT_NETLIST) $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_OUT)/reset_top
	$(call checks_run,reset_top,top_reset_tb,$(CHECKS_TOP_NETLISTS),tests/reset/top.f,)

CHECKS_RUNS := scan-check-quadrant scan-check-top reset-check-quadrant reset-check-top

scan-check: scan-check-quadrant scan-check-top

reset-check: reset-check-quadrant reset-check-top

# $(call checks_count,TITLE,TARGETS)
# Every target goes ahead when another fails, and the last line counts them.
define checks_count
	@passed=0; failed=0; \
	for target in $(2); do \
	  if $(MAKE) --no-print-directory -f tools/checks.mk $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

own-checks:
	$(call checks_count,Scan shift and four-state reset of both levels,$(CHECKS_RUNS))

# FAULTS
# Each check must fail on a netlist copy with one planted fault, and for
# that fault's reason.
CHECKS_FAULTS := $(CHECKS_DIR)/faults
CHECKS_FAULT_RUN = $(MAKE) --no-print-directory -f tools/checks.mk CHECKS_OUT=$(CHECKS_FAULTS)
CHECKS_FAULT_DEMOS := fault-quadrant-scan-in fault-top-mixed-clock fault-quadrant-event-done fault-top-link1-ready

.PHONY: $(CHECKS_FAULT_DEMOS)

fault-quadrant-scan-in: $(CHECKS_QUADRANT_NETLIST)
	@mkdir -p $(CHECKS_FAULTS)
	$(PYTHON) tests/scan/netlist_fault.py $< $(CHECKS_FAULTS)/quadrant_scan_in.v open-input 'scan_in[2]'
	! $(CHECKS_FAULT_RUN) scan-check-quadrant CHECKS_QUADRANT_NETLIST=$(CHECKS_FAULTS)/quadrant_scan_in.v \
		> $(CHECKS_FAULTS)/quadrant_scan_in.log 2>&1
	grep '^FAIL chain 2:' $(CHECKS_FAULTS)/quadrant_scan_in.log

fault-top-mixed-clock: $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_FAULTS)
	$(PYTHON) tests/scan/netlist_fault.py $< $(CHECKS_FAULTS)/top_mixed_clock.v move-clock u_registers.write_response clk
	! $(CHECKS_FAULT_RUN) scan-check-top CHECKS_TOP_NETLIST=$(CHECKS_FAULTS)/top_mixed_clock.v \
		> $(CHECKS_FAULTS)/top_mixed_clock.log 2>&1
	grep '^FAIL chain 24: shifts with none alone' $(CHECKS_FAULTS)/top_mixed_clock.log

fault-quadrant-event-done: $(CHECKS_QUADRANT_NETLIST)
	@mkdir -p $(CHECKS_FAULTS)
	$(PYTHON) tests/reset/drop_reset.py $< $(CHECKS_FAULTS)/quadrant_event_done.v u_control.event_done
	! $(CHECKS_FAULT_RUN) reset-check-quadrant CHECKS_QUADRANT_NETLIST=$(CHECKS_FAULTS)/quadrant_event_done.v \
		> $(CHECKS_FAULTS)/quadrant_event_done.log 2>&1
	grep '^FAIL event_done:' $(CHECKS_FAULTS)/quadrant_event_done.log

fault-top-link1-ready: $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_FAULTS)
	$(PYTHON) tests/reset/drop_reset.py $< $(CHECKS_FAULTS)/top_link1_ready.v u_receiver1.accept_ready
	! $(CHECKS_FAULT_RUN) reset-check-top CHECKS_TOP_NETLIST=$(CHECKS_FAULTS)/top_link1_ready.v \
		> $(CHECKS_FAULTS)/top_link1_ready.log 2>&1
	grep '^FAIL link1_ready:' $(CHECKS_FAULTS)/top_link1_ready.log

own-checks-faults:
	$(call checks_count,Checks that fail on a planted fault,$(CHECKS_FAULT_DEMOS))
