FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
export FLOW_HOME PLATFORM_DIR BUILD

# each level is synthesized from its own sources, so a change to the top leaves the partition's stages as they are
despina_fce_RTL := $(sort $(wildcard rtl/*.v rtl/tables/*.v))
fce_link_RTL := $(sort $(wildcard rtl/fce_link.v rtl/link_*.v rtl/shaper_*.v rtl/sram_*.v rtl/clock_gate.v rtl/tables/*.v))

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_splash -no_init -threads 8
PLACE_STAGES := floorplan tapcell pdn scan spares place repair detail

.PHONY: all fce_link despina_fce ci ci-place pictures routed-pictures check-floorplan check-floorplan-cases

all: despina_fce

fce_link: fce_link-detail fce_link-report
despina_fce: despina_fce-detail despina_fce-report

# stages of one level: synthesis, then each placement stage from the one before; GDS comes from the ECO stage, or
# from the final stage with LEVEL_LAST_STAGE=final where the ECO stage can't complete
define level_rules
$(1)_INPUTS := flow/common.tcl flow/libs.tcl flow/$(1)/layout.tcl constraints/margins.sdc $$(wildcard constraints/$(1).*.sdc)

.PHONY: $(1)-synth $(addprefix $(1)-,$(PLACE_STAGES)) $(1)-report

$(1)-synth:
	RTL_FILES="$$($(1)_RTL)" $(STAGE) $(1) synth - yosys flow/synth.tcl flow/libs.tcl flow/$(1)/synth.tcl $$($(1)_RTL)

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

# clock tree, routing and the final database, each stage also reading the level's routing settings
$(1)-cts: $(1)-detail
	$(STAGE) $(1) cts detail openroad flow/cts.tcl $$($(1)_INPUTS) flow/$(1)/route.tcl $$($(1)_CLOCK_SCRIPTS) $$($(1)_VIEWS)
$(1)-groute: $(1)-cts
	$(STAGE) $(1) groute cts openroad flow/groute.tcl $$($(1)_INPUTS) flow/$(1)/route.tcl $$($(1)_CLOCK_SCRIPTS) $$($(1)_ROUTE_SCRIPTS)
$(1)-route: $(1)-groute
	$(STAGE) $(1) route groute openroad flow/route.tcl $$($(1)_INPUTS) flow/$(1)/route.tcl
$(1)-final: $(1)-route
	$(STAGE) $(1) final route openroad flow/final.tcl $$($(1)_INPUTS) flow/$(1)/route.tcl
$(1)-eco: $(1)-final
	$(STAGE) $(1) eco final openroad $$($(1)_ECO_SCRIPT) $$($(1)_INPUTS) flow/$(1)/route.tcl $$($(1)_VIEWS) \
	  $$($(1)_ECO_INPUTS)
$(1)_LAST_STAGE ?= eco
$(1)-gds: $(1)-$$($(1)_LAST_STAGE)
	GDS_TOP=$(1) GDS_DEF=$(BUILD)/$(1)/$$($(1)_LAST_STAGE).def GDS_OUT=$(BUILD)/$(1)/final.gds \
	GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$$(GDS_LEFS) $$($(1)_LEF)" \
	GDS_STREAMS="$$(GDS_STREAMS) $$($(1)_GDS)" $(STAGE) $(1) gds $$($(1)_LAST_STAGE) klayout flow/gds.py flow/$(1)/route.tcl
endef

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_STREAMS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
despina_fce_LEF = $(BUILD)/fce_link/fce_link.lef
despina_fce_GDS = $(BUILD)/fce_link/final.gds

$(eval $(call level_rules,fce_link))
$(eval $(call level_rules,despina_fce))

# partition views for the top, from the routed partition, or from an earlier stage with ABSTRACT_SOURCE=cts or final
.PHONY: fce_link-abstract
ABSTRACT_SOURCE ?= $(fce_link_LAST_STAGE)
fce_link-abstract: fce_link-$(ABSTRACT_SOURCE)
	$(STAGE) fce_link abstract $(ABSTRACT_SOURCE) openroad flow/abstract.tcl $(fce_link_INPUTS)
	CORNER=TT $(STAGE) fce_link abstract_typical $(ABSTRACT_SOURCE) openroad flow/abstract.tcl $(fce_link_INPUTS)
	CORNER=FF $(STAGE) fce_link abstract_fast $(ABSTRACT_SOURCE) openroad flow/abstract.tcl $(fce_link_INPUTS)
	[ $(BUILD)/fce_link/clock.rpt -nt $(BUILD)/fce_link/$(ABSTRACT_SOURCE).key ] || \
	  LEVEL=fce_link DATABASE=$(BUILD)/fce_link/$(ABSTRACT_SOURCE).odb \
	  $(if $(filter final eco,$(ABSTRACT_SOURCE)),SPEF=$(BUILD)/fce_link/$(ABSTRACT_SOURCE).spef) \
	  REPORT=$(BUILD)/fce_link/clock.rpt $(OPENROAD) scripts/clock_report.tcl
despina_fce-floorplan: fce_link-abstract
# The floorplan keys on the partition's outline and pins, and on its slow view, which the timing-driven placement
# reads. The other views enter the key from the clock tree on, where the partition's insertion delay, with its clock
# report, shapes the top's tree.
despina_fce_EXTRA = $(BUILD)/fce_link/fce_link.lef $(BUILD)/fce_link/fce_link_slow.lib
despina_fce_CLOCK_SCRIPTS = flow/despina_fce/larger_cells.tcl flow/despina_fce/clock_wires.tcl flow/despina_fce/clock_trunk.tcl flow/despina_fce/clock_spares.tcl flow/despina_fce/clock_balance.tcl \
  flow/despina_fce/clock_leaves.tcl flow/despina_fce/clock_reference.tcl \
  flow/despina_fce/clock_ports.tcl flow/despina_fce/registers.tcl flow/despina_fce/clock_sinks.tcl
despina_fce_ROUTE_SCRIPTS = flow/despina_fce/notch_tracks.tcl flow/despina_fce/route_margins.tcl flow/despina_fce/route_slew.tcl
fce_link_ECO_SCRIPT = flow/eco.tcl
despina_fce_ECO_SCRIPT = flow/despina_fce/eco.tcl
despina_fce_ECO_INPUTS = flow/eco_route.tcl flow/despina_fce/larger_cells.tcl flow/despina_fce/registers.tcl
despina_fce_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/fce_link/fce_link_$(corner).lib) $(BUILD)/fce_link/clock.rpt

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

# hand-off views of each level from its last stage: GDS, LEF, timing views at SS, TT and FF, netlist, extraction
# per corner and constraints by mode
HANDOFF ?= $(BUILD)/handoff/a0
.PHONY: handoff
handoff: handoff-fce_link handoff-despina_fce handoff-b0
handoff-%: %-gds
	for corner in SS TT FF; do \
	  LEVEL=$* LEVEL_DIR=$(BUILD)/$* DATABASE=$(BUILD)/$*/$($*_LAST_STAGE).odb SPEF=$(BUILD)/$*/$($*_LAST_STAGE).spef \
	    OUT=$(HANDOFF)/$* CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; done
	for mode in func shift; do for corner in SS TT FF; do \
	  LEVEL=$* LEVEL_DIR=$(BUILD)/$* DATABASE=$(BUILD)/$*/$($*_LAST_STAGE).odb SPEF=$(BUILD)/$*/$($*_LAST_STAGE).spef \
	    OUT=$(HANDOFF)/$* MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) flow/handoff.tcl || exit 1; done; done
	cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds

# revision B0 against A0 on every layer below M1, at both levels
.PHONY: layer-xor
layer-xor: fce_link-gds despina_fce-gds fce_link-b0-gds despina_fce-b0-gds
	status=0; for level in fce_link despina_fce; do \
	  $(PYTHON_EXE) scripts/layer_xor.py --threads 4 $(BUILD)/$$level/final.gds $(B0_BUILD)/$$level/final.gds \
	    > $(BUILD)/layer_xor_$$level.txt || status=1; tail -n 4 $(BUILD)/layer_xor_$$level.txt; done; exit $$status

# the layer comparison of revision B0 against A0 must fail on a gate shape added to the partition
.PHONY: layer-xor-case
layer-xor-case: fce_link-gds
	mkdir -p $(BUILD)/cases
	$(PYTHON_EXE) tests/cases/layer_xor_added_gate.py $(BUILD)/fce_link/final.gds $(BUILD)/cases/fce_link_added_gate.gds
	$(PYTHON_EXE) scripts/layer_xor.py $(BUILD)/fce_link/final.gds $(BUILD)/cases/fce_link_added_gate.gds \
	  > $(BUILD)/cases/layer_xor.txt; test $$? -eq 1
	grep "^FAIL 7/0 gate: 1 difference" $(BUILD)/cases/layer_xor.txt

# equivalence proofs of the partition's surviving mutants, and the bad input on which the proof must fail
.PHONY: mutant-proofs mutant-proofs-case
mutant-proofs:
	scripts/prove_mutants.sh
mutant-proofs-case:
	scripts/prove_mutants.sh --case

# the checks that run on every landing
ci:
	scripts/ci.sh

# small pictures of the placed levels for runs/ and the README
pictures:
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/fce_link/detail.odb RESOLUTION=0.4 PICTURE=$(CURDIR)/runs/fce_link_placed.png \
	  openroad -no_splash -gui -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/despina_fce/detail.odb RESOLUTION=1.5 PICTURE=$(CURDIR)/runs/despina_fce_placed.png \
	  openroad -no_splash -gui -exit flow/picture.tcl

# the same of the routed levels, from their last stage
routed-pictures:
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb RESOLUTION=0.4 PICTURE=$(CURDIR)/runs/fce_link_routed.png \
	  openroad -no_splash -gui -exit flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).odb RESOLUTION=1.5 PICTURE=$(CURDIR)/runs/despina_fce_routed.png \
	  openroad -no_splash -gui -exit flow/picture_routed.tcl

# project checks on the routed levels
.PHONY: checks scan-flush scan-flush-b0 scan-flush-cases xprop xprop-b0 xprop-cases check-resets check-resets-case clock-report
checks: scan-flush xprop check-resets clock-report

scan-flush: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	python3 scripts/scan_flush.py $(BUILD)/fce_link/$(fce_link_LAST_STAGE).v --build $(BUILD)/scan
	python3 scripts/scan_flush.py $(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).v --partition $(BUILD)/fce_link/$(fce_link_LAST_STAGE).v --build $(BUILD)/scan

# revision B0, from each level's B0 stage
scan-flush-b0: fce_link-b0 despina_fce-b0
	python3 scripts/scan_flush.py $(B0_BUILD)/fce_link/eco.v --build $(B0_BUILD)/scan
	python3 scripts/scan_flush.py $(B0_BUILD)/despina_fce/eco.v --partition $(B0_BUILD)/fce_link/eco.v --build $(B0_BUILD)/scan

# the flush must name a chain whose end was swapped with another's, and one whose scan enable was cut
scan-flush-cases: fce_link-$(fce_link_LAST_STAGE)
	python3 tests/cases/scan_break.py --mode swap $(BUILD)/fce_link/$(fce_link_LAST_STAGE).v $(BUILD)/scan/fce_link_swap.v --build $(BUILD)/scan
	python3 scripts/scan_flush.py $(BUILD)/scan/fce_link_swap.v --build $(BUILD)/scan > $(BUILD)/scan/fce_link_swap.txt; test $$? -eq 1
	grep -E "^chain  3 .* MISS  ends at scan_out\[5\]" $(BUILD)/scan/fce_link_swap.txt
	python3 tests/cases/scan_break.py --mode enable $(BUILD)/fce_link/$(fce_link_LAST_STAGE).v $(BUILD)/scan/fce_link_enable.v --build $(BUILD)/scan
	python3 scripts/scan_flush.py $(BUILD)/scan/fce_link_enable.v --build $(BUILD)/scan > $(BUILD)/scan/fce_link_enable.txt; test $$? -eq 1
	grep -E "^chain  3 .* MISS .*bits wrong" $(BUILD)/scan/fce_link_enable.txt

xprop:
	scripts/xprop_sim.sh

xprop-b0: b0-rtl
	scripts/xprop_sim.sh --rtl $(B0_DIR)/rtl --build $(B0_DIR)/xprop

# the four-state run must see the unknown valid of a link whose enable register has lost its reset
xprop-cases:
	mkdir -p $(BUILD)
	scripts/xprop_sim.sh --build $(BUILD)/xprop_case --replace rtl/link_config.v tests/cases/link_config_enable_unreset.v > $(BUILD)/xprop_case.txt; test $$? -eq 1
	grep "^XPROP X link_valid of u_link1" $(BUILD)/xprop_case.txt

check-resets: despina_fce-synth
	NETLIST=$(BUILD)/despina_fce/synth.v sta -no_splash -exit scripts/check_reset_paths.tcl

# the reset check must fail on the wiring in which synchronizer outputs reached logic directly
check-resets-case:
	$(MAKE) BUILD=$(BUILD)/reset_case despina_fce_RTL="$(filter-out rtl/top_resets.v,$(despina_fce_RTL)) tests/cases/top_resets_unretimed.v" despina_fce-synth
	! NETLIST=$(BUILD)/reset_case/despina_fce/synth.v sta -no_splash -exit scripts/check_reset_paths.tcl

clock-report: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	LEVEL=fce_link DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb SPEF=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).spef REPORT=$(BUILD)/fce_link/clock.rpt \
	  $(OPENROAD) scripts/clock_report.tcl
	LEVEL=despina_fce DATABASE=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).odb SPEF=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).spef \
	  PARTITION_REPORT=$(BUILD)/fce_link/clock.rpt REPORT=$(BUILD)/despina_fce/clock.rpt $(OPENROAD) scripts/clock_report.tcl

# both revisions of every level from a clean checkout to GDS, the sign-off of each and the project's own checks,
# the builds and checks that don't depend on each other side by side; hours, outside CI
.PHONY: signoff
signoff:
	FCE_LINK_LAST_STAGE=$(fce_link_LAST_STAGE) RELEASE=$(RELEASE) scripts/signoff.sh

# the project's layout targets on the routed databases, and flat timing of the top with all eight partitions
.PHONY: layout-checks layout-checks-b0 layout-checks-cases flat-timing flat-timing-b0 flat-timing-cases
layout-checks: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	LEVEL=fce_link DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb $(OPENROAD) scripts/check_layout.tcl
	LEVEL=despina_fce DATABASE=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).odb $(OPENROAD) scripts/check_layout.tcl

layout-checks-b0: fce_link-b0 despina_fce-b0
	BUILD=$(B0_BUILD) LEVEL=fce_link DATABASE=$(B0_BUILD)/fce_link/eco.odb $(OPENROAD) scripts/check_layout.tcl
	BUILD=$(B0_BUILD) LEVEL=despina_fce DATABASE=$(B0_BUILD)/despina_fce/eco.odb $(OPENROAD) scripts/check_layout.tcl

# each must fail: SLVT cells over their share, a wire above the top layer, a wide channel, a spare cluster removed,
# spare gates short of the share, logic removed below the utilization target
layout-checks-cases: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	mkdir -p $(BUILD)/cases
	DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/slvt.odb $(OPENROAD) tests/cases/layout_slvt_share.tcl
	LEVEL=fce_link DATABASE=$(BUILD)/cases/slvt.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/slvt.txt; test $$? -eq 1
	grep "^MISS *SLVT" $(BUILD)/cases/slvt.txt
	LEVEL=despina_fce DATABASE=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/stray.odb $(OPENROAD) tests/cases/layout_stray_wires.tcl
	LEVEL=despina_fce DATABASE=$(BUILD)/cases/stray.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/stray.txt; test $$? -eq 1
	grep "^MISS" $(BUILD)/cases/stray.txt
	LEVEL=despina_fce DATABASE=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/channel.odb $(OPENROAD) tests/cases/layout_wide_channel.tcl
	LEVEL=despina_fce DATABASE=$(BUILD)/cases/channel.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/channel.txt; test $$? -eq 1
	grep "^MISS *channel" $(BUILD)/cases/channel.txt
	DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/spare.odb $(OPENROAD) tests/cases/layout_spare_removed.tcl
	LEVEL=fce_link DATABASE=$(BUILD)/cases/spare.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/spare.txt; test $$? -eq 1
	grep "^MISS *spare reach" $(BUILD)/cases/spare.txt
	DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/spare_short.odb $(OPENROAD) tests/cases/layout_spare_short.tcl
	LEVEL=fce_link DATABASE=$(BUILD)/cases/spare_short.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/spare_short.txt; test $$? -eq 1
	grep "^MISS *spare area" $(BUILD)/cases/spare_short.txt
	DATABASE=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).odb OUTPUT=$(BUILD)/cases/utilization.odb $(OPENROAD) tests/cases/layout_low_utilization.tcl
	LEVEL=fce_link DATABASE=$(BUILD)/cases/utilization.odb $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/cases/utilization.txt; test $$? -eq 1
	grep "^MISS *utilization" $(BUILD)/cases/utilization.txt

# flat timing reads the flow's extraction of each level's last stage, or with FLAT_FROM=signoff the netlists and
# per-corner extractions of the last sign-off runs, each revision its own
SIGNOFF_OUT ?= $(BUILD)/signoff
ifeq ($(FLAT_FROM),signoff)
FLAT = TOP_NETLIST=$(SIGNOFF_OUT)/despina_fce/layout/final.v LINK_NETLIST=$(SIGNOFF_OUT)/fce_link/layout/final.v \
  TOP_SPEF_SS=$(SIGNOFF_OUT)/despina_fce/parasitics/SS.spef LINK_SPEF_SS=$(SIGNOFF_OUT)/fce_link/parasitics/SS.spef \
  TOP_SPEF_FF=$(SIGNOFF_OUT)/despina_fce/parasitics/FF.spef LINK_SPEF_FF=$(SIGNOFF_OUT)/fce_link/parasitics/FF.spef
FLAT_B0 = TOP_NETLIST=$(SIGNOFF_OUT)/despina_fce_b0/layout/final.v LINK_NETLIST=$(SIGNOFF_OUT)/fce_link_b0/layout/final.v \
  TOP_SPEF_SS=$(SIGNOFF_OUT)/despina_fce_b0/parasitics/SS.spef LINK_SPEF_SS=$(SIGNOFF_OUT)/fce_link_b0/parasitics/SS.spef \
  TOP_SPEF_FF=$(SIGNOFF_OUT)/despina_fce_b0/parasitics/FF.spef LINK_SPEF_FF=$(SIGNOFF_OUT)/fce_link_b0/parasitics/FF.spef
else
FLAT = TOP_NETLIST=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).v LINK_NETLIST=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).v \
  TOP_SPEF_SS=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).spef LINK_SPEF_SS=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).spef \
  TOP_SPEF_FF=$(BUILD)/despina_fce/$(despina_fce_LAST_STAGE).spef LINK_SPEF_FF=$(BUILD)/fce_link/$(fce_link_LAST_STAGE).spef
FLAT_B0 = TOP_NETLIST=$(B0_BUILD)/despina_fce/eco.v LINK_NETLIST=$(B0_BUILD)/fce_link/eco.v \
  TOP_SPEF_SS=$(B0_BUILD)/despina_fce/eco.spef LINK_SPEF_SS=$(B0_BUILD)/fce_link/eco.spef \
  TOP_SPEF_FF=$(B0_BUILD)/despina_fce/eco.spef LINK_SPEF_FF=$(B0_BUILD)/fce_link/eco.spef
endif
flat-timing: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	status=0; for run in func-SS shift-SS func-FF shift-FF; do \
	  MODE=$${run%-*} CORNER=$${run#*-} $(FLAT) sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(BUILD)/flat_$$run.txt 2>&1 || status=1; tail -n 12 $(BUILD)/flat_$$run.txt; done; exit $$status

flat-timing-b0: fce_link-b0 despina_fce-b0
	status=0; for run in func-SS shift-SS func-FF shift-FF; do \
	  MODE=$${run%-*} CORNER=$${run#*-} $(FLAT_B0) sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(B0_BUILD)/flat_$$run.txt 2>&1 || status=1; tail -n 12 $(B0_BUILD)/flat_$$run.txt; done; exit $$status

# a partition SPEF cut short must fail, not pass on the nets that remain
flat-timing-cases: fce_link-$(fce_link_LAST_STAGE) despina_fce-$(despina_fce_LAST_STAGE)
	mkdir -p $(BUILD)/cases
	tclsh tests/cases/flat_spef_truncated.tcl $(BUILD)/fce_link/$(fce_link_LAST_STAGE).spef $(BUILD)/cases/link_truncated.spef
	MODE=func CORNER=SS $(FLAT) LINK_SPEF_SS=$(BUILD)/cases/link_truncated.spef sta -no_splash -exit scripts/flat_timing.tcl \
	  > $(BUILD)/cases/flat_truncated.txt 2>&1; test $$? -eq 1
	grep "^FAIL .*without parasitics" $(BUILD)/cases/flat_truncated.txt

include flow/b0.mk
include flow/eco_b0.mk
