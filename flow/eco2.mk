# ECO 2: THE AXI MASTER'S WINDOW
# Delay cells on the AXI ports of ECO 1's routed top, so that the AXI master
# may be clocked over the same window as the link neighbours.
ECO2_VARIANT := eco2
ECO2_WORK := build/eco2
ECO2_RESULTS := $(TOP_WORK)/results/sky130hd/vsf_top/$(ECO2_VARIANT)
ECO2_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO2_VARIANT)
ECO2_WINDOW_SDC := constraints/vsf_top_axi_window.sdc

.PHONY: eco2 eco2-route eco2-final eco2-checks

# HOLD ON THE ROUTED DATABASE
STAMP_FILES_eco2_hold = flow/eco_axi_hold.tcl $(ECO2_WINDOW_SDC)

$(ECO2_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_route.odb build/stamps/eco2_hold.sum
	rm -rf $(ECO2_RESULTS) $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO2_VARIANT) \
		$(TOP_WORK)/reports/sky130hd/vsf_top/$(ECO2_VARIANT) $(TOP_WORK)/objects/sky130hd/vsf_top/$(ECO2_VARIANT)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	cp $(ECO_RESULTS)/5_2_route.odb $(ECO2_RESULTS)/5_2_route_eco1.odb
	$(ECO2_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_axi_hold.tcl RUN_LOG_NAME_STEM=5_2_axi_hold \
		ECO_AXI_START=5_2_route_eco1.odb ECO_AXI_OUTPUT=$@ ECO_WINDOW_SDC=$(CURDIR)/$(ECO2_WINDOW_SDC)
	test -f $@

# THE STAGE ON BAD INPUTS
# As for ECO 1's timing stage, each fault damages a copy of the start database or the constraints,
# and the stage must stop at its guard and write no database.
# - ratio: antenna side-area ratios cut to a tenth of the PDK's table (antenna guard)
# - obstruct: routing obstructions on li1 to met2 over the output buffer of s_axi_rdata[31], which
#   stays in place while delay cells go in ahead of it and its input is routed again (routing guard)
# - period: the core clock at 6.0 ns (timing guard)
ECO2_FAULT_PERIOD_SDC := $(ECO2_WORK)/fault_period/vsf_top_func.sdc
$(ECO2_FAULT_PERIOD_SDC): constraints/vsf_top_func.sdc
	mkdir -p $(@D)
	sed 's/^set core_period 9.615$$/set core_period 6.0/' $< > $@
	! cmp -s $< $@

# Name, fault, target, value, expected message, flow variables, other inputs
define eco2_stage_fault
.PHONY: eco2-stage-fault-$(1)
eco2-stage-fault-$(1): $(ECO_RESULTS)/5_2_route.odb build/stamps/eco2_hold.sum $(7)
	rm -rf $(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1) $(TOP_WORK)/logs/sky130hd/vsf_top/eco2_fault_$(1) \
		$(TOP_WORK)/reports/sky130hd/vsf_top/eco2_fault_$(1) $(TOP_WORK)/objects/sky130hd/vsf_top/eco2_fault_$(1)
	mkdir -p $(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1) $(ECO2_WORK)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1)/5_1_grt.sdc
	FAULT_INPUT=$$< FAULT=$(2) FAULT_TARGET=$(3) FAULT_VALUE="$(4)" \
		FAULT_OUTPUT=$(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1)/5_2_route_eco1.odb $(PNR_BATCH) tests/faults/odb_fault.tcl
	! $(TOP_FLOW) FLOW_VARIANT=eco2_fault_$(1) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_axi_hold.tcl RUN_LOG_NAME_STEM=5_2_axi_hold \
		ECO_AXI_START=5_2_route_eco1.odb ECO_AXI_OUTPUT=$(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1)/5_2_route.odb \
		ECO_WINDOW_SDC=$(CURDIR)/$(ECO2_WINDOW_SDC) $(6) > $(ECO2_WORK)/stage_fault_$(1).log 2>&1
	grep '$(5)' $(ECO2_WORK)/stage_fault_$(1).log
	test ! -e $(TOP_WORK)/results/sky130hd/vsf_top/eco2_fault_$(1)/5_2_route.odb
endef

$(eval $(call eco2_stage_fault,ratio,antenna-ratio,none,0 40 0.0125 40 0.0225 261 22.5 1160,FLW-0822))
$(eval $(call eco2_stage_fault,obstruct,obstruct,s_axi_rdata[31],li1 met1 met2,FLW-0821))
$(eval $(call eco2_stage_fault,period,none,none,,FLW-0823,FLOW_SDC_FILE=$(CURDIR)/$(ECO2_FAULT_PERIOD_SDC),$(ECO2_FAULT_PERIOD_SDC)))

.PHONY: eco2-stage-fault
eco2-stage-fault: eco2-stage-fault-ratio eco2-stage-fault-obstruct eco2-stage-fault-period

# Same scan chains as ECO 1
$(ECO2_RESULTS)/scan_chains.tsv: $(ECO_RESULTS)/scan_chains.tsv $(ECO2_RESULTS)/5_2_route.odb
	cp $< $@

# FILL AND FINAL
$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_2_route.odb
	$(ECO2_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

eco2-route: $(ECO2_RESULTS)/5_route.odb

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/5_route.odb $(TOP_STAMPS)_final.sum
	$(ECO2_FLOW) do-finish

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def $(TOP_STAMPS)_gds.sum
	$(ECO2_FLOW) do-gds
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/quadrant_gds_pins.py $(ECO2_RESULTS)/6_1_merged.gds $@

eco2-final: $(ECO2_RESULTS)/6_final.gds

eco2: eco2-final $(ECO2_RESULTS)/scan_chains.tsv

# CHECKS OF THE ECO'S TOP
# The patched RTL is that of ECO 1, so equivalence reads its copy.
eco2-checks: eco2 eco-synth
	$(MAKE) equiv-vsf_top EQUIV_DIR=$(ECO2_WORK)/equiv EQUIV_SYNTH_DIR=$(ECO_WORK)/synth EQUIV_RTL_ROOT=$(ECO_WORK)/ \
		EQUIV_NETLIST_vsf_top=$(ECO2_RESULTS)/6_final.v
	$(MAKE) own-checks CHECKS_OUT=$(ECO2_WORK)/checks CHECKS_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v \
		CHECKS_TOP_CHAINS=$(ECO2_RESULTS)/scan_chains.tsv
	$(MAKE) top-clock-insertion TOP_INSERTION_RESULTS=$(ECO2_RESULTS) TOP_INSERTION_LOG=$(ECO2_WORK)/clock_insertion.log \
		FLAT_WORK=$(CURDIR)/$(ECO2_WORK)/flat
	$(MAKE) flat-timing FLAT_TOP_RESULTS=$(ECO2_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO2_WORK)/flat FLAT_WINDOW_SDC=$(ECO2_WINDOW_SDC)
	$(MAKE) flat-timing-fault FLAT_TOP_RESULTS=$(ECO2_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO2_WORK)/flat FLAT_WINDOW_SDC=$(ECO2_WINDOW_SDC)
	$(MAKE) flat-timing-neighbour-fault FLAT_TOP_RESULTS=$(ECO2_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO2_WORK)/flat \
		FLAT_WINDOW_SDC=$(ECO2_WINDOW_SDC)
	$(MAKE) top-check-routed TOP_CHECK_ROUTED=$(ECO2_RESULTS)/6_final.odb
	$(MAKE) $(ECO2_ROUTE_LOGS)/5_2_route_drc.rpt
	python3 flow/route_gate.py vsf_top $(ECO2_ROUTE_LOGS) --listing
	$(MAKE) eco2-route-gate-fault

# RULE LISTING
# The stage's routes have no router figures, so the gate reads the listing alone.
ECO2_ROUTE_LOGS := $(TOP_WORK)/logs/sky130hd/vsf_top/$(ECO2_VARIANT)

$(ECO2_ROUTE_LOGS)/5_2_route_drc.rpt: $(ECO2_RESULTS)/5_2_route.odb flow/route_drc.tcl
	$(ROUTE_DRC_LIST)

# A listing with one short between two signal nets must fail the gate
.PHONY: eco2-route-gate-fault
eco2-route-gate-fault: $(ECO2_ROUTE_LOGS)/5_2_route_drc.rpt
	rm -rf $(ECO2_WORK)/route_gate_fault
	mkdir -p $(ECO2_WORK)/route_gate_fault
	cp $(ECO2_ROUTE_LOGS)/6_report.json $(ECO2_WORK)/route_gate_fault/
	{ cat $<; printf 'violation type: Short\n\tsrcs: net:s_axi_rdata[0] net:s_axi_rdata[1]\n\tbbox = (100.0, 2400.0) - (100.2, 2400.2) on Layer met2\n'; } \
		> $(ECO2_WORK)/route_gate_fault/5_2_route_drc.rpt
	! python3 flow/route_gate.py vsf_top $(ECO2_WORK)/route_gate_fault --listing > $(ECO2_WORK)/route_gate_fault/gate.log 2>&1
	grep 'FAIL vsf_top uncounted router violation: Short between net:s_axi_rdata\[0\] and net:s_axi_rdata\[1\]' \
		$(ECO2_WORK)/route_gate_fault/gate.log

# RELEASE 1.0 AGAINST THE WINDOW'S DOCUMENTED END
# ECO 2's constraints add the gap from the mean arrival of clk to the cap to
# a reference at the mean arrival of axi_clk, so they end the AXI master's
# window before the cap + 0.32 ns wherever the two means differ. Flat timing
# of ECO 2's routed top against revision B0's window constraints, which end
# it at the cap + 0.32 ns, gives release 1.0's margins at the documented end.
# It measures and changes no stage input.
.PHONY: eco2-window-end
eco2-window-end: eco2
	$(MAKE) flat-timing FLAT_TOP_RESULTS=$(ECO2_RESULTS) FLAT_WORK=$(CURDIR)/$(ECO2_WORK)/flat_window_end \
		FLAT_WINDOW_SDC=constraints/vsf_top_b0_axi_window.sdc
