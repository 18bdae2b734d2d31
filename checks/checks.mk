# Project checks beside sign-off: bench runs, the four-state reset check, the
# target check on the layout, equivalence, and the CI and sign-off entry points.

CHECK_OUT := build/checks$(GRADE_SUFFIX)$(REVISION_SUFFIX)
RTL_FILES := $(call json_field,$(DESIGN_FILE)," ".join(d["files"]))
# The benches' clk period, as sign-off's bench of the grade gives it
BENCH_PERIOD := +period_ns=$(call json_field,$(DESIGN_FILE),next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk"))
MODEL_FILES := models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeregfile_128x64.v models/icg_cell_model.v

.PHONY: check-reset-x check-assertions check-row-reset check-activity check-targets check-targets-floorplan ci ci-early signoff signoff-block signoff-pair signoff-checks \
  check-scan-shift check-scan-shift-bad check-vt-share check-clock-figures check-view-timing check-layout check-handoff-timing check-handoff-timing-bad \
  check-handoff-repeat \
  ci-signoff-block ci-mutants-block ci-signoff-pair ci-coverage-pair ci-flow-lp ci-lane-block ci-lane-pair-bench ci-lane-pair-coverage ci-lane-flow \
  signoff-block-run signoff-pair-run signoff-inputs signoff-checks-beside check-handoff-release check-handoff-grade check-handoff-grade-bad check-pair-grade check-pair-grade-bad \
  check-handoff-lef-eco1 check-handoff-lef-lp check-handoff-lef-compact

# Four-state reset check, and the same run with an unknown chain input, which must fail
check-reset-x:
	@mkdir -p $(CHECK_OUT)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) checks/reset_xprop_tb.sv > $(CHECK_OUT)/reset_x.f
	$(SIM_RUN) -f $(CHECK_OUT)/reset_x.f --top reset_xprop_tb > $(CHECK_OUT)/reset_x.log 2>&1 || { cat $(CHECK_OUT)/reset_x.log; exit 1; }
	@grep -q 'RESET X CHECK PASS' $(CHECK_OUT)/reset_x.log
	@if $(SIM_RUN) -f $(CHECK_OUT)/reset_x.f --top reset_xprop_tb +unknown_valid > $(CHECK_OUT)/reset_x_bad.log 2>&1; then \
	  echo "reset check passed an unknown chain input"; exit 1; fi
	@grep -q 'RESET X CHECK FAIL' $(CHECK_OUT)/reset_x_bad.log
	@echo "reset check: pass, and fails on an unknown chain input"

# The units' assertions: silent after a legal start from random state, and
# firing on a second start to the fill unit while it collects
ASSERTION_FILES := rtl/pastelle_pkg.sv models/icg_cell_model.v rtl/pastelle_clock_gate.sv rtl/pastelle_fill.sv tests/cases/assertion_fires_tb.sv

check-assertions:
	@mkdir -p $(CHECK_OUT)
	printf '%s\n' $(ASSERTION_FILES) > $(CHECK_OUT)/assertions.f
	$(SIM_RUN) -f $(CHECK_OUT)/assertions.f --top assertion_fires_tb +legal $(call SIM_RANDOM_START,3,pastelle_fill) > $(CHECK_OUT)/assertions.log 2>&1 || { cat $(CHECK_OUT)/assertions.log; exit 1; }
	@grep -q 'ASSERTION BENCH DONE' $(CHECK_OUT)/assertions.log
	@if $(SIM_RUN) -f $(CHECK_OUT)/assertions.f --top assertion_fires_tb > $(CHECK_OUT)/assertions_bad.log 2>&1; then \
	  echo "assertion check passed a second start to the fill unit"; exit 1; fi
	@grep -q 'pastelle_fill.sv:[0-9]*: .*assertion failed' $(CHECK_OUT)/assertions_bad.log
	@echo "assertions: silent after a legal start from random state, and fire on a second start to the fill unit"

# Power-up reset of a row of eight from several random starts, of the chip's
# ring of sixteen from one, and a run with a centroid for instance 7 sent ten
# cycles before the release, which must fail
ROW_SEEDS := 1 2 3 4
ROW_RUN = $(PIN) $(SIM_RUN) -f $(CHECK_OUT)/row_reset.f --top pastelle_row_tb

check-row-reset:
	@mkdir -p $(CHECK_OUT)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tb/pastelle_model.sv tb/pastelle_row_tb.sv > $(CHECK_OUT)/row_reset.f
	@for seed in $(ROW_SEEDS); do \
	  $(ROW_RUN) $(call SIM_RANDOM_START,$$seed,pastelle_sa) > $(CHECK_OUT)/row_reset_$$seed.log 2>&1 && \
	    grep -q 'ROW RESET PASS' $(CHECK_OUT)/row_reset_$$seed.log || \
	    { grep -E 'ROW RESET|rror' $(CHECK_OUT)/row_reset_$$seed.log; echo "row reset check: FAIL with seed $$seed"; exit 1; }; \
	done
	$(ROW_RUN) -G INSTANCES=16 $(call SIM_RANDOM_START,1,pastelle_sa) > $(CHECK_OUT)/row_reset_16.log 2>&1 && \
	  grep -q 'ROW RESET PASS' $(CHECK_OUT)/row_reset_16.log || \
	  { grep -E 'ROW RESET|rror' $(CHECK_OUT)/row_reset_16.log; echo "row reset check: FAIL with a ring of 16"; exit 1; }
	@grep -E 'low for|left the east end' $(CHECK_OUT)/row_reset_16.log
	@if $(ROW_RUN) $(call SIM_RANDOM_START,1,pastelle_sa) +inject_cycle=22 > $(CHECK_OUT)/row_reset_bad.log 2>&1; then \
	  echo "row reset check passed a centroid sent during the reset"; exit 1; fi
	@grep -q 'ROW RESET FAIL unrequested result beat' $(CHECK_OUT)/row_reset_bad.log
	@echo "row reset check: pass with seeds $(ROW_SEEDS) at 8 instances and seed 1 at 16, and fails on a centroid sent during the reset"

# SRAM and accumulator activity of both instances in two runs of the pair
# bench, then the workload run on copies of the RTL with each of the pair's
# three surviving mutants put in, which must fail with its own line
ACTIVITY_OUT := $(CHECK_OUT)/activity
ACTIVITY_RUNS := workload basic
PAIR_RTL_FILES := $(call json_field,$(PAIR_DESIGN_FILE)," ".join(d["files"]))
ACTIVITY_RUN = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_pair_tb $(BENCH_PERIOD)
ACTIVITY_UNIT := pastelle_pair_tb.dut.u_west

# Bad input $(1): sed script tests/cases/stuck_$(1).sed on rtl/$(2).sv, which
# must print the FAIL line of enable $(3) in idle cycles
activity_bad = \
	rm -rf $(ACTIVITY_OUT)/$(1) && mkdir -p $(ACTIVITY_OUT)/$(1)/rtl && cp rtl/*.sv $(ACTIVITY_OUT)/$(1)/rtl/ && \
	sed -f tests/cases/stuck_$(1).sed rtl/$(2).sv > $(ACTIVITY_OUT)/$(1)/rtl/$(2).sv && \
	! cmp -s rtl/$(2).sv $(ACTIVITY_OUT)/$(1)/rtl/$(2).sv || { echo "check-activity: stuck_$(1).sed changed nothing"; exit 1; }; \
	sed 's|^rtl/|$(ACTIVITY_OUT)/$(1)/rtl/|' $(ACTIVITY_OUT)/files.f > $(ACTIVITY_OUT)/$(1)/files.f; \
	$(ACTIVITY_RUN) -f $(ACTIVITY_OUT)/$(1)/files.f +test=workload > $(ACTIVITY_OUT)/$(1).log 2>&1; \
	grep 'ACTIVITY FAIL $(ACTIVITY_UNIT) $(3) cycles while idle: [1-9][0-9]*, expected 0' $(ACTIVITY_OUT)/$(1).log || \
	  { echo "activity check passed $(1) stuck at 1"; exit 1; }

check-activity:
	@mkdir -p $(ACTIVITY_OUT)
	printf '%s\n' $(PAIR_RTL_FILES) $(MODEL_FILES) tb/pastelle_model.sv tb/pastelle_pair_tb.sv tb/pastelle_activity_checks.sv > $(ACTIVITY_OUT)/files.f
	@for run in $(ACTIVITY_RUNS); do \
	  $(ACTIVITY_RUN) -f $(ACTIVITY_OUT)/files.f +test=$$run > $(ACTIVITY_OUT)/$$run.log 2>&1 || \
	    { grep -E 'ACTIVITY|BENCH|rror' $(ACTIVITY_OUT)/$$run.log; echo "activity check: FAIL in run $$run"; exit 1; }; \
	  grep -E '^ACTIVITY' $(ACTIVITY_OUT)/$$run.log; \
	  grep -q 'BENCH PASS' $(ACTIVITY_OUT)/$$run.log && test $$(grep -c '^ACTIVITY PASS' $(ACTIVITY_OUT)/$$run.log) -eq 2 && \
	    ! grep -q 'ACTIVITY FAIL' $(ACTIVITY_OUT)/$$run.log || { echo "activity check: FAIL in run $$run"; exit 1; }; \
	done
	@$(call activity_bad,fetch_valid,pastelle_mac_array,accumulator enable)
	@$(call activity_bad,weight_enable,pastelle_mlp,weight RAM 1 read)
	@$(call activity_bad,index_write,pastelle_fill,index RF write)
	@echo "activity check: pass in runs $(ACTIVITY_RUNS), and fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1"

# Floorplan and scan targets on the layout, and on copies with one east pin
# moved, the die resized and a memory moved to leave a narrow row beside it.
# Revision eco1 keeps the release's floorplan and is held to the targets on
# its final layout (flow/grades.mk).
TARGET_DEF ?= $(BUILD)/6_cts.def
FLOORPLAN_BUILD ?= $(BUILD)

check-targets-floorplan: $(FLOORPLAN_BUILD)/2_floorplan.odb
	@mkdir -p $(CHECK_OUT)
	CHECK_FLOORPLAN=1 CHECK_DEF=$(FLOORPLAN_BUILD)/2_floorplan.def $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets_floorplan.log 2>&1 || { grep -E 'FAULT|TARGETS|Error' $(CHECK_OUT)/targets_floorplan.log; exit 1; }
	@grep -E '^(start utilization|die [0-9.]+ x|narrowest row|TARGETS)' $(CHECK_OUT)/targets_floorplan.log
	CHECK_DEF=$(FLOORPLAN_BUILD)/2_floorplan.def BAD_DEF=$(CHECK_OUT)/narrow_row.def $(PNR_RUN) tests/cases/narrow_row.tcl > $(CHECK_OUT)/narrow_row.log 2>&1 || { tail -5 $(CHECK_OUT)/narrow_row.log; exit 1; }
	@if CHECK_FLOORPLAN=1 CHECK_DEF=$(CHECK_OUT)/narrow_row.def $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets_narrow_row.log 2>&1; then \
	  echo "target check passed a memory with a narrow row beside it"; exit 1; fi
	@grep -q 'leaves a row of [0-9.]* um on its east side, under' $(CHECK_OUT)/targets_narrow_row.log || \
	  { grep -E 'FAULT|TARGETS|Error' $(CHECK_OUT)/targets_narrow_row.log; echo "target check: no narrow row fault"; exit 1; }
	@echo "floorplan target check: pass, and fails on a memory moved to leave a row of $$(sed -n 's/.*leaves a row of \([0-9.]*\) um.*/\1/p' $(CHECK_OUT)/targets_narrow_row.log) um beside it"

check-targets: check-targets-floorplan $(basename $(TARGET_DEF)).odb
	CHECK_DEF=$(TARGET_DEF) $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets.log 2>&1 || { grep -E 'FAULT|TARGETS|Error' $(CHECK_OUT)/targets.log; exit 1; }
	@grep -E '^(core|die [0-9.]+ x|narrowest row|chain lengths|TARGETS)' $(CHECK_OUT)/targets.log
	CHECK_DEF=$(TARGET_DEF) BAD_DEF=$(CHECK_OUT)/moved_pin.def $(PNR_RUN) tests/cases/move_east_pin.tcl > $(CHECK_OUT)/moved_pin.log 2>&1
	@if CHECK_DEF=$(CHECK_OUT)/moved_pin.def $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets_bad.log 2>&1; then \
	  echo "target check passed a moved east pin"; exit 1; fi
	@grep -q 'does not match' $(CHECK_OUT)/targets_bad.log
	@for outline in grid ratio; do \
	  CHECK_DEF=$(TARGET_DEF) BAD_DEF=$(CHECK_OUT)/outline_$$outline.def BAD_OUTLINE=$$outline $(PNR_RUN) tests/cases/outline_off_grid.tcl > $(CHECK_OUT)/outline_$$outline.log 2>&1 || exit 1; \
	  if CHECK_DEF=$(CHECK_OUT)/outline_$$outline.def $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets_$$outline.log 2>&1; then \
	    echo "target check passed a die off the $$outline rule"; exit 1; fi; \
	done
	@grep -q 'is not a multiple of 1.728 um' $(CHECK_OUT)/targets_grid.log
	@grep -q 'not exactly 1:2' $(CHECK_OUT)/targets_ratio.log
	@grep -q "not the settings'" $(CHECK_OUT)/targets_ratio.log
	@echo "target check: pass, and fails on a moved east pin, a die off the 1.728 um grid and a die not 1:2 or not the settings' size"
	@if sed -n '/^NETS /,/^END NETS/p' $(TARGET_DEF) | grep -q 'NEW M7 '; then \
	  sed '/^NETS /,/^END NETS/s/NEW M7 /NEW M8 /' $(TARGET_DEF) > $(CHECK_OUT)/wires_m8.def; \
	  if CHECK_DEF=$(CHECK_OUT)/wires_m8.def $(PNR_RUN) checks/targets.tcl > $(CHECK_OUT)/targets_m8.log 2>&1; then \
	    echo "target check passed signal wires on M8"; exit 1; fi; \
	  grep -q 'signal wire shapes on M8 or M9' $(CHECK_OUT)/targets_m8.log || { echo "target check: no M8 fault"; exit 1; }; \
	  echo "target check: fails on the routed layout's M7 signal wires moved to M8"; fi

# Checks on the routed layout and its views. They read the flow's outputs
# and never rebuild them, so a missing file fails the check.
FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_SPEF ?= $(BUILD)/8_final.spef
LAYOUT_CHECK = FLOW_SETTINGS=$(SETTINGS) $(PNR_RUN)
need_files = @for file in $(1); do test -s $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done

check-layout: check-scan-shift check-scan-shift-bad check-vt-share check-clock-figures check-view-timing

# Scan shift through all eight chains of the routed netlist, chain lengths
# from the layout, and the same run on a netlist with two scan inputs swapped
SCAN_MODELS := models/icg_cell_model.v $(CHECK_OUT)/icg_slvt_model.v models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeregfile_128x64.v

$(CHECK_OUT)/cell_models.v: flow/platform.tcl tools/tools.mk
	@mkdir -p $(@D)
	$(call CELL_MODELS,$(shell STAGE_LIST=typical_libs tclsh flow/list.tcl),$@)

# The SLVT clock gate behaves as the LVT one
$(CHECK_OUT)/icg_slvt_model.v: models/icg_cell_model.v
	@mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_SL/' $< > $@

check-scan-shift: $(CHECK_OUT)/cell_models.v $(CHECK_OUT)/icg_slvt_model.v
	$(call need_files,$(FINAL_DEF) $(FINAL_NETLIST))
	CHECK_DEF=$(FINAL_DEF) CHECK_PLUSARGS=$(CHECK_OUT)/scan_chains.f $(LAYOUT_CHECK) checks/scan_chains.tcl > $(CHECK_OUT)/scan_chains.log 2>&1 || { grep -E 'FAULT|FAIL|Error' $(CHECK_OUT)/scan_chains.log; exit 1; }
	@grep '^chain lengths' $(CHECK_OUT)/scan_chains.log
	printf '%s\n' $(CHECK_OUT)/cell_models.v $(SCAN_MODELS) $(FINAL_NETLIST) checks/scan_shift_tb.sv > $(CHECK_OUT)/scan_shift.f
	$(SIM_NETLIST_RUN) -f $(CHECK_OUT)/scan_shift.f -f $(CHECK_OUT)/scan_chains.f --top scan_shift_tb > $(CHECK_OUT)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(chain [0-7]:|SCAN SHIFT)' $(CHECK_OUT)/scan_shift.log; \
	  grep -q 'SCAN SHIFT PASS' $(CHECK_OUT)/scan_shift.log && test $$status -eq 0 || { grep -iE '^(error|fatal)' $(CHECK_OUT)/scan_shift.log; exit 1; }

check-scan-shift-bad: $(CHECK_OUT)/cell_models.v $(CHECK_OUT)/icg_slvt_model.v
	$(call need_files,$(FINAL_DEF))
	CHECK_DEF=$(FINAL_DEF) CHECK_PLUSARGS=$(CHECK_OUT)/scan_chains.f $(LAYOUT_CHECK) checks/scan_chains.tcl > $(CHECK_OUT)/scan_chains.log 2>&1
	CHECK_DEF=$(FINAL_DEF) BAD_NETLIST=$(CHECK_OUT)/swapped_scan.v $(LAYOUT_CHECK) tests/cases/swap_scan_inputs.tcl > $(CHECK_OUT)/swapped_scan.log 2>&1
	printf '%s\n' $(CHECK_OUT)/cell_models.v $(SCAN_MODELS) $(CHECK_OUT)/swapped_scan.v checks/scan_shift_tb.sv > $(CHECK_OUT)/scan_shift_bad.f
	@if $(SIM_NETLIST_RUN) -f $(CHECK_OUT)/scan_shift_bad.f -f $(CHECK_OUT)/scan_chains.f --top scan_shift_tb > $(CHECK_OUT)/scan_shift_bad.log 2>&1; then \
	  echo "scan shift check passed a netlist with swapped scan inputs"; exit 1; fi
	@grep -E '^chain 0: .*, [1-9][0-9]* wrong' $(CHECK_OUT)/scan_shift_bad.log
	@echo "scan shift check: fails on swapped scan inputs in chain 0"

# SLVT share of the placed cells, and a copy with every third LVT cell on SLVT
check-vt-share:
	$(call need_files,$(FINAL_DEF))
	@mkdir -p $(CHECK_OUT)
	CHECK_DEF=$(FINAL_DEF) $(LAYOUT_CHECK) checks/vt_share.tcl > $(CHECK_OUT)/vt_share.log 2>&1; \
	  status=$$?; grep -E '^(cells|VT SHARE)|Error' $(CHECK_OUT)/vt_share.log; test $$status -eq 0
	CHECK_DEF=$(FINAL_DEF) BAD_DEF=$(CHECK_OUT)/slvt_swap.def $(LAYOUT_CHECK) tests/cases/slvt_swap.tcl > $(CHECK_OUT)/slvt_swap.log 2>&1
	@if CHECK_DEF=$(CHECK_OUT)/slvt_swap.def $(LAYOUT_CHECK) checks/vt_share.tcl > $(CHECK_OUT)/vt_share_bad.log 2>&1; then \
	  echo "Vt share check passed a layout with too much SLVT"; exit 1; fi
	@grep -q 'VT SHARE FAIL: SLVT' $(CHECK_OUT)/vt_share_bad.log
	@echo "Vt share check: fails on a layout with every third LVT cell on SLVT"

# Clock insertion and skew at SS, and a copy with weak buffers above one register
check-clock-figures:
	$(call need_files,$(FINAL_DEF) $(FINAL_SPEF))
	@mkdir -p $(CHECK_OUT)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) $(LAYOUT_CHECK) checks/clock_figures.tcl > $(CHECK_OUT)/clock_figures.log 2>&1; \
	  status=$$?; grep -E '^(clk|ring_clk|FAULT|CLOCK FIGURES)|Error' $(CHECK_OUT)/clock_figures.log; test $$status -eq 0
	CHECK_DEF=$(FINAL_DEF) BAD_DEF=$(CHECK_OUT)/weak_clock_branch.def $(LAYOUT_CHECK) tests/cases/weak_clock_branch.tcl > $(CHECK_OUT)/weak_clock_branch.log 2>&1
	@if CHECK_DEF=$(CHECK_OUT)/weak_clock_branch.def CHECK_SPEF=$(FINAL_SPEF) $(LAYOUT_CHECK) checks/clock_figures.tcl > $(CHECK_OUT)/clock_figures_bad.log 2>&1; then \
	  echo "clock check passed a layout with a weak clock branch"; exit 1; fi
	@grep -q 'CLOCK FIGURES FAIL' $(CHECK_OUT)/clock_figures_bad.log
	@echo "clock check: fails on a layout with weak buffers above one register"

# Port timing of each corner's view against the routed block, and an SS view
# with one port's setup raised by 25 ps
VIEW_CHECK = CHECK_OUT=$(CHECK_OUT) CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(VIEWS)/sdc/func.sdc DESIGN_TOP=$(TOP) $(LAYOUT_CHECK) checks/view_timing.tcl

check-view-timing:
	@mkdir -p $(CHECK_OUT)
	@for corner in ss tt ff; do \
	  view=$(VIEWS)/$(DESIGN)_$$corner.lib; spef=$(VIEWS)/$(DESIGN)_$$corner.spef; \
	  for file in $(FINAL_DEF) $(VIEWS)/sdc/func.sdc $$view $$spef; do \
	    test -s $$file || { echo "VIEW TIMING FAIL ($$corner): $$file is missing"; exit 1; }; done; \
	  CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_VIEW=$$view CHECK_SPEF=$$spef $(VIEW_CHECK) > $(CHECK_OUT)/view_timing_block_$$corner.log 2>&1 || \
	    { grep -E 'FAIL|Error' $(CHECK_OUT)/view_timing_block_$$corner.log; echo "VIEW TIMING FAIL ($$corner): the block did not time"; exit 1; }; \
	  CHECK_SIDE=view CHECK_CORNER=$$corner CHECK_VIEW=$$view $(VIEW_CHECK) > $(CHECK_OUT)/view_timing_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(FAULT|[A-Z][A-Z]:|VIEW TIMING)|Error' $(CHECK_OUT)/view_timing_$$corner.log; test $$status -eq 0 || exit 1; \
	done
	CHECK_VIEW=$(VIEWS)/$(DESIGN)_ss.lib BAD_VIEW=$(CHECK_OUT)/shifted_view_ss.lib tclsh tests/cases/shift_view_port.tcl
	@CHECK_SIDE=block CHECK_CORNER=ss CHECK_VIEW=$(VIEWS)/$(DESIGN)_ss.lib CHECK_SPEF=$(VIEWS)/$(DESIGN)_ss.spef $(VIEW_CHECK) > $(CHECK_OUT)/view_timing_block_bad.log 2>&1
	@if CHECK_SIDE=view CHECK_CORNER=ss CHECK_VIEW=$(CHECK_OUT)/shifted_view_ss.lib $(VIEW_CHECK) > $(CHECK_OUT)/view_timing_bad.log 2>&1; then \
	  echo "view timing check passed a view with a shifted setup"; exit 1; fi
	@grep -q 'FAULT bc_in_data\[5\] setup_rise' $(CHECK_OUT)/view_timing_bad.log
	@echo "view timing check: fails on an SS view with the setup of bc_in_data[5] raised by 25 ps"

# Timing of the routed block from the hand-off folder alone against the
# project's constraints on the same netlist and SPEF, at SS and FF in both
# modes, one session each, and then the func SDC at SS with the setup delay
# of bc_in_data[5] 5 ps later, which must fail
HANDOFF_TIMING_OUT := $(CHECK_OUT)/handoff_timing
HANDOFF_TIMING_FILES = $(HANDOFF)/$(HANDOFF_CELL).v $(foreach corner,ss ff,$(HANDOFF)/$(HANDOFF_CELL)_$(corner).spef \
  $(HANDOFF)/sdc/func_$(corner).sdc $(HANDOFF)/sdc/shift_$(corner).sdc)
HANDOFF_TIMING_SESSION = CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_NETLIST=$(HANDOFF)/$(HANDOFF_CELL).v DESIGN_TOP=$(HANDOFF_CELL) \
  CHECK_SPEF=$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef $(STA_RUN) checks/handoff_timing.tcl

check-handoff-timing:
	$(call need_files,$(HANDOFF_TIMING_FILES))
	@mkdir -p $(HANDOFF_TIMING_OUT)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  pairs="sta"; \
	  for side in handoff project; do \
	    sdc=$$( [ $$side = handoff ] && echo $(HANDOFF)/sdc/$${mode}_$$corner.sdc || echo constraints/$$mode.sdc ); \
	    out=$(HANDOFF_TIMING_OUT)/$${mode}_$${corner}_$$side; pairs="$$pairs $$out.txt"; \
	    start=$$(date +%s); \
	    CHECK_SDC=$$sdc CHECK_FIGURES=$$out.txt $(HANDOFF_TIMING_SESSION) > $$out.log 2>&1 || \
	      { grep -E 'Error' $$out.log; echo "HANDOFF TIMING FAIL: $$mode $$corner with the $$side SDC did not time"; exit 1; }; \
	    echo "$$mode $$corner $$side: $$(( $$(date +%s) - start )) s"; \
	  done; \
	  CHECK_SIDE=compare CHECK_LABEL="$$mode $$corner" CHECK_PAIRS="$$pairs" tclsh checks/handoff_timing.tcl \
	    > $(HANDOFF_TIMING_OUT)/$${mode}_$$corner.txt || status=1; \
	  cat $(HANDOFF_TIMING_OUT)/$${mode}_$$corner.txt; \
	done; done; exit $$status

check-handoff-timing-bad:
	$(call need_files,$(HANDOFF_TIMING_FILES) $(HANDOFF_TIMING_OUT)/func_ss_project.txt)
	tclsh tests/cases/late_input_delay.tcl $(HANDOFF)/sdc/func_ss.sdc $(HANDOFF_TIMING_OUT)/late_input.sdc
	@side=handoff; corner=ss; out=$(HANDOFF_TIMING_OUT)/late_input; \
	  CHECK_SDC=$$out.sdc CHECK_FIGURES=$$out.txt $(HANDOFF_TIMING_SESSION) > $$out.log 2>&1 || \
	    { grep -E 'Error' $$out.log; echo "HANDOFF TIMING FAIL: the late input delay did not time"; exit 1; }
	@if CHECK_SIDE=compare CHECK_LABEL="func ss" CHECK_PAIRS="sta $(HANDOFF_TIMING_OUT)/late_input.txt $(HANDOFF_TIMING_OUT)/func_ss_project.txt" \
	  tclsh checks/handoff_timing.tcl > $(HANDOFF_TIMING_OUT)/late_input_compare.txt; then \
	  echo "hand-off timing check passed an input delay 5 ps late"; exit 1; fi
	@grep -E '^(FAULT|HANDOFF)' $(HANDOFF_TIMING_OUT)/late_input_compare.txt
	@grep -q 'FAULT port:bc_in_data\[5\]:setup' $(HANDOFF_TIMING_OUT)/late_input_compare.txt
	@echo "hand-off timing check: fails on the func SDC with the setup delay of bc_in_data[5] 5 ps later"

# The hand-off built twice from the same routed database: every view, the
# GDS, the abstract and the SDC are deleted and written again, and each
# file's size and sha256 must repeat. A manifest with one hash changed must
# fail the comparison.
HANDOFF_REPEAT_OUT := $(CHECK_OUT)/handoff_repeat
HANDOFF_REPEAT_RUN := $(or $(RUN),repeat)
handoff_files = sed -n '/^file bytes sha256/,$$p' $(HANDOFF)/manifest.txt > $(HANDOFF_REPEAT_OUT)/$(1).txt
handoff_compare = diff $(HANDOFF_REPEAT_OUT)/first.txt $(1) > $(HANDOFF_REPEAT_OUT)/$(2).diff

check-handoff-repeat:
	@mkdir -p $(HANDOFF_REPEAT_OUT)
	$(MAKE) --no-print-directory handoff RUN=$(HANDOFF_REPEAT_RUN) > $(HANDOFF_REPEAT_OUT)/first.log 2>&1 || { tail -20 $(HANDOFF_REPEAT_OUT)/first.log; exit 1; }
	$(call handoff_files,first)
	rm -rf $(HANDOFF) $(VIEWS) $(BUILD)/sdc $(BUILD)/final.gds $(PAIR_BLOCK_LEF) \
	  $(BUILD)/stamps/gds $(BUILD)/stamps/views_* $(BUILD)/stamps/handoff* $(PAIR_BUILD)/stamps/block
	$(MAKE) --no-print-directory handoff RUN=$(HANDOFF_REPEAT_RUN) > $(HANDOFF_REPEAT_OUT)/second.log 2>&1 || { tail -20 $(HANDOFF_REPEAT_OUT)/second.log; exit 1; }
	$(call handoff_files,second)
	@$(call handoff_compare,$(HANDOFF_REPEAT_OUT)/second.txt,second) || \
	  { cat $(HANDOFF_REPEAT_OUT)/second.diff; echo "hand-off repeat check: FAIL, the files above differ between two builds"; exit 1; }
	@sed '2s/[0-9a-f]\{8\}$$/00000000/' $(HANDOFF_REPEAT_OUT)/second.txt > $(HANDOFF_REPEAT_OUT)/changed.txt
	@if $(call handoff_compare,$(HANDOFF_REPEAT_OUT)/changed.txt,changed); then \
	  echo "hand-off repeat check passed a manifest with one hash changed"; exit 1; fi
	@echo "hand-off repeat check: $$(($$(wc -l < $(HANDOFF_REPEAT_OUT)/first.txt) - 1)) files repeat byte for byte in two builds, and a changed hash fails"

# The release hand-off of each grade against release 1.1's manifest of that
# grade: at 1.067 GHz release 1.0.1's (run 027, copied from that run's
# build/handoff/manifest.txt), which release 1.1 kept, and at 1.2 GHz the
# manifest of run 029, typed in from runs/029-release-1.1.rst. Size and
# sha256 of all 15 files must repeat. The reference's comment lines are left
# out of the comparison, and what remains must be the full file list. A copy
# with one hash changed must fail the comparison. The eco1 hand-off of each
# grade is compared in the same way with release 1.2's manifest (run 032),
# the lp hand-off with release 1.3's (run 035) and the compact hand-off with
# release 1.4's (run 037), each copied from the manifest that the run wrote.
# A revision with no manifest here is refused.
RELEASE_MANIFEST := $(if $(GRADE_SUFFIX),checks/release-1.1-1200-manifest.txt,checks/release-1.0.1-manifest.txt)
RELEASE_NAME := $(if $(GRADE_SUFFIX),release 1.1 (run 029),release 1.0.1 (run 027))
RELEASE_OUT := $(CHECK_OUT)/handoff_release

RELEASE_MANIFEST_eco1 := checks/release-1.2-eco1-manifest.txt
RELEASE_MANIFEST_1200_eco1 := checks/release-1.2-1200-eco1-manifest.txt
RELEASE_MANIFEST_lp := checks/release-1.3-lp-manifest.txt
RELEASE_MANIFEST_compact := checks/release-1.4-compact-manifest.txt
RELEASE_NAME_eco1 := release 1.2 (run 032)
RELEASE_NAME_lp := release 1.3 (run 035)
RELEASE_NAME_compact := release 1.4 (run 037)
HANDOFF_RELEASE_MANIFEST := $(if $(REVISION),$(RELEASE_MANIFEST_$(GRADE_SUFFIX:_%=%_)$(REVISION)),$(RELEASE_MANIFEST))
HANDOFF_RELEASE_NAME := $(if $(REVISION),$(RELEASE_NAME_$(REVISION)),$(RELEASE_NAME))

check-handoff-release:
	@test -n "$(HANDOFF_RELEASE_MANIFEST)" || { echo "check-handoff-release: no release manifest in checks/ for revision $(REVISION) at grade $(GRADE)"; exit 1; }
	@mkdir -p $(RELEASE_OUT)
	$(MAKE) --no-print-directory handoff RUN=$(or $(RUN),release-check) > $(RELEASE_OUT)/handoff.log 2>&1 || { tail -20 $(RELEASE_OUT)/handoff.log; exit 1; }
	sed -n '/^file bytes sha256/,$$p' $(HANDOFF)/manifest.txt > $(RELEASE_OUT)/built.txt
	grep -v '^#' $(HANDOFF_RELEASE_MANIFEST) > $(RELEASE_OUT)/release.txt
	@test "$$(head -1 $(RELEASE_OUT)/release.txt)" = "file bytes sha256" && test $$(wc -l < $(RELEASE_OUT)/release.txt) -eq 16 || \
	  { echo "HANDOFF RELEASE FAIL: $(HANDOFF_RELEASE_MANIFEST) does not list 15 files under its file line"; exit 1; }
	@diff $(RELEASE_OUT)/release.txt $(RELEASE_OUT)/built.txt > $(RELEASE_OUT)/built.diff || \
	  { cat $(RELEASE_OUT)/built.diff; echo "HANDOFF RELEASE FAIL: the files above differ from $(HANDOFF_RELEASE_NAME)"; exit 1; }
	@test $$(wc -l < $(RELEASE_OUT)/built.txt) -eq 16 || { echo "HANDOFF RELEASE FAIL: expected 15 files"; exit 1; }
	@sed '3s/[0-9a-f]\{8\}$$/00000000/' $(RELEASE_OUT)/built.txt > $(RELEASE_OUT)/changed.txt
	@if diff $(RELEASE_OUT)/release.txt $(RELEASE_OUT)/changed.txt > $(RELEASE_OUT)/changed.diff; then \
	  echo "hand-off release check passed a manifest with one hash changed"; exit 1; fi
	@echo "HANDOFF RELEASE PASS: all 15 files of $(HANDOFF) equal $(HANDOFF_RELEASE_NAME)'s ($(HANDOFF_RELEASE_MANIFEST)) byte for byte, and a changed hash fails"

# The eco1 hand-off's LEF against the LEF line of the grade's release
# manifest, since the ECO must leave the abstract as released. The same
# comparison on a copy with the digits of the SIZE line changed must fail.
LEF_OUT := $(CHECK_OUT)/handoff_lef
lef_line = echo "$(HANDOFF_CELL).lef $$(stat -c %s $(1)) $$(sha256sum < $(1) | cut -d' ' -f1)"

check-handoff-lef-eco1:
	@test "$(REVISION)" = eco1 || { echo "check-handoff-lef-eco1: run with REVISION=eco1"; exit 1; }
	@mkdir -p $(LEF_OUT)
	$(MAKE) --no-print-directory $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/handoff.log 2>&1 || { tail -20 $(LEF_OUT)/handoff.log; exit 1; }
	@grep '^$(HANDOFF_CELL)\.lef ' $(RELEASE_MANIFEST) > $(LEF_OUT)/release.txt && test $$(wc -l < $(LEF_OUT)/release.txt) -eq 1 || \
	  { echo "HANDOFF LEF FAIL: $(RELEASE_MANIFEST) has no single line for $(HANDOFF_CELL).lef"; exit 1; }
	@$(call lef_line,$(HANDOFF)/$(HANDOFF_CELL).lef) > $(LEF_OUT)/built.txt
	@diff $(LEF_OUT)/release.txt $(LEF_OUT)/built.txt > $(LEF_OUT)/built.diff || \
	  { cat $(LEF_OUT)/built.diff; echo "HANDOFF LEF FAIL: $(HANDOFF)/$(HANDOFF_CELL).lef differs from the LEF of $(RELEASE_NAME)"; exit 1; }
	@sed '0,/^ *SIZE /{/^ *SIZE /y/0123456789/1234567890/}' $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/changed.lef
	@! cmp -s $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/changed.lef || { echo "check-handoff-lef-eco1: the bad copy is the same as the LEF"; exit 1; }
	@$(call lef_line,$(LEF_OUT)/changed.lef) > $(LEF_OUT)/changed.txt
	@if diff $(LEF_OUT)/release.txt $(LEF_OUT)/changed.txt > $(LEF_OUT)/changed.diff; then \
	  echo "hand-off LEF check passed a LEF with its SIZE line changed"; exit 1; fi
	@echo "HANDOFF LEF PASS: $(HANDOFF)/$(HANDOFF_CELL).lef equals the LEF of $(RELEASE_NAME) byte for byte ($$(cut -d' ' -f2 $(LEF_OUT)/built.txt) bytes), and a LEF with its SIZE line changed fails"

# The lp block is laid out anew, so its abstract has obstructions of its own
# and is compared by its outline and pins with the release LEF, built by the
# release's rule in the same checkout at REVISION empty. That LEF must first
# equal the LEF line of the release manifest, which release 1.1 kept. A copy
# of the lp LEF with one pin moved up by 0.128 um must fail, naming that pin.
RELEASE_HANDOFF := build/handoff$(GRADE_SUFFIX)
LEF_MOVED_PIN := bc_in_data[5]

check-handoff-lef-lp:
	@test "$(REVISION)" = lp || { echo "check-handoff-lef-lp: run with REVISION=lp"; exit 1; }
	@mkdir -p $(LEF_OUT)
	$(MAKE) --no-print-directory REVISION= $(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/release.log 2>&1 || { tail -20 $(LEF_OUT)/release.log; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/handoff.log 2>&1 || { tail -20 $(LEF_OUT)/handoff.log; exit 1; }
	@grep '^$(HANDOFF_CELL)\.lef ' $(RELEASE_MANIFEST) > $(LEF_OUT)/release.txt && test $$(wc -l < $(LEF_OUT)/release.txt) -eq 1 || \
	  { echo "HANDOFF LEF FAIL: $(RELEASE_MANIFEST) has no single line for $(HANDOFF_CELL).lef"; exit 1; }
	@$(call lef_line,$(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef) > $(LEF_OUT)/reference.txt
	@diff $(LEF_OUT)/release.txt $(LEF_OUT)/reference.txt > $(LEF_OUT)/reference.diff || \
	  { cat $(LEF_OUT)/reference.diff; echo "HANDOFF LEF FAIL: $(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef is not the LEF of $(RELEASE_NAME)"; exit 1; }
	python3 -B checks/lef_pins.py $(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/pins.log 2>&1 || \
	  { cat $(LEF_OUT)/pins.log; exit 1; }
	@cat $(LEF_OUT)/pins.log
	python3 tests/cases/lef_pin_moved.py $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/moved.lef '$(LEF_MOVED_PIN)' 0.128
	@if python3 -B checks/lef_pins.py $(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/moved.lef > $(LEF_OUT)/moved.log 2>&1; then \
	  cat $(LEF_OUT)/moved.log; echo "LEF pin check passed a LEF with pin $(LEF_MOVED_PIN) moved"; exit 1; fi
	@grep -E '^(FAULT|LEF PINS)' $(LEF_OUT)/moved.log
	@test $$(grep -c '^FAULT' $(LEF_OUT)/moved.log) -eq 1 && grep -qF 'FAULT PIN $(LEF_MOVED_PIN): ' $(LEF_OUT)/moved.log
	@echo "HANDOFF LEF PASS: $(HANDOFF)/$(HANDOFF_CELL).lef keeps the outline and pins of $(RELEASE_HANDOFF)/$(HANDOFF_CELL).lef, the LEF of $(RELEASE_NAME) byte for byte, and a LEF with pin $(LEF_MOVED_PIN) moved fails"

# The compact block is a cell of its own in a smaller outline, so its
# abstract is held to the same release LEF by its pins alone: the same pins
# in order with their layers and shapes, each on its side at the same
# distance from the edge, each east pin at the offset of its west partner so
# that the blocks still abut, and every pin inside the die
# (checks/lef_pins.py --resized). The copy with one pin moved up by 0.128 um
# must fail, naming that pin, and so must a copy with one east pin moved
# 0.128 um in from the east edge. The pins of one layer stand along each
# edge in the release's order, and the north pins keep its spacing: a copy
# with two west pins and their east partners swapped must fail on the order
# of both edges, and one with a north pin moved 0.384 um along the edge (half
# a step, between its neighbours) on that pin's spacing.
RELEASE_LEF := $(RELEASE_HANDOFF)/$(RELEASE_DESIGN).lef
LEF_EAST_PIN := rc_out_valid
LEF_SWAPPED_PINS := bc_in_data[0] bc_in_data[2] bc_out_data[0] bc_out_data[2]
LEF_NORTH_PIN := scan_en

check-handoff-lef-compact:
	@test "$(REVISION)" = compact || { echo "check-handoff-lef-compact: run with REVISION=compact"; exit 1; }
	@mkdir -p $(LEF_OUT)
	$(MAKE) --no-print-directory REVISION= $(RELEASE_LEF) > $(LEF_OUT)/release.log 2>&1 || { tail -20 $(LEF_OUT)/release.log; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/handoff.log 2>&1 || { tail -20 $(LEF_OUT)/handoff.log; exit 1; }
	@grep '^$(RELEASE_DESIGN)\.lef ' $(RELEASE_MANIFEST) > $(LEF_OUT)/release.txt && test $$(wc -l < $(LEF_OUT)/release.txt) -eq 1 || \
	  { echo "HANDOFF LEF FAIL: $(RELEASE_MANIFEST) has no single line for $(RELEASE_DESIGN).lef"; exit 1; }
	@echo "$(RELEASE_DESIGN).lef $$(stat -c %s $(RELEASE_LEF)) $$(sha256sum < $(RELEASE_LEF) | cut -d' ' -f1)" > $(LEF_OUT)/reference.txt
	@diff $(LEF_OUT)/release.txt $(LEF_OUT)/reference.txt > $(LEF_OUT)/reference.diff || \
	  { cat $(LEF_OUT)/reference.diff; echo "HANDOFF LEF FAIL: $(RELEASE_LEF) is not the LEF of $(RELEASE_NAME)"; exit 1; }
	python3 -B checks/lef_pins.py --resized $(HANDOFF_CELL) $(RELEASE_LEF) $(HANDOFF)/$(HANDOFF_CELL).lef > $(LEF_OUT)/pins.log 2>&1 || \
	  { cat $(LEF_OUT)/pins.log; exit 1; }
	@cat $(LEF_OUT)/pins.log
	python3 tests/cases/lef_pin_moved.py $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/moved.lef '$(LEF_MOVED_PIN)' 0.128
	@if python3 -B checks/lef_pins.py --resized $(HANDOFF_CELL) $(RELEASE_LEF) $(LEF_OUT)/moved.lef > $(LEF_OUT)/moved.log 2>&1; then \
	  cat $(LEF_OUT)/moved.log; echo "LEF pin check passed a LEF with pin $(LEF_MOVED_PIN) moved"; exit 1; fi
	@grep -E '^(FAULT|LEF PINS)' $(LEF_OUT)/moved.log
	@test $$(grep -c '^FAULT' $(LEF_OUT)/moved.log) -eq 1 && grep -qF 'west partner $(LEF_MOVED_PIN) at y ' $(LEF_OUT)/moved.log
	python3 tests/cases/lef_pin_moved_x.py $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/east.lef '$(LEF_EAST_PIN)' -0.128
	@if python3 -B checks/lef_pins.py --resized $(HANDOFF_CELL) $(RELEASE_LEF) $(LEF_OUT)/east.lef > $(LEF_OUT)/east.log 2>&1; then \
	  cat $(LEF_OUT)/east.log; echo "LEF pin check passed a LEF with east pin $(LEF_EAST_PIN) off its partner's offset"; exit 1; fi
	@grep -E '^(FAULT|LEF PINS)' $(LEF_OUT)/east.log
	@test $$(grep -c '^FAULT' $(LEF_OUT)/east.log) -eq 1 && grep -qF 'FAULT PIN $(LEF_EAST_PIN): on the east side 0.128 um inside the edge, its west partner ' $(LEF_OUT)/east.log
	python3 tests/cases/lef_pins_swapped.py $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/swapped.lef $(foreach pin,$(LEF_SWAPPED_PINS),'$(pin)')
	@if python3 -B checks/lef_pins.py --resized $(HANDOFF_CELL) $(RELEASE_LEF) $(LEF_OUT)/swapped.lef > $(LEF_OUT)/swapped.log 2>&1; then \
	  cat $(LEF_OUT)/swapped.log; echo "LEF pin check passed a LEF with pins $(LEF_SWAPPED_PINS) swapped along the edge"; exit 1; fi
	@grep -E '^(FAULT|LEF PINS)' $(LEF_OUT)/swapped.log
	@test $$(grep -c '^FAULT' $(LEF_OUT)/swapped.log) -eq 2 && grep -qF 'FAULT west edge, M4: pin $(word 2,$(LEF_SWAPPED_PINS)) stands at place ' $(LEF_OUT)/swapped.log && \
	  grep -qF 'FAULT east edge, M4: pin $(word 4,$(LEF_SWAPPED_PINS)) stands at place ' $(LEF_OUT)/swapped.log
	python3 tests/cases/lef_pin_moved_x.py $(HANDOFF)/$(HANDOFF_CELL).lef $(LEF_OUT)/north.lef '$(LEF_NORTH_PIN)' 0.384
	@if python3 -B checks/lef_pins.py --resized $(HANDOFF_CELL) $(RELEASE_LEF) $(LEF_OUT)/north.lef > $(LEF_OUT)/north.log 2>&1; then \
	  cat $(LEF_OUT)/north.log; echo "LEF pin check passed a LEF with north pin $(LEF_NORTH_PIN) moved along the edge"; exit 1; fi
	@grep -E '^(FAULT|LEF PINS)' $(LEF_OUT)/north.log
	@test $$(grep -c '^FAULT' $(LEF_OUT)/north.log) -eq 1 && grep -qF 'FAULT PIN $(LEF_NORTH_PIN): moved ' $(LEF_OUT)/north.log
	@echo "HANDOFF LEF PASS: $(HANDOFF)/$(HANDOFF_CELL).lef keeps the pins of $(RELEASE_LEF), the LEF of $(RELEASE_NAME) byte for byte, in its own outline, and a LEF with pin $(LEF_MOVED_PIN) moved, east pin $(LEF_EAST_PIN) off its partner's offset, pins $(LEF_SWAPPED_PINS) swapped along the edge or north pin $(LEF_NORTH_PIN) moved 0.384 um along it fails"

# Speed grade of the hand-off: the hand-off's cell in every file and never
# the other grade's, and clk's minimum_period in its Liberty files, by the
# rule of the revision
check-handoff-grade:
	@mkdir -p $(CHECK_OUT)
	$(MAKE) --no-print-directory handoff RUN=$(or $(RUN),grade-check) > $(CHECK_OUT)/handoff_grade_build.log 2>&1 || { tail -20 $(CHECK_OUT)/handoff_grade_build.log; exit 1; }
	python3 checks/handoff_grade.py $(GRADE) $(HANDOFF) $(REVISION) > $(CHECK_OUT)/handoff_grade.log 2>&1 || \
	  { cat $(CHECK_OUT)/handoff_grade.log; exit 1; }
	@cat $(CHECK_OUT)/handoff_grade.log

# The same check on the hand-off with the netlist's module and the SS
# Liberty's clk minimum_period of the other grade, which must fail. In
# compact the module is the RTL's top instead, as a hand-off that kept the
# grade's cell would name it. For eco1, lp and compact also on the hand-off
# with release 1.0.1's TT figure in the TT Liberty, which the release rule
# of the 1.067 GHz grade would pass.
ECO_BAD_PERIOD := 649.64856

ifeq ($(REVISION),compact)
# The 1.2 GHz grade's period
GRADE_BAD_PERIOD := 833.3
GRADE_BAD_CASE := the netlist's module $(TOP) and the SS clk minimum_period of the other grade
make_grade_bad = python3 tests/cases/handoff_cell_kept.py $(HANDOFF) $(1) $(HANDOFF_CELL) $(TOP) $(GRADE_BAD_PERIOD)
else
GRADE_BAD_CASE := the netlist's module and the SS clk minimum_period of the other grade
make_grade_bad = python3 tests/cases/handoff_grade_other.py $(GRADE) $(HANDOFF) $(1)
endif

check-handoff-grade-bad:
	@mkdir -p $(CHECK_OUT)
	$(call make_grade_bad,$(CHECK_OUT)/handoff_grade_bad)
	@if python3 checks/handoff_grade.py $(GRADE) $(CHECK_OUT)/handoff_grade_bad $(REVISION) > $(CHECK_OUT)/handoff_grade_bad.log 2>&1; then \
	  cat $(CHECK_OUT)/handoff_grade_bad.log; echo "hand-off grade check passed a hand-off with $(GRADE_BAD_CASE)"; exit 1; fi
	@grep -E '^(FAULT|HANDOFF GRADE)' $(CHECK_OUT)/handoff_grade_bad.log
	@grep -q '^FAULT $(HANDOFF_CELL).v: module ' $(CHECK_OUT)/handoff_grade_bad.log
	@grep -q '^FAULT $(HANDOFF_CELL)_ss.lib: clk minimum_period ' $(CHECK_OUT)/handoff_grade_bad.log
	@echo "hand-off grade check: fails on $(GRADE_BAD_CASE)"
ifneq ($(REVISION),)
	python3 tests/cases/handoff_liberty_period.py $(HANDOFF) $(CHECK_OUT)/handoff_grade_bad_tt $(HANDOFF_CELL)_tt.lib $(ECO_BAD_PERIOD)
	@if python3 checks/handoff_grade.py $(GRADE) $(CHECK_OUT)/handoff_grade_bad_tt $(REVISION) > $(CHECK_OUT)/handoff_grade_bad_tt.log 2>&1; then \
	  cat $(CHECK_OUT)/handoff_grade_bad_tt.log; echo "hand-off grade check passed a TT Liberty with the timer's minimum_period in revision $(REVISION)"; exit 1; fi
	@grep -E '^(FAULT|HANDOFF GRADE)' $(CHECK_OUT)/handoff_grade_bad_tt.log
	@test $$(grep -c '^FAULT' $(CHECK_OUT)/handoff_grade_bad_tt.log) -eq 1 && grep -q '^FAULT $(HANDOFF_CELL)_tt.lib: clk minimum_period $(ECO_BAD_PERIOD)/' $(CHECK_OUT)/handoff_grade_bad_tt.log
	@echo "hand-off grade check: fails in revision $(REVISION) on a TT clk minimum_period of $(ECO_BAD_PERIOD) ps"
endif

# The pair's block views from the pair's grade: the sign-off configuration's
# block paths and Liberty files, the views that the pair's flow reads, and
# the block power of the configuration and the pair's settings
check-pair-grade:
	@mkdir -p $(CHECK_OUT)
	CHECK_REVISION=$(REVISION) python3 checks/pair_grade.py $(GRADE) signoff/$(PAIR).toml $(PAIR_BLOCK_LIBS) > $(CHECK_OUT)/pair_grade.log 2>&1 || \
	  { cat $(CHECK_OUT)/pair_grade.log; exit 1; }
	@cat $(CHECK_OUT)/pair_grade.log

# The same check on a copy of pastelle_pair_1200's configuration that takes
# the 1.067 GHz block's views, and a 1.067 GHz SS Liberty where the pair's
# flow reads the 1.2 GHz one, which must fail. It reads the views of both
# grades.
PAIR_GRADE_BAD := $(CHECK_OUT)/pair_grade_bad

check-pair-grade-bad:
	@mkdir -p $(CHECK_OUT)
	python3 tests/cases/grade_pair_1067_block.py signoff/pastelle_pair_1200.toml build/pastelle_sa/views/pastelle_sa_ss.lib $(PAIR_GRADE_BAD)
	@if python3 checks/pair_grade.py 1200 $(PAIR_GRADE_BAD)/pastelle_pair_1200.toml $(PAIR_GRADE_BAD)/views/pastelle_sa_1200_ss.lib \
	  build/pastelle_sa_1200/views/pastelle_sa_1200_tt.lib build/pastelle_sa_1200/views/pastelle_sa_1200_ff.lib > $(PAIR_GRADE_BAD).log 2>&1; then \
	  cat $(PAIR_GRADE_BAD).log; echo "pair grade check passed a 1.067 GHz block under pastelle_pair_1200"; exit 1; fi
	@grep -E '^(FAULT|PAIR GRADE)' $(PAIR_GRADE_BAD).log
	@grep -q '^FAULT .* lib slow: build/pastelle_sa/views/pastelle_sa_ss.lib is not under build/pastelle_pair_1200/ or build/pastelle_sa_1200/' $(PAIR_GRADE_BAD).log
	@grep -q '^FAULT views ss: .*: clk minimum_period [0-9.]*/[0-9.]* ps at ss .*expected at most 833.3 ps' $(PAIR_GRADE_BAD).log
	@echo "pair grade check: fails on a 1.067 GHz block under pastelle_pair_1200"

# CI: sign-off's source checks at both levels, the flow through the clock
# tree with its checks, equivalence, and sign-off's early checks. Four lanes
# run side by side, each on its own share of the cores and each step timed.
# The pair's bench and coverage each compile a model of two blocks, which
# takes most of CI, so they have a lane each. The pair's mutants run in make
# signoff, with its whole sign-off.
# CI_CPUS cores from CI_CPU_BASE on (all cores by default)
CI_CPUS ?= $(shell nproc)
CI_CPU_BASE ?= 0
CI_LANE_CPUS = $(shell python3 -c 'n = $(CI_CPUS); o = $(CI_CPU_BASE); a = n * $(1) // 15; b = max(a, n * $(2) // 15 - 1); print(f"{o + a}-{o + b}")')
CI_LANE_THREADS = $(shell python3 -c 'n = $(CI_CPUS); print(max(1, n * $(2) // 15 - n * $(1) // 15))')
EARLY_DEF ?= $(BUILD)/6_cts.def
PAIR_SYNTH ?= $(PAIR_BUILD)/synth.v
CI_OUT := build/signoff-ci

# Sign-off's source checks of the grade; the 1.2 GHz block has the same RTL
# and mutants, so its coverage and mutants run at the 1.067 GHz grade only.
CI_BLOCK_CHECKS_1067 := lock,design,bench,coverage
CI_BLOCK_CHECKS_1200 := lock,design,bench
CI_BLOCK_CHECKS_compact := lock,design
CI_BLOCK_CHECKS := $(or $(CI_BLOCK_CHECKS_$(REVISION)),$(if $(REVISION),lock$(comma)design$(comma)bench,$(CI_BLOCK_CHECKS_$(GRADE))))

ci-signoff-block: $(if $(REVISION),$(REVISION)-rtl)
	$(PIN) signoff run signoff/$(DESIGN).toml --only $(CI_BLOCK_CHECKS) -j $(THREADS) --out $(CI_OUT)/$(DESIGN)

ci-mutants-block:
	$(PIN) signoff run signoff/$(DESIGN).toml --only mutants -j $(THREADS) --out $(CI_OUT)/$(DESIGN).mutants

ci-signoff-pair:
	$(PIN) signoff run signoff/$(PAIR).toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/$(PAIR)

ci-coverage-pair:
	$(PIN) signoff run signoff/$(PAIR).toml --only coverage -j $(THREADS) --out $(CI_OUT)/$(PAIR).coverage

ci-early: $(basename $(EARLY_DEF)).odb views pair-abstract pair-synth
	$(PIN) signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF) -j $(THREADS) --out $(CI_OUT)/$(DESIGN).early
	$(PIN) signoff run signoff/$(PAIR).toml --early $(PAIR_SYNTH) -j $(THREADS) --out $(CI_OUT)/$(PAIR).early

# A step named NAME-at-1200 is step NAME at the 1.2 GHz grade, and
# NAME-at-eco1 and NAME-at-1200-eco1 are those of revision eco1
%-at-1200:
	$(MAKE) --no-print-directory GRADE=1200 $*

%-at-eco1:
	$(MAKE) --no-print-directory REVISION=eco1 $*

%-at-1200-eco1:
	$(MAKE) --no-print-directory GRADE=1200 REVISION=eco1 $*

%-at-lp:
	$(MAKE) --no-print-directory REVISION=lp $*

%-at-compact:
	$(MAKE) --no-print-directory REVISION=compact $*

# Revision lp or compact through global placement and its spare cells, with
# the early check on that database
ci-flow-lp: check-lp-revision $(BUILD)/4_spares.odb
	$(PIN) signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_spares.def -j $(THREADS) --out $(CI_OUT)/$(DESIGN).early

# One lane: its steps in order, each timed, stopping at the first failure.
# A step runs serially, because the pair's abstract reads the block's
# database without depending on it.
ci_lane = @for step in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j1 $$step CPUS=$(call CI_LANE_CPUS,$(2),$(3)) THREADS=$(call CI_LANE_THREADS,$(2),$(3)) \
	    > build/ci-$$step.log 2>&1; status=$$?; \
	  cat build/ci-$$step.log; \
	  echo "CI step $$step: $$(( $$(date +%s) - start )) s, $$( [ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Lanes by fifteenths of the cores. The 1.2 GHz grade adds the block's
# lock, design and bench (the bench at 0.8333 ns), its flow with the target
# check, and the early checks of both its levels. Revision eco1 adds the
# lock, design and bench of both its blocks, its activity and directed
# preload checks at both grades, and the RTL proof of its netlist. Revision
# lp adds the lock, design and bench of its block, its activity and
# defined-read checks, its flow through global placement with the early
# check, and the RTL proof of its netlist. Revision compact adds the lock and
# design of its block (its RTL and bench are lp's), its flow through global
# placement with the early check, the floorplan target check, and the RTL
# proof of its netlist. The four-state pair bench patch runs once.
ci-lane-block:
	$(call ci_lane,ci-mutants-block ci-signoff-block ci-signoff-block-at-1200 ci-signoff-block-at-eco1 ci-signoff-block-at-1200-eco1 \
	  ci-signoff-block-at-lp check-activity-lp-at-lp check-defined-reads-lp-at-lp ci-flow-lp-at-lp \
	  ci-signoff-block-at-compact ci-flow-lp-at-compact check-targets-floorplan-at-compact check-pair-bench-patch check-block-bench-patch,0,5)

ci-lane-pair-bench:
	$(call ci_lane,ci-signoff-pair,5,8)

ci-lane-pair-coverage:
	$(call ci_lane,ci-coverage-pair,8,11)

ci-lane-flow:
	$(call ci_lane,ci-flow check-targets check-reset-x check-assertions check-row-reset check-activity equiv ci-early \
	  ci-flow-at-1200 check-targets-at-1200 ci-early-at-1200 \
	  check-activity-eco1-at-eco1 check-preload-eco1-at-eco1 check-preload-eco1-at-1200-eco1 equiv-synth-at-eco1 equiv-synth-at-lp equiv-synth-at-compact,11,15)

CI_LANES := ci-lane-block ci-lane-pair-bench ci-lane-pair-coverage ci-lane-flow

ci:
	@mkdir -p build
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j4 $(CI_LANES); status=$$?; \
	  echo "CI total: $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && echo "CI: every step passed" || { echo "CI: FAIL"; exit 1; }

# Sign-off: every level of both grades rebuilt to GDS and views, the sign-off
# command at each level, one at a time, and the project's own checks. Every
# part runs, and the target fails if any part failed. Each passing level's
# figures go into runs/signoff.csv, to be committed (SIGNOFF_RECORD= leaves
# the file alone).
SIGNOFF_RECORD ?= --record

signoff-block: final views
	$(MAKE) --no-print-directory signoff-block-run

signoff-pair: pair
	$(MAKE) --no-print-directory signoff-pair-run

# The sign-off command alone, on what the flow has built
signoff-block-run:
	$(PIN) signoff run signoff/$(DESIGN).toml $(SIGNOFF_RECORD) -j $(THREADS)

signoff-pair-run:
	$(PIN) signoff run signoff/$(PAIR).toml $(SIGNOFF_RECORD) -j $(THREADS)

# The project's checks of one grade. The reset, assertion and row checks
# simulate the RTL alone, which is the same at both grades, and run at the
# 1.067 GHz grade only, and revision eco1 has its own activity and preload
# checks in their place. The release check compares each grade's hand-off
# with its release 1.1 manifest, and at eco1 with release 1.2's, beside the
# LEF check. Revision lp has a set of its own, with its activity, spare, read
# and gate checks (lp/*.mk), the reset and row checks on its RTL, the LEF pin
# check and the release check against release 1.3's manifest. Revision
# compact runs lp's set on its own layout, with the LEF check of its own
# outline and the release check against release 1.4's manifest. The repeat check deletes and rebuilds
# the views and the GDS, so it never runs beside the sign-off command.
ifeq ($(REVISION),lp)
SIGNOFF_CHECKS := check-activity-lp check-spares-lp check-defined-reads-lp check-gates-lp check-targets check-layout flat-timing flat-timing-bad \
  check-handoff-sdc-bad check-handoff-timing check-handoff-timing-bad check-handoff-grade check-handoff-grade-bad check-pair-grade \
  check-reset-x check-row-reset check-handoff-lef-lp check-handoff-release
else ifeq ($(REVISION),compact)
SIGNOFF_CHECKS := check-activity-lp check-spares-lp check-defined-reads-lp check-gates-lp check-targets check-layout flat-timing flat-timing-bad \
  check-handoff-sdc-bad check-handoff-timing check-handoff-timing-bad check-handoff-grade check-handoff-grade-bad check-pair-grade \
  check-reset-x check-row-reset check-handoff-lef-compact check-handoff-release
else
SIGNOFF_CHECKS := $(if $(REVISION),check-activity-eco1 check-preload-eco1,check-activity) check-targets check-layout flat-timing flat-timing-bad \
  check-handoff-sdc-bad check-handoff-timing check-handoff-timing-bad check-handoff-grade check-handoff-grade-bad check-pair-grade \
  $(if $(REVISION),,$(if $(GRADE_SUFFIX),check-pair-grade-bad,check-reset-x check-assertions check-row-reset)) \
  $(if $(REVISION),check-handoff-lef-$(REVISION)) check-handoff-release
endif

signoff-inputs: final views pair $(HANDOFF_FILES)

signoff-checks: signoff-inputs
	$(MAKE) -k $(SIGNOFF_CHECKS) check-handoff-repeat

signoff-checks-beside:
	$(MAKE) -k $(SIGNOFF_CHECKS)

# Both grades and all four revisions, twelve levels. The patched RTL copies
# of eco1 and lp are made once (compact reads lp's). The release layouts and
# hand-off files of the two grades are built side by side, each on its share
# of the cores, then those of revision eco1, which start from the release
# databases, and then those of lp and compact side by side. The sign-off
# command then runs in three lanes: one a grade with its eco1 revision, each
# level in turn (the block before its pair, since the pair reads the block's
# report), and one for the blocks and pairs of lp and compact. Run 035 gave
# lp's lane 3 of 15 cores and it ended half an hour before the others, so
# this lane now takes five cores and the two grades four each, which keeps
# three sign-off runs beside the checks, as in run 035's 41.9 GB. The
# project's checks of each grade and revision run on the remaining cores.
# The hand-off repeat checks come last. A layout repeats exactly only at
# its thread count, so compact's inputs keep the 8 threads of its own runs
# on the seven cores of the second share.
SIGNOFF_CPUS_A := $(call CI_LANE_CPUS,0,8)
SIGNOFF_CPUS_B := $(call CI_LANE_CPUS,8,15)
SIGNOFF_THREADS_A := $(call CI_LANE_THREADS,0,8)
SIGNOFF_THREADS_B := $(call CI_LANE_THREADS,8,15)
SIGNOFF_CPUS_RUN_A := $(call CI_LANE_CPUS,0,4)
SIGNOFF_CPUS_RUN_B := $(call CI_LANE_CPUS,4,8)
SIGNOFF_CPUS_RUN_C := $(call CI_LANE_CPUS,8,13)
SIGNOFF_CPUS_CHECKS := $(call CI_LANE_CPUS,13,15)
SIGNOFF_THREADS_RUN := $(call CI_LANE_THREADS,0,4)
SIGNOFF_THREADS_RUN_C := $(call CI_LANE_THREADS,8,13)
SIGNOFF_THREADS_CHECKS := $(call CI_LANE_THREADS,13,15)
signoff_part = $(MAKE) --no-print-directory GRADE=$(1) REVISION=$(5) $(2) CPUS=$(3) THREADS=$(4) > build/signoff-$(1)$(5)-$(2).log 2>&1; \
	  status=$$?; cat build/signoff-$(1)$(5)-$(2).log; \
	  echo "make signoff: $(2) at grade $(1)$$( [ -n "$(5)" ] && echo " revision $(5)") $$( [ $$status -eq 0 ] && echo passed || echo FAILED) at $$(date +%T)"; exit $$status

# One lane of sign-off runs at grade $(1), each level of the release and eco1
signoff_lane = for part in "signoff-block-run" "signoff-block-run eco1" "signoff-pair-run" "signoff-pair-run eco1"; do \
	    set -- $$part; ( $(call signoff_part,$(1),$$1,$(2),$(SIGNOFF_THREADS_RUN),$$2) ) || status=1; \
	  done; exit $$status

# The lane of revisions lp and compact: each block, then each pair
signoff_lane_c = for part in "signoff-block-run lp" "signoff-block-run compact" "signoff-pair-run lp" "signoff-pair-run compact"; do \
	    set -- $$part; ( $(call signoff_part,1067,$$1,$(SIGNOFF_CPUS_RUN_C),$(SIGNOFF_THREADS_RUN_C),$$2) ) || status=1; \
	  done; exit $$status

signoff:
	@mkdir -p build
	@status=0; start=$$(date +%s); echo "make signoff: started at $$(date +%T)"; \
	  $(MAKE) --no-print-directory eco1-rtl lp-rtl > build/signoff-rtl.log 2>&1 || { cat build/signoff-rtl.log; status=1; }; \
	  for revision in "" eco1; do \
	    ( $(call signoff_part,1067,signoff-inputs,$(SIGNOFF_CPUS_A),$(SIGNOFF_THREADS_A),$$revision) ) & first=$$!; \
	    ( $(call signoff_part,1200,signoff-inputs,$(SIGNOFF_CPUS_B),$(SIGNOFF_THREADS_B),$$revision) ) & second=$$!; \
	    wait $$first || status=1; wait $$second || status=1; \
	  done; \
	  ( $(call signoff_part,1067,signoff-inputs,$(SIGNOFF_CPUS_A),$(SIGNOFF_THREADS_A),lp) ) & first=$$!; \
	  ( $(call signoff_part,1067,signoff-inputs,$(SIGNOFF_CPUS_B),$(SIGNOFF_THREADS_A),compact) ) & second=$$!; \
	  wait $$first || status=1; wait $$second || status=1; \
	  ( status=0; for part in "1067" "1067 eco1" "1200" "1200 eco1" "1067 lp" "1067 compact"; do \
	      set -- $$part; ( $(call signoff_part,$$1,signoff-checks-beside,$(SIGNOFF_CPUS_CHECKS),$(SIGNOFF_THREADS_CHECKS),$$2) ) || status=1; \
	    done; exit $$status ) & checks=$$!; \
	  ( status=0; $(call signoff_lane,1067,$(SIGNOFF_CPUS_RUN_A)) ) & lane_a=$$!; \
	  ( status=0; $(call signoff_lane,1200,$(SIGNOFF_CPUS_RUN_B)) ) & lane_b=$$!; \
	  ( status=0; $(call signoff_lane_c) ) & lane_c=$$!; \
	  wait $$lane_a || status=1; wait $$lane_b || status=1; wait $$lane_c || status=1; wait $$checks || status=1; \
	  for revision in "" eco1; do \
	    ( $(call signoff_part,1067,check-handoff-repeat,$(SIGNOFF_CPUS_A),$(SIGNOFF_THREADS_A),$$revision) ) & first=$$!; \
	    ( $(call signoff_part,1200,check-handoff-repeat,$(SIGNOFF_CPUS_B),$(SIGNOFF_THREADS_B),$$revision) ) & second=$$!; \
	    wait $$first || status=1; wait $$second || status=1; \
	  done; \
	  ( $(call signoff_part,1067,check-handoff-repeat,$(SIGNOFF_CPUS_A),$(SIGNOFF_THREADS_A),lp) ) & first=$$!; \
	  ( $(call signoff_part,1067,check-handoff-repeat,$(SIGNOFF_CPUS_B),$(SIGNOFF_THREADS_A),compact) ) & second=$$!; \
	  wait $$first || status=1; wait $$second || status=1; \
	  echo "make signoff: $$(( $$(date +%s) - start )) s, $$( [ $$status -eq 0 ] && echo 'every part passed' || echo 'FAILED')"; \
	  exit $$status
