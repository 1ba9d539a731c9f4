# Revision B0 is built in a tree of its own, where each level's database takes the stage name eco, so the partition's
# views are written as for A0 and the B0 top reads them from that tree. A B0 stage is keyed on the key of the A0
# stage that it starts from, which covers the whole A0 chain.
B0_BUILD := $(BUILD)/b0

.PHONY: b0 fce_link-b0 fce_link-b0-abstract fce_link-b0-gds despina_fce-b0 despina_fce-b0-gds

b0: fce_link-b0-gds despina_fce-b0-gds

# a level's B0 stage and GDS: level, its own prerequisites and inputs, the GDS's prerequisites, LEFs and streams
define b0_rules
$(1)-b0: $(1)-$$($(1)_LAST_STAGE) $(2)
	BUILD=$(B0_BUILD) A0_DATABASE=$(BUILD)/$(1)/$$($(1)_LAST_STAGE).odb $(STAGE) $(1) eco - openroad flow/eco_b0.tcl \
	  $$($(1)_INPUTS) flow/$(1)/route.tcl flow/$(1)/eco_b0.tcl flow/eco_route.tcl $(BUILD)/$(1)/$$($(1)_LAST_STAGE).key $(3)

$(1)-b0-gds: $(1)-b0 $(4)
	BUILD=$(B0_BUILD) GDS_TOP=$(1) GDS_DEF=$(B0_BUILD)/$(1)/eco.def GDS_OUT=$(B0_BUILD)/$(1)/final.gds \
	GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$$(GDS_LEFS) $(5)" GDS_STREAMS="$$(GDS_STREAMS) $(6)" \
	$(STAGE) $(1) gds eco klayout flow/gds.py flow/$(1)/route.tcl
endef

B0_LINK_LEF = $(B0_BUILD)/fce_link/fce_link.lef
B0_LINK_VIEWS = $(B0_LINK_LEF) $(foreach corner,slow typical fast,$(B0_BUILD)/fce_link/fce_link_$(corner).lib)

$(eval $(call b0_rules,fce_link))
$(eval $(call b0_rules,despina_fce,fce_link-b0-abstract,$(B0_LINK_VIEWS),fce_link-b0-gds,$(B0_LINK_LEF),\
  $(B0_BUILD)/fce_link/final.gds))

# the B0 sources synthesized as A0's are, for the equivalence and gate-level checks of the B0 configurations
define b0_synth_rule
.PHONY: $(1)-b0-synth
$(1)-b0-synth: b0-rtl
	BUILD=$(B0_BUILD) RTL_FILES="$$(patsubst rtl/%,$(B0_DIR)/rtl/%,$$($(1)_RTL))" $(STAGE) $(1) synth - yosys flow/synth.tcl \
	  flow/libs.tcl flow/$(1)/synth.tcl $$(patsubst rtl/%,$(B0_DIR)/rtl/%,$$($(1)_RTL))
endef

$(eval $(call b0_synth_rule,fce_link))
$(eval $(call b0_synth_rule,despina_fce))
b0: fce_link-b0-synth despina_fce-b0-synth

# views of the B0 partition for the B0 top, one session a corner as for A0
fce_link-b0-abstract: fce_link-b0
	BUILD=$(B0_BUILD) $(STAGE) fce_link abstract eco openroad flow/abstract.tcl $(fce_link_INPUTS)
	BUILD=$(B0_BUILD) CORNER=TT $(STAGE) fce_link abstract_typical eco openroad flow/abstract.tcl $(fce_link_INPUTS)
	BUILD=$(B0_BUILD) CORNER=FF $(STAGE) fce_link abstract_fast eco openroad flow/abstract.tcl $(fce_link_INPUTS)

# hand-off views of B0 as of A0, from each level's B0 database; the B0 top is timed on the B0 partition's views
HANDOFF_B0 ?= $(BUILD)/handoff/b0
.PHONY: handoff-b0
handoff-b0: handoff-b0-fce_link handoff-b0-despina_fce
handoff-b0-%: %-b0-gds
	for corner in SS TT FF; do \
	  BUILD=$(B0_BUILD) LEVEL=$* LEVEL_DIR=$(B0_BUILD)/$* DATABASE=$(B0_BUILD)/$*/eco.odb SPEF=$(B0_BUILD)/$*/eco.spef \
	    OUT=$(HANDOFF_B0)/$* CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; done
	for mode in func shift; do for corner in SS TT FF; do \
	  BUILD=$(B0_BUILD) LEVEL=$* LEVEL_DIR=$(B0_BUILD)/$* DATABASE=$(B0_BUILD)/$*/eco.odb SPEF=$(B0_BUILD)/$*/eco.spef \
	    OUT=$(HANDOFF_B0)/$* MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) flow/handoff.tcl || exit 1; done; done
	cp $(B0_BUILD)/$*/final.gds $(HANDOFF_B0)/$*/$*.gds
