# ECO 1: HAND-OVER AT THE START OF A CORE RESET
ECO_VARIANT := eco1
ECO_WORK := build/eco
ECO_RESULTS := $(TOP_WORK)/results/sky130hd/vsf_top/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_PATCHES := eco/1_commit_hand_over.patch eco/2_commit_hand_over_bench.patch eco/3_link_ready_in_reset.patch \
	eco/4_link_ready_in_reset_bench.patch
ECO_SOURCES := $(shell python3 -c 'import json; d = json.load(open("designs/vsf_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: eco eco-sources eco-synth eco-grt eco-route eco-final eco-checks

# PATCHED SOURCES
# Fuzz is zero because a patch that does not apply exactly must stop the build.
STAMP_FILES_eco_sources = $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_WORK)/sources.done: build/stamps/eco_sources.sum
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r --parents $(ECO_SOURCES) $(ECO_WORK)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_WORK) -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_WORK)/sources.done

# SYNTHESIS OF THE PATCHED RTL
# The tools' make file holds the rule that builds this netlist.
ECO_NETLIST := build/eco/synth/vsf_top/synth.v

eco-synth: $(ECO_NETLIST)

# GATES ON THE GLOBAL ROUTES
# The gates go onto the database after global routing and the whole top is routed again.
# On the routed database the router could not reconnect the changed nets in the crowded north channel (runs/010).
STAMP_FILES_eco_grt = flow/eco_commit.tcl

$(ECO_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_1_grt.odb build/stamps/eco_grt.sum
	rm -rf $(ECO_RESULTS) $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO_VARIANT) \
		$(TOP_WORK)/reports/sky130hd/vsf_top/$(ECO_VARIANT) $(TOP_WORK)/objects/sky130hd/vsf_top/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_commit.tcl RUN_LOG_NAME_STEM=5_0_eco \
		ECO_START=$(TOP_RESULTS)/5_1_grt.odb ECO_OUTPUT=$@
	test -f $@

eco-grt: $(ECO_RESULTS)/5_1_grt.odb

# Scan chains with renamed registers
$(ECO_RESULTS)/scan_chains.tsv: $(TOP_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/5_1_grt.odb
	sed -e 's/u_registers\.commit_strobe\$$_SDFF_PP0_/u_registers.commit_request$$_SDFF_PP0_/' \
		-e 's/u_registers\.commit_seen\$$_SDFF_PP0_/u_registers.commit_taken$$_SDFF_PP0_/' $< > $@
	grep -q 'commit_request' $@

# ROUTING
$(ECO_RESULTS)/5_2_route_untimed.odb: $(ECO_RESULTS)/5_1_grt.odb $(TOP_STAMPS)_route.sum
	$(ECO_FLOW) do-5_2_route
	mv $(ECO_RESULTS)/5_2_route.odb $@

# SETUP MARGIN ON THE ROUTED DATABASE
# Sign-off's extraction reads this top's worst path about 0.2 ns slower than
# the flow's does, so the flow aims at 0.35 ns (runs/016).
ECO_SETUP_MARGIN := 0.35
STAMP_FILES_eco_timing = flow/eco_timing.tcl
STAMP_COMMAND_eco_timing = echo $(ECO_SETUP_MARGIN) $(PNR_REPAIR_LOCAL_ARGS) $(PNR_MARGIN_TARGET_ARGS)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_route_untimed.odb build/stamps/eco_timing.sum
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_timing \
		ECO_TIMING_START=5_2_route_untimed.odb ECO_TIMING_OUTPUT=$@ ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $@

# THE STAGE ON BAD INPUTS
# Each fault copies the stage's routed database, damages the copy or another input, and runs the stage
# in a flow variant of its own. The stage must stop with its guard's message and write no database.
# - ratio: the copy's antenna side-area ratios cut to a tenth of the PDK's table, beyond what the
#   router's repair can meet (antenna guard)
# - obstruct: routing obstructions on li1 to met2 over the first cell on rst_n, which the router must
#   short (routing guard)
# - period: the core clock at 6.0 ns, with the margin so low that nothing is sized (timing guard)
ECO_FAULT_PERIOD_SDC := $(ECO_WORK)/fault_period/vsf_top_func.sdc
$(ECO_FAULT_PERIOD_SDC): constraints/vsf_top_func.sdc
	mkdir -p $(@D)
	sed 's/^set core_period 9.615$$/set core_period 6.0/' $< > $@
	! cmp -s $< $@

# Name, fault, target, value, expected message, flow variables, other inputs
define eco_timing_fault
.PHONY: eco-timing-fault-$(1)
eco-timing-fault-$(1): $(ECO_RESULTS)/5_2_route_untimed.odb $(7)
	rm -rf $(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1) $(TOP_WORK)/logs/sky130hd/vsf_top/eco1_fault_$(1) \
		$(TOP_WORK)/reports/sky130hd/vsf_top/eco1_fault_$(1) $(TOP_WORK)/objects/sky130hd/vsf_top/eco1_fault_$(1)
	mkdir -p $(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1) $(ECO_WORK)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1)/5_1_grt.sdc
	FAULT_INPUT=$$< FAULT=$(2) FAULT_TARGET=$(3) FAULT_VALUE="$(4)" \
		FAULT_OUTPUT=$(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1)/5_2_route_untimed.odb $(PNR_BATCH) tests/faults/odb_fault.tcl
	! $(TOP_FLOW) FLOW_VARIANT=eco1_fault_$(1) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_timing \
		ECO_TIMING_START=5_2_route_untimed.odb ECO_TIMING_OUTPUT=$(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1)/5_2_route.odb \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(6) > $(ECO_WORK)/timing_fault_$(1).log 2>&1
	grep '$(5)' $(ECO_WORK)/timing_fault_$(1).log
	test ! -e $(TOP_WORK)/results/sky130hd/vsf_top/eco1_fault_$(1)/5_2_route.odb
endef

$(eval $(call eco_timing_fault,ratio,antenna-ratio,none,0 40 0.0125 40 0.0225 261 22.5 1160,FLW-0812))
$(eval $(call eco_timing_fault,obstruct,obstruct,rst_n,li1 met1 met2,FLW-0811))
$(eval $(call eco_timing_fault,period,none,none,,FLW-0813,FLOW_SDC_FILE=$(CURDIR)/$(ECO_FAULT_PERIOD_SDC) \
	ECO_SETUP_MARGIN=-10 PNR_MARGIN_TARGET_ARGS="$(call pnr_margin_target_args,-10)",$(ECO_FAULT_PERIOD_SDC)))

.PHONY: eco-timing-fault
eco-timing-fault: eco-timing-fault-ratio eco-timing-fault-obstruct eco-timing-fault-period

# FILL AND FINAL
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_2_route.odb
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb $(TOP_STAMPS)_final.sum
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(TOP_STAMPS)_gds.sum
	$(ECO_FLOW) do-gds
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/quadrant_gds_pins.py $(ECO_RESULTS)/6_1_merged.gds $@

eco-final: $(ECO_RESULTS)/6_final.gds

eco: eco-final eco-synth $(ECO_RESULTS)/scan_chains.tsv

# CHECKS OF THE ECO'S TOP
# Checks in separate folders
eco-checks: eco
	$(MAKE) equiv-vsf_top EQUIV_DIR=$(ECO_WORK)/equiv EQUIV_SYNTH_DIR=$(ECO_WORK)/synth EQUIV_RTL_ROOT=$(ECO_WORK)/ \
		EQUIV_NETLIST_vsf_top=$(ECO_RESULTS)/6_final.v
	$(MAKE) own-checks CHECKS_OUT=$(ECO_WORK)/checks CHECKS_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
		CHECKS_TOP_CHAINS=$(ECO_RESULTS)/scan_chains.tsv
	$(MAKE) top-clock-insertion TOP_INSERTION_RESULTS=$(ECO_RESULTS) TOP_INSERTION_LOG=$(ECO_WORK)/clock_insertion.log \
		FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) flat-timing FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) flat-timing-fault FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) top-clock-insertion-fault TOP_INSERTION_RESULTS=$(ECO_RESULTS) TOP_INSERTION_LOG=$(ECO_WORK)/clock_insertion.log \
		FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) flat-timing-neighbour-fault FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) flat-timing-netlist-fault FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO_WORK)/flat
	$(MAKE) top-check-routed TOP_CHECK_ROUTED=$(ECO_RESULTS)/6_final.odb
	$(MAKE) $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO_VARIANT)/5_2_route_drc.rpt
	python3 flow/route_gate.py vsf_top $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO_VARIANT)
