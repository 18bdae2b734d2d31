# Hand-off views of the block in one folder, with a manifest. The files are
# named after HANDOFF_CELL (flow/grades.mk): the grade's cell in the release,
# eco1 and lp, and the revision's own cell in compact (pastelle_sa_compact),
# while the netlist's top stays TOP. The release of the 1.067 GHz grade hands
# off the block's views as they are, in build/handoff. Every other hand-off
# (build/handoff_1200, build/handoff_eco1, build/handoff_1200_eco1,
# build/handoff_lp, build/handoff_compact) copies each file through
# scripts/handoff_rename.py, which names the cell HANDOFF_CELL where the
# block's views name TOP, sets clk's minimum_period in the Liberty files to
# the grade's period (CLK_PERIOD_PS), and fails unless it finds each name
# token exactly where it expects it. At eco1 and lp of the 1.067 GHz grade
# the cell keeps its name and only the Liberty files change.

HANDOFF := build/handoff$(GRADE_SUFFIX)$(REVISION_SUFFIX)
HANDOFF_NAMES := $(HANDOFF_CELL).gds $(HANDOFF_CELL).v $(HANDOFF_CELL).lef \
  $(foreach corner,ss tt ff,$(HANDOFF_CELL)_$(corner).lib $(HANDOFF_CELL)_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,ss tt ff,sdc/$(mode)_$(corner).sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))

.PHONY: handoff check-handoff-sdc-bad

handoff: $(HANDOFF)/manifest.txt

# The release's 1.067 GHz files must keep release 1.0.1's bytes
ifeq ($(GRADE)$(REVISION),1067)
HANDOFF_RENAME_SCRIPT :=

define collect
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@mkdir -p $(@D)
	cp $(1) $@
endef
else
HANDOFF_RENAME_SCRIPT := scripts/handoff_rename.py
HANDOFF_RENAME = klayout -zz -r $(HANDOFF_RENAME_SCRIPT) -rd old=$(TOP) -rd new=$(HANDOFF_CELL) -rd period=$(CLK_PERIOD_PS)

define collect
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@mkdir -p $(@D)
	$(HANDOFF_RENAME) -rd src=$(1) -rd out=$@
endef
endif

# Layout, netlist and abstract
$(HANDOFF)/$(HANDOFF_CELL).gds: $(BUILD)/final.gds $(HANDOFF_RENAME_SCRIPT)
	$(call collect,$<)

$(HANDOFF)/$(HANDOFF_CELL).v: $(BUILD)/8_final.odb $(HANDOFF_RENAME_SCRIPT)
	$(call collect,$(BUILD)/final.v)

# The abstract's stamp reads 8_final.odb without depending on it, so the LEF
# is listed after the GDS and netlist, and a serial make has finished the
# block before the stamp is taken.
$(HANDOFF)/$(HANDOFF_CELL).lef: $(PAIR_BLOCK_LEF) $(HANDOFF_RENAME_SCRIPT)
	$(call collect,$<)

# Timing views, each with the parasitics it was written from
$(HANDOFF)/$(HANDOFF_CELL)_%.lib: $(VIEWS)/$(DESIGN)_%.lib $(HANDOFF_RENAME_SCRIPT)
	$(call collect,$<)

$(HANDOFF)/$(HANDOFF_CELL)_%.spef: $(VIEWS)/$(DESIGN)_%.lib $(HANDOFF_RENAME_SCRIPT)
	$(call collect,$(VIEWS)/$(DESIGN)_$*.spef)

# Constraints by mode and corner, written by the timer from the routed
# netlist with that corner's parasitics, so that each port delay names its
# reference register, and checked to need no other file. The open timer
# writes them because the layout tool's timer picks other reference
# registers than sign-off's (tools/README.rst). Where the hand-off renames,
# the finished SDC is kept in the block's folder and renamed into it.
HANDOFF_SDC_NAMES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(BUILD)/stamps/handoff_sdc_%: $(BUILD)/8_final.odb force
	$(call stamp,$(BUILD)/final.v $(VIEWS)/$(DESIGN)_$(call handoff_corner,$*).spef constraints/$(call handoff_mode,$*).sdc \
	  $(FUNC_SDC) flow/handoff_sdc.tcl scripts/finish_sdc.tcl checks/sdc_standalone.tcl $(SETTINGS) $(PLATFORM) tools/tools.mk,$(STA_VERSION) $*)

.SECONDARY: $(foreach name,$(HANDOFF_SDC_NAMES),$(BUILD)/stamps/handoff_sdc_$(name))

$(HANDOFF)/sdc/%.sdc: $(BUILD)/stamps/handoff_sdc_% $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_tt.lib $(VIEWS)/$(DESIGN)_ff.lib $(HANDOFF_RENAME_SCRIPT)
	@mkdir -p $(@D) $(BUILD)/sdc
	STAGE_INPUT=$(BUILD)/final.v STAGE_OUTPUT=$(BUILD)/sdc/$*.sdc STAGE_SDC=constraints/$(call handoff_mode,$*).sdc \
	  STAGE_CORNERS=$(call view_corner,$(call handoff_corner,$*)) STAGE_SPEF=$(VIEWS)/$(DESIGN)_$(call handoff_corner,$*).spef \
	  $(STA_RUN) flow/handoff_sdc.tcl > $(LOGS)/10_handoff_sdc_$*.log 2>&1 || { tail -20 $(LOGS)/10_handoff_sdc_$*.log; exit 1; }
	$(call unmatched,$(LOGS)/10_handoff_sdc_$*.log,$(PNR_UNMATCHED))
ifeq ($(HANDOFF_RENAME_SCRIPT),)
	tclsh scripts/finish_sdc.tcl $(BUILD)/sdc/$*.sdc constraints/$(call handoff_mode,$*).sdc $(call handoff_corner,$*) > $@
else
	tclsh scripts/finish_sdc.tcl $(BUILD)/sdc/$*.sdc constraints/$(call handoff_mode,$*).sdc $(call handoff_corner,$*) > $(BUILD)/sdc/$*.finished.sdc
	$(HANDOFF_RENAME) -rd src=$(BUILD)/sdc/$*.finished.sdc -rd out=$@
endif
	tclsh checks/sdc_standalone.tcl $@

# The same check on an SDC that sources other files, which must fail
check-handoff-sdc-bad:
	@mkdir -p $(CHECK_OUT)
	@if tclsh checks/sdc_standalone.tcl tests/cases/handoff_sdc_source.sdc > $(CHECK_OUT)/sdc_standalone_bad.log 2>&1; then \
	  cat $(CHECK_OUT)/sdc_standalone_bad.log; echo "stand-alone SDC check passed an SDC with source lines"; exit 1; fi
	@cat $(CHECK_OUT)/sdc_standalone_bad.log
	@grep -q 'source is no SDC command: source /opt/signoff/sdc.tcl' $(CHECK_OUT)/sdc_standalone_bad.log
	@echo "stand-alone SDC check: fails on an SDC that sources the shared constraints and sign-off's procedure"

# Manifest
# Its stamp changes with the files' content, the run and the commit, so an
# unchanged hand-off keeps its manifest. A tree that git cannot read counts
# as modified. The records in runs/ are left out, since the flow redraws the
# pictures and sign-off's --record writes runs/signoff.csv.
HANDOFF_COMMIT = $(shell git rev-parse HEAD 2>/dev/null)
HANDOFF_TREE = $(if $(shell git status --porcelain -- . ':!runs' 2>&1),modified,clean)

$(BUILD)/stamps/handoff: $(HANDOFF_FILES) force
	$(call stamp,$(HANDOFF_FILES),$(RUN) $(HANDOFF_COMMIT) $(HANDOFF_TREE))

$(HANDOFF)/manifest.txt: $(BUILD)/stamps/handoff
	@test -n "$(RUN)" || { echo "handoff: no manifest without the run that made it (make handoff RUN=016)"; exit 1; }
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no git commit found"; exit 1; }
	@{ echo "design $(HANDOFF_CELL)"; $(if $(REVISION),echo "revision $(REVISION)";) echo "run $(RUN)"; echo "commit $(HANDOFF_COMMIT) $(HANDOFF_TREE)"; echo; \
	  echo "file bytes sha256"; \
	  for name in $(HANDOFF_NAMES); do \
	    echo "$$name $$(stat -c %s $(HANDOFF)/$$name) $$(sha256sum < $(HANDOFF)/$$name | cut -d' ' -f1)"; \
	  done; } > $@
	@cat $@
