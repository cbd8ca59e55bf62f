# HAND-OFF VIEWS
# Each level's GDS, netlist, abstract, Liberty and parasitics by corner and
# constraints by mode in build/handoff/LEVEL, and the partition's pin order.
# This file names the levels' results, so the Makefile reads it after their
# own make files.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff pin-order top-views

# TOP VIEWS
# The top's abstract, timing views and extracted wires, one corner a session
# as for the partition. The memories have a typical view only, which every
# corner reads with the derate that the constraints give them.
# The top handed off is that of ECO 1
HANDOFF_TOP_RESULTS := $(ECO_RESULTS)
TOP_VIEWS := $(HANDOFF_TOP_RESULTS)/views
TOP_SRAM_LIBS := $(filter %.lib,$(TOP_SRAM_VIEWS))
TOP_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
TOP_VIEW = VIEW_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_DIR=$(TOP_VIEWS) \
	$(PNR_EXE) -exit -no_splash -threads $(TOP_CORES) flow/views.tcl

# The libraries of one corner: cells, memories and the partition
top_view_liberty = $(TOP_CELL_LIBS)/$(1).lib $(TOP_SRAM_LIBS) $(PARTITION_VIEWS)/vsf_quadrant_$(2).lib

# A view is redone for a new routed top, or for new constraints, script or
# libraries of its corner. The files that a stamp reads are made first.
$(foreach corner,$(HANDOFF_CORNERS),$(eval STAMP_FILES_top_view_$(corner) = $(TOP_SDC) flow/views.tcl $(TOP_SRAM_LIBS) $(PARTITION_VIEWS)/vsf_quadrant_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(TOP_STAMPS)_view_$(corner).sum: $(TOP_SRAM_LIBS) $(PARTITION_VIEWS)/vsf_quadrant_$(corner).lib))

$(TOP_VIEWS)/vsf_top.lef $(TOP_VIEWS)/vsf_top_slow.lib $(TOP_VIEWS)/vsf_top_slow.spef &: $(HANDOFF_TOP_RESULTS)/6_final.def $(TOP_STAMPS)_view_slow.sum
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=slow VIEW_LIBERTY="$(call top_view_liberty,sky130_fd_sc_hd__ss_100C_1v60,slow)" \
		VIEW_RC_RULES=$(TOP_RC_RULES).max.calibre VIEW_LEF=$(TOP_VIEWS)/vsf_top.lef $(TOP_VIEW)

$(TOP_VIEWS)/vsf_top_typical.lib $(TOP_VIEWS)/vsf_top_typical.spef &: $(HANDOFF_TOP_RESULTS)/6_final.def $(TOP_STAMPS)_view_typical.sum
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=typical VIEW_LIBERTY="$(call top_view_liberty,sky130_fd_sc_hd__tt_025C_1v80,typical)" \
		VIEW_RC_RULES=$(TOP_RC_RULES).nom.calibre $(TOP_VIEW)

$(TOP_VIEWS)/vsf_top_fast.lib $(TOP_VIEWS)/vsf_top_fast.spef &: $(HANDOFF_TOP_RESULTS)/6_final.def $(TOP_STAMPS)_view_fast.sum
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=fast VIEW_LIBERTY="$(call top_view_liberty,sky130_fd_sc_hd__ff_n40C_1v95,fast)" \
		VIEW_RC_RULES=$(TOP_RC_RULES).min.calibre $(TOP_VIEW)

top-views: $(TOP_VIEWS)/vsf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/vsf_top_$(corner).lib)

# PIN ORDER
# The partition's signal pins edge by edge, from its routed DEF, for the
# hand-off and for the page in doc/ that keeps them.
$(HANDOFF)/vsf_quadrant/vsf_quadrant_pins.csv doc/pin_order.rst: $(QUADRANT_RESULTS)/6_final.def flow/pin_order.py | $(HANDOFF)/vsf_quadrant
	$(PYTHON_EXE) flow/pin_order.py $< $@

pin-order: doc/pin_order.rst

# COPIES
# A file is copied again only when its source changes. The netlist is written
# with the final DEF, and a corner's SPEF with its Liberty.
# handoff_level: level, its results folder, its views folder
define handoff_level
$(HANDOFF)/$(1):
	mkdir -p $$@

$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds | $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.def | $(HANDOFF)/$(1)
	cp $(2)/6_final.v $$@

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/%: $(3)/% | $(HANDOFF)/$(1)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/%.spef: $(3)/%.lib | $(HANDOFF)/$(1)
	cp $(3)/$$*.spef $$@

$(foreach mode,func shift,$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/%: constraints/% | $(HANDOFF)/$(1)
	cp $$< $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc)
endef

$(eval $(call handoff_level,vsf_quadrant,$(QUADRANT_RESULTS),$(QUADRANT_VIEWS)))
$(eval $(call handoff_level,vsf_top,$(HANDOFF_TOP_RESULTS),$(TOP_VIEWS)))

# TARGET
handoff: $(HANDOFF_FILES) $(HANDOFF)/vsf_quadrant/vsf_quadrant_pins.csv doc/pin_order.rst
