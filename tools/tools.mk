# TOOLS
GATESYN := gatesyn
PNR_EXE := /usr/local/bin/laypnr
PNR_BATCH = $(PNR_EXE) -exit -no_splash
POPPY := poppy
EQCHECK := eqcheck

SYNTH_THREADS := 4
FLOW_CORES := 4

# Layout flow, for the flow's own make files
# A call that names several of its stages runs them in order with -j1,
# because the flow's fill stage does not wait for detailed routing, and
# under make -j it ran beside it.
ORFS_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES)

# LAYOUT OPTIONS OF LAYPNR
# The top's settings and scripts take these through the environment. Its tree
# builder spends skew on timing unless -max_skew bounds it (the bound is
# explained in flow/vsf_top/config.mk), and -few_cells keeps the repair after
# detailed routing to the failing paths.
export PNR_CTS_SKEW_ARGS := -max_skew 0.3
export PNR_REPAIR_LOCAL_ARGS := -few_cells

# ECO 1's timing stage aims at a setup margin. The repair takes only failing
# endpoints, so -setup_target counts those under the margin as failing.
pnr_margin_target_args = -setup_target $(1)
export PNR_MARGIN_TARGET_ARGS = $(call pnr_margin_target_args,$(ECO_SETUP_MARGIN))

# SYNTHESIS
# The top keeps its partitions as black boxes and its memories as macros
$(foreach level,$(LEVELS),$(eval STAMP_FILES_synth_$(level) = tools/synth.tcl constraints/$(level)_func.sdc $$(call design_files,$(level)) designs/$(level).json))
$(foreach level,$(LEVELS),$(eval STAMP_COMMAND_synth_$(level) = $(GATESYN) --version))

build/synth/%/synth.v: build/stamps/synth_%.sum
	@mkdir -p $(@D)
	cp constraints/$*_func.sdc $(@D)/synth.sdc
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(SYNTH_THREADS) $(call design_files,$*) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep '^SUMMARY' $(@D)/synth.log

# The ECO's patched RTL, from its copy in build/eco
build/eco/synth/%/synth.v: build/eco/sources.done tools/synth.tcl constraints/%_func.sdc
	@mkdir -p $(@D)
	cp constraints/$*_func.sdc $(@D)/synth.sdc
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(SYNTH_THREADS) $(addprefix build/eco/,$(call design_files,$*)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep '^SUMMARY' $(@D)/synth.log

# Revision B0's RTL, from its copy in build/b0
build/b0/synth/%/synth.v: build/b0/sources.done tools/synth.tcl constraints/%_func.sdc
	@mkdir -p $(@D)
	cp constraints/$*_func.sdc $(@D)/synth.sdc
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(SYNTH_THREADS) $(addprefix build/b0/,$(call design_files,$*)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep '^SUMMARY' $(@D)/synth.log
