# EQUIVALENCE
EQUIV_DIR := build/equiv
EQUIV_SYNTH_DIR ?= build/synth
# A patched copy of the RTL, as an ECO has it, sits under this folder
EQUIV_RTL_ROOT ?=
EQUIV_THREADS := 2
EQUIV_WALL_S := 600
EQUIV_SCAN_OUTPUTS := scan_out

# LIBRARIES
EQUIV_KIT := $(PDK_ROOT)/sky130A/libs.ref
EQUIV_CELLS := $(EQUIV_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_MEMORIES := $(EQUIV_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(EQUIV_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# PARTITION
EQUIV_QUADRANT_RESULTS := build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base
EQUIV_NETLIST_vsf_quadrant ?= $(EQUIV_QUADRANT_RESULTS)/6_final.v
EQUIV_LIBRARIES_vsf_quadrant = $(EQUIV_CELLS)
EQUIV_BOXES_vsf_quadrant =
EQUIV_CLOCKS_vsf_quadrant = clk
EQUIV_CONTROL_RULE_vsf_quadrant = on

# TOP
# The partitions and memories are compared at their pins. With two clocks the
# guard against pulses on clocks and resets is off, so glitches and crossings
# are left to timing and the crossing check.
EQUIV_LIBRARIES_vsf_top = $(EQUIV_CELLS) $(EQUIV_MEMORIES)
EQUIV_BOXES_vsf_top = vsf_quadrant
EQUIV_CLOCKS_vsf_top = clk axi_clk
EQUIV_CONTROL_RULE_vsf_top = off

# Until the top is routed, its placed database is written out as Verilog
EQUIV_TOP_RESULTS := build/flow/vsf_top/results/sky130hd/vsf_top/base
EQUIV_TOP_PLACED := $(EQUIV_DIR)/placed/vsf_top.v
EQUIV_NETLIST_vsf_top ?= $(or $(wildcard $(EQUIV_TOP_RESULTS)/6_final.v),$(EQUIV_TOP_PLACED))

$(EQUIV_TOP_PLACED): $(EQUIV_TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR_BATCH) -threads $(EQUIV_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl > $(@D)/vsf_top.log 2>&1 \
		|| { tail -20 $(@D)/vsf_top.log; exit 1; }

# STEPS
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))]

# $(call equiv_prepare,LEVEL,FOLDER,NETLIST)
# The reference is the RTL as read, without the scan outputs that the RTL
# ties off, and the netlist copy loses them too.
define equiv_prepare
	rm -rf $(2)
	mkdir -p $(2)/inputs
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBRARIES_$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v \
		$(addprefix $(EQUIV_RTL_ROOT),$(call design_files,$(1))) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	cp -r $(EQUIV_SYNTH_DIR)/$(1)/stages $(2)/inputs/stages
	tclsh tools/equiv_ports.tcl $(3) $(2)/inputs/netlist.v $(EQUIV_SCAN_OUTPUTS)
	sed -e 's|@TOP@|$(1)|' -e 's|@LIBRARIES@|$(call equiv_list,$(EQUIV_LIBRARIES_$(1)))|' \
		-e 's|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(1)))|' -e 's|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$(1))|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' tools/equiv_job.yaml > $(2)/job.yaml
endef

# $(call equiv_run,FOLDER)
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
define equiv_run
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.rc; }
	sed -n 's/.*diagnosis: suspect: /suspect: /p; s/.*Verdict: //p' $(1)/eqcheck.out
endef

# CHECKS
# Only exit 0 passes: 1 is a difference, and 2 (no answer, the time budget
# among its causes) or any other code fails as well.
EQUIV_LEVELS := vsf_quadrant vsf_top

equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

equiv-vsf_quadrant: $(EQUIV_NETLIST_vsf_quadrant)

equiv-vsf_top: $(EQUIV_NETLIST_vsf_top)

$(foreach level,$(EQUIV_LEVELS),equiv-$(level)): equiv-%: $(EQUIV_SYNTH_DIR)/%/synth.v
	$(call equiv_prepare,$*,$(EQUIV_DIR)/$*,$(EQUIV_NETLIST_$*))
	$(call equiv_run,$(EQUIV_DIR)/$*)
	test "$$(cat $(EQUIV_DIR)/$*/eqcheck.rc)" = 0

# FAULT
# The same check on a netlist copy whose first nand2_1 is made a nor2_1 must
# end in a difference (exit 1), not in an undecided run.
EQUIV_FAULT_FROM := sky130_fd_sc_hd__nand2_1
EQUIV_FAULT_TO := sky130_fd_sc_hd__nor2_1

equiv-fault: $(foreach level,$(EQUIV_LEVELS),equiv-fault-$(level))

equiv-fault-vsf_quadrant: $(EQUIV_NETLIST_vsf_quadrant)

equiv-fault-vsf_top: $(EQUIV_NETLIST_vsf_top)

$(foreach level,$(EQUIV_LEVELS),equiv-fault-$(level)): equiv-fault-%: $(EQUIV_SYNTH_DIR)/%/synth.v
	$(call equiv_prepare,$*,$(EQUIV_DIR)/fault_$*,$(EQUIV_NETLIST_$*))
	mv $(EQUIV_DIR)/fault_$*/inputs/netlist.v $(EQUIV_DIR)/fault_$*/inputs/intact.v
	sed '0,/$(EQUIV_FAULT_FROM) /s//$(EQUIV_FAULT_TO) /' $(EQUIV_DIR)/fault_$*/inputs/intact.v > $(EQUIV_DIR)/fault_$*/inputs/netlist.v
	diff $(EQUIV_DIR)/fault_$*/inputs/intact.v $(EQUIV_DIR)/fault_$*/inputs/netlist.v | grep '^>'
	$(call equiv_run,$(EQUIV_DIR)/fault_$*)
	test "$$(cat $(EQUIV_DIR)/fault_$*/eqcheck.rc)" = 1

.PHONY: equiv equiv-fault $(foreach level,$(EQUIV_LEVELS),equiv-$(level) equiv-fault-$(level))
