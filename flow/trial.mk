# METAL-ONLY ECO TRIAL (revision B0)
# At each level a free spare inverter pair goes in series on one net with
# ample slack. Only the nets whose pins changed are routed, with every other
# net held as it was, and the result stands as the variant 'trial' beside
# the level's routed database. Run as make b0-trial.
TRIAL_VARIANT := trial
TRIAL_WORK := build/trial

# Net choice: driver and load within this radius (um) of a free pair, and
# setup and hold slack (ns) well beyond the pair's delay
TRIAL_RADIUS := 100
TRIAL_SETUP_MARGIN := 2.0
TRIAL_HOLD_MARGIN := 0.1

# Highest layer of the changed nets' routes. The sign-off configurations
# hold the via and metal layers above it frozen.
TRIAL_TOP_LAYER := met3

# LEVELS
TRIAL_FLOW_vsf_quadrant = $(QUADRANT_FLOW)
TRIAL_FLOW_vsf_top = $(TOP_FLOW)
TRIAL_BASE_vsf_quadrant = $(QUADRANT_RESULTS)
TRIAL_BASE_vsf_top = $(TOP_RESULTS)
TRIAL_RESULTS_vsf_quadrant = $(QUADRANT_WORK)/results/sky130hd/vsf_quadrant/$(TRIAL_VARIANT)
TRIAL_RESULTS_vsf_top = $(TOP_WORK)/results/sky130hd/vsf_top/$(TRIAL_VARIANT)
TRIAL_STAMP_vsf_quadrant = build/stamps/$(QUADRANT_STAMP_NAME)_trial
TRIAL_STAMP_vsf_top = build/stamps/$(TOP_STAMP_NAME)_trial
TRIAL_LEVELS := vsf_quadrant vsf_top

# STAGE INPUTS
TRIAL_SCRIPTS := flow/trial_patch.tcl flow/trial_route.tcl flow/trial_def.py flow/trial_load.tcl flow/trial_timing.tcl \
	flow/quadrant_gds_pins.py
STAMP_FILES_$(QUADRANT_STAMP_NAME)_trial = $(TRIAL_SCRIPTS) $(QUADRANT_CONFIG) $(QUADRANT_RESULTS)/6_final.def
STAMP_FILES_$(TOP_STAMP_NAME)_trial = $(TRIAL_SCRIPTS) $(TOP_CONFIG) $(TRIAL_BASE_vsf_top)/6_final.def
TRIAL_SETTINGS = TRIAL_RADIUS=$(TRIAL_RADIUS) TRIAL_SETUP_MARGIN=$(TRIAL_SETUP_MARGIN) TRIAL_HOLD_MARGIN=$(TRIAL_HOLD_MARGIN) \
	TRIAL_TOP_LAYER=$(TRIAL_TOP_LAYER)
STAMP_COMMAND_$(QUADRANT_STAMP_NAME)_trial = echo $(TRIAL_SETTINGS)
STAMP_COMMAND_$(TOP_STAMP_NAME)_trial = echo $(TRIAL_SETTINGS)

# STAGE
# Work folder and published results; the fault runs set both to folders of
# their own, and may start from a damaged copy of the routed database.
TRIAL_STAGE_WORK ?=
TRIAL_STAGE_PUBLISH ?=
TRIAL_START_FAULT ?=
TRIAL_START_FAULT_TARGET ?=
TRIAL_START_FAULT_VALUE ?=
trial_dir = $(or $(TRIAL_STAGE_WORK),$(TRIAL_WORK)/$(1))
trial_publish = $(or $(TRIAL_STAGE_PUBLISH),$(TRIAL_RESULTS_$(1)))
trial_results = $(CURDIR)/$(call trial_dir,$(1))/results/sky130hd/$(1)/$(TRIAL_VARIANT)
trial_log = $(call trial_dir,$(1))/stage.log
trial_flow = $(TRIAL_FLOW_$(1)) WORK_HOME=$(CURDIR)/$(call trial_dir,$(1)) FLOW_VARIANT=$(TRIAL_VARIANT) \
	NUM_CORES=$(FLOW_CORES) TRIAL_NETS=$(CURDIR)/$(call trial_dir,$(1))/trial_nets.txt
trial_step = >> $(call trial_log,$(1)) 2>&1 || { tail -25 $(call trial_log,$(1)); exit 1; }

# $(call trial_stage,LEVEL)
# Choice and netlist change on the routed database, then routing of the
# changed nets alone in a scratch session read from DEF
define trial_stage
.PHONY: trial-route-$(1) trial-finish-$(1) trial-stage-$(1)
trial-route-$(1):
	rm -rf $(call trial_dir,$(1)) $(call trial_publish,$(1))
	mkdir -p $(call trial_results,$(1))
	$(if $(TRIAL_START_FAULT),FAULT=$(TRIAL_START_FAULT) FAULT_TARGET='$(TRIAL_START_FAULT_TARGET)' \
		FAULT_VALUE='$(TRIAL_START_FAULT_VALUE)' FAULT_INPUT=$(TRIAL_BASE_$(1))/6_final.odb \
		FAULT_OUTPUT=$(call trial_results,$(1))/b0_final.odb $(PNR_BATCH) tests/faults/odb_fault.tcl $(call trial_step,$(1)),\
		cp $(TRIAL_BASE_$(1))/6_final.odb $(call trial_results,$(1))/b0_final.odb)
	cp $(TRIAL_BASE_$(1))/6_final.sdc $(call trial_results,$(1))/b0_final.sdc
	$(call trial_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trial_patch.tcl RUN_LOG_NAME_STEM=trial_1_patch \
		TRIAL_START=b0_final.odb TRIAL_START_SDC=b0_final.sdc $(TRIAL_SETTINGS) \
		TRIAL_PATCHED_DEF=$(call trial_results,$(1))/trial_patched.def $(call trial_step,$(1))
	$(call trial_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_2_route $(TRIAL_SETTINGS) \
		TRIAL_PATCHED_DEF=$(call trial_results,$(1))/trial_patched.def \
		TRIAL_ROUTED_DEF=$(call trial_results,$(1))/trial_routed.def \
		TRIAL_DRC=$(call trial_results,$(1))/trial_route_drc.rpt $(call trial_step,$(1))

# Splice, checks of the changed nets, final database, report and GDS as the
# flow writes them, timing, comparison with B0, and only then the published
# results
trial-finish-$(1):
	python3 flow/trial_def.py splice $(call trial_results,$(1))/trial_patched.def $(call trial_results,$(1))/trial_routed.def \
		$(call trial_dir,$(1))/trial_nets.txt $(call trial_results,$(1))/trial_spliced.def $(call trial_step,$(1))
	$(call trial_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trial_load.tcl RUN_LOG_NAME_STEM=trial_3_load \
		TRIAL_SPLICED_DEF=$(call trial_results,$(1))/trial_spliced.def \
		TRIAL_DRC=$(call trial_results,$(1))/trial_check_drc.rpt $(call trial_step,$(1))
	cp $(call trial_results,$(1))/b0_final.sdc $(call trial_results,$(1))/6_1_fill.sdc
	cp $(call trial_results,$(1))/b0_final.sdc $(call trial_results,$(1))/6_final.sdc
	$(call trial_flow,$(1)) do-6_report do-gds $(call trial_step,$(1))
	$(PYTHON_EXE) flow/quadrant_gds_pins.py $(call trial_results,$(1))/6_1_merged.gds \
		$(call trial_results,$(1))/6_final.gds $(call trial_step,$(1))
	$(call trial_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trial_timing.tcl RUN_LOG_NAME_STEM=trial_4_timing $(call trial_step,$(1))
	python3 flow/trial_def.py compare $(TRIAL_BASE_$(1))/6_final.def $(call trial_results,$(1))/6_final.def \
		$(call trial_dir,$(1))/trial_nets.txt $(call trial_step,$(1))
	mkdir -p $(call trial_publish,$(1))
	cp $(addprefix $(call trial_results,$(1))/6_final.,def gds v odb sdc spef) $(call trial_publish,$(1))/
	grep -h '^Trial' $(call trial_log,$(1))

trial-stage-$(1):
	$(MAKE) trial-route-$(1)
	$(MAKE) trial-finish-$(1)

$(TRIAL_RESULTS_$(1))/6_final.gds: $(TRIAL_BASE_$(1))/6_final.def $(TRIAL_STAMP_$(1)).sum
	$(MAKE) trial-stage-$(1)
	test -f $$@
endef

$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_stage,$(level))))

.PHONY: trial trial-quadrant trial-top
trial-quadrant: $(TRIAL_RESULTS_vsf_quadrant)/6_final.gds

trial-top: $(TRIAL_RESULTS_vsf_top)/6_final.gds

trial: trial-quadrant trial-top

# THE STAGE ON BAD INPUTS
# Each fault runs the partition's stage in a folder of its own, which must
# stop at its guard and publish nothing.
# - moved: the start database has its first fill cell a site east; a fill
#   cell has no signal pin, so no held wire loses its pin (base layers)
# - rewired: the first segment of hist_valid drawn twice in the patched DEF
#   before the splice, the same shapes in other wiring (wiring)
# - obstruct: obstructions on li1 to met2 over the chosen pair's first
#   inverter, where the router must reach its pins (router violations)
# - open: the router's vias to the pins of the pair's middle net removed
#   before the splice (opens)
# - short: a met1 wire from the pins of the pair's output net to the die's
#   bottom edge, across the supply rails, before the splice (rule check)
# - nopair: release 1.0's partition, which has no spare cells, as the start
# - margin: a setup margin of 100 ns, which no net has
TRIAL_FAULTS := moved rewired obstruct open short nopair margin
TRIAL_RELEASE_PARTITION := $(CURDIR)/build/flow/vsf_quadrant/results/sky130hd/vsf_quadrant/base
trial_fault_dir = $(TRIAL_WORK)/fault_$(1)
trial_fault_group = $$(sed -n 's/^group //p' $(TRIAL_WORK)/vsf_quadrant/trial_nets.txt)
trial_fault_stage = TRIAL_STAGE_WORK=$(call trial_fault_dir,$(1)) TRIAL_STAGE_PUBLISH=$(call trial_fault_dir,$(1))/published
trial_fault_routes = $(call trial_fault_dir,$(1))/results/sky130hd/vsf_quadrant/$(TRIAL_VARIANT)/trial_routed.def
trial_fault_patched = $(call trial_fault_dir,$(1))/results/sky130hd/vsf_quadrant/$(TRIAL_VARIANT)/trial_patched.def

# $(call trial_fault_check,NAME,MESSAGE)
define trial_fault_check
	grep '$(2)' $(call trial_fault_dir,$(1)).log
	test ! -e $(call trial_fault_dir,$(1))/published
	@echo "trial fault $(1): stopped at its guard, nothing published"
endef

.PHONY: trial-fault $(addprefix trial-fault-,$(TRIAL_FAULTS))
trial-fault-moved: trial-quadrant
	! $(MAKE) trial-stage-vsf_quadrant $(call trial_fault_stage,moved) TRIAL_START_FAULT=shift \
		TRIAL_START_FAULT_TARGET=$$(awk '$$3 ~ /__fill_/ { print $$2; exit }' $(QUADRANT_RESULTS)/6_final.def) \
		TRIAL_START_FAULT_VALUE=0.46 > $(call trial_fault_dir,moved).log 2>&1
	$(call trial_fault_check,moved,Trial guard: base layers differ from B0: 1 cells moved)

trial-fault-rewired: trial-quadrant
	$(MAKE) trial-route-vsf_quadrant $(call trial_fault_stage,rewired) > $(call trial_fault_dir,rewired).log 2>&1
	cp $(call trial_fault_patched,rewired) $(call trial_fault_patched,rewired).intact
	sed -i '/^ *- hist_valid /,/;$$/s/^\( *\)+ ROUTED \([^;]*[^ ;]\)$$/&\n\1NEW \2/' $(call trial_fault_patched,rewired)
	! cmp -s $(call trial_fault_patched,rewired).intact $(call trial_fault_patched,rewired)
	! $(MAKE) trial-finish-vsf_quadrant $(call trial_fault_stage,rewired) >> $(call trial_fault_dir,rewired).log 2>&1
	$(call trial_fault_check,rewired,Trial guard: wiring outside the changed nets differs from B0: 1 nets (hist_valid))

trial-fault-obstruct: trial-quadrant
	! $(MAKE) trial-stage-vsf_quadrant $(call trial_fault_stage,obstruct) TRIAL_START_FAULT=obstruct \
		TRIAL_START_FAULT_TARGET=$(trial_fault_group)_inv_0 TRIAL_START_FAULT_VALUE="li1 met1 met2" \
		> $(call trial_fault_dir,obstruct).log 2>&1
	$(call trial_fault_check,obstruct,FLW-0832)

trial-fault-open: trial-quadrant
	$(MAKE) trial-route-vsf_quadrant $(call trial_fault_stage,open) > $(call trial_fault_dir,open).log 2>&1
	cp $(call trial_fault_routes,open) $(call trial_fault_routes,open).intact
	sed -i "/^ *- $(trial_fault_group)_inv_0_y /,/;$$/{/L1M1_PR$$/d}" $(call trial_fault_routes,open)
	! cmp -s $(call trial_fault_routes,open).intact $(call trial_fault_routes,open)
	! $(MAKE) trial-finish-vsf_quadrant $(call trial_fault_stage,open) >> $(call trial_fault_dir,open).log 2>&1
	$(call trial_fault_check,open,FLW-0834)

trial-fault-short: trial-quadrant
	$(MAKE) trial-route-vsf_quadrant $(call trial_fault_stage,short) > $(call trial_fault_dir,short).log 2>&1
	cp $(call trial_fault_routes,short) $(call trial_fault_routes,short).intact
	sed -i "/^ *- $(trial_fault_group)_inv_1_y /,/;$$/s/^\( *\)NEW li1 ( \([0-9]*\) \([0-9]*\) ) L1M1_PR/\1NEW met1 ( \2 \3 ) ( * 0 )\n&/" \
		$(call trial_fault_routes,short)
	! cmp -s $(call trial_fault_routes,short).intact $(call trial_fault_routes,short)
	! $(MAKE) trial-finish-vsf_quadrant $(call trial_fault_stage,short) >> $(call trial_fault_dir,short).log 2>&1
	$(call trial_fault_check,short,FLW-0833)

trial-fault-nopair: $(TRIAL_RELEASE_PARTITION)/6_final.def
	! $(MAKE) trial-stage-vsf_quadrant $(call trial_fault_stage,nopair) TRIAL_BASE_vsf_quadrant=$(TRIAL_RELEASE_PARTITION) \
		> $(call trial_fault_dir,nopair).log 2>&1
	$(call trial_fault_check,nopair,FLW-0830)

trial-fault-margin:
	! $(MAKE) trial-stage-vsf_quadrant $(call trial_fault_stage,margin) TRIAL_SETUP_MARGIN=100 > $(call trial_fault_dir,margin).log 2>&1
	$(call trial_fault_check,margin,FLW-0831)

trial-fault: $(addprefix trial-fault-,$(TRIAL_FAULTS))
