FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv rtl/tables/*.v))
export FLOW_HOME PLATFORM_DIR BUILD RTL_FILES

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_splash -no_init -threads 8
PLACE_STAGES := floorplan tapcell pdn scan spares place repair detail

.PHONY: all fce_link despina_fce ci ci-place pictures check-floorplan check-floorplan-cases

all: despina_fce

fce_link: fce_link-detail fce_link-report
despina_fce: despina_fce-detail despina_fce-report

# stages of one level: synthesis, then each placement stage from the one before
define level_rules
$(1)_INPUTS := flow/common.tcl flow/libs.tcl flow/$(1)/layout.tcl constraints/margins.sdc $$(wildcard constraints/$(1).*.sdc)

.PHONY: $(1)-synth $(addprefix $(1)-,$(PLACE_STAGES)) $(1)-report

$(1)-synth:
	$(STAGE) $(1) synth - yosys flow/synth.tcl flow/libs.tcl flow/$(1)/synth.tcl $$(RTL_FILES)

$(1)-floorplan: $(1)-synth
	$(STAGE) $(1) floorplan synth openroad flow/floorplan.tcl $$($(1)_INPUTS) $$($(1)_EXTRA)
$(1)-tapcell: $(1)-floorplan
	$(STAGE) $(1) tapcell floorplan openroad flow/tapcell.tcl $$($(1)_INPUTS)
$(1)-pdn: $(1)-tapcell
	$(STAGE) $(1) pdn tapcell openroad flow/pdn.tcl $$($(1)_INPUTS)
$(1)-scan: $(1)-pdn
	$(STAGE) $(1) scan pdn openroad flow/scan.tcl $$($(1)_INPUTS)
$(1)-spares: $(1)-scan
	$(STAGE) $(1) spares scan openroad flow/spares.tcl $$($(1)_INPUTS)
$(1)-place: $(1)-spares
	$(STAGE) $(1) place spares openroad flow/place.tcl $$($(1)_INPUTS)
$(1)-repair: $(1)-place
	$(STAGE) $(1) repair place openroad flow/repair.tcl $$($(1)_INPUTS)
$(1)-detail: $(1)-repair
	$(STAGE) $(1) detail repair openroad flow/detail.tcl $$($(1)_INPUTS)
$(1)-report: $(1)-detail
	$(STAGE) $(1) report detail openroad flow/report.tcl $$($(1)_INPUTS)
endef

$(eval $(call level_rules,fce_link))
$(eval $(call level_rules,despina_fce))

# partition views for the top, from the placed partition
.PHONY: fce_link-abstract
fce_link-abstract: fce_link-detail
	$(STAGE) fce_link abstract detail openroad flow/abstract.tcl $(fce_link_INPUTS)
	CORNER=TT $(STAGE) fce_link abstract_typical detail openroad flow/abstract.tcl $(fce_link_INPUTS)
	CORNER=FF $(STAGE) fce_link abstract_fast detail openroad flow/abstract.tcl $(fce_link_INPUTS)
despina_fce-floorplan: fce_link-abstract
despina_fce_EXTRA = $(BUILD)/fce_link/fce_link.lef $(BUILD)/fce_link/fce_link_slow.lib

# CI: the partition through global placement, held to its constraints, macros, supply and floorplan targets
ci-place: fce_link-place
	LEVEL=fce_link LEVEL_DIR=$(BUILD)/fce_link MODE=func $(OPENROAD) flow/check_place.tcl
	LEVEL=fce_link LEVEL_DIR=$(BUILD)/fce_link MODE=shift $(OPENROAD) flow/check_place.tcl
	LEVEL=fce_link DATABASE=$(BUILD)/fce_link/place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	LEVEL=fce_link DATABASE=$(BUILD)/fce_link/detail.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=despina_fce DATABASE=$(BUILD)/despina_fce/detail.odb $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a floorplan with a mirrored delay-line macro and a displaced clock port, and name both
check-floorplan-cases: fce_link-place
	LEVEL=fce_link LEVEL_DIR=$(BUILD)/fce_link $(OPENROAD) tests/cases/floorplan_mirrored_macro.tcl
	! LEVEL=fce_link DATABASE=$(BUILD)/fce_link/floorplan_mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/fce_link/floorplan_mirrored_macro.txt
	grep "MISS macro u_lane0.u_delay0.u_macro at .* R0, the floorplan has .* MY" $(BUILD)/fce_link/floorplan_mirrored_macro.txt
	grep "MISS port clk_core at .* is off its edge" $(BUILD)/fce_link/floorplan_mirrored_macro.txt

# the checks that run on every landing
ci:
	scripts/ci.sh

# small pictures of the placed levels for runs/ and the README
pictures:
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/fce_link/detail.odb RESOLUTION=0.4 PICTURE=$(CURDIR)/runs/fce_link_placed.png \
	  openroad -no_splash -gui -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/despina_fce/detail.odb RESOLUTION=1.5 PICTURE=$(CURDIR)/runs/despina_fce_placed.png \
	  openroad -no_splash -gui -exit flow/picture.tcl
