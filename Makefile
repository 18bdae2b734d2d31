# Pastelle-SA flow from RTL to GDS and timing views; a stage reruns only when
# the sha256 of its inputs changes.

include flow/grades.mk

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views

include tools/tools.mk

SOURCES := $(call json_field,$(DESIGN_FILE)," ".join(d["files"]))
PLATFORM := flow/platform.tcl
FUNC_SDC := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
SETTINGS_FILES := $(sort flow/settings.tcl $(if $(LP_BASED),lp/settings.tcl) $(SETTINGS))
LIBRARY := flow/load.tcl flow/constraints.tcl flow/checks.tcl flow/save.tcl flow/extract.tcl $(SETTINGS_FILES) $(PLATFORM)

export FLOW_SETTINGS := $(SETTINGS)
export DESIGN_TOP := $(TOP)

.PHONY: synth floorplan place cts route final views ci-flow outline clean force
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/5_place.odb runs/$(DESIGN)_place.png
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/final.gds runs/$(DESIGN)_final.png
views: $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef
ci-flow: place
	@grep -E '^(worst slack|tns max|Design area)' $(LOGS)/5_place.log

# Stamps hold the sha256 of a stage's inputs and change only with them
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo 'clk $(CLK_PERIOD_PS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage fails where a constraint named nothing or was dropped
define unmatched
	@if grep -E '$(2)' $(1); then echo "constraints that match nothing, see $(1)"; exit 1; fi
endef

# Synthesis
$(BUILD)/stamps/synth: force
	$(call stamp,$(SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(PLATFORM) tools/tools.mk,$(SYNTH_VERSION) $(SOURCES))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(LOGS)
	SYNTH_PLATFORM=$(PLATFORM) SYNTH_DIR=$(BUILD) SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES="$(SOURCES)" \
	  $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	$(call unmatched,$(LOGS)/1_synth.log,$(SYNTH_UNMATCHED))
	@grep -E '$(SYNTH_RELAXED)' $(LOGS)/1_synth.log || true

# Layout stages: STAGE_INPUT is the previous stage's database; the corners
# and a mode's constraints other than func.sdc are the optional fourth and
# fifth arguments.
define layout_stage
$(BUILD)/stamps/$(1): $(2) force
	$$(call stamp,$(2) $(3) $(LIBRARY) $(FUNC_SDC) $(5) tools/tools.mk,$$(PNR_VERSION) $(4))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SDC=$(or $(5),constraints/func.sdc) STAGE_CORNERS="$(or $(4),slow)" \
	  $$(PNR_RUN) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	$$(call unmatched,$(LOGS)/$(1).log,$$(PNR_UNMATCHED))
endef

# The release's layout stages. Revision eco1 makes its 8_final.odb by the ECO
# stages of eco/eco.mk, from the release's routed database. Revision lp is
# laid out anew by the release's stages, with spare cells placed after global
# placement and a power recovery step on the routed block (lp/lp.mk), and
# revision compact by lp's stages with its own memory placement.
ifneq ($(REVISION),eco1)
$(eval $(call layout_stage,2_floorplan,$(BUILD)/synth.v,flow/floorplan.tcl flow/memories.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(if $(filter compact,$(REVISION)),compact/macros.tcl)))
$(eval $(call layout_stage,3_scan,$(BUILD)/2_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,4_global_place,$(BUILD)/3_scan.odb,flow/global_place.tcl))
ifneq ($(LP_BASED),)
$(eval $(call layout_stage,4_spares,$(BUILD)/4_global_place.odb,lp/spares.tcl))
$(eval $(call layout_stage,5_place,$(BUILD)/4_spares.odb,flow/place.tcl))
else
$(eval $(call layout_stage,5_place,$(BUILD)/4_global_place.odb,flow/place.tcl))
endif
$(eval $(call layout_stage,6_cts,$(BUILD)/5_place.odb,flow/cts.tcl flow/scan_stitch.tcl scripts/clock_report.tcl,slow fast))
$(eval $(call layout_stage,7_route,$(BUILD)/6_cts.odb,flow/route.tcl scripts/clock_report.tcl,slow fast))
ifneq ($(LP_BASED),)
$(eval $(call layout_stage,7_recover,$(BUILD)/7_route.odb,lp/recover.tcl,slow fast))
$(eval $(call layout_stage,7_eco_shift,$(BUILD)/7_recover.odb,flow/eco.tcl,slow fast,constraints/shift.sdc))
$(eval $(call layout_stage,7_eco,$(BUILD)/7_eco_shift.odb,flow/eco.tcl,slow fast))
$(eval $(call layout_stage,8_final,$(BUILD)/7_eco.odb,flow/final.tcl scripts/clock_report.tcl,slow fast))
else ifeq ($(GRADE),1067)
$(eval $(call layout_stage,7_eco_shift,$(BUILD)/7_route.odb,flow/eco.tcl,slow fast,constraints/shift.sdc))
$(eval $(call layout_stage,7_eco,$(BUILD)/7_eco_shift.odb,flow/eco.tcl,slow fast))
$(eval $(call layout_stage,8_final,$(BUILD)/7_eco.odb,flow/final.tcl scripts/clock_report.tcl,slow fast))
else
# 1.2 GHz: the Vt and sizing plan on the routed block comes before the
# scan-shift ECO, so that shift-mode hold repair sees the final cells; the
# functional ECO repairs setup below its margin, a hold-only shift pass
# follows it, and the final stage reports both modes at SS and FF.
$(eval $(call layout_stage,7_vt,$(BUILD)/7_route.odb,flow/vt_plan.tcl,slow fast))
$(eval $(call layout_stage,7_eco_shift,$(BUILD)/7_vt.odb,flow/eco.tcl,slow fast,constraints/shift.sdc))
$(eval $(call layout_stage,7_eco,$(BUILD)/7_eco_shift.odb,flow/eco.tcl,slow fast))
$(eval $(call layout_stage,7_eco_shift_hold,$(BUILD)/7_eco.odb,flow/eco.tcl,slow fast,constraints/shift.sdc))
$(eval $(call layout_stage,8_final,$(BUILD)/7_eco_shift_hold.odb,flow/final.tcl scripts/clock_report.tcl,slow fast))

endif
endif

# Final timing of both modes at SS and FF: the 1.2 GHz grade and revision eco1
ifneq ($(GRADE)$(REVISION),1067)
final: $(BUILD)/8_final_modes.txt

$(BUILD)/8_final_modes.txt: $(BUILD)/8_final.odb flow/mode_report.tcl constraints/shift.sdc
	@for mode in func shift; do \
	  STAGE_INPUT=$(BUILD)/8_final.odb STAGE_OUTPUT=$(BUILD)/8_final_$$mode STAGE_SDC=constraints/$$mode.sdc STAGE_CORNERS="slow fast" \
	    $(PNR_RUN) flow/mode_report.tcl > $(LOGS)/8_final_$$mode.log 2>&1 || { tail -20 $(LOGS)/8_final_$$mode.log; exit 1; }; \
	  grep '^MODE' $(LOGS)/8_final_$$mode.log; \
	done > $@.new
	@test $$(grep -c '^MODE' $@.new) -eq 4 || { cat $@.new; echo "final mode report: expected four lines"; exit 1; }
	@mv $@.new $@
	@cat $@
endif

# GDS: the routed DEF with the cells' layouts. The memories have none and
# stay empty cells.
GDS_CELLS = $(shell STAGE_LIST=cell_gds $(LIST_SETTING))
GDS_LEFS = $(shell STAGE_LIST=lefs $(LIST_SETTING))
LIST_SETTING = tclsh flow/list.tcl

$(BUILD)/stamps/gds: $(BUILD)/8_final.odb force
	$(call stamp,$(BUILD)/8_final.odb scripts/gds_merge.py flow/list.tcl $(PLATFORM),$(GDS_CELLS))

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	klayout -zz -r scripts/gds_merge.py -rd design=$(BUILD)/final.def -rd top=$(TOP) \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd allow_empty='fake.*' -rd out=$@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Picture of the routed block
runs/$(DESIGN)_final.png: $(BUILD)/8_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_FILE=$(BUILD)/final.png PICTURE_WIDTH=900 \
	  PICTURE_MARK=$(PICTURE_MARK) PICTURE_MARK_DRAW=$(BUILD)/final_marks.txt \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	$(call IMAGE_SHRINK,$(BUILD)/final.png,$@,$(if $(PICTURE_MARK),$(BUILD)/final_marks.txt))

# Views: one session a corner, from constraints without set_driving_cell,
# whose cell would be counted into every arc of the model.
view_corner = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

$(VIEWS)/sdc/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	grep -v '^set_driving_cell' constraints/common.sdc > $(@D)/common.sdc

$(BUILD)/stamps/views_%: $(BUILD)/8_final.odb force
	$(call stamp,$(BUILD)/8_final.odb constraints/func.sdc constraints/common.sdc flow/views.tcl $(LIBRARY) tools/tools.mk,$(PNR_VERSION) $*)

# Kept after the run, since make would drop a stamp that only a pattern names
.SECONDARY: $(foreach corner,ss tt ff,$(BUILD)/stamps/views_$(corner))

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/stamps/views_% | $(VIEWS)/sdc/func.sdc
	STAGE_INPUT=$(BUILD)/8_final.odb STAGE_OUTPUT=$@ STAGE_SDC=$(VIEWS)/sdc/func.sdc STAGE_CORNERS=$(call view_corner,$*) \
	  $(if $(filter ss,$*),VIEW_LEF=$(VIEWS)/$(DESIGN).lef) \
	  $(PNR_RUN) flow/views.tcl > $(LOGS)/9_views_$*.log 2>&1 || { tail -20 $(LOGS)/9_views_$*.log; exit 1; }
	$(call unmatched,$(LOGS)/9_views_$*.log,$(PNR_UNMATCHED))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_ss.lib

# Picture of the placed block
runs/$(DESIGN)_place.png: $(BUILD)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_FILE=$(BUILD)/5_place.png PICTURE_WIDTH=900 \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	$(call IMAGE_SHRINK,$(BUILD)/5_place.png,$@)

outline: $(BUILD)/synth.v
	STAGE_INPUT=$< $(PNR_RUN) flow/outline.tcl | grep -E '^(cells|utilization|[a-z_]+_um2?) '

clean:
	rm -rf $(BUILD)

include tools/equiv.mk
include flow/pair/pair.mk
include flow/handoff.mk
include checks/checks.mk
include eco/eco.mk
include lp/lp.mk
include compact/compact.mk
include tests/pair_bench/pair_bench.mk
include tests/block_bench/block_bench.mk
