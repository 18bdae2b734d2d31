# Pastelle-SA flow from RTL through placement; a stage reruns only when the
# sha256 of its inputs changes.

DESIGN := pastelle_sa
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

include tools/tools.mk

SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
SETTINGS := flow/settings.tcl
PLATFORM := flow/platform.tcl
FUNC_SDC := constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
LIBRARY := flow/load.tcl flow/constraints.tcl flow/checks.tcl flow/save.tcl $(SETTINGS) $(PLATFORM)

export FLOW_SETTINGS := $(SETTINGS)
export DESIGN_TOP := $(DESIGN)

.PHONY: synth floorplan place ci-flow outline clean force
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/5_place.odb runs/$(DESIGN)_place.png
ci-flow: place
	@grep -E '^(worst slack|tns max|Design area)' $(LOGS)/5_place.log

# Stamps hold the sha256 of a stage's inputs and change only with them
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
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

# Layout stages: STAGE_INPUT is the previous stage's database
define layout_stage
$(BUILD)/stamps/$(1): $(2) force
	$$(call stamp,$(2) $(3) $(LIBRARY) $(FUNC_SDC) tools/tools.mk,$$(PNR_VERSION))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SDC=constraints/func.sdc \
	  $$(PNR_RUN) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	$$(call unmatched,$(LOGS)/$(1).log,$$(PNR_UNMATCHED))
endef

$(eval $(call layout_stage,2_floorplan,$(BUILD)/synth.v,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call layout_stage,3_scan,$(BUILD)/2_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,4_global_place,$(BUILD)/3_scan.odb,flow/global_place.tcl))
$(eval $(call layout_stage,5_place,$(BUILD)/4_global_place.odb,flow/place.tcl flow/scan_stitch.tcl))

# Picture of the placed block
runs/$(DESIGN)_place.png: $(BUILD)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_FILE=$(BUILD)/5_place.png PICTURE_WIDTH=900 \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	$(call IMAGE_SHRINK,$(BUILD)/5_place.png,$@)

outline: $(BUILD)/synth.v
	STAGE_INPUT=$< $(PNR_RUN) flow/outline.tcl | grep -E '^(cells|[a-z_]+_um2?) '

clean:
	rm -rf $(BUILD)
