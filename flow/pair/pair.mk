# Pastelle-SA pair: two abutted instances of the hardened block with the
# north channel and the chip grid, and flat timing across the shared edge

# PAIR, PAIR_TOP, PAIR_DESIGN_FILE and PAIR_SETTINGS follow the grade
# (flow/grades.mk), and so does the block below it: its build folder, views
# and power.
PAIR_BUILD := build/$(PAIR)
PAIR_LOGS := $(PAIR_BUILD)/logs
BLOCK_BUILD := build/$(DESIGN)
BLOCK_VIEWS := $(BLOCK_BUILD)/views
PAIR_SOURCES := $(call json_field,$(PAIR_DESIGN_FILE)," ".join(d["files"]))
PAIR_FUNC_SDC := constraints/pair_func.sdc constraints/pair_common.sdc /opt/signoff/sdc.tcl
PAIR_LIBRARY := flow/pair/load.tcl flow/pair/bumps.tcl $(sort flow/pair/settings.tcl $(PAIR_SETTINGS)) flow/platform.tcl flow/save.tcl flow/extract.tcl flow/checks.tcl

# The block's views at three corners, and an abstract of the block that is
# open above its north pins, where the pair's wires reach them. The block's
# files enter the stamps only, never as prerequisites, so that no pair target
# starts the block's own flow.
PAIR_BLOCK_LIBS := $(foreach corner,ss tt ff,$(BLOCK_VIEWS)/$(DESIGN)_$(corner).lib)
PAIR_BLOCK_LEF := $(PAIR_BUILD)/block/$(TOP).lef
PAIR_ENV = FLOW_SETTINGS=$(PAIR_SETTINGS) DESIGN_TOP=$(PAIR_TOP) BLOCK_NAME=$(DESIGN) BLOCK_VIEWS=$(BLOCK_VIEWS) BLOCK_LEF=$(PAIR_BLOCK_LEF)

.PHONY: pair pair-abstract pair-synth pair-floorplan pair-route pair-final flat-timing flat-timing-bad

pair-abstract: $(PAIR_BLOCK_LEF)
pair-synth: $(PAIR_BUILD)/synth.v
pair-floorplan: $(PAIR_BUILD)/2_floorplan.odb
pair-route: $(PAIR_BUILD)/3_route.odb
pair-final: $(PAIR_BUILD)/4_final.odb
pair: $(PAIR_BUILD)/final.gds runs/$(PAIR)_final.png

$(PAIR_BUILD)/stamps/block: force
	$(call stamp,$(BLOCK_BUILD)/8_final.odb flow/pair/block_abstract.tcl $(SETTINGS_FILES) tools/tools.mk,$(PNR_VERSION))

$(PAIR_BLOCK_LEF): $(PAIR_BUILD)/stamps/block
	@mkdir -p $(@D) $(PAIR_LOGS)
	STAGE_INPUT=$(BLOCK_BUILD)/8_final.odb STAGE_OUTPUT=$@ \
	  $(PNR_RUN) flow/pair/block_abstract.tcl > $(PAIR_LOGS)/0_block_abstract.log 2>&1 || { tail -20 $(PAIR_LOGS)/0_block_abstract.log; exit 1; }

# Synthesis: the pair's own cells around the block, which stays an instance
$(PAIR_BUILD)/stamps/synth: $(PAIR_BLOCK_LEF) force
	$(call stamp,$(PAIR_SOURCES) $(PAIR_SYNTH_SCRIPT) $(PAIR_FUNC_SDC) $(BLOCK_VIEWS)/$(DESIGN)_ss.lib $(PAIR_BLOCK_LEF) flow/platform.tcl tools/tools.mk,$(SYNTH_VERSION))

$(PAIR_BUILD)/synth.v: $(PAIR_BUILD)/stamps/synth
	@mkdir -p $(PAIR_LOGS)
	SYNTH_PLATFORM=flow/platform.tcl DESIGN_TOP=$(PAIR_TOP) SYNTH_DIR=$(PAIR_BUILD) SYNTH_SDC=constraints/pair_func.sdc SYNTH_SOURCES="$(PAIR_SOURCES)" \
	  SYNTH_BLOCK_LIB=$(BLOCK_VIEWS)/$(DESIGN)_ss.lib SYNTH_BLOCK_LEF=$(PAIR_BLOCK_LEF) \
	  $(PAIR_SYNTH_RUN) > $(PAIR_LOGS)/1_synth.log 2>&1 || { tail -20 $(PAIR_LOGS)/1_synth.log; exit 1; }
	$(call unmatched,$(PAIR_LOGS)/1_synth.log,$(SYNTH_UNMATCHED))

# Layout stages: the stage scripts, the previous stage's database and the corners
define pair_stage
$(PAIR_BUILD)/stamps/$(1): $(2) force
	$$(call stamp,$(2) $(3) $(PAIR_LIBRARY) $(PAIR_FUNC_SDC) $(PAIR_BLOCK_LIBS) $(PAIR_BLOCK_LEF) tools/tools.mk,$$(PNR_VERSION) $(4))

$(PAIR_BUILD)/$(1).odb: $(PAIR_BUILD)/stamps/$(1)
	@mkdir -p $(PAIR_LOGS)
	$(PAIR_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SDC=constraints/pair_func.sdc STAGE_CORNERS="$(4)" \
	  $$(PNR_RUN) $(firstword $(3)) > $(PAIR_LOGS)/$(1).log 2>&1 || { tail -30 $(PAIR_LOGS)/$(1).log; exit 1; }
	$$(call unmatched,$(PAIR_LOGS)/$(1).log,$$(PNR_UNMATCHED))
endef

$(eval $(call pair_stage,2_floorplan,$(PAIR_BUILD)/synth.v,flow/pair/floorplan.tcl flow/pair/pdn.tcl,slow))
$(eval $(call pair_stage,3_route,$(PAIR_BUILD)/2_floorplan.odb,flow/pair/route.tcl,slow fast))
$(eval $(call pair_stage,4_final,$(PAIR_BUILD)/3_route.odb,flow/pair/final.tcl,slow fast typical))

# GDS: the routed DEF with the cells' layouts and the block's own GDS
$(PAIR_BUILD)/stamps/gds: $(PAIR_BUILD)/4_final.odb force
	$(call stamp,$(PAIR_BUILD)/final.def $(BLOCK_BUILD)/final.gds scripts/gds_merge.py,)

PAIR_GDS_LEFS = $(abspath $(shell $(PAIR_ENV) STAGE_LIST=lefs tclsh flow/pair/list.tcl))
PAIR_GDS_CELLS = $(shell $(PAIR_ENV) STAGE_LIST=cell_gds tclsh flow/pair/list.tcl) $(BLOCK_BUILD)/final.gds

$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/stamps/gds
	klayout -zz -r scripts/gds_merge.py -rd design=$(PAIR_BUILD)/final.def -rd top=$(PAIR_TOP) \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(PAIR_GDS_LEFS)" \
	  -rd cells="$(PAIR_GDS_CELLS)" -rd allow_empty='fake.*' -rd out=$@ > $(PAIR_LOGS)/gds.log 2>&1 || { tail -20 $(PAIR_LOGS)/gds.log; exit 1; }

runs/$(PAIR)_final.png: $(PAIR_BUILD)/4_final.odb flow/picture.tcl
	$(PAIR_ENV) PICTURE_DEF=$(PAIR_BUILD)/final.def PICTURE_FILE=$(PAIR_BUILD)/final.png PICTURE_WIDTH=900 \
	  $(VIEWER_RUN) flow/picture.tcl > $(PAIR_LOGS)/picture_final.log 2>&1 || { tail -20 $(PAIR_LOGS)/picture_final.log; exit 1; }
	$(call IMAGE_SHRINK,$(PAIR_BUILD)/final.png,$@)

# Flat timing across the shared edge: both routed blocks with their own
# parasitics under the pair's netlist, as built and with 30 ps of skew between
# the instances. The bad run moves u_east's clocks by 120 ps, beyond the hold
# slack that the edge has as built, and must fail.
FLAT_OUT := $(PAIR_BUILD)/flat
FLAT_BLOCK_FILES := $(BLOCK_BUILD)/final.v $(BLOCK_VIEWS)/$(DESIGN)_ss.spef $(BLOCK_VIEWS)/$(DESIGN)_ff.spef
FLAT_RUN = $(PAIR_ENV) FLAT_OUT=$(FLAT_OUT) FLAT_PAIR_NETLIST=$(PAIR_BUILD)/final.v FLAT_PAIR_SPEF=$(PAIR_BUILD)/4_final.spef \
  FLAT_BLOCK_NETLIST=$(BLOCK_BUILD)/final.v FLAT_BLOCK_SPEF_SS=$(BLOCK_VIEWS)/$(DESIGN)_ss.spef \
  FLAT_BLOCK_SPEF_FF=$(BLOCK_VIEWS)/$(DESIGN)_ff.spef $(PNR_RUN) checks/flat_timing.tcl

flat-timing: $(PAIR_BUILD)/4_final.odb
	@mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_BLOCK_FILES); do test -s $$file || { echo "FLAT TIMING FAIL: $$file is missing"; exit 1; }; done
	FLAT_SKEW=30 FLAT_TAG=skew30 $(FLAT_RUN) > $(FLAT_OUT)/flat_timing.log 2>&1; \
	  status=$$?; grep -E '^(clock|edge|ports|FLAT)|Error' $(FLAT_OUT)/flat_timing.log; test $$status -eq 0

flat-timing-bad: $(PAIR_BUILD)/4_final.odb
	@mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_BLOCK_FILES); do test -s $$file || { echo "FLAT TIMING FAIL: $$file is missing"; exit 1; }; done
	@if FLAT_SKEW=120 FLAT_TAG=skew120 $(FLAT_RUN) > $(FLAT_OUT)/flat_timing_bad.log 2>&1; then \
	  echo "flat timing passed with 120 ps of skew between the instances"; exit 1; fi
	@grep -E '^(edge|FLAT)' $(FLAT_OUT)/flat_timing_bad.log
	@grep -q 'FLAT TIMING FAIL' $(FLAT_OUT)/flat_timing_bad.log
	@echo "flat timing check: fails with 120 ps of skew between the instances"
