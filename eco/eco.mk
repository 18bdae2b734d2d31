# Revision eco1: the parameter preload fix of release 1.2 as a functional ECO
# on the routed database of each grade's release. rtl/ stays release 1.1's;
# the eco1 levels read a copy with eco/preload.patch applied.

ECO_RTL_DIR := build/eco1
ECO_RTL := $(ECO_RTL_DIR)/rtl
ECO_RTL_PATCHES := eco/preload.patch

.PHONY: eco1-rtl
eco1-rtl: $(ECO_RTL)/patched

# The copy is made anew whenever rtl/ or a patch changes
$(ECO_RTL)/patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	for patch in $(ECO_RTL_PATCHES); do patch -s -p1 -d $(ECO_RTL_DIR) < $$patch || exit 1; done
	@! ls $(ECO_RTL)/*.orig $(ECO_RTL)/*.rej 2>/dev/null | grep . || { echo "eco1-rtl: a patch did not apply cleanly"; exit 1; }
	sha256sum $(ECO_RTL)/*.sv > $@

$(filter $(ECO_RTL)/%,$(SOURCES) $(PAIR_RTL_FILES)): $(ECO_RTL)/patched

# Synthesis of the block and the pair stamps the copy, so it must stand first
ifeq ($(REVISION),eco1)
$(BUILD)/stamps/synth $(PAIR_BUILD)/stamps/synth: $(ECO_RTL)/patched
endif

# ECO stages, on the routed and filled database of the grade's release
ifeq ($(REVISION),eco1)
RELEASE_BUILD := build/$(RELEASE_DESIGN)
ECO_PATCH_FILE := $(BUILD)/eco1_patch.tcl
ECO_DIFF_WORK := $(BUILD)/eco1_diff
ECO_LIBERTY = $(shell STAGE_LIST=slow_libs $(LIST_SETTING))

export ECO_PATCH := $(ECO_PATCH_FILE)

.PHONY: eco1-start
eco1-start:
	$(MAKE) --no-print-directory REVISION= final

$(RELEASE_BUILD)/8_final.odb $(RELEASE_BUILD)/final.v $(RELEASE_BUILD)/synth.v: eco1-start

# The patch: compare points of the release's and the eco1 netlist, and the
# cones that differ, against the routed netlist of the release
$(BUILD)/stamps/eco1_patch: $(RELEASE_BUILD)/synth.v $(BUILD)/synth.v $(RELEASE_BUILD)/final.v force
	$(call stamp,$(RELEASE_BUILD)/synth.v $(BUILD)/synth.v $(RELEASE_BUILD)/final.v eco/netlist_diff.py flow/list.tcl $(PLATFORM),$(ECO_LIBERTY))

$(ECO_PATCH_FILE): $(BUILD)/stamps/eco1_patch
	@mkdir -p $(LOGS)
	$(PIN) python3 eco/netlist_diff.py --old $(RELEASE_BUILD)/synth.v --new $(BUILD)/synth.v --routed $(RELEASE_BUILD)/final.v \
	  --lef "$(GDS_LEFS)" --liberty "$(ECO_LIBERTY)" --work $(ECO_DIFF_WORK) --jobs $(THREADS) --out $@.new > $(LOGS)/eco1_patch.log 2>&1 || \
	  { tail -20 $(LOGS)/eco1_patch.log; exit 1; }
	@mv $@.new $@
	@cat $(LOGS)/eco1_patch.log

$(eval $(call layout_stage,1_patch,$(RELEASE_BUILD)/8_final.odb,eco/patch.tcl $(ECO_PATCH_FILE),slow fast))
$(BUILD)/stamps/1_patch: $(ECO_PATCH_FILE)
$(eval $(call layout_stage,2_repair,$(BUILD)/1_patch.odb,eco/repair.tcl,slow fast))
$(eval $(call layout_stage,3_repair_shift,$(BUILD)/2_repair.odb,eco/repair.tcl,slow fast,constraints/shift.sdc))
$(eval $(call layout_stage,8_final,$(BUILD)/3_repair_shift.odb,flow/final.tcl scripts/clock_report.tcl,slow fast))

# Timing through the patch, both modes at SS and FF
final: $(BUILD)/eco1_cone_timing.txt

$(BUILD)/eco1_cone_timing.txt: $(BUILD)/8_final.odb $(BUILD)/3_repair_shift_eco_cells.txt eco/cone_report.tcl
	@for mode in func shift; do \
	  ECO_CELLS=$(BUILD)/3_repair_shift_eco_cells.txt STAGE_INPUT=$(BUILD)/8_final.odb STAGE_OUTPUT=$(BUILD)/eco1_cone_$$mode \
	    STAGE_SDC=constraints/$$mode.sdc STAGE_CORNERS="slow fast" \
	    $(PNR_RUN) eco/cone_report.tcl > $(LOGS)/eco1_cone_$$mode.log 2>&1 || { tail -20 $(LOGS)/eco1_cone_$$mode.log; exit 1; }; \
	  grep '^CONE' $(LOGS)/eco1_cone_$$mode.log; \
	done > $@.new
	@test $$(grep -c '^CONE' $@.new) -eq 4 || { cat $@.new; echo "cone timing report: expected four lines"; exit 1; }
	@mv $@.new $@
	@cat $@

# The picture marks the cells of the patch and its repair
PICTURE_MARK := $(BUILD)/3_repair_shift_eco_cells.txt
$(PICTURE_MARK): $(BUILD)/3_repair_shift.odb
runs/$(DESIGN)_final.png: $(PICTURE_MARK)

# The [frozen] table of the sign-off configuration, from the patch record
.PHONY: frozen-table
frozen-table: $(BUILD)/1_patch.odb
	python3 eco/frozen_table.py $(BUILD)/1_patch_patch.txt $(RELEASE_BUILD)/final.def signoff/$(DESIGN).frozen.toml
endif

include eco/tests.mk
