# SIMULATION
SIM_DIR := build/sim
SIM_JOBS := 2
SIM_TOP := vsf_tb
SIM_PERIOD_NS := 9.615
SIM_RUNS := workload random_1 random_2 random_3 framing overflow core_reset axi_reset axi config halves scan

SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vsf_top.json"))["files"]))')
SIM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	tb/models/sky130_fd_sc_hd__sdlclkp_4.v
SIM_BENCH := tb/vsf_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_CASES := $(wildcard tests/cases/*.hex)

# +test=random +seed=N for random_N, +test=NAME otherwise
sim_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1)) +period_ns=$(SIM_PERIOD_NS)

# A run passes when it exits 0 and its last line, leaving out the simulator's own
# closing lines that start with "- ", is BENCH PASS.
define sim_summary
	@passed=0; failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(1)/$$run.log; \
	  code=$$(cat $(1)/$$run.rc 2>/dev/null || echo missing); \
	  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	  seconds=$$(cat $(1)/$$run.seconds 2>/dev/null || echo 0); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); printf '%-12s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-12s FAIL  %6.2f s  exit %s\n' $$run $$seconds "$$code"; \
	    grep -m 3 -E 'ERROR|Error|error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	printf '%d passed, %d failed, %.2f s in all\n' $$passed $$failed $$total; \
	[ $$failed = 0 ]
endef

.PHONY: sim sim-runs sim-eco sim-eco-runs sim-b0 sim-b0-runs sim-b0-fault sim-verilator sim-verilator-runs sim-cases

sim-cases:
	python3 tests/cases/make_cases.py

$(SIM_DIR)/files.f: designs/vsf_top.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_SOURCES) > $@

# POPPY
# $(call poppy_run,FILE LIST,RUN) for the log $@
define poppy_run
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	poppy sim -f $(1) --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads 1 \
	  $(call sim_plusargs,$(2)) > $@.part 2>&1; \
	echo $$? > $(@D)/$(2).rc; \
	echo "$$(date +%s.%N) - $$start" | bc > $(@D)/$(2).seconds; \
	mv $@.part $@
endef

$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/files.f $(SIM_SOURCES) $(SIM_CASES)
	$(call poppy_run,$(SIM_DIR)/files.f,$*)

sim-runs: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/poppy/$(run).log)

sim:
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(SIM_JOBS) sim-runs
	$(call sim_summary,$(SIM_DIR)/poppy)

# ECO 1
# The same runs on the patched RTL and bench in build/eco. The main make file's eco-sources
# target makes them, and this file has no rule for them, so a missing copy stops the target.
SIM_ECO_DIR := $(SIM_DIR)/eco
SIM_ECO_DESIGN := designs/vsf_top_eco1.json
SIM_ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_ECO_DESIGN)"))["files"]))')
SIM_ECO_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_ECO_DESIGN)"))["bench"]["files"]))')
SIM_ECO_SOURCES := $(SIM_ECO_RTL) $(SIM_MODELS) $(SIM_ECO_BENCH)

$(SIM_ECO_DIR)/files.f: $(SIM_ECO_DESIGN) tools/sim.mk build/eco/sources.done
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_ECO_SOURCES) > $@

$(SIM_ECO_DIR)/poppy/%.log: $(SIM_ECO_DIR)/files.f $(SIM_ECO_SOURCES) $(SIM_CASES)
	$(call poppy_run,$(SIM_ECO_DIR)/files.f,$*)

sim-eco-runs: $(foreach run,$(SIM_RUNS),$(SIM_ECO_DIR)/poppy/$(run).log)

sim-eco:
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(SIM_JOBS) sim-eco-runs
	$(call sim_summary,$(SIM_ECO_DIR)/poppy)

# REVISION B0
# The same runs on B0's RTL and bench in build/b0, which the main make file's b0-sources
# target makes.
SIM_B0_DIR := $(SIM_DIR)/b0
SIM_B0_DESIGN := designs/vsf_top_b0.json
SIM_B0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_B0_DESIGN)"))["files"]))')
SIM_B0_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_B0_DESIGN)"))["bench"]["files"]))')
SIM_B0_SOURCES := $(SIM_B0_RTL) $(SIM_MODELS) $(SIM_B0_BENCH)

$(SIM_B0_DIR)/files.f: $(SIM_B0_DESIGN) tools/sim.mk build/b0/sources.done
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_B0_SOURCES) > $@

$(SIM_B0_DIR)/poppy/%.log: $(SIM_B0_DIR)/files.f $(SIM_B0_SOURCES) $(SIM_CASES)
	$(call poppy_run,$(SIM_B0_DIR)/files.f,$*)

sim-b0-runs: $(foreach run,$(SIM_RUNS),$(SIM_B0_DIR)/poppy/$(run).log)

sim-b0:
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(SIM_JOBS) sim-b0-runs
	$(call sim_summary,$(SIM_B0_DIR)/poppy)

# B0's bench on release 1.1's RTL, ECO 1's copy in build/eco, whose AXI slave drops a COMMIT
# handshaken at the first edge that samples axi_rst_n low: the axi_reset run must fail there.
SIM_B0_FAULT_DIR := $(SIM_DIR)/b0_fault
SIM_B0_FAULT_MESSAGE := STATUS after a COMMIT handshaken at the first edge of an AXI reset: register 04 reads 00000000

$(SIM_B0_FAULT_DIR)/files.f: $(SIM_B0_DESIGN) $(SIM_ECO_DESIGN) tools/sim.mk build/b0/sources.done build/eco/sources.done
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_ECO_RTL) $(SIM_MODELS) $(SIM_B0_BENCH) > $@

$(SIM_B0_FAULT_DIR)/poppy/axi_reset.log: $(SIM_B0_FAULT_DIR)/files.f $(SIM_ECO_RTL) $(SIM_B0_BENCH) $(SIM_CASES)
	$(call poppy_run,$(SIM_B0_FAULT_DIR)/files.f,axi_reset)

sim-b0-fault: $(SIM_B0_FAULT_DIR)/poppy/axi_reset.log
	@log=$<; last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "FAIL sim-b0-fault: run axi_reset passed on release 1.1's RTL"; exit 1; fi; \
	grep -F '$(SIM_B0_FAULT_MESSAGE)' $$log || { echo "FAIL sim-b0-fault: run axi_reset failed, but not at the AXI reset case"; exit 1; }; \
	echo "sim-b0-fault: run axi_reset of B0's bench fails on release 1.1's RTL"

# VERILATOR
# Built with --binary --timing, warnings not fatal, and each run started from the
# project's root with +period_ns last.
VERILATOR_DIR := $(SIM_DIR)/verilator

$(VERILATOR_DIR)/obj_dir/V$(SIM_TOP): $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal --top-module $(SIM_TOP) -j $(SIM_JOBS) --Mdir $(VERILATOR_DIR)/obj_dir \
	  $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

$(VERILATOR_DIR)/%.log: $(VERILATOR_DIR)/obj_dir/V$(SIM_TOP) $(SIM_CASES)
	@start=$$(date +%s.%N); \
	$(VERILATOR_DIR)/obj_dir/V$(SIM_TOP) $(call sim_plusargs,$*) > $@.part 2>&1; \
	echo $$? > $(VERILATOR_DIR)/$*.rc; \
	echo "$$(date +%s.%N) - $$start" | bc > $(VERILATOR_DIR)/$*.seconds; \
	mv $@.part $@

sim-verilator-runs: $(foreach run,$(SIM_RUNS),$(VERILATOR_DIR)/$(run).log)

# one run at a time, so that the total time compares with sign-off's limit of 40 s
sim-verilator: $(VERILATOR_DIR)/obj_dir/V$(SIM_TOP)
	@$(MAKE) --no-print-directory -f tools/sim.mk -j 1 sim-verilator-runs
	$(call sim_summary,$(VERILATOR_DIR))

# ASSERTION FAULTS
# Each patch plants a fault in a fresh copy of the RTL, and one bench run of that
# copy must fail with the simulator's message for every assertion line named.
# The same run of an unpatched copy must pass first.
ASSERTION_DIR := build/assertion_faults
ASSERTION_RUN := framing
ASSERTION_FAULTS := latency_read_select_late conflict_one_half_for_both_ports
ASSERTION_LINES_latency_read_select_late := map_controller.sv:163 map_controller.sv:164
ASSERTION_LINES_conflict_one_half_for_both_ports := sram_map.sv:32 sram_seed.sv:32
ASSERTION_TARGETS := $(addprefix assertion-fault-,$(ASSERTION_FAULTS))

.PHONY: assertion-faults assertion-unpatched $(ASSERTION_TARGETS)

# $(call assertion_run,NAME,PATCH)
# A patch that does not apply exactly stops the target.
define assertion_run
	rm -rf $(ASSERTION_DIR)/$(1)
	mkdir -p $(ASSERTION_DIR)/$(1)
	cp -r rtl $(ASSERTION_DIR)/$(1)/rtl
	$(if $(2),patch -d $(ASSERTION_DIR)/$(1) -p1 -F0 --no-backup-if-mismatch < $(2))
	@printf '%s\n' $(addprefix $(ASSERTION_DIR)/$(1)/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $(ASSERTION_DIR)/$(1)/files.f
	poppy sim -f $(ASSERTION_DIR)/$(1)/files.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 \
	  $(call sim_plusargs,$(ASSERTION_RUN)) > $(ASSERTION_DIR)/$(1)/run.log 2>&1; \
	echo $$? > $(ASSERTION_DIR)/$(1)/run.rc
endef

assertion-unpatched:
	$(call assertion_run,unpatched,)
	@log=$(ASSERTION_DIR)/unpatched/run.log; code=$$(cat $(ASSERTION_DIR)/unpatched/run.rc); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$code" != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'ProcAssertFail' $$log; then \
	  echo "FAIL unpatched run $(ASSERTION_RUN), exit $$code, log in $$log"; exit 1; \
	fi; \
	echo "unpatched: run $(ASSERTION_RUN) passed with no assertion failure"

# A line is FILE:NUMBER, and the patched copy must still hold an assertion there.
$(ASSERTION_TARGETS): assertion-fault-%: assertion-unpatched
	$(call assertion_run,$*,tests/faults/$*.patch)
	@log=$(ASSERTION_DIR)/$*/run.log; code=$$(cat $(ASSERTION_DIR)/$*/run.rc); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "FAIL $*: run $(ASSERTION_RUN) passed"; exit 1; \
	fi; \
	for line in $(ASSERTION_LINES_$*); do \
	  sed -n "$${line#*:}p" $(ASSERTION_DIR)/$*/rtl/$${line%:*} | grep -q 'assert (' \
	    || { echo "FAIL $*: no assertion at $$line"; exit 1; }; \
	  count=$$(grep -c -F "rtl/$$line: [ProcAssertFail]" $$log); \
	  if [ "$$count" = 0 ]; then \
	    echo "FAIL $*: run $(ASSERTION_RUN) failed, exit $$code, but not at $$line"; exit 1; \
	  fi; \
	  grep -m 1 -A 1 -F "rtl/$$line: [ProcAssertFail]" $$log; \
	  echo "$*: caught at $$line, count $$count"; \
	done

assertion-faults: $(ASSERTION_TARGETS)
	@echo "Assertion faults: $(words $(ASSERTION_TARGETS)) caught"
