# REVISION B0: THE AXI RESET ECO (release 1.2)
# flow/b0_axi_reset_eco.tcl changes release 1.1's routed top, the base
# layout, to B0's RTL: a register of axi_rst_n that resets the AXI slave and
# gates its handshake outputs. The rules take the top's names, so they serve
# B0 through make b0-top-axi-reset, with B0's names on the command line.
B0_ECO_VARIANT := axi_reset
B0_ECO_RESULTS = $(TOP_WORK)/results/sky130hd/vsf_top/$(B0_ECO_VARIANT)
B0_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(B0_ECO_VARIANT)
B0_ECO_WINDOW_SDC ?= constraints/vsf_top_b0_axi_window.sdc

STAMP_FILES_$(TOP_STAMP_NAME)_axi_reset = flow/b0_axi_reset_eco.tcl $(B0_ECO_WINDOW_SDC)

.PHONY: top-axi-reset

$(B0_ECO_RESULTS)/5_2_route.odb $(B0_ECO_RESULTS)/scan_chains.tsv &: $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/scan_chains.tsv \
		$(TOP_STAMPS)_axi_reset.sum
	rm -rf $(B0_ECO_RESULTS) $(TOP_WORK)/logs/sky130hd/vsf_top/$(B0_ECO_VARIANT) \
		$(TOP_WORK)/reports/sky130hd/vsf_top/$(B0_ECO_VARIANT) $(TOP_WORK)/objects/sky130hd/vsf_top/$(B0_ECO_VARIANT)
	mkdir -p $(B0_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(B0_ECO_RESULTS)/5_1_grt.sdc
	cp $(TOP_RESULTS)/5_2_route.odb $(B0_ECO_RESULTS)/5_2_route_base.odb
	$(B0_ECO_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/b0_axi_reset_eco.tcl RUN_LOG_NAME_STEM=5_2_axi_reset \
		ECO_START=5_2_route_base.odb ECO_OUTPUT=$(B0_ECO_RESULTS)/5_2_route.odb \
		ECO_WINDOW_SDC=$(CURDIR)/$(B0_ECO_WINDOW_SDC) ECO_CHAINS_INPUT=$(TOP_RESULTS)/scan_chains.tsv \
		ECO_CHAINS_OUTPUT=$(B0_ECO_RESULTS)/scan_chains.tsv
	test -f $(B0_ECO_RESULTS)/5_2_route.odb
	test -f $(B0_ECO_RESULTS)/scan_chains.tsv

# FILL AND FINAL
$(B0_ECO_RESULTS)/5_route.odb: $(B0_ECO_RESULTS)/5_2_route.odb
	$(B0_ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(B0_ECO_RESULTS)/6_final.def: $(B0_ECO_RESULTS)/5_route.odb $(TOP_STAMPS)_final.sum
	$(B0_ECO_FLOW) do-finish

$(B0_ECO_RESULTS)/6_final.gds: $(B0_ECO_RESULTS)/6_final.def $(TOP_STAMPS)_gds.sum
	$(B0_ECO_FLOW) do-gds
	$(PYTHON_EXE) $(TOP_FLOW_DIR)/quadrant_gds_pins.py $(B0_ECO_RESULTS)/6_1_merged.gds $@

top-axi-reset: $(B0_ECO_RESULTS)/6_final.gds $(B0_ECO_RESULTS)/scan_chains.tsv

# Router listing of the stage's routes, which have no router figures of the flow's own
$(TOP_WORK)/logs/sky130hd/vsf_top/$(B0_ECO_VARIANT)/5_2_route_drc.rpt: $(B0_ECO_RESULTS)/5_2_route.odb flow/route_drc.tcl
	ROUTE_DRC_DATABASE=$< ROUTE_DRC_REPORT=$@ $(PNR_BATCH) -threads 4 flow/route_drc.tcl > $@.log 2>&1 && test -f $@
