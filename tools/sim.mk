# SIMULATION
SIM_DIR := build/sim
SIM_JOBS := 2
SIM_TOP := vsf_tb
SIM_PERIOD_NS := 9.615
SIM_RUNS := workload random_1 random_2 framing overflow core_reset axi_reset axi config halves scan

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

.PHONY: sim sim-runs sim-verilator sim-verilator-runs sim-cases

sim-cases:
	python3 tests/cases/make_cases.py

$(SIM_DIR)/files.f: designs/vsf_top.json tools/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_SOURCES) > $@

# POPPY
$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/files.f $(SIM_SOURCES) $(SIM_CASES)
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads 1 \
	  $(call sim_plusargs,$*) > $@.part 2>&1; \
	echo $$? > $(SIM_DIR)/poppy/$*.rc; \
	echo "$$(date +%s.%N) - $$start" | bc > $(SIM_DIR)/poppy/$*.seconds; \
	mv $@.part $@

sim-runs: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/poppy/$(run).log)

sim:
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(SIM_JOBS) sim-runs
	$(call sim_summary,$(SIM_DIR)/poppy)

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
